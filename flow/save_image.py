import argparse
import os
import subprocess
import tempfile

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

with tempfile.TemporaryDirectory() as scratch:
    def_file = os.path.join(scratch, "layout.def")
    script = os.path.join(scratch, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{args.db}}}\nwrite_def {{{def_file}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL, timeout=600)

    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    layout = kdb.Layout()
    layout.read(def_file, options)

# SIMPLIFIED VIEW
# Each instance becomes its box, so the picture shows the memories, the placed
# cells, the channel blockages and the signal pins rather than every shape.
source = layout.top_cell()
picture = kdb.Layout()
picture.dbu = layout.dbu
top = picture.create_cell("pseq")
layers = {name: picture.layer(index, 0) for index, name in enumerate(
    ("cells", "memories", "blockages", "pins"), start=1)}

for instance in source.each_inst():
    name = instance.cell.name
    target = "memories" if name.startswith("fakeram") or name.startswith("fakeregfile") else "cells"
    top.shapes(layers[target]).insert(instance.bbox())
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name == "PLACEMENT_BLK":
        top.shapes(layers["blockages"]).insert(source.shapes(layer_index))
    elif info.name.endswith(".PIN") and not info.name.startswith(("M8", "M9")):
        top.shapes(layers["pins"]).insert(source.shapes(layer_index))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, True)
view.max_hier()
styles = {
    "cells": (0x4a7fb5, 0x4a7fb5, 0),
    "memories": (0x404040, 0x8c8c8c, 0),
    "blockages": (0xd08030, 0xd08030, 5),
    "pins": (0xc02020, 0xc02020, 0),
}
names = {picture.get_info(index).layer: name for name, index in layers.items()}
for layer_view in view.each_layer():
    frame, fill, dither = styles[names[layer_view.source_layer]]
    layer_view.frame_color = frame
    layer_view.fill_color = fill
    layer_view.dither_pattern = dither

view.zoom_fit()
box = picture.top_cell().dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.image, args.width, height)
