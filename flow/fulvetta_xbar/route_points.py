"""Repeater points along a net's routed wire, for the third ECO round (eco3.tcl).

Run with OpenROAD's Python, in a session of its own:
    CHECK_DB=db.odb POINTS_REQUEST=request.txt POINTS_REPORT=report.txt \
        openroad -python -no_init -exit flow/fulvetta_xbar/route_points.py

The ECO rounds placed the buffers that split a long net on the straight line from its driver to
its farthest load. Where that line crosses an SRAM the buffer lands inside the macro and is
legalized to its edge, while the wire goes round the macro: in run fulvetta_xbar_r2a
eco2_split_8 stood at the south edge of u_tagram1_lo, its load at the north edge, and its net
ran 913 um (453 um of it on met1) round the west side of the macro, at 0.56 ns of slew at ss.
This script follows the wire itself. It builds a graph of each requested net's routed wire
(every segment's end points, each point where a path starts on another segment, and each pin,
whose shapes join the pieces of wire that end on them), finds the
path along the wire from the driver to the load that is farthest along it, and puts points on
that path at equal steps of at most the requested length. A point that falls on a macro (any
block instance, widened by the clearance below) moves along the path to the nearest place off it.

Each line of the request is
    <net> <step in um>
and the report has one line per net,
    points <net> <route length um> <farthest load> <count> <x1> <y1> ... (database units)
then
    route_points: <nets> nets
The script stops with an error, and writes no summary line, when a requested net is missing, has
no wire or no driver, when the wire does not reach a load, or when a request line does not parse.
"""
import heapq
import math
import os
import sys

import odb

# clearance kept from a macro's edge, um
MACRO_CLEARANCE = 3.0


def fail(text):
    sys.stderr.write("route_points: %s\n" % text)
    sys.exit(1)


def box_distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return dx + dy


def wire_graph(net):
    """Nodes keyed by (x, y), edges as axis-aligned segments between them."""
    wire = net.getWire()
    if wire is None:
        fail("net %s has no wire" % net.getName())
    segments = []
    junctions = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        start = (path.point.getX(), path.point.getY())
        if path.is_branch and path.junction_id in junctions:
            start = junctions[path.junction_id]
        junctions[path.junction_id] = start
        previous = start
        while paths.getNextShape(path_shape):
            point = (path_shape.point.getX(), path_shape.point.getY())
            junctions[path_shape.junction_id] = point
            if point != previous and (point[0] == previous[0] or point[1] == previous[1]):
                segments.append((previous, point))
            previous = point
    if not segments:
        fail("net %s has a wire with no segment" % net.getName())
    # split each segment at every end point of another that lies on it (a path that starts on a
    # segment, or a via in its middle), so that the graph is joined where the wire is
    points = set()
    for a, b in segments:
        points.add(a)
        points.add(b)
    graph = {}

    def link(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        graph.setdefault(a, {})
        graph.setdefault(b, {})
        if length < graph[a].get(b, math.inf):
            graph[a][b] = length
            graph[b][a] = length

    for a, b in segments:
        if a[0] == b[0]:
            low, high = sorted((a[1], b[1]))
            inner = sorted(p for p in points if p[0] == a[0] and low < p[1] < high)
            chain = [(a[0], low)] + inner + [(a[0], high)]
        else:
            low, high = sorted((a[0], b[0]))
            inner = sorted(p for p in points if p[1] == a[1] and low < p[0] < high)
            chain = [(low, a[1])] + inner + [(high, a[1])]
        for first, second in zip(chain, chain[1:]):
            link(first, second)
    return graph


def pin_node(graph, name, box):
    """Join a pin to the wire: every node on the pin's box, or else the nearest node."""
    nodes = [node for node in graph if isinstance(node, tuple) and node and
             not isinstance(node[0], str) and box_distance(node, box) == 0]
    if not nodes:
        nodes = [min((node for node in graph if not isinstance(node[0], str)),
                     key=lambda node: box_distance(node, box))]
    key = ("pin", name)
    graph[key] = {}
    for node in nodes:
        length = box_distance(node, box)
        graph[key][node] = length
        graph[node][key] = length
    return key


def shortest(graph, source):
    distance = {source: 0}
    previous = {}
    queue = [(0, source)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for other, step in graph[node].items():
            if length + step < distance.get(other, math.inf):
                distance[other] = length + step
                previous[other] = node
                heapq.heappush(queue, (length + step, other))
    return distance, previous


def point_at(polyline, offset):
    """The point at a distance along a polyline of (x, y) nodes."""
    walked = 0
    for a, b in zip(polyline, polyline[1:]):
        step = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if walked + step >= offset and step > 0:
            part = (offset - walked) / step
            return (round(a[0] + (b[0] - a[0]) * part), round(a[1] + (b[1] - a[1]) * part))
        walked += step
    return polyline[-1]


def main():
    path = os.environ.get("CHECK_DB")
    request = os.environ.get("POINTS_REQUEST")
    report = os.environ.get("POINTS_REPORT")
    if not path or not request or not report:
        fail("set CHECK_DB, POINTS_REQUEST and POINTS_REPORT")
    if not os.path.exists(path):
        fail("no database %s" % path)
    wanted = []
    with open(request) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                fail("unparsed request line: %s" % line.strip())
            try:
                wanted.append((fields[0], float(fields[1])))
            except ValueError:
                fail("unparsed request line: %s" % line.strip())
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    clearance = int(MACRO_CLEARANCE * dbu)
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() - clearance, box.yMin() - clearance,
                           box.xMax() + clearance, box.yMax() + clearance))
    core = block.getCoreArea()

    def usable(point):
        if not (core.xMin() <= point[0] <= core.xMax() and core.yMin() <= point[1] <= core.yMax()):
            return False
        return not any(m[0] < point[0] < m[2] and m[1] < point[1] < m[3] for m in macros)

    lines = []
    for name, step_um in wanted:
        net = block.findNet(name)
        if net is None:
            fail("no net %s" % name)
        driver = net.getFirstOutput()
        if driver is None:
            fail("net %s has no driver" % name)
        graph = wire_graph(net)

        def pin_box(iterm):
            box = iterm.getBBox()
            return (box.xMin(), box.yMin(), box.xMax(), box.yMax())

        def pin_name(iterm):
            return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())

        # each pin's shapes join the pieces of wire that end on them
        loads = []
        for iterm in net.getITerms():
            node = pin_node(graph, pin_name(iterm), pin_box(iterm))
            if iterm.isInputSignal():
                loads.append((iterm, node))
        source = ("pin", pin_name(driver))
        distance, previous = shortest(graph, source)
        far = None
        far_length = -1
        for iterm, node in loads:
            if node not in distance:
                fail("the wire of net %s does not reach %s/%s" % (
                    name, iterm.getInst().getName(), iterm.getMTerm().getName()))
            if distance[node] > far_length:
                far_length = distance[node]
                far = (iterm, node)
        if far is None:
            fail("net %s has no load" % name)
        polyline = [far[1]]
        while polyline[-1] != source:
            polyline.append(previous[polyline[-1]])
        polyline.reverse()
        polyline = [node for node in polyline if not isinstance(node[0], str)]
        count = max(2, int(math.ceil(far_length / (step_um * dbu))))
        points = []
        for index in range(1, count):
            offset = far_length * index / count
            point = point_at(polyline, offset)
            # move off a macro along the path, to the nearer free place
            shift = 0
            while not usable(point) and shift <= far_length:
                shift += dbu
                for candidate in (offset - shift, offset + shift):
                    if 0 < candidate < far_length and usable(point_at(polyline, candidate)):
                        point = point_at(polyline, candidate)
                        break
            if not usable(point):
                fail("net %s: no free place on its wire near %.1f um" % (name, offset / dbu))
            points.append(point)
        lines.append("points %s %.1f %s/%s %d %s" % (
            name, far_length / dbu, far[0].getInst().getName(), far[0].getMTerm().getName(),
            len(points), " ".join("%d %d" % point for point in points)))
    with open(report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write("route_points: %d nets\n" % len(lines))
    print("route_points: %d nets" % len(lines))


main()
