#!/usr/bin/env python3
"""Scan shift simulation of the gate-level netlist through every scan chain."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
FLAVOURS = ["L", "SL"]
TOP = "carnedd_rec"
BENCH = "carnedd_rec_scan_shift_tb"
PERIOD_NS = 10
FLOP_DELAY_NS = 0.05


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


report = Report()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        raise CannotRun(f"scan port {name} is not a bit of a bus")
    return match.group(1), int(match.group(2))


# chain listing
def read_chains(path):
    chains = []
    chain = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = re.fullmatch(
                r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+) output_inverted ([01])", text)
            flop = re.fullmatch(r"(\d+) (\S+) inverted ([01])", text)
            if header:
                chain = {
                    "number": int(header.group(1)),
                    "clock": header.group(2),
                    "in": port_bit(header.group(3)),
                    "out": port_bit(header.group(4)),
                    "length": int(header.group(5)),
                    "output_inverted": int(header.group(6)),
                    "flops": [],
                }
                chains.append(chain)
            elif flop and chain is not None:
                index = int(flop.group(1))
                if index != len(chain["flops"]):
                    raise CannotRun(f"{path}:{number}: flop {index} out of order in chain {chain['number']}")
                if int(flop.group(3)) != index % 2:
                    raise CannotRun(f"{path}:{number}: inversion of flop {index} is not its parity")
                chain["flops"].append(unescape(flop.group(2)))
            else:
                raise CannotRun(f"{path}:{number}: unparsed line: {text}")
    if not chains:
        raise CannotRun(f"{path} lists no chains")
    for expected, chain in enumerate(chains):
        if chain["number"] != expected:
            raise CannotRun(f"{path}: chain {chain['number']} found where chain {expected} belongs")
        if len(chain["flops"]) != chain["length"]:
            raise CannotRun(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops "
                            f"against length {chain['length']}")
        # SDFH has QN only, so an odd chain inverts
        if chain["output_inverted"] != chain["length"] % 2:
            raise CannotRun(f"{path}: chain {chain['number']} output inversion does not follow its length")
    return chains


# netlist
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CannotRun(f"{path} has no module {TOP}")
    ports = {}
    instances = {}
    masters = set()
    tie_nets = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        declaration = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if declaration:
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            ports[declaration.group(4)] = (declaration.group(1), width, declaration.group(2) is not None)
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        master, name, body = instance.groups()
        masters.add(master)
        if master.startswith(("TIELO", "TIEHI")):
            for net in re.findall(r"\.[HL]\(([^()]*)\)", body):
                tie_nets[net.strip()] = unescape(name[1:] if name.startswith("\\") else name)
            continue
        if not (master.startswith("SDF") or master.startswith("DFF") or master.startswith("fakeram")):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[unescape(name[1:] if name.startswith("\\") else name)] = (master, pins)
    return ports, instances, masters, tie_nets


# A spare flop is an eco2_spare_G_K flop with CLK, D, SE and SI on a tie
# net of its own group G. It is on no chain and is left out of the shift.
# An eco2_spare flop that a change has used has none of those pins on a
# tie and must be listed like every other flop. The netlist carries no
# dont_touch, so the count is held against the eco2_spare flops whose four
# pins are all tied.
def spare_flops(instances, tie_nets, chains):
    listed = {name for chain in chains for name in chain["flops"]}
    spares = []
    problems = {}
    tied_all = 0
    for name, (master, pins) in sorted(instances.items()):
        if master.startswith("fakeram"):
            continue
        group = re.fullmatch(r"eco2_spare_(\d+)_\d+", name)
        if not group:
            if pins.get("CLK") in tie_nets:
                problems[name] = (f"{name} is no spare but its clock pin is on tie net {pins['CLK']} "
                                  f"of {tie_nets[pins['CLK']]}")
            continue
        nets = [pins.get(pin, "") for pin in ("CLK", "D", "SE", "SI")]
        ties = [tie_nets.get(net) for net in nets]
        own = sum(1 for tie in ties if tie and re.fullmatch(rf"eco2_tie_{group.group(1)}_\d+", tie))
        tied = sum(1 for tie in ties if tie)
        tied_all += tied == 4
        if own == 4:
            spares.append(name)
        elif tied or not all(nets):
            connections = ", ".join(f"{pin} {net or 'open'}" for pin, net in zip(("CLK", "D", "SE", "SI"), nets))
            problems[name] = f"{name} is neither a spare nor a working flop ({connections})"
        elif name not in listed:
            problems[name] = f"{name} is connected but on no chain"
    if len(spares) != tied_all:
        problems[""] = f"{len(spares)} spare flops found, but {tied_all} eco2_spare flops have every input tied"
    return spares, problems, tied_all


def match_netlist(chains, ports, instances, scan_enable, sram_count, spares):
    listed = {}
    for chain in chains:
        for index, name in enumerate(chain["flops"]):
            if name in listed:
                raise CannotRun(f"{name} is listed twice")
            listed[name] = (chain["number"], index)
    flops = {name for name, (master, _) in instances.items() if not master.startswith("fakeram")}
    plain = sorted(name for name in flops if not instances[name][0].startswith("SDF"))
    if plain:
        raise CannotRun(f"{len(plain)} flops without scan, first {plain[0]}")
    missing = sorted(set(listed) - flops)
    if missing:
        raise CannotRun(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
    unlisted = sorted(flops - set(listed) - set(spares))
    if unlisted:
        raise CannotRun(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")

    for chain in chains:
        for bus, bit in (chain["in"], chain["out"]):
            if bus not in ports or bit >= ports[bus][1]:
                raise CannotRun(f"chain {chain['number']}: netlist has no port {bus}[{bit}]")
        if chain["clock"] not in ports or ports[chain["clock"]][0] != "input":
            raise CannotRun(f"chain {chain['number']}: netlist has no clock input {chain['clock']}")
    buses = ({chain["in"][0] for chain in chains}, {chain["out"][0] for chain in chains})
    if any(len(names) != 1 for names in buses):
        raise CannotRun("the chains do not share one scan input bus and one scan output bus")
    for bus in buses[0] | buses[1]:
        if ports[bus][1] != len(chains):
            raise CannotRun(f"{bus} has {ports[bus][1]} bits for {len(chains)} chains")
    if scan_enable not in ports:
        raise CannotRun(f"netlist has no port {scan_enable}")

    srams = sorted(name for name, (master, _) in instances.items() if master.startswith("fakeram"))
    if len(srams) != sram_count:
        raise CannotRun(f"netlist has {len(srams)} SRAMs, expected {sram_count}")
    for name in srams:
        for pin in ("ce_in", "we_in"):
            if pin not in instances[name][1]:
                raise CannotRun(f"SRAM {name} has no {pin} connection")
    return srams


# cell models
def without_checks(match):
    body = match.group(0)
    delayed = re.search(r"wire (delayed_[^;]*);", body)
    if not delayed:
        return body
    ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n"
                   for name in (item.strip() for item in delayed.group(1).split(",")))
    trimmed, count = re.subn(r"\t// Timing\n.*?endspecify\n", lambda _: ties, body, flags=re.S)
    if count != 1:
        raise CannotRun("unexpected timing section in a sequential cell model")
    return trimmed


def write_models(kit_dir, build):
    parts = []
    for file_name in KIT_MODELS:
        path = Path(kit_dir) / file_name
        if not path.is_file():
            raise CannotRun(f"missing kit model {path}")
        source = path.read_text()
        if "SEQ" in file_name:
            # The flop outputs get a small delay. With zero-delay cells the
            # clock tree skews edges by delta cycles, and a flop deeper in
            # the tree can capture its neighbour's new value.
            source, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);",
                                    rf"buf #({FLOP_DELAY_NS}) (\1, \2);", source)
            if count == 0:
                raise CannotRun(f"no flop output found in {path}")
            # Icarus does not run timing checks and only ties their delayed
            # inputs to the pins. The checks and the gates behind them are
            # dropped and the ties written out, which saves a third of the run.
            source = re.sub(r"^module .*?^endmodule", without_checks, source, flags=re.S | re.M)
        for flavour in FLAVOURS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
    target = Path(build) / "cells.v"
    target.write_text("// generated by scripts/scan_shift.py from the kit's RVT models, renamed per flavour\n"
                      + "\n".join(parts))
    return target


# testbench
def escaped(name):
    return f"\\{name} "


def write_bench(build, ports, chains, srams, scan_enable, cycles, snapshot):
    clocks = sorted({chain["clock"] for chain in chains})
    scan_in = chains[0]["in"][0]
    scan_out = chains[0]["out"][0]
    lines = [
        "// generated by scripts/scan_shift.py",
        "`timescale 1ns/10ps",
        f"module {BENCH};",
        "",
    ]
    connections = []
    for name, (direction, width, is_bus) in ports.items():
        vector = f"[{width - 1}:0] " if is_bus else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = 0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {TOP} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // clocks with rising edges aligned",
    ]
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")

    sram_bits = []
    for name in srams:
        sram_bits += [f"dut.{escaped(name)}.ce_in", f"dut.{escaped(name)}.we_in"]

    lines += [
        "",
        f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];",
        "  integer log;",
        "  integer cycle;",
        "",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        '    log = $fopen("shift.log", "w");',
        f"    {scan_enable} = 1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{PERIOD_NS / 4};",
        f"      {scan_in} = pattern[cycle];",
        f"      #{PERIOD_NS / 8};",
        f'      $fwrite(log, "cycle %0d %b %b\\n", cycle, {scan_out}, {{{", ".join(sram_bits)}}});',
        f"      if (cycle == {snapshot}) begin",
    ]
    for chain in chains:
        for index, name in enumerate(chain["flops"]):
            lines.append(f'        $fwrite(log, "flop {chain["number"]} {index} %b\\n", dut.{escaped(name)}.QN);')
    lines += [
        "      end",
        f"      #{PERIOD_NS * 5 / 8};",
        "    end",
        '    $fwrite(log, "end\\n");',
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    target = Path(build) / f"{BENCH}.sv"
    target.write_text("\n".join(lines) + "\n")
    return target


def write_pattern(build, chains, cycles, seed):
    generator = random.Random(seed)
    pattern = []
    with open(Path(build) / "pattern.hex", "w") as out:
        for _ in range(cycles):
            word = 0
            for chain in chains:
                if generator.getrandbits(1):
                    word |= 1 << chain["in"][1]
            pattern.append(word)
            out.write(f"{word:x}\n")
    return pattern


# simulation
def run_tool(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log_path}")


def read_log(path, chains, srams, cycles):
    outputs = {}
    enables = {}
    states = {}
    finished = False
    width = len(chains)
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["cycle"] and len(fields) == 4:
                cycle = int(fields[1])
                if len(fields[2]) != width or len(fields[3]) != 2 * len(srams):
                    raise CannotRun(f"malformed line in {path}: {line.strip()}")
                outputs[cycle] = fields[2][::-1]
                enables[cycle] = fields[3]
            elif fields[:1] == ["flop"] and len(fields) == 4:
                states[(int(fields[1]), int(fields[2]))] = fields[3]
            elif fields == ["end"]:
                finished = True
            else:
                raise CannotRun(f"unparsed line in {path}: {line.strip()}")
    if not finished or len(outputs) != cycles:
        raise CannotRun(f"simulation stopped early, {len(outputs)} of {cycles} cycles in {path}")
    return outputs, enables, states


def check(chains, srams, pattern, outputs, enables, states, cycles, snapshot):
    failed = False
    for chain in chains:
        length = chain["length"]
        in_bit = chain["in"][1]
        out_bit = chain["out"][1]
        mismatches = []
        unknown = []
        for cycle in range(length, cycles):
            seen = outputs[cycle][out_bit]
            expected = ((pattern[cycle - length] >> in_bit) & 1) ^ chain["output_inverted"]
            if seen not in "01":
                unknown.append(cycle)
            elif int(seen) != expected:
                mismatches.append(cycle)

        # flop k holds the bit shifted in k cycles earlier, inverted k times, and shows it on QN inverted
        wrong_state = []
        for index, name in enumerate(chain["flops"]):
            expected = ((pattern[snapshot - 1 - index] >> in_bit) & 1) ^ (index % 2) ^ 1
            if states.get((chain["number"], index)) != str(expected):
                wrong_state.append(name)

        bad = mismatches or unknown or wrong_state
        failed |= bool(bad)
        verdict = "FAIL" if bad else "PASS"
        report(f"{verdict} chain {chain['number']} {chain['clock']} {chain['in'][0]}[{in_bit}] -> "
               f"{chain['out'][0]}[{out_bit}] length {length}: {cycles - length} bits compared, "
               f"{len(mismatches)} wrong, {len(unknown)} unknown, {len(wrong_state)} flops out of place")
        first = sorted(mismatches + unknown)[:1]
        if first:
            report(f"    first bad bit at cycle {first[0]}")
        if wrong_state:
            report(f"    first flop out of place: {wrong_state[0]}")

    enabled = []
    for cycle in range(cycles):
        for position, bit in enumerate(enables[cycle]):
            if bit != "0":
                enabled.append((cycle, srams[position // 2], ("ce_in", "we_in")[position % 2], bit))
    # The macro ignores we_in while ce_in is low, so only ce_in is held low in
    # shift, and we_in is counted for the record.
    selected = [item for item in enabled if item[2] == "ce_in"]
    failed |= bool(selected)
    verdict = "FAIL" if selected else "PASS"
    counts = ", ".join(f"{pin} not low {sum(1 for item in enabled if item[2] == pin)} times"
                       for pin in ("ce_in", "we_in"))
    report(f"{verdict} sram enables: {len(srams)} SRAMs over {cycles} shift cycles, {counts}")
    for pin in ("ce_in", "we_in"):
        first = [item for item in enabled if item[2] == pin][:1]
        for cycle, name, _, bit in first:
            report(f"    first {pin} at cycle {cycle}: {name} = {bit}")
    return failed


def simulate(arguments):
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            raise CannotRun(f"missing {path}")
    sram_models = sorted(Path(arguments.models).glob("*.v"))
    if not sram_models:
        raise CannotRun(f"no SRAM models in {arguments.models}")

    chains = read_chains(arguments.chains)
    ports, instances, masters, tie_nets = read_netlist(arguments.netlist)
    spares, problems, tied_all = spare_flops(instances, tie_nets, chains)
    srams = match_netlist(chains, ports, instances, arguments.scan_enable, arguments.sram_count,
                          set(spares) | set(problems))
    longest = max(chain["length"] for chain in chains)
    report(f"netlist {arguments.netlist}: {len(chains)} chains, {sum(c['length'] for c in chains)} scan flops, "
           f"longest {longest}, {len(srams)} SRAMs, {len(spares)} spare flops off the chains")
    report(f"{'FAIL' if problems else 'PASS'} spare flops: {len(spares)} found, "
           f"{tied_all} eco2_spare flops with every input tied")
    for problem in problems.values():
        report(f"    {problem}")

    # fill the longest chain, then flush it with a second pattern
    cycles = 2 * longest + 8
    snapshot = cycles - 1
    pattern = write_pattern(build, chains, cycles, arguments.seed)
    cells = write_models(arguments.kit, build)
    modelled = set()
    for path in [cells] + sram_models:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    unmodelled = sorted(masters - modelled)
    if unmodelled:
        raise CannotRun(f"no model for {len(unmodelled)} masters: {' '.join(unmodelled[:8])}")
    bench = write_bench(build, ports, chains, srams, arguments.scan_enable, cycles, snapshot)

    start = time.time()
    run_tool(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", BENCH, str(bench),
              str(Path(arguments.netlist).resolve()), str(cells)] + [str(p.resolve()) for p in sram_models],
             build / "compile.log", build, arguments.timeout)
    compiled = time.time()
    run_tool(["vvp", "-n", "scan_shift.vvp"], build / "run.log", build, arguments.timeout)
    finished = time.time()
    report(f"icarus: compile {compiled - start:.0f} s, {cycles} shift cycles {finished - compiled:.0f} s")

    outputs, enables, states = read_log(build / "shift.log", chains, srams, cycles)
    return check(chains, srams, pattern, outputs, enables, states, cycles, snapshot) or bool(problems)


# broken copy
def break_netlist(arguments):
    chains = read_chains(arguments.chains)
    victim_chain, donor_chain = chains[arguments.victim], chains[arguments.donor]
    victim = victim_chain["flops"][victim_chain["length"] // 2]
    donor = donor_chain["flops"][donor_chain["length"] // 2]
    text = Path(arguments.netlist).read_text()

    def statement(name):
        written = "(?:" + re.escape("\\" + name + " ") + "|" + re.escape(name) + ")"
        match = re.search(rf"^\s*\w+\s+{written}\s*\((.*?)\);", text, re.S | re.M)
        if not match:
            raise CannotRun(f"{name} not found in {arguments.netlist}")
        return match

    donor_pin = re.search(r"\.SI\(([^()]*)\)", statement(donor).group(1))
    if not donor_pin:
        raise CannotRun(f"{donor} has no SI connection")
    donor_net = donor_pin.group(1)
    text = reconnect(text, statement(victim), "SI", donor_net)
    print(f"{arguments.out}: SI of {victim} (chain {arguments.victim}) moved to {donor_net.strip()} "
          f"(SI of {donor}, chain {arguments.donor})")

    # one SRAM enabled by the scan enable itself
    sram = re.search(r"^\s*fakeram\w*\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not sram:
        raise CannotRun(f"no SRAM in {arguments.netlist}")
    text = reconnect(text, sram, "ce_in", arguments.scan_enable)
    print(f"{arguments.out}: ce_in of {sram.group(1).strip()} moved to {arguments.scan_enable}")
    Path(arguments.out).write_text(text)


def reconnect(text, match, pin, net):
    body = match.group(0)
    broken = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body, count=1)
    if broken == body:
        raise CannotRun(f"could not reconnect {pin} in {body.split('(')[0].strip()}")
    return text[:match.start()] + broken + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="simulate scan shift through every chain")
    run.add_argument("--netlist", required=True)
    run.add_argument("--chains", required=True)
    run.add_argument("--build", required=True)
    run.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                   "platforms/asap7/verilog/stdcell"))
    run.add_argument("--models", default="models")
    run.add_argument("--scan-enable", default="scan_en")
    run.add_argument("--sram-count", type=int, default=9)
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--timeout", type=int, default=1800)

    broken = commands.add_parser("break", help="write a copy of the netlist with one scan input and one SRAM enable moved")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--out", required=True)
    broken.add_argument("--victim", type=int, default=3)
    broken.add_argument("--donor", type=int, default=5)
    broken.add_argument("--scan-enable", default="scan_en")

    arguments = parser.parse_args()
    if arguments.command == "break":
        try:
            break_netlist(arguments)
        except Exception as error:
            print(f"ERROR {error}")
            return 2
        return 0

    # Exit status 1 is a failed chain or SRAM enable and 2 a check that
    # could not run, so that a crash never reads as a rejected netlist.
    try:
        failed = simulate(arguments)
        status = 1 if failed else 0
        report(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}")
    except CannotRun as error:
        report(f"ERROR {error}")
        report("SCAN SHIFT FAIL (cannot run)")
        status = 2
    except Exception as error:
        report(f"ERROR {type(error).__name__}: {error}")
        report("SCAN SHIFT FAIL (cannot run)")
        status = 2
    report.write(Path(arguments.build) / "scan_shift.rpt")
    return status


if __name__ == "__main__":
    sys.exit(main())
