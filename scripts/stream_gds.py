# GDS streaming
#
# klayout -b -r scripts/stream_gds.py -rd tech_file=LYT -rd def_file=DEF -rd top=NAME
#   -rd lefs="LEF ..." -rd gds_files="GDS ..." -rd out=GDS [-rd allow_empty=REGEX]

import os
import re
import sys

import pya

TOKEN = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)|[^\s()]+")
PATH = re.compile(r"(ROUTED|NEW)(\s+)(\S+)((?:\s+(?:\([^()]*\)|(?![+;]|NEW\b|ROUTED\b)[^\s()]+))+)")
VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def layer_half_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1]) / 2
    return widths


def tail_is_covered(layer, tokens, half_widths):
    # Follow the layer through the path's vias, and each axis through '*'
    x = y = None
    for token in tokens[:-1]:
        if token.group(1) is None:
            found = VIA_LAYERS.match(token.group(0))
            if found:
                low, high = f"M{found.group(1)}", f"M{found.group(2)}"
                layer = high if layer == low else low
            continue
        x = x if token.group(1) == "*" else int(token.group(1))
        y = y if token.group(2) == "*" else int(token.group(2))
    last, before = tokens[-1], tokens[-2]
    if last.group(1) is None or last.group(3) != "0" or before.group(1) is None or before.group(3) is not None:
        return False
    if len(tokens) < 3:
        return False
    tail_x = x if last.group(1) == "*" else int(last.group(1))
    tail_y = y if last.group(2) == "*" else int(last.group(2))
    distance = abs(tail_x - x) + abs(tail_y - y)
    return distance <= half_widths.get(layer, 0)


def drop_short_tails(def_path, tech_lef, out_path):
    """Drop a path's last point where it only adds a zero-extension tail
    that the previous segment's own end extension already covers.

    The router ends some wires with a tail of a few nm and no extension.
    KLayout joins such a tail into the path and ends the path at the tail,
    which takes the previous segment's extension (up to half a width of
    metal) out of the GDS. The database's geometry is the previous
    segment alone, so the tail can go."""
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"stream: no NETS section in {def_path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    half_widths = {layer: round(width * units) for layer, width in layer_half_widths(tech_lef).items()}
    dropped = 0

    def clean(match):
        nonlocal dropped
        body = match.group(4)
        tokens = list(TOKEN.finditer(body))
        if len(tokens) < 3 or not tail_is_covered(match.group(3), tokens, half_widths):
            return match.group(0)
        dropped += 1
        return match.group(1) + match.group(2) + match.group(3) + body[:tokens[-1].start()].rstrip()

    section = PATH.sub(clean, text[start:end])
    with open(out_path, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    return dropped


def main():
    # Read the DEF with the platform's layer map and pin datatypes. The LEF
    # paths are given absolute here, because the .lyt's own count from the
    # DEF's folder and a miss only loses the vias with a warning.
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    clean_def = out + ".def"
    dropped = drop_short_tails(def_file, lefs.split()[0], clean_def)
    print(f"stream: dropped {dropped} zero-extension wire tails inside their segments' own extension", flush=True)
    layout = pya.Layout()
    layout.read(clean_def, options)
    os.remove(clean_def)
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

    # Write no dates, so that the same layout gives the same bytes
    save_options = pya.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(out, save_options)
    print(f"stream: wrote {out}, {sum(1 for _ in result.each_cell())} cells, database unit {result.dbu} um", flush=True)


allow_empty = globals().get("allow_empty", "")
main()
