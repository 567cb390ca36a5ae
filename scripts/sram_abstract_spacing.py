# M4 tip-to-tip spacing over the whole die, against the SRAM abstract's own shapes.
#
# Run by KLayout (klayout -b -r scripts/sram_abstract_spacing.py -rd gds=... -rd report=...).
# The rule is the kit's M4.S.2, the minimum horizontal spacing of M4, 40 nm, measured by
# projection between facing vertical edges. Drawn M4 and M4 pin shapes both count as metal.
# Every SRAM is the kit's abstract, whose signal pins end 24 nm short of its M4 supply bars in
# line with them, so the abstract alone breaks the rule at fixed places. The check finds every
# marker of the whole die, finds those of each SRAM instance's abstract alone, and fails on any
# marker that the abstracts do not give by themselves: a marker of the block's own metal.
#
# -rd plant=1 adds one M4 shape 24 nm beyond the end of a routed M4 wire with no other M4 near, as a
# bad input.
# -rd violations=FILE also holds the M4.S.2 markers of a sign-off DRC draw (its violations.txt) to the
# abstracts' own, and fails on any other.

import sys
import klayout.db as db

SPACE_NM = 40
M4 = (40, 0)
M4_PIN = (40, 251)
SRAM_PREFIX = "fakeram"

lines = []
faults = []


def finish():
    lines.append("")
    lines.extend("fault: " + fault for fault in faults)
    lines.append(("FAIL" if faults else "PASS") + " sram_abstract_spacing")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


try:
    gds
    report
except NameError:
    sys.exit("sram_abstract_spacing: -rd gds=FILE -rd report=FILE are needed")
try:
    plant
except NameError:
    plant = "0"
try:
    violations
except NameError:
    violations = ""

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    faults.append("cannot read %s: %s" % (gds, error))
    finish()
top = layout.top_cell()
space = int(round(SPACE_NM / 1000.0 / layout.dbu))
layers = [layout.find_layer(*pair) for pair in (M4, M4_PIN)]
layers = [index for index in layers if index is not None]
lines.append("# M4.S.2 (M4 horizontal spacing %d nm) over %s, cell %s" % (SPACE_NM, gds, top.name))


def markers(region):
    region.merge()
    pairs = region.space_check(space, False, db.Metrics.Projection)
    return pairs.edges().with_angle(90, False)


def metal(cell, trans=None):
    region = db.Region()
    for index in layers:
        shapes = db.Region(cell.begin_shapes_rec(index))
        region += shapes.transformed(trans) if trans is not None else shapes
    return region


block = metal(top)
if block.is_empty():
    faults.append("no M4 shape in the layout")
    finish()

if plant == "1":
    # a wire end with no other M4 within the rule's reach, where the merge could close the gap
    gap = int(round(0.024 / layout.dbu))
    wire = planted = None
    for shape in db.Region(top.shapes(layout.find_layer(*M4))).each():
        box = shape.bbox()
        if box.width() <= box.height():
            continue
        candidate = db.Box(box.right + gap, box.bottom, box.right + gap + box.height(), box.top)
        if ((block & db.Region(candidate.enlarged(space, space))) - db.Region(box)).is_empty():
            wire, planted = box, candidate
            break
    if wire is None:
        faults.append("no routed M4 wire end to plant a fault beside")
        finish()
    block.insert(planted)
    lines.append("planted: an M4 shape at %s, 24 nm beyond the end of the wire at %s" % (
        planted.to_dtype(layout.dbu), wire.to_dtype(layout.dbu)))

found = markers(block)

instances = [instance for instance in top.each_inst() if instance.cell.name.startswith(SRAM_PREFIX)]
if not instances:
    faults.append("no SRAM instance (%s*) in the layout" % SRAM_PREFIX)
own = db.Edges()
for instance in instances:
    alone = markers(metal(instance.cell, instance.cplx_trans))
    own += alone
    lines.append("%s placed %s: %d markers of the abstract alone" % (
        instance.cell.name, instance.dcplx_trans, alone.count()))

extra = found - own
lines.append("")
lines.append("markers over the die: %d; the SRAM abstracts' own: %d; others: %d" % (
    found.count(), (found & own).count(), extra.count()))
for edge in list(extra.each())[:20]:
    lines.append("  other marker at %s" % edge.to_dtype(layout.dbu))
if extra.count():
    faults.append("%d M4 spacing markers that no SRAM abstract gives alone, the first at %s" % (
        extra.count(), next(iter(extra.each())).to_dtype(layout.dbu)))

# a draw's markers are edges given in um as: rule x1 y1 x2 y2
if violations:
    drawn = []
    for line in open(violations):
        fields = line.split()
        if fields and fields[0] == "M4.S.2":
            x1, y1, x2, y2 = [int(round(float(value) / layout.dbu)) for value in fields[1:5]]
            drawn.append(db.Edge(x1, y1, x2, y2))
    others = [edge for edge in drawn if (db.Edges([edge]) & own).length() != edge.length()]
    lines.append("markers of the draw %s: %d; the SRAM abstracts' own: %d; others: %d" % (
        violations, len(drawn), len(drawn) - len(others), len(others)))
    for edge in others[:20]:
        lines.append("  other marker of the draw at %s" % edge.to_dtype(layout.dbu))
    if others:
        faults.append("%d M4.S.2 markers of the draw that no SRAM abstract gives alone, the first at %s" % (
            len(others), others[0].to_dtype(layout.dbu)))
finish()
