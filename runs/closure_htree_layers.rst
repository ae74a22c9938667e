Top H-tree: layers of the routed tree
=====================================

The plan puts the H-tree from the clock pin to the taps on met4 and met5
only, with its wider rule. The global route stage restricts clock nets to
met4 and met5 (``set_routing_layers -clock met4-met5``) and reports each
H-tree net's layers after its first route (``5_1_htree_routes.rpt``). In
run ``fulvetta_xbar_tree2`` that report had 20 nets with a layer off met4
and met5.

What the routed tree has
------------------------

``scripts/htree_layers.py`` sums each H-tree net's wire by layer on a
routed database. On run ``fulvetta_xbar_tree2``'s detailed route
(``5_2_route.odb``): 156 nets, 27,617 um of wire, of it met1 1,174 um
(4.3%), met2 2,098 um (7.6%), met3 6,643 um (24.1%), met4 13,978 um
(50.6%) and met5 3,724 um (13.5%); 44 nets have more than 20 um off met4
and met5. The worst: ``htree_center_east_clk`` 670 um on met3,
``htree_sram_1_hi_clk1_0_clk`` 674 um on met1 and met2 (all of it),
``htree_sram_0_hi_clk1_1_clk`` 596 um on met1 and met2 (all of it; the
south-east SRAM's clk1 path, whose low-layer wires the ECO's router
crossed, ``runs/closure_eco_hold.rst``).

The detailed router follows the guides: the guides that the stage writes
(``5_1_grt.guide``), summed over guide boxes longer than one gcell, hold
met1 552 um, met2 1,249 um, met3 7,079 um, met4 16,022 um and met5
5,327 um for the H-tree nets, and ``htree_sram_1_hi_clk1_0_clk``'s lie on
met1 and met2 alone.

Cause
-----

A scratch session on that run's tree (``4_cts.odb``) repeated the stage's
first route and then its later steps one at a time, writing the guides
after each (long H-tree guide boxes, um):

.. list-table::
   :header-rows: 1

   * - After
     - met1
     - met2
     - met3
     - met4
     - met5
   * - first global route
     - 97
     - 62
     - 4,112
     - 16,912
     - 8,087
   * - ``detailed_placement`` inside an incremental route (no repair)
     - 97
     - 3,388
     - 5,306
     - 13,710
     - 8,087
   * - ``repair_antennas`` (126 diodes)
     - 345
     - 3,022
     - 7,873
     - 14,380
     - 4,809

So the first route keeps the tree on met4 and met5 but for 4,112 um of
met3; the incremental routes of the repair rounds and the antenna repair
route H-tree nets again without the clock layer range. The H-tree's 155
cells are PLACED, not FIXED, so the legalisation in each round may move
them and mark their nets for rerouting, and the antenna repair gives H-tree
nets diodes. The nets' signal type is already CLOCK: a second scratch
session, meant to set it before the incremental route, found all 156 nets
CLOCK and was stopped.

A third scratch session wrote the first route's segments, ran the same
later steps, and read back the segments of the 135 H-tree nets whose pins
had not changed (``read_global_route_segments``); it stopped on GRT-0263,
``Pin(s) htree_sram_0_hi_clk1_1/A not covered in net
htree_sram_0_hi_clk1_0_clk``: the legalisation had moved that H-tree
buffer.

Not yet fixed. Next: write the H-tree nets' segments after the first route
and, once the repairs are done, read them back for every H-tree net whose
pins did not change (``read_global_route_segments``), keep the H-tree's
cells FIXED through the repair rounds, and judge the guides with
``scripts/htree_layers.py``-style sums before the detailed route.
