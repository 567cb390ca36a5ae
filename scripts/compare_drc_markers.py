# M4.S.2 markers of a sign-off DRC draw against those that the SRAM abstracts give alone; exits 1 on
# any other marker. python3 scripts/compare_drc_markers.py GDS violations.txt, with the klayout module
import sys

import klayout.db as db

SPACE_UM = 0.040
M4_LAYERS = [(40, 0), (40, 251)]
SRAM_PREFIX = "fakeram"

gds, violations = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
layers = [layout.find_layer(*pair) for pair in M4_LAYERS]
layers = [index for index in layers if index is not None]
space = int(round(SPACE_UM / layout.dbu))


def markers(region):
    region.merge()
    return region.space_check(space, False, db.Metrics.Projection).edges().with_angle(90, False)


def metal(cell, trans):
    region = db.Region()
    for index in layers:
        region += db.Region(cell.begin_shapes_rec(index)).transformed(trans)
    return region


own = db.Edges()
for instance in top.each_inst():
    if instance.cell.name.startswith(SRAM_PREFIX):
        own += markers(metal(instance.cell, instance.cplx_trans))

deck = []
for line in open(violations):
    fields = line.split()
    if fields and fields[0] == "M4.S.2":
        x1, y1, x2, y2 = [int(round(float(value) / layout.dbu)) for value in fields[1:5]]
        deck.append(db.Edge(x1, y1, x2, y2))

matched = 0
for edge in deck:
    common = db.Edges([edge]) & own
    if not common.is_empty() and common.length() == edge.length():
        matched += 1
    else:
        print("not the abstracts' own:", edge.to_dtype(layout.dbu))
print("deck M4.S.2 markers %d, among the SRAM abstracts' own %d, others %d (abstracts' own over the die: %d)" % (
    len(deck), matched, len(deck) - matched, own.count()))
sys.exit(0 if matched == len(deck) else 1)
