# GDS streaming
#
# klayout -b -r scripts/stream_gds.py -rd tech_file=LYT -rd def_file=DEF -rd top=NAME
#   -rd lefs="LEF ..." -rd gds_files="GDS ..." -rd out=GDS [-rd allow_empty=REGEX]

import re
import sys

import pya


def main():
    # Read the DEF with the platform's layer map and pin datatypes. The LEF
    # paths are given absolute here, because the .lyt's own count from the
    # DEF's folder and a miss only loses the vias with a warning.
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    print(f"stream: read {def_file} with {len(lefs.split())} LEF files", flush=True)

    # Empty the cells that the LEF drew, keeping vias, then take each
    # cell's layout from the kit's GDS
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files.split():
        layout.read(path)
        print(f"stream: merged {path}", flush=True)

    # Copy the design's tree alone, so that the kit's unused cells stay out
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"stream: cell {cell.name} has no layout", flush=True)
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is placed nowhere", flush=True)
            errors += 1
    if errors:
        print(f"stream: FAIL with {errors} errors", flush=True)
        sys.exit(1)

    result.write(out)
    print(f"stream: wrote {out}, {sum(1 for _ in result.each_cell())} cells, database unit {result.dbu} um", flush=True)


allow_empty = globals().get("allow_empty", "")
main()
