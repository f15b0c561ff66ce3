"""usage: python3 scripts/pin_map.py build/flow/final.def > pin_map.rst"""
import re
import sys
from collections import defaultdict

EDGES = ("north", "south", "west", "east")


def read_pins(path):
    scale = 1000.0
    die = None
    pins = []
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(number) / scale for number in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", "PINS"]:
                break
            elif words[0] == "-":
                pin = {"name": words[1], "shapes": []}
                pin["direction"] = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else ""
                pin["use"] = words[words.index("USE") + 1].lower() if "USE" in words else "signal"
                pins.append(pin)
            elif "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                corners = [float(number) / scale for number in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                pin["shapes"].append((layer, corners))
            elif "FIXED" in words or "PLACED" in words:
                x, y = [float(number) / scale for number in re.findall(r"-?\d+", line)[:2]]
                if words[-2] != "N":
                    sys.exit(f"{pin['name']}: orientation {words[-2]} is not read")
                pin["shapes"] = [(layer, [x + c[0], y + c[1], x + c[2], y + c[3]]) for layer, c in pin["shapes"]]
    if die is None or not pins:
        sys.exit(f"{path}: no die area or no pins")
    return die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distance = {
        "north": die[3] - y1,
        "south": y0 - die[1],
        "west": x0 - die[0],
        "east": die[2] - x1,
    }
    return min(distance, key=distance.get)


def along(box, edge):
    x0, y0, x1, y1 = box
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def bits_text(bits):
    bits = sorted(bits)
    if len(bits) == 1:
        return f"[{bits[0]}]"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[0]}:{bits[-1]}]"
    return "[" + ",".join(str(bit) for bit in bits) + "]"


def table(headers, rows, widths=None):
    print(".. list-table::")
    print("   :header-rows: 1")
    if widths:
        print("   :widths: " + " ".join(str(width) for width in widths))
    print()
    for row in [headers] + rows:
        print("   * - " + str(row[0]))
        for cell in row[1:]:
            print("     - " + str(cell))
    print()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    die, pins = read_pins(sys.argv[1])

    # signal ports by edge and layer
    ports = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{pin['name']}: {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        ports[(name, pin["direction"], edge, layer)].append((bit, along(box, edge)))

    counts = defaultdict(lambda: [0, 0, 0])
    for (name, direction, edge, layer), members in ports.items():
        column = {"input": 0, "output": 1}.get(direction, 2)
        counts[(edge, layer)][column] += len(members)
    rows = []
    for edge in EDGES:
        for (count_edge, layer), (inputs, outputs, other) in sorted(counts.items()):
            if count_edge == edge:
                rows.append([edge, layer, inputs, outputs, inputs + outputs + other])
    table(["Edge", "Layer", "Inputs", "Outputs", "Pins"], rows)

    # each port, from the lowest bit's place to the highest's
    rows = []
    order = sorted(ports.items(), key=lambda item: (EDGES.index(item[0][2]), min(p for _, p in item[1])))
    for (name, direction, edge, layer), members in order:
        members.sort(key=lambda member: (member[0] is not None, member[0]))
        axis = "y" if edge in ("west", "east") else "x"
        if len(members) == 1:
            bits = bits_text([members[0][0]]) if members[0][0] is not None else ""
            place = f"{axis} {members[0][1]:.2f}"
        else:
            bits = bits_text([bit for bit, _ in members])
            place = f"{axis} {members[0][1]:.2f} to {members[-1][1]:.2f}"
        rows.append([f"``{name}{bits}``", direction, edge, layer, place])
    table(["Port", "Direction", "Edge", "Layer", "Place (um), lowest bit first"], rows)

    # supply straps
    rows = []
    for pin in supplies:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in boxes})
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        centres = [((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2) for box in boxes]
        pitch = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        span = (boxes[0][1], boxes[0][3]) if vertical else (boxes[0][0], boxes[0][2])
        rows.append([
            f"``{pin['name']}``", ", ".join(layers), len(boxes),
            " or ".join(f"{width:g}" for width in widths),
            " or ".join(f"{step:g}" for step in pitch) if pitch else "",
            f"{'x' if vertical else 'y'} {centres[0]:.2f} to {centres[-1]:.2f}",
            f"{'y' if vertical else 'x'} {span[0]:.2f} to {span[1]:.2f}",
        ])
    table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres (um)", "Length (um)"], rows)


if __name__ == "__main__":
    main()
