# ----------------------------------------------------------------------------
# stream.py : routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="the kit's KLayout .lyt")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="*", default=[], help="hardened blocks' GDS, each topped by its block")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# The .lyt gives the layer map, with pins on datatype 251 and labels on 2.
# Its LEF paths count from the DEF's folder, and a DEF read without the
# technology LEF loses its vias with only a warning, so the LEFs are given
# here by full path.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef

# Placement blockages and regions would land on a spare layer of the GDS
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} holds no cell {args.top}")

# Signal wires use the technology LEF's vias, which the reader names VIA_
# and the via's name
with open(args.lef[0]) as handle:
    lef_vias = set(re.findall(r"^VIA (\S+) DEFAULT", handle.read(), re.MULTILINE | re.IGNORECASE))
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not any(name[len("VIA_"):] in lef_vias for name in vias):
    sys.exit(f"stream: no via of {args.lef[0]} was drawn; the technology LEF must come first")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The LEF abstracts of the cells are dropped and the kit's layouts read in
# their place, by name. Vias stay as the DEF reader drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# A block's GDS holds the kit's cells again and its own via cells, whose
# names can match the level's with other shapes. Kit cells are emptied so
# that their shapes are not doubled, and via cells take the block's name.
kit_cells = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    kit_cells |= {cell.name for cell in library.each_cell()}

for path in args.block_gds:
    block = db.Layout()
    block.read(path)
    tops = [cell for cell in block.top_cells()]
    if len(tops) != 1 or layout.cell(tops[0].name) is None:
        sys.exit(f"stream: {path} must hold one top cell that the DEF places")
    prefix = tops[0].name + "_"
    for cell in block.each_cell():
        if cell.name in kit_cells:
            cell.clear()
        elif (cell.cell_index() != tops[0].cell_index() and not cell.is_empty()
              and layout.cell(cell.name) is not None):
            cell.name = prefix + cell.name
    renamed = f"{args.out}.{tops[0].name}.gds"
    block.write(renamed)
    layout.read(renamed)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        faults += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed under {args.top}")
        faults += 1

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
print(f"stream: {result.cells()} cells, {len(vias)} via cells, without layout: {' '.join(empty) or 'none'}")
if faults:
    sys.exit(f"stream: {faults} faults")

result.write(args.out)
print(f"stream: wrote {args.out}")
