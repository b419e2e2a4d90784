import glob
import sys

import klayout.db as db

gds_path, platform_dir, report_path = sys.argv[1:4]
macros = ["fakeram_256x64", "fakeram7_256x32"]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

lines = [f"{gds_path}: top cell {top.name}, {layout.cells()} cells", ""]
lines.append(f"{'macro':<18} {'placed':>6} {'shapes':>7} {'children':>8}  kit layout")
for name in macros:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{name} is not in {gds_path}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    kit = glob.glob(f"{platform_dir}/gds/{name}*") + glob.glob(f"{platform_dir}/**/{name}*.gds", recursive=True)
    lines.append(f"{name:<18} {placed:>6} {shapes:>7} {cell.child_cells():>8}  {' '.join(kit) or 'none'}")

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
