"""List the H-tree nets whose wires differ between two databases in widths alone.

Usage: openroad -python -exit -no_init htree_wires.py ROUTED_ODB ECO_ODB OUT_FILE

A net goes to OUT_FILE when both databases give it the same vias and the same number of
segments on the same layers, so that only segment widths or extensions differ. Such a net was
kept by the ECO's router and rewritten, and it takes its wire back from ROUTED_ODB. A net whose
vias moved was routed again, and keeps the ECO's wire.
"""

import sys

import odb


def wires(path):
    """Return {net name: (vias, segment layers, segment boxes, pin names)} for every net with a rule."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for net in block.getNets():
        if net.getNonDefaultRule() is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        vias = []
        layers = []
        boxes = []
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    vias.append((via.getName(), shape.xMin(), shape.yMin()))
                else:
                    layers.append(shape.getTechLayer().getName())
                    boxes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax()))
        pins = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms())
        found[net.getName()] = (sorted(vias), sorted(layers), sorted(boxes), pins)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    routed = wires(sys.argv[1])
    eco = wires(sys.argv[2])
    if not routed:
        sys.exit(f"htree_wires: no net with a rule in {sys.argv[1]}")
    same = []
    restore = []
    other = []
    for name, (vias, layers, boxes, pins) in sorted(eco.items()):
        before = routed.get(name)
        if before is None or before[3] != pins:
            other.append(name)
        elif before == (vias, layers, boxes, pins):
            same.append(name)
        elif before[0] == vias and before[1] == layers:
            restore.append(name)
        else:
            other.append(name)
    with open(sys.argv[3], "w", encoding="utf-8") as handle:
        for name in restore:
            handle.write(name + "\n")
    print(f"htree_wires: {len(eco)} nets with a rule: {len(same)} as routed, "
          f"{len(restore)} with other widths alone, {len(other)} routed again or with other pins")
    for name in other:
        print(f"htree_wires: kept as the ECO routed it: {name}")


main()
