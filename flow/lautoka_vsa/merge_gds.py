# Top GDS with the partitions' own layout

import re
import sys

import klayout.db as db

# Inputs, as klayout -rd values
# design, def_file, tech_file, cell_gds (the kit's cells), slice_gds, out_file, allow_empty
names = dict(design=design, def_file=def_file, tech_file=tech_file, cell_gds=cell_gds,  # noqa: F821
             slice_gds=slice_gds, out_file=out_file, allow_empty=allow_empty)  # noqa: F821

# Read the routed top from its DEF
# Cells other than the DEF's own vias are emptied, so that the kit's GDS and
# the partition's fill them.
tech = db.Technology()
tech.load(names["tech_file"])
main = db.Layout()
main.read(names["def_file"], tech.load_layout_options)
top = main.cell(names["design"])
for cell in main.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the kit's cells
for path in names["cell_gds"].split():
    main.read(path)

# Copy the partition's tree into its cell
# The top's DEF and the partition's GDS hold generated vias of the same name
# and different shapes.  Read into one layout, the two were merged into one
# cell, and the partition's copy drew the top's M6 enclosures (sign-off lvs,
# gds/cells).  Copied as a tree, every cell of the partition that clashes with
# one of the top keeps its own shapes under a new name.
partition = db.Layout()
partition.read(names["slice_gds"])
source = partition.cell("vsa_slice")
target = main.cell("vsa_slice")
if source is None or target is None:
    sys.exit("merge_gds: vsa_slice is missing from the partition's GDS or the top's DEF")
target.clear()
target.copy_tree(source)
print(f"merge_gds: vsa_slice copied, {len(list(target.each_inst()))} instances")

# Keep the top's tree only
out = db.Layout()
out.dbu = main.dbu
out.create_cell(names["design"]).copy_tree(top)
allowed = re.compile(names["allow_empty"]) if names["allow_empty"] else None
empty = [cell.name for cell in out.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name))]
if empty:
    sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {empty[0]}")
out.write(names["out_file"])
print(f"merge_gds: wrote {names['out_file']}")
