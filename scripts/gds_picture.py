import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        print("usage: gds_picture.py GDS LYP PNG")
        return 1
    gds, layers, png = sys.argv[1:]
    for path in (gds, layers):
        if not os.path.exists(path):
            print(f"gds picture: no file {path}")
            return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, 0)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1600, 1080)
    print(f"gds picture: wrote {png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
