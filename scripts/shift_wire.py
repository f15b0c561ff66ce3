# Run by openroad -python with SHIFT_DB naming a routed database. Prints,
# over all chains, the shift hops (QN of one flop to SI of the next,
# through any buffers) and the routed wire of the nets on them.

import os
import sys

from openroad import Design, Tech

database = os.environ["SHIFT_DB"]
if not os.path.exists(database):
    sys.exit(f"{database}: no such file")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_hold_buffer(inst):
    return inst.getName().startswith(("hold", "eco_hold"))


# Each scan input is traced back through buffers to the QN that drives it.
# A net that also feeds functional loads counts whole, since it is routed
# as one tree.
hops = 0
hop_distance = 0
buffers = 0
shift_only_wire = 0
shared_wire = 0
unrouted = 0
seen = set()
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    scan_input = inst.findITerm("SI")
    net = scan_input.getNet()
    if net is None:
        sys.exit(f"{inst.getName()} has no scan input")
    _, capture_x, capture_y = scan_input.getAvgXY()
    while True:
        if net.getName() not in seen:
            seen.add(net.getName())
            wire = net.getWire()
            if wire is None:
                unrouted += 1
            else:
                loads = [i for i in net.getITerms() if i.isInputSignal()]
                if all(i.getMTerm().getName() == "SI" or is_hold_buffer(i.getInst()) for i in loads):
                    shift_only_wire += wire.getLength()
                else:
                    shared_wire += wire.getLength()
        driver = driver_of(net)
        if driver is None:
            if not net.getBTerms():
                sys.exit(f"{net.getName()} has no driver")
            break
        source = driver.getInst()
        if source.getMaster().getName().startswith("BUF"):
            buffers += 1
            net = source.findITerm("A").getNet()
            continue
        break
    if driver is None or driver.getMTerm().getName() != "QN":
        continue
    _, launch_x, launch_y = driver.getAvgXY()
    hops += 1
    hop_distance += abs(launch_x - capture_x) + abs(launch_y - capture_y)

if hops == 0:
    sys.exit("no shift hop found")
if unrouted:
    sys.exit(f"{unrouted} nets on shift hops are not routed")
print(f"shift_hops {hops}")
print(f"shift_hop_distance_um {hop_distance / units:.1f}")
print(f"buffers_on_hops {buffers}")
print(f"shift_only_routed_um {shift_only_wire / units:.1f}")
print(f"shared_routed_um {shared_wire / units:.1f}")
