# Stream of the routed design: the DEF with the kit's cell layouts merged in
# usage: klayout -zz -r flow/gds_merge.py -rd stage=eco (see tools/tools.mk)

import os
import re
import subprocess
import sys

import pya as db


def read_settings(names):
    """Values of flow/settings.tcl, as lists of words."""
    script = "source flow/settings.tcl\n" + "".join(
        f'foreach value [set {name}] {{ puts "{name}\\t$value" }}\n' for name in names
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {name: [] for name in names}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        values[name].append(value)
    return values


settings = read_settings(
    ["design", "build", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "layout_tech", "outline_only"]
)
design = settings["design"][0]
stage_name = globals().get("stage", "eco")
def_file = os.path.join(settings["build"][0], stage_name, f"{design}.def")
out_file = os.path.join(settings["build"][0], "gds", f"{design}.gds")
outline_pattern = re.compile("|".join(f"(?:{pattern})" for pattern in settings["outline_only"]))

# LEF files by absolute path: the technology file's own paths count from the DEF's folder,
# and a stream read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(settings["layout_tech"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# cells that the kit draws
drawn = set()
for gds in settings["cell_gds"]:
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())

# macro outlines from their LEF sizes
sizes = {}
for lef in settings["macro_lefs"]:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# Cells from LEF are emptied for their layouts. A macro with no layout keeps its outline on
# the boundary layer, so that it is no empty cell, and is named in the log.
boundary = layout.layer(100, 0)
errors = 0
outlined = {}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in drawn:
        cell.clear()
    elif outline_pattern.fullmatch(cell.name) and cell.name in sizes:
        box = sizes[cell.name]
        cell.clear()
        cell.shapes(boundary).insert(box)
        outlined[cell.name] = box
    else:
        print(f"gds: ERROR cell {cell.name} has neither a layout nor an outline")
        errors += 1

for gds in settings["cell_gds"]:
    layout.read(gds)

# Only the design's own tree goes into the stream.
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

for cell in stream.each_cell():
    if cell.cell_index() != stream_top.cell_index() and cell.is_empty():
        print(f"gds: ERROR cell {cell.name} is empty")
        errors += 1
for name, box in sorted(outlined.items()):
    print(f"gds: {name} has no layout, outline {box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um only")

os.makedirs(os.path.dirname(out_file), exist_ok=True)
stream.write(out_file)
print(f"gds: {out_file}, {stream.cells()} cells, top {design} {stream_top.dbbox()}")
sys.exit(1 if errors else 0)
