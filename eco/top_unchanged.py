# ==========================================================================
# top_unchanged.py   top GDS equal to release 1.3's outside the tile
# ==========================================================================
# klayout -zz -r eco/top_unchanged.py -rd before=GDS -rd after=GDS -rd changed=CELL

import hashlib
import sys

import pya


def fail(message):
    print(f"top unchanged: FAIL: {message}")
    sys.exit(1)


def digest(layout, cell):
    text = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            text.update(f"layer {layout.get_info(index)}\n".encode())
            for shape in shapes:
                text.update(shape.encode() + b"\n")
    instances = sorted(f"{layout.cell(i.cell_index).name} {i.cplx_trans} {i.na} {i.nb} {i.a} {i.b}"
                       for i in cell.each_inst())
    for instance in instances:
        text.update(instance.encode() + b"\n")
    return text.hexdigest(), len(instances)


def cells_of(path):
    layout = pya.Layout()
    layout.read(path)
    return {layout.cell(i).name: digest(layout, layout.cell(i)) for i in range(layout.cells())}


try:
    before_path, after_path, changed = before, after, changed.split()
except NameError:
    fail("give -rd before=GDS -rd after=GDS -rd changed=CELL")

before_cells = cells_of(before_path)
after_cells = cells_of(after_path)

missing = sorted(set(before_cells) - set(after_cells))
if missing:
    fail(f"cells missing from {after_path}: {missing[:10]}")

differ = sorted(name for name in before_cells if name not in changed and before_cells[name] != after_cells[name])
if differ:
    fail(f"{len(differ)} cells differ outside {changed}: {differ[:10]}")

added = sorted(set(after_cells) - set(before_cells))
moved = sorted(name for name in changed if name in before_cells and before_cells[name] != after_cells[name])
print(f"top unchanged: {len(before_cells)} cells of {before_path}, all equal in {after_path} but {moved}; "
      f"{len(added)} cells added: {added[:10]}")
print("top unchanged: pass")
