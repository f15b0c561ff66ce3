"""Render a PNG of a placed or routed layout from its DEF and the kit's LEFs.

usage: python layout_picture.py DEF OUTPUT.png [WIDTH] [routed]
"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    routed = len(sys.argv) > 4 and sys.argv[4] == "routed"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # technology LEF first, then cells and macros
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"missing LEF {path}")

    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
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
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
    view.save_image(png_path, width, height)
    print(f"wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main()
