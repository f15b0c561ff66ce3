"""usage: python3 scripts/layout_picture.py DEF OUTPUT.png [WIDTH] [routed|placement]

With no view named, the cells are drawn with their layers up to M4. The
final stage writes build/flow/final.def beside final.odb. For another
database, write its DEF first:

    DATABASE=build/flow/place.odb DEF=build/place.def \\
        openroad -exit -no_init scripts/layout_picture.tcl

The pictures in runs/pictures come from the final database:

    python3 scripts/layout_picture.py build/flow/final.def runs/pictures/routed.png 900 routed
    python3 scripts/layout_picture.py build/flow/final.def runs/pictures/placement.png 800 placement
"""
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")

# Prefixes are tried in order, so the decoder's own pipeline registers fall
# to the sequencer after the check units and rotators are taken.
UNITS = [
    ("demapper", "#f0a000", ("u_demapper.",)),
    ("check units", "#1f5fb4", ("u_decoder.g_row[",)),
    ("rotators", "#d62728", ("u_decoder.u_forward_rotator.", "u_decoder.u_back_rotator.")),
    ("sequencer and posterior store", "#2ca02c", ("u_decoder.",)),
    ("pass-through", "#9467bd", ("u_pass_through.",)),
    ("AXI4-Lite and control", "#17becf",
     ("u_axil_regs.", "u_frame_control.", "u_quad_ingest.", "u_synd_ingest.", "u_key_output.")),
]
OTHER = ("clock tree, ties and others", "#a0a0a0")
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# Nets wider than this are enables and resets, which would carry one unit's
# colour across the whole block.
WIDEST_NET = 40
LABEL_SIZE = 3.2
CHARACTER_WIDTH = 0.85


def kit_lefs():
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in SRAM_MASTERS]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"missing LEF {path}")
    return lefs


def save(view, layout_box, png_path, width):
    height = max(1, int(width * layout_box.height() / max(layout_box.width(), 1e-9)))
    view.save_image(png_path, width, height)
    print(f"wrote {png_path} ({width} x {height})")


def layer_view(def_path, png_path, width, routed):
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = kit_lefs()
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_path, options, True)

    # supply straps above M4 hide the cells, so they are left out
    hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
    if routed:
        # fill covers every row, so cells are drawn as outlines only and the
        # signal wiring of M2 to M7 is shown, without the supply mesh
        view.min_hier_levels = 0
        view.max_hier_levels = 1
        hidden = ("M1", "M8", "M9", "V0", "V7", "V8", "Pad")
    else:
        view.max_hier()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if node.source_name.split("/")[0].split(".")[0] in hidden or any(node.name.startswith(h) for h in hidden):
            node.visible = False
        layers.next()
    view.zoom_fit()
    save(view, view.cellview(0).layout().top_cell().dbbox(), png_path, width)


# placement view

def cell_sizes():
    sizes = {}
    master = None
    for path in kit_lefs()[1:]:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_path):
    scale = 1000.0
    die = None
    instances = {}
    nets = []
    section = None
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                scale = float(words[3])
            elif head == "DIEAREA":
                die = [float(number) / scale for number in re.findall(r"-?\d+", line)]
            elif head in ("COMPONENTS", "NETS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and head == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place is None:
                    sys.exit(f"unplaced component {words[1]}")
                name = words[1].replace("\\", "")
                x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                instances[name] = (words[2], x, y, place.group(3))
            elif section == "NETS" and head in ("-", "("):
                if head == "-":
                    net = {"members": [], "clock": False}
                    nets.append(net)
                connections = line.split("+")[0]
                for instance, _ in re.findall(r"\( (\S+) (\S+) \)", connections):
                    if instance != "PIN":
                        net["members"].append(instance.replace("\\", ""))
                if re.search(r"USE (CLOCK|POWER|GROUND)", line):
                    net["clock"] = True
    if die is None or not instances:
        sys.exit(f"{def_path}: no die area or no components")
    return die, instances, nets


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


# Only registers, clock gates and ties keep their RTL names. The other cells
# take the unit that most of their nearest named neighbours in the netlist
# belong to, counted in hops over signal nets. An even vote goes to the unit
# listed first.
def label_cells(instances, nets):
    logic = {name for name, (master, _, _, _) in instances.items()
             if not PHYSICAL_ONLY.match(master) and master not in SRAM_MASTERS}
    labels = {name: unit_of(name) for name in logic}
    labels = {name: unit for name, unit in labels.items() if unit is not None}

    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [member for member in net["members"] if member in logic]
        if net["clock"] or len(members) > WIDEST_NET:
            continue
        for member in members:
            neighbours[member].append(members)

    frontier = set(labels)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for members in neighbours[name]:
                for member in members:
                    if member not in labels:
                        votes[member][labels[name]] += 1
        for name, counter in votes.items():
            labels[name] = max(counter, key=lambda unit: (counter[unit], -unit))
        frontier = set(votes)
    return logic, labels


def placement_view(def_path, png_path, width):
    sizes = cell_sizes()
    die, instances, nets = read_def(def_path)
    logic, labels = label_cells(instances, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
    sram_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)

    # cells and macros
    # Fill separates the cells of a row, so each unit's cells are closed
    # over small gaps into areas, which read better at this scale.
    regions = [db.Region() for _ in range(len(UNITS) + 1)]
    counts = collections.Counter()
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    for name, (master, x, y, orientation) in instances.items():
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x, y, x + w, y + h)
        if master in SRAM_MASTERS:
            top.shapes(sram_layer).insert(box)
            rotation = db.DTrans.R90 if h > w else db.DTrans.R0
            label = db.DText(name.split(".")[0], db.DTrans(rotation, box.center().to_v()))
            label.size = LABEL_SIZE
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
        elif name in logic:
            unit = labels.get(name, len(UNITS))
            counts[unit] += 1
            regions[unit].insert(to_dbu * box)
    closing = int(0.35 / layout.dbu)
    for unit, region in enumerate(regions):
        top.shapes(unit_layers[unit]).insert(region.merged().sized(closing).sized(-closing))
    top.shapes(die_layer).insert(db.DBox(*die))

    # legend below the die, filled column by column
    entries = [(name, colour) for name, colour, _ in UNITS] + [OTHER]
    swatch = 3.6
    rows = 3
    row_pitch = 5.6
    x = die[0]
    for first in range(0, len(entries), rows):
        column = entries[first:first + rows]
        for row, (name, _) in enumerate(column):
            y = die[1] - 3.0 - swatch - row * row_pitch
            top.shapes(unit_layers[first + row]).insert(db.DBox(x, y, x + swatch, y + swatch))
            text = db.DText(name, db.DTrans(db.DVector(x + swatch + 1.5, y + swatch / 2)))
            text.size = LABEL_SIZE
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
        x += swatch + 1.5 + CHARACTER_WIDTH * LABEL_SIZE * max(len(name) for name, _ in column) + 6.0
    legend_bottom = die[1] - 3.0 - swatch - (rows - 1) * row_pitch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("markers-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    styles = [(unit_layers[index], colour, colour, 0) for index, (_, colour) in enumerate(entries)]
    styles += [(sram_layer, "#f4f4f4", "#000000", 0), (die_layer, None, "#000000", 1), (text_layer, None, "#000000", 1)]
    for layer_index, fill, frame, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer_index
        node.source_cellview = 0
        if fill:
            node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = 2 if layer_index in (sram_layer, die_layer) else 0
        view.insert_layer(view.end_layers(), node)

    picture = db.DBox(die[0] - 2.0, legend_bottom - 4.0, die[2] + 2.0, die[3] + 2.0)
    view.zoom_box(picture)
    save(view, picture, png_path, width)
    for index, (name, _) in enumerate(entries):
        print(f"{name}: {counts[index]} cells")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    kind = sys.argv[4] if len(sys.argv) > 4 else None
    if kind not in (None, "routed", "placement"):
        sys.exit(__doc__.strip())
    if not os.path.exists(def_path):
        sys.exit(f"{def_path}: no such file")
    if kind == "placement":
        placement_view(def_path, png_path, width)
    else:
        layer_view(def_path, png_path, width, kind == "routed")


if __name__ == "__main__":
    main()
