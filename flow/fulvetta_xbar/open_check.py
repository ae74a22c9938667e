"""Open nets of a routed database, for the ECO stages' reroute of such nets.

Run with OpenROAD's Python, in a session of its own:
    CHECK_DB=db.odb CHECK_REPORT=report.txt [CHECK_NETS=names.txt] \
        openroad -python -no_init -exit flow/fulvetta_xbar/open_check.py

The detailed router counts no violation on a net whose wire falls apart: in run
fulvetta_xbar_gfix4 the ECO stage left htree_sram_0_lo_clk1_1_clk in two pieces, with 10.5 um of
met4 missing, and its checker, which tests spacing and shorts, passed it. This script joins, for
each signal net, the shapes of its wire (segments, and each via's boxes as one conductor) and its
pins' shapes (each pin as one conductor) wherever two shapes on one layer touch or overlap, and
calls the net open when its pins do not all end in one piece. A net with two or more pins and no
wire is open too. Pieces of wire that reach no pin are counted but do not make a net open.

The report has one line per open net,
    open <net> <pieces with pins> <pin of the smallest such piece>
and ends with
    open_check: <open> of <checked> signal nets open
The script stops with an error, and writes no summary, when the database has no signal net or a
via shape has no via.
"""
import os
import sys

import odb


def fail(text):
    sys.stderr.write("open_check: %s\n" % text)
    sys.exit(1)


class Pieces:
    """Union-find over integer nodes."""

    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[b] = a


def via_boxes(shape):
    """Boxes of a placed via as (layer, x0, y0, x1, y1)."""
    via = shape.getTechVia()
    if via is None:
        via = shape.getVia()
    if via is None:
        fail("a via shape at (%d, %d) has no via" % (shape.xMin(), shape.yMin()))
    bbox = via.getBBox()
    dx = shape.xMin() - bbox.xMin()
    dy = shape.yMin() - bbox.yMin()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer.getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
    return boxes


def net_pieces(net):
    """Return (pieces with pins as lists of pin names, whether the net has a wire)."""
    pieces = Pieces()
    rects = {}
    pins = []
    for iterm in net.getITerms():
        node = pieces.add()
        name = "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
        pins.append((node, name))
        for layer, rect in iterm.getGeometries():
            if layer is None or layer.getType() != "ROUTING":
                continue
            rects.setdefault(layer.getName(), []).append(
                (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), node))
    for bterm in net.getBTerms():
        node = pieces.add()
        pins.append((node, bterm.getName()))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                rects.setdefault(layer.getName(), []).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax(), node))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                node = pieces.add()
                if shape.isVia():
                    for layer, x0, y0, x1, y1 in via_boxes(shape):
                        rects.setdefault(layer, []).append((x0, y0, x1, y1, node))
                else:
                    rects.setdefault(shape.getTechLayer().getName(), []).append(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), node))
    # join touching shapes on each layer, swept by their left edge
    for layer_rects in rects.values():
        layer_rects.sort()
        active = []
        for x0, y0, x1, y1, node in layer_rects:
            active = [item for item in active if item[2] >= x0]
            for ax0, ay0, ax1, ay1, anode in active:
                if ay0 <= y1 and y0 <= ay1:
                    pieces.join(anode, node)
            active.append((x0, y0, x1, y1, node))
    groups = {}
    for node, name in pins:
        groups.setdefault(pieces.find(node), []).append(name)
    return list(groups.values()), wire is not None


def main():
    path = os.environ.get("CHECK_DB")
    report = os.environ.get("CHECK_REPORT")
    if not path or not report:
        fail("set CHECK_DB and CHECK_REPORT")
    if not os.path.exists(path):
        fail("no database %s" % path)
    only = None
    if os.environ.get("CHECK_NETS"):
        with open(os.environ["CHECK_NETS"]) as handle:
            only = set(line.strip() for line in handle if line.strip())
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    checked = 0
    lines = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if only is not None and net.getName() not in only:
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        checked += 1
        groups, wired = net_pieces(net)
        if len(groups) > 1:
            smallest = min(groups, key=len)
            lines.append("open %s %d %s%s" % (net.getName(), len(groups), smallest[0],
                                                "" if wired else " (no wire)"))
    if checked == 0:
        fail("no signal net checked in %s" % path)
    with open(report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write("open_check: %d of %d signal nets open\n" % (len(lines), checked))
    print("open_check: %d of %d signal nets open" % (len(lines), checked))


main()
