#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py : PNG picture of a DEF or GDS layout
# ----------------------------------------------------------------------------
"""Usage: layout_picture.py LAYOUT PICTURE [WIDTH HEIGHT]

LAYOUT is a DEF (read with the kit's LEF files) or a GDS file. Run it with
the Python that has the klayout module ($PYTHON_EXE)."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64")


def main(arguments):
    if len(arguments) not in (2, 4):
        print(__doc__)
        return 2
    layout, picture = arguments[:2]
    width, height = (int(value) for value in arguments[2:]) if len(arguments) == 4 else (900, 600)
    if not os.path.isfile(layout):
        print("cannot read %s" % layout)
        return 2

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
                        + [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
                           for flavour in ("L", "R", "SL")]
                        + [os.path.join(PLATFORM, "lef", "%s.lef" % macro) for macro in MACROS])
    lefdef.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(layout, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, width, height)
    if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
        print("no picture written")
        return 1
    print("wrote %s" % picture)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
