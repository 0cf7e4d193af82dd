# Stream the final DEF to GDS with the kit's cell layouts
# Run by klayout from the Makefile with -rd design, def_file, lyt, gds_files and out_file. The
# SRAM views of the kit have LEF only, so their cells stay empty; any other empty cell is an error.
import re
import sys
import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
out = pya.Layout()
out.dbu = layout.dbu
top = out.create_cell(design)
top.copy_tree(layout.cell(design))
errors = 0
empty = []
for cell in out.each_cell():
    if cell.is_empty():
        if re.match(r"fakeram", cell.name):
            empty.append(cell.name)
        else:
            print("gds: cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
print("gds: SRAM cells without layout (LEF abstracts only): %s" % " ".join(sorted(empty)))
out.write(out_file)
print("gds: wrote %s with %d cells" % (out_file, out.cells()))
sys.exit(1 if errors else 0)
