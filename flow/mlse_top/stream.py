import sys

import pya


def layer_shapes(layout, cell, layer):
    return pya.Region(cell.begin_shapes_rec(layer)).merged()


def same_layout(first, first_cell, second, second_cell):
    for layer in second.layer_indexes():
        other = first.find_layer(second.get_info(layer))
        theirs = layer_shapes(second, second_cell, layer)
        ours = layer_shapes(first, first_cell, other) if other is not None else pya.Region()
        if not (theirs ^ ours).is_empty():
            return False
    return True


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top = layout.cell(design_name)
    blocks = block_names.split()

    # the cells and the blocks come as abstracts from their LEF, and only the DEF's own vias are kept
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in blocks:
        layout.cell(name).ghost_cell = True

    for path in cell_gds.split():
        layout.read(path)

    # a block's layout already holds the kit's cells and vias of its own. Where a name is taken, the top keeps its
    # cell, which must then be drawn the same, and only the blocks themselves are read into their ghost cells
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    errors = 0
    for path in block_gds.split():
        block = pya.Layout()
        block.read(path)
        for cell in block.each_cell():
            if cell.name in blocks:
                continue
            ours = layout.cell(cell.name)
            if ours is not None and not same_layout(layout, ours, block, cell):
                print(f"[ERROR] {cell.name} of {path} differs from the cell of that name in the top")
                errors += 1
        layout.read(path, options)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
        elif cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] {cell.name} is placed nowhere")
            errors += 1
    for name in blocks:
        if result.cell(name) is None or result.cell(name).is_empty():
            print(f"[ERROR] block {name} has no layout")
            errors += 1
    result.write(out_file)
    print(f"[INFO] {out_file}: {result.cells()} cells")
    return errors


sys.exit(1 if main() else 0)
