Top tree and ECO: H-tree slew, level offset, held H-tree wires
==============================================================

Run ``fulvetta_xbar_eco2`` (*Top ECO on the routed wires, in the chain*)
left the top with setup at -0.118 ns at ss, 81 slew misses at ss, one
antenna net, one met4 spacing miss from the fill's put-back of an H-tree
wire that the ECO's router had moved, and a level offset of 0.054 ns at ss
in the clock report. This record gives the changes made for each, and the
runs that judged them.

Threads: 4 a stage, 8 in the detailed route and ECO stages, as before.

* ``fulvetta_xbar_eco4``: the ECO stage of 4156164 (the ECO changes below,
  on the tree and detailed route of run ``fulvetta_xbar_eco``), run by hand
  in a second checkout with a copy of that run's build folder. It stopped
  in its first antenna round on a segmentation fault in
  ``odb::dbWire::destroy`` (below), fixed at d3dae5b.
* ``fulvetta_xbar_eco5``: the same with d3dae5b; then fill, final, the GDS
  and the top's sign-off, by hand in that checkout. It judges the ECO
  changes alone, on the old tree.
* ``fulvetta_xbar_tree2``: ``make`` in this checkout from the H-tree stage
  on, at 168edbc (tree changes) and, from the ECO stage on, d3dae5b; then
  the top's sign-off and the clock report. The partition and the top up to
  the scan stage are those of run ``fulvetta_xbar_eco`` (a118a4f); no input
  of those stages changed (``make`` started at the H-tree stage).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Cause and figures
     - Run
   * - Tree stage: repeaters at most every 1,000 um, evenly spaced, the
       trunk too (it had none below 1,200 um)
     - In run ``fulvetta_xbar_eco2`` the trunk (1,105 um apart, 1,387 um of
       global route, driven by the root alone) ended at 0.589 ns of slew at
       ss, and the root's own pin at 0.511 ns; the two paths to the south
       SRAMs' clk1 taps (1,238 and 1,249 um apart) at 0.607 and 0.612 ns.
       With the diodes on those nets that made 20 of the 81 slew misses.
       The stage now lays 67 buffers (62 before); the trunk has two
       segments of 552 um
     - ``fulvetta_xbar_tree2``
   * - Tree stage: an SRAM tap goes on the nearest macro edge with at least
       60 um of core beyond it
     - The south SRAMs' bottom edges lie 51.8 um from the die edge. The
       global route to the tap under ``u_tagram0_hi``'s clk1 pin ran east
       round the macro and back west along that strip on met3 (2,153 um
       for 1,249 um apart), and that pin was the latest sink (5.306 ns,
       the insertion delay). Both south clk1 taps now stand beside the
       macros' spine edges, 29 um from the pins; their paths routed 780 and
       676 um, and 842 and 628 um, in two segments each at global route
     - ``fulvetta_xbar_tree2``
   * - Tree stage: the top's taps aim 0.10 ns ahead of the partitions'
       register arrival, in place of 0.05 ns
     - With 0.05 ns, run ``fulvetta_xbar_eco2`` had the top's register mean
       0.054 ns after the partitions' at ss (limit 0.05) and 0.047 ns at
       ff; with 0.20 ns, run ``fulvetta_xbar_release`` had -0.173 and
       -0.033 ns. Between the two the offset moved 1.51 times the aim at ss
       and 0.53 times at ff; 0.10 ns gives about -0.02 and +0.02 ns
     - ``fulvetta_xbar_tree2``
   * - ECO: every H-tree net that keeps its rule is held as special wires
       while the changed nets are routed, and gets back the detailed
       route's wire afterwards; access points come from ``pin_access``
       before the nets are made special, and the router reads them
       (``-no_pin_access``)
     - The router moves kept nets to make room, the H-tree too (7 nets in
       run ``fulvetta_xbar_eco2``, whose fill put-back then gave the met4
       spacing miss). On a copy of the routed top with one net's wire
       taken off, the router first stopped on DRT-0218 (a special net's
       guides; the guides of held nets now go), then on a segmentation
       fault in ``dbITerm::setAccessPoint`` as it wrote back; with
       ``pin_access`` first and ``-no_pin_access`` it routed the net with
       7 neighbours moved and every H-tree wire as it was. See the misses
       below: the router did not keep clear of all held wires
     - ``fulvetta_xbar_eco5``, ``fulvetta_xbar_tree2``
   * - ECO: the far loads of a buffered constant get tie cells of their
       own; the load nearest the buffer stays on it, diodes go to the
       nearest load's net, and no cell is removed
     - Run ``fulvetta_xbar_eco3`` removed the buffers, diodes and a tie
       cell, and its antenna repair stopped in ``dbInst::getBBox``. Both
       constants (``ret_kind[0]``, ``ret_kind[2]``, 1.333 ns at ss) were
       split, 6 tie cells, in both runs
     - ``fulvetta_xbar_eco5``, ``fulvetta_xbar_tree2``
   * - ECO: a diode beside each pin that breaks the antenna rule on the
       routed wires, before the route
     - ``snp_addr[76]/D`` (603 against 400 on met1) through every repair
       round before, since the repair adds no diode to a net with one
       (GRT-0243)
     - ``fulvetta_xbar_eco5``
   * - ECO: a signal net whose loads see over 0.45 ns at ss on the
       extracted wires gets a buf_8 halfway to its far half of loads,
       before ``repair_design``
     - The resizer judges a net by its Steiner tree; 48 of the 81 misses
       of run ``fulvetta_xbar_eco2`` lay on nets whose routes ran longer or
       carried diodes (0.52 to 0.70 ns before and after its repair). 69
       nets split in run ``fulvetta_xbar_eco5``, 91 in
       ``fulvetta_xbar_tree2``
     - ``fulvetta_xbar_eco5``, ``fulvetta_xbar_tree2``
   * - ECO: timing repair with 0.20 ns of setup margin
     - Run ``fulvetta_xbar_eco2``'s repair ended at +0.052 ns on placement
       estimates where the extracted wires gave -0.118 ns
     - ``fulvetta_xbar_eco5``, ``fulvetta_xbar_tree2``
   * - ECO: an H-tree net whose pins the antenna repair changed is routed
       again as a plain net, its wire taken off only if it still has one
       (d3dae5b)
     - Run ``fulvetta_xbar_eco4`` stopped on a segmentation fault in
       ``odb::dbWire::destroy``: the repair had given
       ``htree_sram_1_lo_clk0_1_clk`` a diode and had taken its wire off
     - ``fulvetta_xbar_eco5``

Run fulvetta_xbar_eco5
----------------------

ECO stage 5,740 s (8 threads, beside the detailed route of run
``fulvetta_xbar_tree2``). On the old tree's routed top it read -0.188 ns
at ss and +0.047 ns at ff, as in ``fulvetta_xbar_eco2``; it placed 1 diode
beside ``snp_addr[76]/D``, split both constants (6 tie cells) and 69 long
nets, repaired 420 slew and 1 capacitance misses (292 resized, 62 buffers),
76 setup endpoints (+0.204 ns on estimates) and 2 hold endpoints, and took
the wires off 1,076 nets. Its route held 146 H-tree nets (2,671 special
boxes) and went from 8,381 violations to 0; the antenna rounds took 33 nets
to 4 (202 diodes), 1 (51) and 1 (12). The first round gave diodes to two
H-tree nets (``htree_sram_1_lo_clk0_1_clk``, ``htree_gate_se_0_clk``),
which were routed again without their rule. The final stage on the
extracted wires: +0.068 ns of setup at ss, +0.043 ns of hold at ff.

Sign-off (no ``--record``), against the pending rows of run
``fulvetta_xbar_eco2``:

* setup passes at every corner; the slack check failed only on that
  pending row, with nothing under it.
* slew: 66 pins over at ss (81 before), worst 0.780 ns at
  ``u_data_crossbar/g_dest[1].g_lane[1].u_lane_arbiter/_1264_/A``.
* antenna: 1 net, ``eco_split_58_net`` on met4 at
  ``u_tagram1_lo/u_macro/din0[4]`` (side-area ratio 11,028 against 9,051),
  a net that the long-net split made; ``snp_addr[76]/D`` passes.
* routing: 3 met1 shorts between ``htree_tap_sram_0_lo_clk1`` and
  ``u_tag_table0/net24250`` at (1017.29 to 1020.04, 41.31) um, along the
  SRAM's pin row, and 4 met4 spacing misses, between
  ``htree_reg_sw2_0_clk`` and ``net22753`` (0.24 um from the H-tree's
  0.6 um wire) and between ``htree_sram_0_lo_clk1_0_clk`` and
  ``eco_split_50_net``. LVS fails on the same short. The held nets' special
  boxes have the wires' widths (read back from the final database), so the
  router routed changed nets across or beside boxes that it held; why it
  did so was not found.

Run fulvetta_xbar_tree2
-----------------------

``make fulvetta_xbar-route`` from the H-tree stage (168edbc), then ``make
fulvetta_xbar-final fulvetta_xbar-gds`` (d3dae5b). Tree stage: 67 buffers;
tap balancing put the partitions' register arrival at 5.068 ns on placement
wires (4.91 ns in the clock report of ``fulvetta_xbar_eco2``, the new trunk
repeater adding about 0.16 ns) and the top's register taps at 4.85 to
4.93 ns against an aim of 4.968 ns; 119 delay cells. Global route 1,784 s:
before repair -0.450 ns of setup at ss, after -0.276 ns, hold +0.064 ns at
ff; 20 H-tree nets still have a layer off met4 and met5 (global route's
report). Detailed route 9,527 s (beside the ECO of run
``fulvetta_xbar_eco5``): 0 violations and 0 antenna nets after three
rounds.

ECO stage 12,448 s, beside run ``fulvetta_xbar_eco5``'s ECO and sign-off.
On the routed top it read -0.068 ns of setup at ss and +0.066 ns of hold at
ff (-0.188 and +0.047 ns on the old tree). No pin broke the antenna rule
before it; it split both constants and 91 long nets, repaired 416 slew
misses and 37 setup endpoints (+0.222 ns on estimates), and took the wires
off 1,080 nets. Its route held 154 H-tree nets and went from 14,538
violations to 0; the antenna rounds took 46 nets to 0 in two rounds (one
H-tree net, ``htree_sram_1_lo_clk0_1_clk``, got a diode and was routed
again without its rule). Fill put back 154 H-tree wires, the same as the
ECO gave back. The final stage on the extracted wires: +0.033 ns of setup
at ss, +0.059 ns of hold at ff.

The top's sign-off was started after the GDS; when the work stopped it had
given these results, and drc and lvs had not finished (no ``--record``, no
clock report, no flat timing):

* setup met at every corner, and the antenna check found no net; both
  failed only on their pending rows, with nothing under them, and the rows
  are removed.
* slew: 53 pins over at ss (81 in ``fulvetta_xbar_eco2``), worst 0.770 ns
  at ``u_tagram1_lo/u_macro/din0[10]``.
* routing: 77 misses between held H-tree nets and signal nets: 8 met1,
  24 met2, 14 met3 and 30 met4 shorts and 1 met1 spacing miss, e.g.
  ``htree_sram_0_hi_clk1_1_clk`` with ``u_tag_table0/net27896`` at
  (1386.21, 50.15) um and ``htree_reg_sw2_0_clk`` with
  ``u_target_port0/net27020`` at (1167.25, 640.22) um. The ECO's router
  counted 0 violations, so it did not see the held special wires there.
  Holding the H-tree as special wires, as written, does not work; the
  next attempt must make the router read them as fixed shapes (or route in
  a session read from DEF), and check the result with the router's own
  checker against the restored wires before the stage ends.

Cause of run fulvetta_xbar_tree2's routing misses
-------------------------------------------------

Read on that run's databases after the work above stopped (the ECO's
``5_2_eco.odb``, the detailed route's ``5_2_route.odb`` and the fill's
``5_3_fill.odb``), by comparing each H-tree net's wire shape for shape and
by the router's own checker (``drt::check_drc``) on the ECO's database:

* 154 of the 156 H-tree nets left the ECO with the detailed route's wire.
  ``htree_reg_sw2_0_clk`` and ``htree_reg_se0_0_clk`` did not: the repairs
  had taken their wires off (their pins unchanged, so the stage did not name
  them), the hold list took only nets with a wire, and the router routed
  them again, e.g. ``htree_reg_sw2_0_clk``'s met2 from x = 1169.09 to
  1168.63 um, with ``net24095`` moved onto the old track. The ECO's
  database had no short there. The fill stage then put back the detailed
  route's wire of every H-tree net with unchanged pins, across
  ``net24095`` and the other nets on the old tracks: 50 of the 77 misses of
  the sign-off.
* The other 27 were in the ECO's database already: ``drt::check_drc``
  (79 s at 4 threads) found them there, all within 40 um of the south-east
  SRAM's clk1 tap, between 7 signal nets and the met1 to met3 wires of
  ``htree_sram_0_hi_clk1_1_clk``, ``htree_delay_22_clk`` and
  ``htree_tap_sram_0_hi_clk1``, which run at the default width there. On
  a copy of that database, with every H-tree net held and those 7 nets'
  wires taken off, the router routed them again, counted 0 violations, and
  the checker found 5 of them across the same held wires (for example
  ``u_target_port1/net26806`` along the held met1 of
  ``htree_sram_0_hi_clk1_1_clk`` at y = 48.11 um). Why the router does not
  see those held boxes was not found; elsewhere it keeps clear of them.

Changes at 987ab4f: every H-tree net is held, whether or not it has a wire
at that point (the hold gives it the detailed route's wire); after the
route and antenna rounds the router's checker reads the database, and each
signal net that meets an H-tree wire is routed again, with the H-tree nets
that it met no longer held, so that the router sees those as routed nets
and may move either (up to 3 rounds, each with an antenna round if
needed); the fill stage no longer puts back H-tree wires. The checker's
report parser stops on any line that it does not know; it was seen to fail
on such a line, and to find the 27 misses on run
``fulvetta_xbar_tree2``'s ECO database.

Run fulvetta_xbar_eco6
----------------------

``make fulvetta_xbar-eco fulvetta_xbar-final fulvetta_xbar-gds
fulvetta_xbar-routed-image`` at 987ab4f on the detailed route of run
``fulvetta_xbar_tree2`` (no stage before the ECO changed), then the top's
sign-off. ECO stage 15,988 s at 8 threads, alone on the machine but for
scratch sessions of 4 threads. It made the same repairs as in run
``fulvetta_xbar_tree2`` (2 constants split, 91 long nets split, 416 slew
misses, 289 cells resized and 60 buffers; setup -0.170 to +0.222 ns on
estimates) and took the wires off 1,080 nets. Its route held all 156
H-tree nets (2,587 special boxes) and went from 14,703 violations to 0;
the antenna rounds took 52 nets to 6 (242 diodes) and 0 (44 diodes), with
``htree_sram_1_lo_clk0_1_clk`` routed again without its rule as before.
The check after the rounds read ``eco: check 0, 0 violations between H-tree
wires and other nets``, so no check round ran. Every held net left the
stage with the detailed route's wire (155 of 156 equal shape for shape;
the one with a diode differs). Final stage on the extracted wires:
+0.032 ns setup at ss, +0.058 ns hold at ff.

The check inside the stage was blind: the top's sign-off found 35 misses
between H-tree wires and signal nets, all of them already in the ECO's
database (``5_2_eco.odb``; read back shape for shape), e.g.
``u_tag_table0/net27896`` on met1 from x = 1,386.14 to 1,494.38 um at
y = 50.15 um, along the held met1 of ``htree_sram_0_hi_clk1_1_clk`` over
the same span, the pair that run ``fulvetta_xbar_tree2`` had too. In a
fresh session on run ``fulvetta_xbar_eco6``'s ECO database,
``drt::check_drc`` (86 s at 4 threads) found 22 shorts between H-tree and
signal nets on met1 to met3 (8, 10 and 4 markers; the sign-off has 8, 9 and 4), but
none of the 14 met4 spacing misses beside the 0.6 um H-tree wires; run
after ``detailed_route`` in the stage's own session it had found none, so
there it does not read the database as written. The check must run in a
session of its own on the written database, and the met4 spacing beside
wide H-tree wires needs a check of its own; neither is done yet.

Sign-off (no ``--record``): SIGNOFF FAIL, 26 checks passed; failed
routing and record; open drc, lvs and electrical:

* setup and hold met at every corner (slack 45 of 45 items); clocks
  16 of 16; antenna 1 of 1 (no net).
* slew: 46 pins over 0.5 ns at ss (53 in ``fulvetta_xbar_tree2``), worst
  0.723 ns at ``u_tagram1_lo/u_macro/addr0[7]`` and 0.716 ns at
  ``u_tagram1_lo/u_macro/din0[10]``; none at tt or ff.
* routing: 8 met1, 9 met2 and 4 met3 shorts at the south-east SRAM's clk1
  tap (``htree_sram_0_hi_clk1_1_clk``, ``htree_delay_22_clk``,
  ``htree_tap_sram_0_hi_clk1`` against ``u_tag_table0/net27896``,
  ``u_target_port1/net26806``, ``tgt1_wdat_tag[1]``, ``tgt1_wdat_tag[2]``,
  ``net22733``, ``u_tag_table0/net27888``), and 14 met4 spacing misses
  beside the held 0.6 um wires of ``htree_reg_se0_0_clk``,
  ``htree_reg_sw2_0_clk`` and ``htree_sram_0_hi_clk0_0_clk`` (e.g.
  ``net30052`` 0.24 um from ``htree_reg_se0_0_clk`` at (1,251.24,
  923.10) um). 77 misses in run ``fulvetta_xbar_tree2``; the 50 that the
  fill's put-back made are gone.
* lvs: 3 shorted net groups, those of the routing shorts
  (``u_tag_table0/net27896`` with ``htree_sram_0_hi_clk1_1_clk`` and
  ``u_target_port1/net26806``; ``u_tag_table0/net27888`` with
  ``htree_tap_sram_0_hi_clk1`` and ``net22733``; ``tgt1_wdat_tag[1]`` and
  ``tgt1_wdat_tag[2]`` with ``htree_delay_22_clk``).
* drc: 5 m4.2 misses (met4 spacing 0.3 um), the routing check's met4
  spacing misses, e.g. at (1251.24, 923.10) um.
* record: excepted endpoints 5,104 against 5,128 recorded; the recorded
  figures are run ``fulvetta_xbar_eco2``'s, since this run was not
  recorded.

H-tree routed, not held (2160049)
---------------------------------

Holding the H-tree as special wires was tried in three runs
(``fulvetta_xbar_eco5``, ``fulvetta_xbar_tree2``, ``fulvetta_xbar_eco6``),
and in each the ECO's router routed signal nets across or beside the held
wires without counting a violation. The ECO stage now routes the H-tree
nets as nets with their rule (``eco_hold_htree`` 0 in
``eco_settings.tcl``), which the router may move and keeps at the rule's
spacing; the fill stage puts nothing back. The hold stays in the stage
behind that setting. The stage's check of the H-tree against other nets now
writes the database and runs the router's checker on it in a session of its
own (``route_check.tcl``), which in run ``fulvetta_xbar_eco6`` was the only
way it saw the shorts. A session of the check on a missing database or
without its settings stops with an error.

Long nets get a chain of buffers, at most 400 um apart, from the driver
toward the farthest load, each load joining the nearest point of the chain;
in a scratch session on the placed partition five nets of 800 to 1,060 um
split so kept every load behind their chains (100 um steps there).

The ECO stage of 2160049 (no hold, the check in a session of its own, the
chains of buffers) ran by hand in a scratch folder on the detailed route of
run ``fulvetta_xbar_gfix`` (6 threads, 2,662 s), followed by the fill and
final stages there. It rerouted 1,084 nets around 455 new, resized or moved
cells, split 77 long nets with 79 buffers (only two nets were long enough
for two) and both buffered constants; its route and two antenna rounds
ended with 0 violations and 0 antenna nets, and the check in a session of
its own found no violation between an H-tree wire and another net (it
listed 48 markers of single nets, 44 of them on li1 inside cells and four
on met4 of H-tree nets, which it does not judge). The H-tree kept its wire:
27,465 um after the ECO against 27,615 um before, in the same shares of the
layers. The final stage read +0.006 ns of setup at ss and +0.034 ns of hold
at ff, and 12 slew misses at ss: the worst, 1.09 ns on ``net30081``, is a
net that the ECO's ``repair_design`` made (buffer ``wire30081`` at the
south edge feeding ``u_target_port0/place27026`` 500 um north), whose
global route ran 1,760 um, 1,083 um of it on met1, to x = 559 um and back,
and which then took six diodes. Of the 1,083 nets that the ECO routed
again, 15 got guides over twice their half perimeter (``net30081``,
``net30078`` and 13 more in the target ports and the data crossbar); an
incremental route with no congestion iterations gave 81 such nets and was
not taken. Next: route such nets again after a chain split, in a second
round of the stage, and judge their slew on extracted wires.

Run ``fulvetta_xbar_gfix4`` (``make`` at e325a52, ECO stage at 8 threads,
5,060 s): the ECO split 98 long nets with 99 buffers and both buffered
constants, sized up 7 clock drivers and split 10 leaves, and rerouted
1,072 nets around 472 cells; its route and three antenna rounds ended with
0 violations and 0 antenna nets, and the check in a session of its own
found no violation between an H-tree wire and another net. No H-tree net
lost its rule; the tree kept its wire (28,480 um after the ECO, 28,439 um
before, met1 to met3 29.3%). The final stage read -0.009 ns of setup at ss
and +0.058 ns of hold at ff on the extracted wires, and 51 slew misses at
ss: 33 of them are the diodes of ``eco_split_83_net``, the second half of
a split net to one load, on which the three antenna rounds put 33 diodes
(0.55 ns); the others are SRAM data pins of ``u_tagram1_lo`` (0.73 ns at
``din0[10]``) and a pin pair in ``u_target_port1`` (0.63 ns).
