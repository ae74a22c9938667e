Top ECO on the routed wires, in the chain
=========================================

Run ``fulvetta_xbar_eco`` (*Top repair on the extracted wires*) left the
ECO stage outside the chain to GDS, after its detailed router stopped on a
segmentation fault while writing its wires back. This record gives the cause
of that fault, the changes that put the stage back into the chain, and the
runs that judged them.

The runs start from the build folder of run ``fulvetta_xbar_eco``: the
partition and the top up to the detailed route (``5_2_route.odb``) are that
run's, built at a118a4f from an empty build folder, and no input of those
stages changed since (``make`` found every stamp up to the detailed route in
date). Threads: 4 a stage, 8 in the ECO stage.

* ``fulvetta_xbar_eco2``: the ECO stage at 8016860, fill at be15838, then the
  final database, the GDS, the pictures, the top's sign-off with
  ``--record``, ``make checks`` and ``make views``. ``port_agent_eco2``: the
  partition's sign-off at a56e34d (its inputs unchanged since a118a4f).
* ``fulvetta_xbar_eco3``: the ECO stage at 5649e8f, with three more changes
  (below). It stopped in its first antenna round, and 5649e8f was reverted
  (43b6d28).
* ``fulvetta_xbar_eco2b``: the ECO database of ``fulvetta_xbar_eco2``, with
  the second fill rule (20be578, with 43b6d28), then the final database, the
  GDS, the pictures and the top's sign-off. After the revert of 5649e8f the
  ECO stage's inputs were again those of ``fulvetta_xbar_eco2``; its stamp
  was renewed by hand and its database (md5 the same as that run's) touched,
  so that ``make`` went on from fill. The second fill rule was reverted in
  turn (a14a142), and the committed flow is again that of
  ``fulvetta_xbar_eco2``.

The fault
---------

A copy of the routed top, with the wire of one plain net taken off and
routed again in the detailed router's incremental mode, stopped on the same
segmentation fault in ``odb::dbWireEncoder::newPath``, after its route had
reached 0 violations. The router writes every net back, those that it kept
as well, and the fault is a null layer rule: the H-tree's rule that the
global route stage makes (``htree_clock``) names met1 to met5, and li1 is
the one routing layer without a layer rule in it. The same copy with a li1
layer rule of the layer's own width and spacing added to the rule routed
and wrote back cleanly. The ECO stage now adds that layer rule before its
route.

The same copy showed a second effect of the write-back: 8 of the 146 H-tree
nets, all SRAM tap nets, came back with met4 segments 0.6 um wide where the
detailed route had left them at 0.3 um, near their pins. The router does not
know, for a net that it read from the database, which segments narrow to
the default width. The other 56,474 signal nets, all but the one routed
again, came back shape for shape. The fill stage therefore puts back, from
the detailed route's database, the wire of each H-tree net whose pins the
ECO left as they were (be15838). A narrower rule, which puts back only the
nets with the same vias and segments, was tried in run
``fulvetta_xbar_eco2b`` and reverted (below).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Cause and figures
     - Run
   * - The ECO stage is back between the detailed route and fill, and
       fill reads its database
     - The fault above; with the li1 layer rule the stage's route wrote
       its wires back
     - ``fulvetta_xbar_eco2``
   * - The ECO's repairs time the nets that they change on placement
       estimates (``est::set_parasitics_src placement`` after the SPEF),
       in place of wire load models
     - In run ``fulvetta_xbar_eco`` the resizer warned EST-0027 and timed
       every changed net with no wire. An estimate before the SPEF made
       ``repair_design`` stop on EST-0104 (inconsistent parasitics state)
       after the clock steps. With the source set alone, a copy of the
       routed top gave the same slacks before repair as with the SPEF
       alone
     - ``fulvetta_xbar_eco2``
   * - The H-tree's buffers and delay cells keep their sizes; no leaf is
       split, and no register gets a clock buffer, where that would change
       the pins of an H-tree net
     - The H-tree is balanced tap against tap, and its nets carry their
       own rule
     - ``fulvetta_xbar_eco2``
   * - Fill puts back the H-tree wires that the ECO's router rewrote: every
       H-tree net whose pins the ECO left (be15838). Tried and reverted:
       only those with the same vias and segments (20be578)
     - The write-back above. In run ``fulvetta_xbar_eco2`` the first rule
       put back 144 wires, among them ``htree_reg_sw1_0_clk``, which the
       ECO's router had moved off its met4 trunk to make room for
       ``u_data_crossbar/net29969``; the trunk put back gave the sign-off's
       one met4 spacing miss, at (1061.825, 936.700) um. On that run's ECO
       database the second rule puts back 5 nets and leaves 7 moved nets
       as the ECO routed them, and in run ``fulvetta_xbar_eco2b`` the ECO's
       own wire of ``htree_reg_sw1_0_clk`` turned out open
     - ``fulvetta_xbar_eco2`` (first rule), ``fulvetta_xbar_eco2b`` (second)
   * - Tried and reverted: a buffered constant whose loads see more than
       0.40 ns of slew at ss gets a tie cell at each load, and its buffer
       and diodes go
     - In run ``fulvetta_xbar_eco2`` all 13 slew misses at tt and all 5 at
       ff, and the worst 13 at ss (1.333 ns), lie on ``ret_kind[0]`` and
       ``ret_kind[2]``: a conb_1 in each target port, through a buf_4, to
       the four destinations' lane arbiters, with 0.3 pF of wire. The
       resizer leaves a constant net alone
     - ``fulvetta_xbar_eco3`` (stopped)
   * - Tried and reverted: each pin that breaks the antenna rule on the
       routed wires gets a diode of its own beside its cell, before the
       ECO's route
     - ``u_ordering_point/net14668`` kept 603 against 400 on met1 at
       ``snp_addr[76]/D`` through the detailed route's and the ECO's
       three repair rounds, because the repair adds no diode to a net that
       has one (GRT-0243)
     - ``fulvetta_xbar_eco3`` (stopped)
   * - Tried and reverted: the ECO's timing repair takes 0.20 ns of setup
       margin, in place of 0
     - In run ``fulvetta_xbar_eco2`` it ended at +0.052 ns at ss on the
       placement estimates of the nets that it changed, and the extracted
       wires of the same database gave -0.118 ns
     - ``fulvetta_xbar_eco3`` (stopped)

Run fulvetta_xbar_eco2
----------------------

The ECO stage ran 5,310 s. On the routed top it read -0.188 ns of setup at
ss and +0.047 ns of hold at ff, sized up 9 clock drivers, split 8 leaves,
gave 9 registers a clock buffer of their own (2 refused), repaired 448 slew
and 1 capacitance misses (300 cells resized, 65 buffers on 159 nets), 10
setup endpoints (3 cells resized, +0.052 ns on placement estimates) and 2
hold endpoints (2 buffers), and took the wires off 975 nets around 394 new,
resized or moved cells. Its route went from 7,060 violations to 0 in 13
passes; the antenna rounds then took 18 nets to 2 (113 diodes), 1 (19
diodes) and 1 (2 diodes), each round's route ending at 0 violations. Fill
put back 144 H-tree wires and kept 2 whose pins had changed in the ECO
stage. The final stage's timing on the extracted wires: -0.118 ns of
setup at ss, +0.047 ns of hold at ff.

Sign-off (``--record``): SIGNOFF FAIL, 24 checks passed (LVS, IR, power,
gate simulation among them). Failed: ``routing`` and ``drc``, on one met4
spacing miss at (1061.825, 936.700) um between ``htree_reg_sw1_0_clk`` and
``u_data_crossbar/net29969``, which the first fill rule made (above); and
``clocks``, only because the pending row for clock-pin slew had nothing left
under it (122.9 ps at tt, against 150 ps). Open: setup, slew and one antenna
net (table below). ``record`` wrote the run's 16 figures to
``runs/signoff.csv``. The partition's sign-off (``port_agent_eco2``) gave
SIGNOFF PASS, 29 checks, with the same figures as ``port_agent_eco``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fulvetta_xbar_eco`` (0197ff5)
     - ``fulvetta_xbar_eco2`` (8016860, be15838)
   * - Sign-off verdict
     - FAIL, 26 checks passed
     - FAIL, 24 checks passed; ``routing`` and ``drc`` fail on one met4
       spacing miss, ``clocks`` on a pending row with nothing under it
   * - Setup at ss, func (sign-off)
     - -0.188 ns, 11 endpoints, 0.895 ns in all
     - -0.118 ns, 4 endpoints, 0.280 ns in all
   * - Hold at ff (sign-off)
     - +0.047 ns
     - +0.047 ns
   * - Pins over the 0.5 ns slew limit (sign-off)
     - 145 at ss, 13 at tt, 5 at ff; worst 1.376 ns
     - 81 at ss, 13 at tt, 5 at ff; worst 1.333 ns (``ret_kind[0]``, a
       buffered constant)
   * - Clock-pin slew at tt (sign-off)
     - 237 ps on 16 pins
     - 122.9 ps (met)
   * - Antenna nets (sign-off)
     - 1 (603 against 400 on met1)
     - 1, the same pin and ratio
   * - Top power (sign-off)
     - 170.5 mW
     - 170.8 mW
   * - Skew at the registers of both levels, ss and ff (clock report)
     - 0.657 and 0.309 ns
     - 0.655 and 0.308 ns
   * - Top register mean against partition register mean (clock report)
     - 0.055 ns at ss, 0.048 ns at ff, top later
     - 0.054 ns at ss (4.963 against 4.910 ns), 0.047 ns at ff, top later
   * - Port registers from their mean, ss (clock report)
     - 0.291 ns
     - 0.270 ns
   * - Flat timing, hold into and out of the partitions
     - +1.417 and +0.638 ns at ss, +0.432 and +0.118 ns at ff
     - +1.410 and +0.637 ns at ss, +0.429 and +0.117 ns at ff

In ``make checks`` scan shift simulation (20 chains, 24,402 flops, and the
partition's 4 chains, 4,006 flops), four-state simulation of both levels and
the targets (7 of 7) pass; flat timing fails at func ss on the setup miss
(-0.118 ns), and the clock report fails only on the level offset at ss.

The worst setup path, from ``u_config_sync/cfg_slot_table[17]`` to
``u_ordering_point/snp_addr[103]``, has 11.13 ns of data path in about 40 cells;
its capture register sits behind the ECO's clock buffer ``eco_skew_1``,
which adds 0.176 ns where the stage estimated 0.308 ns. The launch clock
arrives at 4.888 ns and the capture clock at 4.561 ns (early, after the 5%
derate), with 0.143 ns of pessimism removal at their common point
``htree_hub_ne``.

Of the 81 slew misses at ss, 13 pins lie on the two buffered constants
``ret_kind[0]`` and ``ret_kind[2]`` (up to 1.333 ns; these are the only
misses at tt and ff), 7 on H-tree nets whose long met4 and met5 arms reach
0.51 to 0.61 ns (``htree_root_clk``, ``htree_delay_20`` and others, which
the ECO leaves as built), and the rest, 0.51 to 0.68 ns, on nets into SRAM
address pins, port buffers and lane-arbiter logic, 39 of them the pins of
antenna diodes on those nets (read from the sign-off's slew report at ss).

Run fulvetta_xbar_eco3 (stopped)
--------------------------------

On a copy of the routed top, the three changes of 5649e8f gave, before the
route: a diode beside ``u_ordering_point/snp_addr[76]/D``; ``ret_kind[0]``
and ``ret_kind[2]`` split to 8 tie cells beside the lane arbiters (each new
net on a placement estimate); and the timing repair at +0.204 ns on placement
estimates with 10 cells resized and 1 buffer. In the stage itself the route
of 1,001 nets around 411 cells reached 0 violations about 25 minutes after the stage began,
17 nets broke the antenna rule, and the first antenna round's
``repair_antennas`` stopped on a segmentation fault in
``odb::dbInst::getBBox`` (from ``grt::RepairAntennas::setDiodeLoc``). The
stage had destroyed the constants' buffers, their diodes and a tie cell
after ``global_route -start_incremental``; the likely cause is that the
global router kept those instances. This was not tried again: a new ECO run
and its sign-off would not have ended within the session. The changes were
reverted (43b6d28), and the next attempt should make the constants' edits
before the incremental global route starts, or leave the old cells in place
without connections.

Run fulvetta_xbar_eco2b (second fill rule)
------------------------------------------

Fill put back 5 H-tree wires and kept 7 that the ECO's router had moved
(``htree_delay_52_clk``, ``htree_gate_se_0_clk``, ``htree_reg_sw1_0_clk``,
``htree_sram_1_lo_clk0_1_clk`` and three SRAM tap nets). The final stage
gave -0.122 ns of setup at ss and +0.046 ns of hold at ff on the extracted
wires. Sign-off's ``parasitics`` check failed at every corner: 1 of 56,565
loaded nets, ``htree_reg_sw1_0_clk``, has partial parasitics. Its
``routing`` check found the net open (``htree_reg_sw1_0/X`` does not reach
``htree_delay_9/A``) and a met4 minimum-area miss on it at (1062.140,
938.060) um, and LVS found it in 2 pieces: the ECO's own wire of that net
is open. The GDS check found the same met4 minimum-area miss (m4.4a),
and the met4 spacing miss of run ``fulvetta_xbar_eco2`` was gone. Verdict:
SIGNOFF FAIL, 23 checks passed; failed ``routing``, ``drc``, ``lvs`` and
``parasitics``; open on the same setup, slew and antenna items as run
``fulvetta_xbar_eco2`` (setup -0.122 ns at ss). Its ``--record`` figures
were not kept: ``runs/signoff.csv`` holds those of run
``fulvetta_xbar_eco2``, the run of the committed flow. The ECO's router had moved a part of this
H-tree net that it read from the database, and neither its wire (open) nor
the detailed route's (one met4 spacing miss against a net that the ECO
routed beside it) is clean. The second rule was reverted. The next attempt
should keep the ECO's router from moving the H-tree. Not tried: giving the
H-tree's wires the FIXED wire type before the ECO's route, which a router
is meant to take as an obstruction, and routing any H-tree net whose pins
change in a step of its own.
