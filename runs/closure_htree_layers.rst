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

Fix, first part: held cells and the first route's guides (2160049)
-------------------------------------------------------------------

Run ``fulvetta_xbar_gfix``: ``make`` at 2160049 from an empty build folder
(partition, then the top to its detailed route; 4 threads a stage, 8 in the
detailed route). The global route stage now

* sets the H-tree's cells, and the cells that the H-tree drives, FIRM
  (FIXED in DEF) ahead of its first route, so that the legalisation in the
  repair rounds cannot move them;
* writes the guides after the first route, and once the repairs are done
  gives each H-tree net whose pins kept their places its first guides back
  in the guide file that the detailed route reads. The router's own
  ``read_global_route_segments`` cannot do this for a few nets: in a scratch
  session on the partition it replaced every net's route with the 2,000 that
  it read, and ``write_guides`` afterwards wrote from the database's guides;
* logs the H-tree's length on each layer after the first route
  (``5_1_htree_routes.rpt``) and of the guides that it writes.

Figures (um of H-tree route or guide; the detailed route's wire from
``scripts/htree_layers.py``):

.. list-table::
   :header-rows: 1

   * - Run, step
     - met1
     - met2
     - met3
     - met4
     - met5
   * - ``fulvetta_xbar_tree2``, guides
     - 552
     - 1,249
     - 7,079
     - 16,022
     - 5,327
   * - ``fulvetta_xbar_tree2``, detailed route
     - 1,174
     - 2,098
     - 6,643
     - 13,978
     - 3,724
   * - ``fulvetta_xbar_gfix``, first route
     - 69
     - 34
     - 3,788
     - 15,870
     - 7,411
   * - ``fulvetta_xbar_gfix``, guides
     - 104
     - 1,028
     - 5,368
     - 15,001
     - 6,120
   * - ``fulvetta_xbar_gfix``, detailed route
     - 769
     - 1,955
     - 5,605
     - 14,193
     - 5,094

In run ``fulvetta_xbar_gfix`` 124 nets got their first guides back and 32
did not, because their pins had changed; the detailed route has 34 nets with
more than 20 um off met4 and met5 (44 in ``fulvetta_xbar_tree2``). Its global
route took 679 s (setup -0.301 ns at ss, hold +0.058 ns at ff, 0 antenna
nets) and its detailed route 3,545 s with 0 violations and 0 antenna nets
after three antenna rounds.

Fix, second part: why pins still changed, and met5 rows (c2c90c5, 0d8c885)
--------------------------------------------------------------------------

Three causes were read off the logs and databases of that run and of a
scratch build of the tree (the tree, clock tree and global route stages run
with a scratch build folder beside the run, 4 threads):

* The antenna repair gave 32 H-tree nets diodes. It holds the gates that it
  protects FIRM while it places the diodes and then sets them PLACED, so the
  next round's legalisation could move them. The stage now holds the cells
  again after each repair, and a net whose only new pins are diodes keeps
  its first guides plus the repaired guide boxes within two G-cells of each
  diode (6 nets in the scratch build).
* A FIRM cell keeps its place but not its orientation: ``htree_trunk_1``
  went from R180 (set by ``optimize_mirroring`` in the tree stage) back to
  MX in the global route stage, which moved its input pin by 8.7 um; 26
  nets kept changed pins in the scratch build for this and the first cause.
  The stage now also turns each held cell back to its first orientation
  (0d8c885).
* The first route itself lays horizontal H-tree runs on met3 where the
  G-cell row has no met5 track left. The met5 straps (1.6 um every 13.6 um)
  leave 0, 1 or 2 free met5 tracks in a 6.9 um row, and with the 0.15
  adjustment only a row with 2 keeps one: the east arm ended in row 160
  (0 free tracks, all 669 um on met3), the gated and register paths of the
  south hubs started in row 158 (0), the south SRAMs' clk0 paths lay in
  rows with 1. The tree stage now lays each horizontal run on the centre
  line of the nearest row with two free met5 tracks, read from the straps
  and the track grid (c2c90c5).

In the scratch build with c2c90c5 the first route held met1 41, met2 21,
met3 2,477, met4 16,277 and met5 10,164 um (27 nets off met4 and met5);
the east arm and the south SRAMs' ``htree_sram_0_lo_clk0_1_clk`` still lay
on met3 (669 and 600 um), in rows whose one met5 track other nets took. A
first route with the met5 adjustment at 0 (scratch) gave met3 1,967 um but
moved other nets onto met3 and met1, so the adjustment was kept.

Run ``fulvetta_xbar_gfix4``: ``make`` at e325a52 from the tree stage on
(the partition and the top up to its scan stage as in run
``fulvetta_xbar_gfix``), with the three fixes above; a held cell that an
earlier try (0d8c885) turned back kept its origin and so stood a cell's
width away, which e325a52 mends by setting its place again after its
orientation. All 155 H-tree nets kept their first guides (20 of them with
the guide boxes to their new diodes). Figures as above:

.. list-table::
   :header-rows: 1

   * - Run, step
     - met1
     - met2
     - met3
     - met4
     - met5
   * - ``fulvetta_xbar_gfix4``, first route
     - 41
     - 21
     - 2,477
     - 16,277
     - 10,164
   * - ``fulvetta_xbar_gfix4``, guides
     - 41
     - 62
     - 3,616
     - 18,251
     - 10,833
   * - ``fulvetta_xbar_gfix4``, detailed route
     - 976
     - 1,479
     - 6,059
     - 15,061
     - 4,864

Global route 638 s (setup -0.345 ns at ss, hold +0.060 ns at ff, 0
antenna nets); detailed route 3,051 s, 0 violations, 5 antenna nets left
for the ECO stage. The guides now hold the tree on met4 and met5 but for
11% on met3, but the detailed router does not follow them: it moved about
6,000 um of the tree's met5 guides onto met3 and met1, and 38 nets have
more than 20 um off met4 and met5 (34 in ``fulvetta_xbar_gfix``, 44 in
``fulvetta_xbar_tree2``). The worst, ``htree_center_east_clk``, lies all
on met3 (672 um), as in the first route: its row (161) has two free met5
tracks, which other nets took in the global route.

Not closed. The guides cannot bind the detailed router to a layer; the
tree's horizontal runs would need met5 kept free for them (a routing
blockage for other nets along the H-tree rows, or H-tree wires written by
the tree script ahead of routing, as the plan allows), and the detailed
route's antenna rounds read before the tree's met5 runs are kept.
