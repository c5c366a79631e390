# ==========================================================================
# v0_sites.py   V0 cuts that routed M1 widens on every side
# ==========================================================================
# klayout -zz -r flow/common/v0_sites.py -rd gds_file=.. -rd report=..
#   [-rd top=..]
#
# The kit's rules want the M1 over each V0 exactly as wide as the cut in
# one direction. The router does not know that rule, and can run an M1
# wire across a pin finger right over the cell's V0, so the M1 then
# reaches past all four sides of the cut. Each such cut is written to the
# report as its centre in um, for the repair stage to route around.

import sys

import pya

# ==========================================================================
# Layers
# ==========================================================================
V0_LAYER = 18
M1_LAYER = 19

layout = pya.Layout()
layout.read(gds_file)
cell = layout.cell(top) if "top" in globals() and top else layout.top_cell()
if cell is None:
    print(f"v0_sites: no top cell in {gds_file}")
    sys.exit(1)

v0_index = layout.find_layer(V0_LAYER, 0)
m1_index = layout.find_layer(M1_LAYER, 0)
if v0_index is None or m1_index is None:
    print(f"v0_sites: {gds_file} has no V0 or M1 layer")
    sys.exit(1)

# ==========================================================================
# Routed M1 and the cuts it reaches
# ==========================================================================
# Routed M1 is what the top cell holds itself, wires and patches, plus the
# M1 of the via cells placed in it.
routed = pya.Region(cell.shapes(m1_index))
for instance in cell.each_inst():
    if instance.cell.name.upper().startswith("VIA"):
        vias = pya.Region(instance.cell.begin_shapes_rec(m1_index))
        routed += vias.transformed(instance.cplx_trans)

cuts = pya.Region(cell.begin_shapes_rec(v0_index))
metal = pya.Region(cell.begin_shapes_rec(m1_index)).merged()
reached = cuts.interacting(routed)
if cuts.is_empty() or metal.is_empty():
    print(f"v0_sites: {gds_file} has no V0 or no M1 shapes")
    sys.exit(1)

# ==========================================================================
# Cuts with M1 past every side
# ==========================================================================
# A strip one grid step wide outside each side of a cut is covered when
# M1 reaches past that side.
closed = reached
for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
    strips = reached.moved(dx, dy) - reached
    closed = closed.interacting(strips.inside(metal))

sites = sorted((box.center().x * layout.dbu, box.center().y * layout.dbu)
               for box in (polygon.bbox() for polygon in closed.each()))

with open(report, "w") as out:
    out.write("x_um,y_um\n")
    for x, y in sites:
        out.write(f"{x:.4f},{y:.4f}\n")

print(f"v0_sites: {cuts.count()} cuts, {reached.count()} reached by routed M1, "
      f"{len(sites)} with M1 past every side")
