"""usage: python3 eco/eco2_picture.py DEF OUTPUT.png [WIDTH]

The placement picture of scripts/layout_picture.py, with ECO 2's spare
groups and ties drawn in a colour of their own.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_picture  # noqa: E402

SPARE_PREFIXES = ("eco2_spare_", "eco2_tie_")
layout_picture.UNITS.append(("ECO 2 spares", "#000000", SPARE_PREFIXES))
SPARE_UNIT = len(layout_picture.UNITS) - 1
unit_labels = layout_picture.label_cells


def label_cells(instances, nets):
    logic, labels = unit_labels(instances, nets)
    for name in logic:
        if name.startswith(SPARE_PREFIXES):
            labels[name] = SPARE_UNIT
    return logic, labels


layout_picture.label_cells = label_cells

if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    layout_picture.placement_view(sys.argv[1], sys.argv[2], width)
