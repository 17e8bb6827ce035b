#!/usr/bin/env python3
# Layout picture from a GDS
import sys

import klayout.lay as lay


def main():
    gds, png = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

    # Load the layout with every layer shown
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()

    # Draw to the size asked, keeping the top cell's aspect
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"wrote {png} ({width} x {height})")


if __name__ == "__main__":
    main()
