# klayout -zz -r scripts/stream_gds.py -rd tech=LYT -rd lefs="A B" -rd gds="C D" -rd def=DEF -rd out=GDS
import sys
import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = gds.split()
# every macro's layout comes from the GDS files, never from its LEF
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# every cell has a layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(set(empty))[:20]))

# The DEF's pins land on datatype 16 alone, where the deck does not see them
# as metal, so the top's pin shapes are copied to the drawing datatype.
for name, number in (("li1", 67), ("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(out)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells")
