# ============================================================================
# merge_gds.py    Stream out twc_top with cell and lane layouts
# ============================================================================
#
# Usage: python3 merge_gds.py DEF OUT.gds LANE.gds LANE.lef TECH.lef CELLS.lef
#                             CELLS.gds LAYER.map

import os
import re
import sys

import klayout.db as db

TOP = "twc_top"
LANE = "twc_lane"

# The SRAM macros inside the lane ship empty placeholder cells.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner"
                           r"|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not found:
        fail(f"{path} has no MACRO {macro} with a SIZE")
    return float(found.group(1)), float(found.group(2))


def main():
    if len(sys.argv) != 9:
        fail("expected DEF OUT.gds LANE.gds LANE.lef TECH.lef CELLS.lef CELLS.gds LAYER.map")
    # The LEF/DEF reader takes relative paths from the DEF's folder.
    paths = [os.path.abspath(path) for path in sys.argv[1:]]
    def_file, out_file, lane_gds, lane_lef, tech_lef, cells_lef, cells_gds, layer_map = paths

    try:
        open(lane_gds, "rb").close()
    except OSError:
        fail(f"the lane GDS {lane_gds} is missing, so the top cannot be streamed out")

    # ------------------------------------------------------------------------
    # Routed top from its DEF
    # ------------------------------------------------------------------------
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = layer_map
    lefdef.lef_files = [tech_lef, cells_lef, lane_lef]
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    lefdef.produce_cell_outlines = False

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        fail(f"{def_file} has no cell {TOP}")

    # Cell and lane geometry comes from the GDS files, not from the LEF
    # abstracts, so every cell but the vias is emptied first.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # ------------------------------------------------------------------------
    # Cell and lane layouts
    # ------------------------------------------------------------------------
    # Both files define the standard cells that the lane uses. Reading them
    # adds those cells' shapes twice, which changes no polygon.
    layout.read(cells_gds)

    lane_layout = db.Layout()
    lane_layout.read(lane_gds)
    lane_cell = lane_layout.cell(LANE)
    if lane_cell is None:
        fail(f"{lane_gds} has no cell {LANE}")
    # The lane's TopMetal1 supply stripes run its full height, so a layout
    # from another outline shows in the height or in shapes outside the LEF.
    width, height = lef_size(lane_lef, LANE)
    box = lane_cell.dbbox()
    if (box.left < -0.01 or box.bottom < -0.01 or box.right > width + 0.01
            or box.top > height + 0.01 or box.height() < height - 0.01):
        fail(f"{LANE} in {lane_gds} spans {box}, its LEF 0 0 to {width:.2f} {height:.2f} um")
    layout.read(lane_gds)

    # ------------------------------------------------------------------------
    # Top cell only
    # ------------------------------------------------------------------------
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(TOP).copy_tree(layout.cell(TOP))

    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name)]
    if empty:
        fail(f"{len(empty)} cell(s) without layout, first {sorted(empty)[:5]}")
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != TOP and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells outside {TOP}: {orphans[:5]}")

    lanes = sum(1 for instance in result.cell(TOP).each_inst() if instance.cell.name == LANE)
    if lanes != 4:
        fail(f"{TOP} holds {lanes} instances of {LANE}, not 4")

    # The make rule writes to a temporary name, so the format is given.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(out_file, save)
    print(f"merge_gds: wrote {out_file}, {result.cells()} cells, "
          f"{lanes} lanes, die {result.cell(TOP).dbbox()}")


main()
