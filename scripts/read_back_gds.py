import sys

import klayout.db as db

# Run as: klayout -b -r scripts/read_back_gds.py -rd gds=FILE -rd design=NAME [-rd width=UM -rd height=UM]
gds_file = globals().get("gds", "")
top_name = globals().get("design", "")


def fail(message):
    print(f"READ BACK FAIL: gds: {message}")
    sys.exit(1)


if not gds_file or not top_name:
    fail("give -rd gds=FILE and -rd design=NAME")
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, expected only {top_name}")
top = layout.cell(top_name)
box = top.dbbox()
print(f"GDS {top_name}: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
      f"{layout.cells()} cells, {layout.layers()} layers, database unit {layout.dbu} um")

# The kit's fake memories have no layout, so their cells stand in the stream without shapes.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty())
if empty:
    print(f"cells without shapes: {', '.join(empty)}")
placed = sum(1 for _ in top.each_inst())
print(f"{placed} instances in {top_name}")

for key in ("width", "height"):
    expected = globals().get(key, "")
    if expected:
        measured = box.width() if key == "width" else box.height()
        if abs(measured - float(expected)) > 0.001:
            fail(f"{key} {measured:.3f} um, expected {expected} um")
print("READ BACK PASS: gds")
