Top H-tree: routing the tree alone and holding it
=================================================

The detailed router moves 29% of the H-tree's wire onto met1 to met3 (*Top
H-tree: layers of the routed tree*). These runs looked for the cause and
tried routing the tree alone, ahead of the other nets. They were scratch
sessions on the clean build at fc0a967 (``5_1_grt.odb`` and
``5_1_grt.guide``; the route stages are unchanged since), at 4 threads, one
at a time, with scratch copies of the stage scripts that are not in the
repository. Figures are H-tree wire in um from ``scripts/htree_layers.py``
or the same sum in the stage's log.

Cause
-----

The detailed router holds a net to its guide layers only through its cost:
an edge off the net's guides costs twice its length, one on them once
(``FlexGridGraph::getCosts``, ``GUIDECOST`` 1), against 8 and 32 times for a
violation or a marker. So wherever met5 costs a little more than met3, the
tree goes down.

The guide costs are those of the OpenROAD source. Three effects make met5
dearer here:

* the repair passes (iteration 1 on) rip up every net near a violation and
  route it again inside a 7-G-cell window; a full route's first pass leaves
  the tree with met5 8,658 um, the finished stage with 4,864 um, of which
  only 2,918 um lie in a met5 guide;
* the guides themselves hold 3,616 um of met3, and in many G-cell rows the
  met5 straps leave no free met5 track inside the guide's row, so a run takes
  the neighbouring row's track, off its guide and as dear as met3;
* the antenna rounds give tree nets diodes and route them again on the
  global router's guides, without the clock layers: the worst nets of the
  final database (``htree_sram_1_lo_clk1_0_clk``, ``htree_gate_se_0_clk``,
  ``htree_sram_0_hi_clk1_1_clk``) are those of ``5_2_antennas_before_1.rpt``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - met1
     - met2
     - met3
     - met4
     - met5
     - nets > 20 um
     - DRC
     - time
   * - Detailed route stage at fc0a967 (``5_2_route.odb``)
     - 976
     - 1,479
     - 6,059
     - 15,061
     - 4,864
     - 38
     - 0
     - 3,947 s (8 threads)
   * - Full route, first pass only
     - 596
     - 618
     - 4,156
     - 16,114
     - 8,658
     - 35
     - 39,688
     - 997 s
   * - Tree alone, guides over one G-cell on met1 to met3 moved to met5 (east-west) or met4
     - 610
     - 654
     - 1,664
     - 15,887
     - 10,696
     - 36
     - 0
     - 335 s
   * - Tree alone, moved guides widened by one G-cell
     - 600
     - 646
     - 928
     - 15,740
     - 11,184
     - 32
     - 0
     - 297 s
   * - Tree alone with one antenna round (diode nets routed again on the global guides)
     - 948
     - 1,340
     - 1,981
     - 15,137
     - 8,221
     - 34
     - 0
     - 578 s

In the widened run 1,090 um of the 2,174 um off met4 and met5 are shapes
under 5 um (pin drops and diode joins); 16 runs over 20 um make 576 um, most
round the centre hub, where many tree nets fan out of few met5 tracks.

The full route with the widened tree held FIXED and the stage's guides ended
at 0 violations after 16 passes (51:44 at 4 threads; the stage's first route
took 12 passes, 29:52 at 8) and then stopped on a segmentation fault in
``odb::dbWireEncoder::newPath`` while writing the kept tree back: the rule has
no li1 layer rule, as ``eco.tcl`` found. With the rule given one on li1 the
detailed route on the tree with one antenna round (last row above) wrote back cleanly (0
violations after 16 passes, 50:56), found 178 antenna nets (233 at fc0a967,
none on the tree) and then stopped in ``repair_antennas``: ``ANT-0016 Cannot
create wire for net htree_sram_0_hi_clk0_1_clk``, a held net. No database was
written.

Proposed change
---------------

A stage between global and detailed routing routes the H-tree nets alone on
moved and widened guides, with a li1 layer rule on ``htree_clock``, runs
antenna rounds that route each diode net again on the tree's own guides, and
stops on any violation. The detailed route then sets every H-tree wire FIXED
before it reads the global guides, since the router never rips up a FIXED
wire. Two faults stand in the way: ``repair_antennas`` cannot add a diode to
a FIXED net (ANT-0016), and one tree net's long met5 run kept breaking the
antenna rule in the tree's own rounds. About 580 um of tree wire in runs over
20 um stays off met4 and met5 round the centre hub, so the 2% aim also needs
more met5 rows for the hub's nets in ``htree.tcl``, or met5 kept free for
them in global route (not run).

Not checked
-----------

The detailed route's antenna rounds with a held tree, the ECO stages, fill,
final, sign-off, and timing and skew with the longer tree (about 29,100 um
against 28,500 um) were not run. The tree stage whose diode nets are routed
again on the tree's guides converged on all but one net (8, 1, 1 antenna
nets) in its first run; it was then stopped in its third antenna round to
free the cores for the clean ``make signoff``, and has no layer figures.
