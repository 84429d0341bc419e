#!/usr/bin/env python3
# Layout picture

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0xFFFFFF

# Drawing layers, bottom to top: name, fill, frame, dither pattern (0 solid, 1 hollow)
STYLES = [
    ("die", 0xFFFFFF, 0x202020, 1),
    ("fence", 0xFFF3D6, 0xC08000, 0),
    ("M6 strap", 0xD8E6D8, 0xD8E6D8, 0),
    ("M7 strap", 0xE6DDEE, 0xE6DDEE, 0),
    ("tap", 0xC8C8C8, 0xC8C8C8, 0),
    ("cell", 0x707070, 0x707070, 0),
    ("block", 0xCFE0F5, 0x2B5D9B, 0),
    ("pin", 0x000000, 0x000000, 0),
    ("mark", 0xB00020, 0xB00020, 0),
    ("label", 0x102040, 0x102040, 0),
]
HIGHLIGHTS = [0xE0471B, 0x1B8F3A, 0x7A2BB5, 0xC7A200]

# OpenROAD lists the shapes that the picture shows, one a line
DUMP = r"""
read_db $database
set block [ord::get_db_block]
set out [open $listing w]
proc emit {out kind name box} {
  puts $out [join [list $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
puts $out "dbu\t[$block getDbUnitsPerMicron]"
emit $out die [$block getName] [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "block" : ([$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
  emit $out $kind [$inst getName] [$inst getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    emit $out fence [$region getName] $box
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M6 M7}} {
        emit $out "[[$wire getTechLayer] getName] strap" [$net getName] $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $out pin [$bterm getName] $box
    }
  }
}
close $out
"""


def dump_shapes(database, folder):
    script = os.path.join(folder, "dump.tcl")
    listing = os.path.join(folder, "shapes.tsv")
    with open(script, "w") as handle:
        handle.write(f"set database {{{os.path.abspath(database)}}}\nset listing {{{listing}}}\n{DUMP}")
    print(f"layout_picture: reading {database}", flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(listing):
        sys.exit(f"layout_picture: openroad could not read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(listing) as handle:
        return [line.rstrip("\n").split("\t") for line in handle]


def centered_text(string, x, y, align=db.HAlign.HAlignCenter):
    text = db.Text(string, x, y)
    text.halign = align
    return text


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed database to a small PNG.")
    parser.add_argument("database", help="an OpenROAD database (.odb)")
    parser.add_argument("png")
    parser.add_argument("--highlight", action="append", default=[],
                        help="instance pattern drawn in its own colour, with an optional label: PATTERN[=LABEL]")
    parser.add_argument("--mark", action="append", default=[],
                        help="horizontal line across the die at a height in um, with a label: Y=LABEL")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        sys.exit(f"layout_picture: {arguments.database} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        shapes = dump_shapes(arguments.database, folder)

    # Draw each kind of shape on a layer of its own
    picture = db.Layout()
    picture.dbu = 1.0 / int(shapes[0][1])
    layers = {name: picture.layer(index, 0) for index, (name, *_rest) in enumerate(STYLES)}
    highlights = []
    for index, entry in enumerate(arguments.highlight):
        pattern, _, label = entry.partition("=")
        highlights.append((pattern, label, picture.layer(100 + index, 0)))

    cell = None
    counts = {}
    centers = {}
    for kind, name, *corners in shapes[1:]:
        box = db.Box(*map(int, corners))
        if kind == "die":
            cell = picture.create_cell(name)
            die = box
        target = layers.get(kind)
        if kind == "cell":
            for pattern, label, layer in highlights:
                if fnmatch.fnmatchcase(name.replace("\\", ""), pattern):
                    target = layer
                    centers.setdefault(label, []).append(box.center())
                    break
        if kind == "block":
            cell.shapes(layers["label"]).insert(centered_text(name, box.center().x, box.center().y))
        cell.shapes(target).insert(box)
        counts[kind] = counts.get(kind, 0) + 1

    # Label the highlighted groups above their cells
    for label, points in centers.items():
        if label:
            x = sum(point.x for point in points) // len(points)
            y = max(point.y for point in points)
            cell.shapes(layers["label"]).insert(centered_text(label, x, y + round(4 / picture.dbu)))

    # Mark heights, such as a later revision's north edge
    for entry in arguments.mark:
        height, _, label = entry.partition("=")
        y = round(float(height) / picture.dbu)
        cell.shapes(layers["mark"]).insert(db.Box(die.left, y - 100, die.right, y + 100))
        cell.shapes(layers["label"]).insert(centered_text(label, die.right - round(2 / picture.dbu),
                                                          y + round(1 / picture.dbu), db.HAlign.HAlignRight))
    print("layout_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()), flush=True)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#102040")
    view.set_config("apply-text-trans", "false")
    view.set_config("transparent", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    # Each layer covers the ones before it, so the highlights go ahead of the pins and labels
    colors = [HIGHLIGHTS[n % len(HIGHLIGHTS)] for n in range(len(highlights))]
    styles = STYLES[:-3] + [(f"highlight {n}", color, color, 0) for n, color in enumerate(colors)] + STYLES[-3:]
    numbers = list(range(len(STYLES) - 3)) + [100 + n for n in range(len(highlights))] + \
        list(range(len(STYLES) - 3, len(STYLES)))
    for number, (name, fill, frame, dither) in zip(numbers, styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = die.to_dtype(picture.dbu)
    height = round(arguments.width * box.height() / box.width()) + 20
    view.save_image_with_options(arguments.png, arguments.width + 20, height, 0, 0, 0, box.enlarged(2, 2), False)
    print(f"layout_picture: wrote {arguments.png}, {os.path.getsize(arguments.png) // 1024} KB", flush=True)


if __name__ == "__main__":
    main()
