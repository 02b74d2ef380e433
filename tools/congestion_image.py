import argparse
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True, help="global router congestion report")
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# MEMORIES AND DIE
with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
    script.write(f"""read_db {{{args.db}}}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "die [expr {{[$die xMin] / double($dbu)}}] [expr {{[$die yMin] / double($dbu)}}] [expr {{[$die xMax] / double($dbu)}}] [expr {{[$die yMax] / double($dbu)}}]"
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    set box [$inst getBBox]
    puts "macro [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
  }}
}}
""")
    script.flush()
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                            capture_output=True, text=True, timeout=600, check=True)

die = None
macros = []
for line in result.stdout.splitlines():
    words = line.split()
    if words[:1] == ["die"]:
        die = [float(value) for value in words[1:5]]
    elif words[:1] == ["macro"]:
        macros.append([float(value) for value in words[1:5]])
if die is None or not macros:
    sys.exit(f"no die or no memories read from {args.db}")

# CONGESTED GCELLS
# Each violation is one gcell with its overflow.
cells = []
overflow = None
with open(args.report) as report:
    for line in report:
        match = re.search(r"overflow:(\d+)", line)
        if match:
            overflow = int(match.group(1))
            continue
        match = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", line)
        if match:
            if overflow is None:
                sys.exit(f"bbox without an overflow line in {args.report}")
            cells.append(([float(value) for value in match.groups()], overflow))
            overflow = None
print(f"{len(cells)} congested gcells, total overflow {sum(count for _, count in cells)}")

# PICTURE
picture = kdb.Layout()
picture.dbu = 0.001
top = picture.create_cell("congestion")
layers = {name: picture.layer(index, 0) for index, name in enumerate(("die", "memories", "low", "high"), start=1)}


def box(values):
    return kdb.DBox(*values)


top.shapes(layers["die"]).insert(box(die))
for macro in macros:
    top.shapes(layers["memories"]).insert(box(macro))
for values, count in cells:
    # A gcell is about half a micron, too small to see, so each is drawn 2 um wide
    x0, y0, x1, y1 = values
    grown = [x0 - 0.75, y0 - 0.75, x1 + 0.75, y1 + 0.75]
    top.shapes(layers["high" if count > 1 else "low"]).insert(box(grown))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, True)
view.max_hier()
styles = {
    "die": (0x000000, 0xffffff, 1),
    "memories": (0x404040, 0xc8c8c8, 0),
    "low": (0xe0a000, 0xe0a000, 0),
    "high": (0xc00000, 0xc00000, 0),
}
names = {picture.get_info(index).layer: name for name, index in layers.items()}
for layer_view in view.each_layer():
    frame, fill, dither = styles[names[layer_view.source_layer]]
    layer_view.frame_color = frame
    layer_view.fill_color = fill
    layer_view.dither_pattern = dither

view.zoom_fit()
height = max(1, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(args.image, args.width, height)
