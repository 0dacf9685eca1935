import collections

import pya


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        properties = tuple(sorted(shape.properties().items())) if shape.prop_id else ()
        return ("text", text.string, str(text.trans), text.size, text.font, text.halign, text.valign, properties)
    return (str(shape), shape.prop_id)


def instance_key(layout, instance):
    array = instance.cell_inst
    return (layout.cell(array.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb,
            tuple(sorted(instance.properties().items())) if instance.prop_id else ())


# shapes by layer, merged, texts by layer, and placed children
def contents(layout, cell):
    shapes = {}
    texts = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        layer = str(layout.get_info(index))
        region = pya.Region(cell.shapes(index)).merged()
        if not region.is_empty():
            shapes[layer] = region
        labels = {shape_key(shape) for shape in cell.shapes(index).each(pya.Shapes.STexts)}
        if labels:
            texts[layer] = labels
    children = collections.Counter(instance_key(layout, instance) for instance in cell.each_inst())
    return shapes, texts, children


def differences(held_layout, held, reference_layout, reference):
    held_shapes, held_texts, held_children = contents(held_layout, held)
    shapes, texts, children = contents(reference_layout, reference)
    found = []
    for layer in sorted(set(held_shapes) | set(shapes)):
        if layer not in held_shapes or layer not in shapes:
            found.append(f"layer {layer} only in one")
        elif not (held_shapes[layer] ^ shapes[layer]).is_empty():
            found.append(f"layer {layer} differs at {(held_shapes[layer] ^ shapes[layer]).bbox()}")
    if held_texts != texts:
        found.append("texts differ")
    if held_children != children:
        found.append(f"placements differ ({sum((held_children - children).values())} added, "
                     f"{sum((children - held_children).values())} gone)")
    return found


def compare(held_layout, reference_layout, cells):
    found = []
    for reference in cells:
        held = held_layout.cell(reference.name)
        if held is None:
            found.append(f"{reference.name} is missing")
        else:
            found += [f"{reference.name}: {difference}" for difference in differences(held_layout, held, reference_layout, reference)]
    return found


def duplicates(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        seen = set()
        count = 0
        for shape in cell.shapes(index).each():
            key = shape_key(shape)
            if key in seen:
                count += 1
            else:
                seen.add(key)
        if count:
            found[index] = count
    return found


# keeps the first of each set of equal shapes on a layer
def drop_duplicates(layout, cell, index, spare):
    kept = cell.shapes(spare)
    seen = set()
    for shape in cell.shapes(index).each():
        key = shape_key(shape)
        if key not in seen:
            seen.add(key)
            kept.insert(shape)
    cell.shapes(index).clear()
    cell.shapes(index).insert(kept)
    kept.clear()


judged = pya.Layout()
judged.read(top)

# the block's cells as the top holds them, where a block is given
block = globals().get("block")
if block:
    block_layout = pya.Layout()
    block_layout.read(block)
    name = block_layout.top_cell().name
    if judged.cell(name) is None or judged.cell(name).is_empty():
        raise RuntimeError(f"{top} holds no layout of {name}")
    block_cells = [block_layout.top_cell()] + [block_layout.cell(index) for index in block_layout.top_cell().called_cells()]
    found = compare(judged, block_layout, block_cells)
    if found:
        raise RuntimeError(f"{name} in {top} is not the one in {block}: {', '.join(found[:3])}")
    print(f"{name}: {len(block_cells)} cells equal to {block}")

# drop exact duplicates within each cell
# At the top the flow reads the kit's cells and the slice's GDS into one layout by cell name, so every
# cell that both carry holds each shape twice. The kit's own cells repeat some shapes as well.
layout = pya.Layout(True)
layout.read(top)
found = {cell.cell_index(): duplicates(layout, cell) for cell in layout.each_cell()}
dropped = {layout.cell(index).name: sum(counts.values()) for index, counts in found.items() if counts}

# Changes are held back until all are made, because each one would otherwise update the
# bounding boxes of the top with its 340,000 placements.
layout.start_changes()
spare = layout.insert_layer(pya.LayerInfo())
for index, counts in found.items():
    for layer in counts:
        drop_duplicates(layout, layout.cell(index), layer, spare)
layout.delete_layer(spare)
layout.end_changes()
layout.write(out)

for cell_name, count in sorted(dropped.items(), key=lambda item: (-item[1], item[0])):
    print(f"dropped {count} duplicate shapes in {cell_name}")
print(f"{sum(dropped.values())} duplicate shapes dropped in {len(dropped)} of {layout.cells()} cells")

# the written stream against the one that sign-off judged
written = pya.Layout()
written.read(out)
found = compare(written, judged, list(judged.each_cell()))
if {cell.name for cell in written.each_cell()} != {cell.name for cell in judged.each_cell()}:
    found.append("cell names differ")
left = [cell.name for cell in written.each_cell() if duplicates(written, cell)]
if left:
    found.append(f"{len(left)} cells still hold duplicates, such as {left[0]}")
if found:
    raise RuntimeError(f"{out} differs from {top}: {', '.join(found[:5])}")
print(f"{out}: {written.cells()} cells, merged shapes per layer, texts and placements equal to {top}, no duplicates left")
