Top ECO round 2: the open H-tree net, setup, clock-pin slew and slew
===================================================================

The sign-off of run ``fulvetta_xbar_gfix4`` (e325a52, *Top tree and ECO*,
``runs/closure_eco_hold.rst``) failed on four classes after the ECO stage:
one open H-tree net (``routing``, ``lvs`` and ``parasitics``), setup
-0.0075 ns at ss on one endpoint, clock-pin slew 153.1 ps at tt against
150 ps on 4 pins, and 50 pins over the 0.5 ns slew limit at ss. This record
gives the cause of each, the new stage that repairs them, and the runs that
judged it.

Threads: 8 in the new stage, as in the ECO stage; 4 in fill, final and GDS.

Runs
----

* ``fulvetta_xbar_r2a``: ``make fulvetta_xbar-eco2`` at fc0a967 on the build
  folder of run ``fulvetta_xbar_gfix4`` (no input of the stages up to the ECO
  changed, so ``make`` started at the new stage), then ``make
  fulvetta_xbar-final fulvetta_xbar-gds fulvetta_xbar-routed-image`` and
  ``signoff run`` (without ``--record``). The new stage shared the machine
  with the detailed route of another run.
* ``fulvetta_xbar_r2b``: the same at f7ba15f (chain points over a macro left
  out, below).

The open net
------------

The sign-off named ``htree_sram_0_lo_clk1_1_clk`` in 2 pieces: its driver
``htree_sram_0_lo_clk1_1/X`` did not reach ``htree_delay_20/A``. Its wire,
read from each database by OpenROAD's Python:

* detailed route (``5_2_route.odb``): one met4 segment from y = 254.36 to
  301.20 um at x = 1,222.22 um, whole;
* ECO (``5_2_eco.odb``): the ECO's first antenna round gave the net two
  diodes (``ANTENNA_1764``, ``ANTENNA_1765``) and routed it again with its
  rule; the met4 run now stops at y = 290.10 um from the south and starts
  again at y = 300.60 um from the north, with 10.5 um of met4 between them
  missing. The router counted 0 violations, and its checker, which the ECO
  stage runs on the written database in a session of its own, tests
  spacing and shorts, not connectivity.

Cause: the detailed router's incremental route of a net with a non-default
rule left a gap that it did not count. The fix is not in the router: the
flow now checks every net's connectivity on the written database and routes
each open net again.

``flow/fulvetta_xbar/open_check.py`` joins, for each signal net, the shapes
of its wire (segments, and each via's boxes as one conductor) and its pins'
shapes wherever two shapes on one layer touch, and names the net open when
its pins do not all end in one piece. It took 13 to 19 s on the top.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ECO database of run ``fulvetta_xbar_gfix4``
     - 1 of 56,567 signal nets open: ``htree_sram_0_lo_clk1_1_clk``, 2
       pieces, the smaller with ``htree_sram_0_lo_clk1_1/X`` (the sign-off's
       open)
   * - detailed route of run ``fulvetta_xbar_gfix4``
     - 0 of 56,402 open
   * - the same with one load cell moved 20 um east (bad input,
       ``tests/cases/fulvetta_xbar_route_open.py``, in ``make
       fulvetta_xbar-flow-checks-fail``)
     - 2 of 56,402 open: the moved cell's input net ``_00_`` and output net
       ``net16994``, 2 pieces each, as expected

The new stage: ``5_2_eco2``
---------------------------

The ECO stage repairs on the wires of the detailed route and times the nets
that it makes or changes on placement estimates. What those estimates
missed shows only on the ECO's own wires, so a second stage
(``flow/fulvetta_xbar/eco2.tcl``, between the ECO and fill) extracts the
ECO's database in a session of its own and repairs on those wires:

* the connectivity check on its input, and each open net's wire taken off
  and routed again (with its rule, for an H-tree net);
* clock drivers whose register pins see more than 0.17 ns at ss are sized
  up one step, or at full size have their leaf split (the ECO stage uses
  0.20 ns: ``u_ordering_point/in_line[77]/CLK`` read 0.250 ns at ss on the
  ECO's wires, behind ``leaf_delay_93``, a ``clkbuf_8`` that the ECO stage
  had judged on the detailed route's wires);
* signal nets over 0.45 ns at ss split by a chain of buffers, as in the ECO
  stage;
* ``repair_design`` (20% margins), setup repair with a 0.05 ns margin and
  hold repair with a 0.05 ns margin;
* the changed nets routed in the router's incremental mode, with the ECO
  stage's three antenna rounds;
* the router's checker against H-tree wires and the connectivity check on
  the written database, each in a session of its own, with each net that
  either names routed again, for up to 3 rounds.

Run ``fulvetta_xbar_r2a``
-------------------------

Stage log (``5_2_eco2``, 5,515 s):

* input: 1 open net (``htree_sram_0_lo_clk1_1_clk``); on the extracted wires
  setup -0.009 ns at ss (the sign-off read -0.0075 ns), hold +0.060 ns at ff;
* clock: 4 drivers sized up (``leaf_delay_93`` to ``clkbuf_16``), 9 leaves
  split, 1 driver left at 0.171 ns (``clkbuf_leaf_9_htree_tap_reg_se0``,
  already split in this round);
* 12 long nets split by 12 buffers, among them ``eco_split_83_net``
  (0.726 ns, 34 loads, 33 of them diodes);
* ``repair_design``: 117 pins over the margin, 60 cells resized, 20 buffers
  in 57 nets; setup: 1 endpoint, 1 cell resized; hold: none;
* 264 nets routed again around 106 new, resized or moved cells; detailed
  route from 8,181 violations to 0 in 2,690 s; antenna rounds: 23 nets and
  80 diodes, then 5 nets and 8 diodes, then 0 nets;
* check 0: 0 violations between H-tree wires and other nets, 0 open nets.

Final stage on the extracted wires: setup +0.052 ns at ss, hold +0.060 ns at
ff.

Sign-off (``signoff run``, not recorded): SIGNOFF FAIL, 25 checks passed.
Every ``fail`` was a pending row with nothing left under it (routing and
LVS opens, parasitics, setup, clock-pin slew). DRC passes (1,503 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fulvetta_xbar_gfix4``
     - ``fulvetta_xbar_r2a``
   * - open nets (routing, LVS)
     - 1
     - 0
   * - nets without full parasitics
     - 1
     - 0
   * - setup at ss
     - -0.0075 ns, 1 endpoint
     - +0.0527 ns
   * - hold at ff
     - +0.058 ns
     - +0.060 ns
   * - clock-pin slew at tt
     - 153.1 ps, 4 pins over 150 ps
     - 109.6 ps, 0 over
   * - pins over 0.5 ns of slew at ss
     - 50, worst 0.726 ns
     - 11, worst 0.560 ns
   * - static IR drop, top
     - 0.308%
     - 0.310%
   * - power (workload, tt)
     - 171.4 mW
     - 171.4 mW

The 11 slew pins at ss:

* 8 on ``eco2_split_8_net`` (0.560 ns): ``u_tagram1_lo/place25360/A`` and
  7 diodes. The stage split ``u_tagram1_lo/net25361`` (0.454 ns, one load
  478 um away beyond the SRAM ``u_tagram1_lo``); the halfway point fell on
  the SRAM, the legalizer put the buffer at the SRAM's south edge beside the
  driver, and its net ran 913 um round the SRAM (453 um on met1, 421 um on
  met2), which took 7 diodes in the antenna rounds.
* 2 on ``eco_split_90_net`` (0.502 ns): ``eco2_split_12/A`` and one diode.
  The ECO stage's ``eco_split_90`` and this stage's ``eco2_split_12`` stand
  at the same SRAM's south and north edges, 416 um apart, joined by 494 um
  of met1 and 423 um of met2.
* 1 on the H-tree: ``htree_delay_1/A`` (0.513 ns), the end of
  ``htree_reg_south_0_clk``, a ``clkbuf_16`` 130 um west and 974 um south of
  its one load, routed 1,590 um (met4 980, met3 469, met5 138 um). The tree
  stage puts a repeater at least every 1,000 um of Manhattan distance; this
  net's route is 44% longer than that distance. The wire is the same in the
  detailed route, so the pin was among the 50 of run
  ``fulvetta_xbar_gfix4`` too.

Run ``fulvetta_xbar_r2b`` (reverted)
------------------------------------

Change: a chain point within 10 um of a macro is left out (f7ba15f). Of the
two nets above, the first would then not be split, and the second's new
buffer would not stand at the SRAM's far edge. The H-tree pin needs the tree
stage, which was not rerun here.

Stage log (4,922 s): 5 nets at ``u_tagram1_lo`` were left unsplit
(``u_tagram1_lo/net24841``, ``u_tagram1_lo/net25361``,
``eco_split_83_net``, ``eco_split_87_net``, ``eco_split_90_net``), 7 nets
split; ``repair_design`` 62 cells resized and 21 buffers in 62 nets; 260 nets
routed again; antenna rounds 20 nets and 79 diodes, 2 and 17, 1 and 12, and
1 net left, ``net29982`` to ``u_tagram1_lo/u_macro/din0[4]``, which now
carries 44 diodes (31 in run ``fulvetta_xbar_r2a``).

Sign-off (not recorded): SIGNOFF FAIL, 24 checks passed. Against run
``fulvetta_xbar_r2a`` it adds a real fail, ``antenna`` (``net29982`` on met4,
side-area ratio 11,154.53 against 10,963.52), and keeps 7 slew pins at ss:
``u_tagram1_lo/u_macro/din0[4]`` 0.625 ns (the antenna net),
``u_data_crossbar/_2663_`` to ``_2664_/B`` 0.609 ns,
``u_tagram1_lo/u_macro/din0[10]`` 0.519 ns, ``htree_delay_1/A`` 0.512 ns
and ``u_data_crossbar/_2586_`` to ``_2587_/B`` 0.502 ns. DRC passes. The
change was reverted (92441f1), so the committed flow is that of run
``fulvetta_xbar_r2a`` again.

What the two runs show: the antenna rounds stack diodes on nets that reach
the SRAMs' inputs across the macro (31 and 44 on ``net29982``), and each
diode both loads the net and, on its round's reroute, can lengthen it. The
next attempt routes a chain round the macro, by points on the net's own
routed wire, and splits a net that already carries diodes instead of giving
it more.

Clean ``make signoff`` at fc0a967
---------------------------------

``make signoff`` in a fresh clone at fc0a967 with an empty build folder,
started at 04:55. The partition was signed off (SIGNOFF PASS, 28 checks;
its stages 1,658 s). The top's stages took: placement 430 s, scan 83 s,
tree 8 s, CTS 104 s, CTS repair 60 s, global route 836 s, detailed route
3,947 s and ECO 5,300 s, each beside other runs. The ECO stage's log gives
every line of run ``fulvetta_xbar_gfix4``'s ECO log again (cells split,
nets rerouted, diodes, antenna rounds), and the new stage found the same
open net in its input (``htree_sram_0_lo_clk1_1_clk``), so the flow repeats
at its pinned thread counts. The run was stopped in the new stage, when the
work of this pass had to end; the top's sign-off, ``make checks`` and
``make views`` were not reached in it.
