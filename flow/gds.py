# ----------------------------------------------------------------------
# gds.py    GDS of the routed block with kit cells merged
# ----------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db

# Cells of the SRAM views that hold no shapes by design
EMPTY_ALLOWED = "RM_IHPSG13_*P_BITKIT_16x2_*"


def kit_views():
    """Technology and cell LEFs of the flow's platform, and the kit's GDS."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    srams = sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_c2_bm_bist.lef")))
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + srams
    gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds += [path.replace(os.sep + "lef" + os.sep, os.sep + "gds" + os.sep)[:-4] + ".gds" for path in srams]
    return lefs, gds, os.path.join(platform, "sg13g2.map")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    lefs, gds, layer_map = kit_views()

    # ==================================================================
    # DEF with the kit's cells
    # ==================================================================

    # The layer map puts wires and pin shapes on the drawing datatype,
    # pin shapes again on the pin datatype (2) and port names as text
    # on the label datatype (25), as the kit's decks read them.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = gds
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("no top cell %s in %s" % (args.top, args.def_file))

    # ==================================================================
    # Only the top cell's tree
    # ==================================================================

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # ==================================================================
    # Every cell drawn
    # ==================================================================

    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not fnmatch.fnmatchcase(cell.name, EMPTY_ALLOWED)]
    if empty:
        sys.exit("cells without layout: %s" % " ".join(sorted(empty)[:20]))

    merged.write(args.gds_file)
    print("wrote %s, %d cells" % (args.gds_file, merged.cells()))


if __name__ == "__main__":
    main()
