import shutil

import pya


# shapes by layer, merged, since a merge by cell name may draw a shape twice
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            shapes[str(layout.get_info(index))] = pya.Region(cell.shapes(index)).merged()
    return shapes, cell.child_instances()


def equal(held, reference):
    if held[1] != reference[1] or held[0].keys() != reference[0].keys():
        return False
    return all((held[0][layer] ^ reference[0][layer]).is_empty() for layer in held[0])


def differences(layout, reference):
    found = []
    for index in [reference.top_cell().cell_index()] + list(reference.top_cell().called_cells()):
        cell = reference.cell(index)
        held = layout.cell(cell.name)
        if held is None:
            found.append(cell.name + " is missing")
        elif not equal(contents(layout, held), contents(reference, cell)):
            found.append(cell.name + " differs")
    return found


block_layout = pya.Layout()
block_layout.read(block)
name = block_layout.top_cell().name

top_layout = pya.Layout()
top_layout.read(top)
held = top_layout.cell(name)

# a block that the flow left as an empty abstract cell is filled from its own GDS
merged = held is None or held.is_empty()
if merged:
    top_layout.read(block)

found = differences(top_layout, block_layout)
if found:
    raise RuntimeError(f"{name} in {top} is not the one in {block}: {', '.join(found[:3])}")
print(f"{name}: {1 + len(block_layout.top_cell().called_cells())} cells equal to {block}, {'merged' if merged else 'held in the top'}")

# an unchanged GDS is copied, so that it stays the file that sign-off judged
if merged:
    top_layout.write(out)
else:
    shutil.copyfile(top, out)
