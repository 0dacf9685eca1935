import filecmp
import sys

import pya


# shapes by layer, merged, and the placed children by name and transformation
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            shapes[str(layout.get_info(index))] = pya.Region(cell.shapes(index)).merged()
    children = sorted((layout.cell(child.cell_index).name, str(child.trans)) for child in cell.each_inst())
    return shapes, children


def differences(held, reference):
    found = []
    if held[1] != reference[1]:
        found.append("placed cells differ")
    for layer in sorted(set(held[0]) | set(reference[0])):
        if layer not in held[0] or layer not in reference[0] or not (held[0][layer] ^ reference[0][layer]).is_empty():
            found.append(f"layer {layer} differs")
    return found


failures = []

# the database: the final DEF must be the earlier release's, byte for byte
if not filecmp.cmp(def_now, def_before, shallow=False):
    failures.append(f"{def_now} differs from {def_before}")

# the stream: the top's own shapes and every cell it places, the block and its contents aside
now = pya.Layout()
now.read(gds_now)
before = pya.Layout()
before.read(gds_before)
top_now = now.top_cell()
top_before = before.top_cell()
if top_now.name != top_before.name:
    failures.append(f"top cell {top_now.name} is not {top_before.name}")
else:
    failures += [f"{top_now.name}: {found}" for found in differences(contents(now, top_now), contents(before, top_before))]

block_cells = set()
held_block = before.cell(block)
if held_block is None:
    failures.append(f"{block} is not in {gds_before}")
else:
    block_cells = {block} | {before.cell(index).name for index in held_block.called_cells()}
own_cells = {before.cell(index).name for index in top_before.called_cells()} - {block}
shared = 0
for name in sorted(own_cells):
    if name in block_cells and name not in {before.cell(child.cell_index).name for child in top_before.each_inst()}:
        continue
    cell_now = now.cell(name)
    if cell_now is None:
        failures.append(f"{name} is missing")
        continue
    shared += 1
    failures += [f"{name}: {found}" for found in differences(contents(now, cell_now), contents(before, before.cell(name)))]

for failure in failures[:20]:
    print(f"FAIL top unchanged: {failure}")
if failures:
    sys.exit(1)
print(f"PASS top unchanged: the final DEF equals {def_before}, and the top cell and {shared} cells that it places"
      f" equal their earlier stream, {block} and its contents aside")
