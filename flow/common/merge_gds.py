# Block layouts into the top's GDS

import os

import klayout.db as db


def contents(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes += [(info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each()]
    children = [(layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst()]
    return sorted(shapes), sorted(children)


# read the top, written with each block's cell empty
# top_gds and block_gds are given with klayout -rd, block_gds as a list separated by spaces.
layout = db.Layout()
layout.read(top_gds)
print(f"merge: {top_gds}, {len(list(layout.each_cell()))} cells")

for path in block_gds.split():
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    holder = layout.cell(name)
    if holder is None or not holder.is_empty():
        raise RuntimeError(f"merge: {top_gds} has no empty cell {name} to take {path}")

    # check the cells that both hold
    shared = [cell for cell in block.each_cell() if cell.name != name and layout.cell(cell.name)]
    for cell in shared:
        if contents(block, cell) != contents(layout, layout.cell(cell.name)):
            raise RuntimeError(f"merge: cell {cell.name} differs between {top_gds} and {path}")

    # read the block into its cell alone
    # The block's GDS carries its own copies of the kit's cells and of the vias that the top also uses.
    # A plain read adds their shapes to the top's copies, so cells that the top holds are skipped.
    holder.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    if layout.cell(name).is_empty():
        raise RuntimeError(f"merge: cell {name} is still empty after reading {path}")
    print(f"merge: {name} from {path}, {len(shared)} shared cells kept once")

# write beside the top, then replace it
partial = top_gds + ".partial"
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(partial, options)
os.replace(partial, top_gds)
print(f"merge: {top_gds}, {len(list(layout.each_cell()))} cells")
