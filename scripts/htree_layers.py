"""Layers of the top's H-tree nets on a routed database.

Run with OpenROAD's Python:  HTREE_DB=build/fulvetta_xbar/5_2_route.odb \
    openroad -python -no_init -exit scripts/htree_layers.py
An H-tree net is a net with a non-default rule. For each, the length of its
wire on each routing layer (vias left out) is summed; the script prints the
totals by layer and every net with more than 20 um off met4 and met5, and
stops with an error if the database has no H-tree net or no wire on one.
"""
import collections
import os
import sys

import odb

path = os.environ.get("HTREE_DB")
if not path or not os.path.exists(path):
    sys.exit("htree_layers: set HTREE_DB to a routed database")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
totals = collections.Counter()
off = []
count = 0
for net in block.getNets():
    if net.getNonDefaultRule() is None:
        continue
    count += 1
    wire = net.getWire()
    if wire is None:
        sys.exit("htree_layers: H-tree net %s has no wire" % net.getName())
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path_ = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    lengths = collections.Counter()
    while paths.getNextPath(path_):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            lengths[box.getTechLayer().getName()] += \
                max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / 1000.0
    totals.update(lengths)
    low = sum(v for k, v in lengths.items() if k not in ("met4", "met5"))
    if low > 20:
        off.append((low, net.getName(), lengths))
if count == 0:
    sys.exit("htree_layers: no H-tree net in %s" % path)
total = sum(totals.values())
print("htree_layers: %d H-tree nets, %.0f um of wire" % (count, total))
for layer in sorted(totals):
    print("htree_layers:   %-5s %8.0f um (%4.1f%%)" % (layer, totals[layer], 100.0 * totals[layer] / total))
print("htree_layers: %d nets with more than 20 um off met4 and met5" % len(off))
for low, name, lengths in sorted(off, reverse=True):
    print("htree_layers:   %-32s %6.0f um off: %s" % (name, low,
          ", ".join("%s %.0f" % (k, v) for k, v in sorted(lengths.items()))))
