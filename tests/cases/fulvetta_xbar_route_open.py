"""Bad input for the ECO stages' connectivity check (flow/fulvetta_xbar/open_check.py).

Run with OpenROAD's Python:  CASE_DB=routed.odb CASE_OUT=open.odb CASE_NET=net.txt \
    openroad -python -no_init -exit tests/cases/fulvetta_xbar_route_open.py
On a copy of the top's detailed route, the load of the first routed two-pin signal net between
two standard cells moves 20 um east, off the ends of its wires. The check must then name that net
and the other routed signal nets on the moved cell's pins open, each in two pieces, and no other.
Their names go to CASE_NET, one a line.
"""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CASE_DB"])
block = db.getChip().getBlock()
chosen = None
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getWire() is None or len(net.getBTerms()) \
            or net.getNonDefaultRule() is not None or len(net.getITerms()) != 2:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(loads) != 1 or len(drivers) != 1:
        continue
    inst = loads[0].getInst()
    if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("PLACED", "LOCKED"):
        continue
    chosen = (net, inst)
    break
if chosen is None:
    sys.exit("route_open case: no two-pin net between standard cells")
net, inst = chosen
x, y = inst.getLocation()
inst.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
odb.write_db(db, os.environ["CASE_OUT"])
names = []
for iterm in inst.getITerms():
    other = iterm.getNet()
    if other is not None and other.getSigType() not in ("POWER", "GROUND") and other.getWire() is not None \
            and len(other.getITerms()) + len(other.getBTerms()) > 1:
        names.append(other.getName())
with open(os.environ["CASE_NET"], "w") as handle:
    for name in names:
        handle.write(name + "\n")
print("route_open case: moved %s, the load of %s, 20 um east; nets to be named open: %s"
      % (inst.getName(), net.getName(), ", ".join(names)))
