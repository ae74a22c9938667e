Top ECO round 3: slew at ss
===========================

The sign-off of run ``fulvetta_xbar_r2a`` (fc0a967, *Top ECO round 2*,
``runs/closure_eco_round2.rst``) passed every class but one: electrical,
11 pins over the 0.5 ns slew limit at ss, none at tt or ff. This record gives
the tool's lines, the cause, the new stage that repairs them, and the run that
judged it.

Threads: 8 in the new stage, as in the two repair stages before it; 4 in
fill, final and GDS.

The tool's lines
----------------

From the sign-off of run ``fulvetta_xbar_r2a``, ``slew/func/ss_100C_1v60``
(the same in ``shift``)::

    11 pins over; worst u_tagram1_lo/place25360/A 0.5598 ns (at most 0.5)
    u_tagram1_lo/place25360/A   0.500000    0.559765   -0.059765 (VIOLATED)
    ANTENNA_7499/DIODE ... ANTENNA_7504/DIODE, ANTENNA_7498/DIODE  0.5596 to 0.5598
    htree_delay_1/A             0.500000    0.513408   -0.013408 (VIOLATED)
    eco2_split_12/A             0.500000    0.501542   -0.001542 (VIOLATED)
    ANTENNA_7497/DIODE          0.500000    0.501410   -0.001410 (VIOLATED)

Cause
-----

The three nets, read from r2a's second-round database by OpenROAD's Python
(wire shapes, cell and macro boxes):

* ``eco2_split_8_net``: the second round split ``u_tagram1_lo/net25361``
  (478 um from its driver at y = 1,553 um to its load at y = 2,026 um) with
  one buffer on the straight line between them. That point lay inside SRAM
  ``u_tagram1_lo`` (x 566.26 to 1,046.04 um, y 1,625.00 to 2,022.50 um), and
  the legalizer put ``eco2_split_8`` at the macro's south edge,
  (790.3, 1,607.5) um. Its load ``u_tagram1_lo/place25360`` stands at the
  north edge. The SRAM blocks met1 to met3, so the wire ran west along the
  south edge on met1, north up the channel at x = 550.8 um on met2, and east
  along the north edge on met1: 908 um of route, 453 um of it on met1, and 7
  diodes from the antenna rounds.
* ``eco_split_90_net``: the ECO stage's own split of the same kind at the
  same SRAM's east side, ``eco_split_90`` at the south edge and
  ``eco2_split_12`` at the north edge, 914 um of route.
* ``htree_reg_south_0_clk``: the H-tree path from the south-west hub buffer
  to the south corridor's register tap, where the tree stage had put the
  delay cell ``htree_delay_1``. One clkbuf_16 drives it. Its planned path is
  1,104 um; the router took the met4 tracks beside the hub's column and ran
  it east to x = 1,435.7 um and back, 1,580 um of route (980 um on met4,
  469 um on met3, 138 um on met5).

All three are long wires laid round an obstacle that the repair stages did
not see: they placed buffers by straight lines and Steiner estimates, not by
the route.

Fix
---

A third repair stage, ``5_2_eco3`` (``flow/fulvetta_xbar/eco3.tcl``, ``make
fulvetta_xbar-eco3``), between the second round and fill. It extracts the
second round's database in a session of its own and reads every input pin's
slew at ss. Each net with a pin above 0.45 ns (the limit less 10%, as in the
second round's split) is handled by its routed length:

* A net longer than one step gets repeaters along its own routed wire.
  ``flow/fulvetta_xbar/route_points.py``, in a session of its own, builds a
  graph of the net's wire (segment end points, the points where a path
  starts on another segment, and the pins, whose shapes join the pieces that
  end on them), finds the path along the wire to the load farthest along it,
  and puts points at equal steps of at most 300 um (800 um for an H-tree
  net), each moved along the wire off any macro widened by 3 um. The stage
  puts a repeater at each point (buf_8, or the H-tree's clkbuf_16 with the
  H-tree's routing rule on its net) and moves each load to the nearest one.
* A net shorter than a step is slow at its driver, so its driver moves up
  one size.

Only the new and resized cells are legalized. The stage then routes the
changed nets with the antenna rounds, and checks the written database for
H-tree conflicts and open nets, as the second round does.

``route_points.py`` was first run by hand on r2a's database: it stopped on
``eco_split_90_net`` with "the wire does not reach ANTENNA_7497/DIODE",
because the router writes each segment as a path of its own and two pieces
met only inside a pin's li1 shape. Pins were then added to the graph.

Runs
----

* Scratch run of the stage on a copy of r2a's second-round database, at 6
  threads (``flow/common/run_stage.sh`` by hand, before the driver sizing
  was added): 4 nets above 0.45 ns, 8 repeaters (one on the 24 um net
  ``u_target_port1/_0674_``, whose driver is an a21oi_1; that case led to
  the driver sizing), 12 nets routed again, 0 violations, 0 antenna nets, 0
  open nets, 828 s.
* ``fulvetta_xbar_r3``: at 8266bf9, ``make fulvetta_xbar-final
  fulvetta_xbar-gds fulvetta_xbar-routed-image`` in the clone of the clean
  ``make signoff`` started at fc0a967 (fresh clone, empty build folder),
  after that clone's second round had run to its end at eeea608 (5,888 s;
  its ``eco2:`` lines match r2a's line for line). Only the new stage and
  those after it ran. Then ``signoff run --record`` and ``make -k checks``
  side by side, both stopped once the sign-off had judged slack.
* ``fulvetta_xbar_r3b``: the same clone at c6169b0 (each H-tree repeater
  takes a fine delay cell out of its tap's path, below); ``make`` ran the
  new stage again and those after it, then ``signoff run --record`` and
  ``make -k checks`` side by side.

The stage in run ``fulvetta_xbar_r3`` (963 s)::

    eco3: 4 nets with a pin above 0.45 ns at ss
    eco3: u_target_port1/_0674_ (0.484 ns at ss at eco2_split_3/A, 24 um of route): driver u_target_port1/_2551_ sized up from sky130_fd_sc_hd__a21oi_1 to sky130_fd_sc_hd__a21oi_2
    eco3: htree_reg_south_0_clk (0.512 ns at ss at htree_delay_1/A, 1580 um of route to htree_delay_1/A) repeated by 1 sky130_fd_sc_hd__clkbuf_16 at (1437.5, 540.4), 1 of 1 loads behind them
    eco3: eco_split_90_net (0.502 ns at ss at eco2_split_12/A, 914 um of route to eco2_split_12/A) repeated by 3 sky130_fd_sc_hd__buf_8 at (1049.8, 1624.3), (1051.8, 1822.3), (1032.0, 2031.0), 2 of 2 loads behind them
    eco3: eco2_split_8_net (0.560 ns at ss at u_tagram1_lo/place25360/A, 908 um of route to ANTENNA_7499/DIODE) repeated by 3 sky130_fd_sc_hd__buf_8 at (570.2, 1612.1), (550.9, 1819.8), (571.2, 2025.5), 8 of 8 loads behind them
    eco3: 3 nets repeated by 7 repeaters, 1 drivers sized up
    eco3: 14 nets rerouted around 8 new, resized or moved cells
    eco3: antenna round 1
    eco3: check 0, 0 violations between H-tree wires and other nets, 0 open nets
    eco3: 0 nets break the antenna rule, 0 routing violations, 0 open nets left

Its sign-off, stopped after the slack check:

* electrical: every slew item passed; the only ``fail`` was the pending
  slew row with nothing left under it.
* slack: ``setup/func/ss_100C_1v60: -0.095961 ns (at least 0),
  u_tag_table0/entry[6]$_DFFE_PP_/Q to u_target_port0/ret_data[9]$_DFFE_PP_/D;
  2 of 22888 endpoints miss, by 0.1894 ns in all``.

The launching register hangs on the south corridor's register tap, the
capturing one on the sw2 tap. The clock path read in the sign-off's
``setup.rpt`` at ss:

.. list-table::
   :header-rows: 1

   * - Cell
     - r2a
     - r3
   * - ``htree_reg_south_0/X``
     - 0.561 ns, 0.496 ns slew
     - 0.421 ns, 0.288 ns slew
   * - ``htree_eco3_1/X`` (new)
     - none
     - 0.536 ns
   * - ``htree_delay_1/X``
     - 1.102 ns
     - 0.963 ns
   * - ``htree_reg_south_1/X`` (the tap buffer), arrival
     - 3.904 ns
     - 4.162 ns

The repeater made the tap 0.258 ns later, and the path that r2a passed
with +0.165 ns failed. The tree stage balanced each tap with a chain of delay
cells ahead of its tap buffer; on this tap the chain is ``htree_delay_1``
(clkdlybuf4s50_1), ``htree_delay_24`` and ``htree_delay_56`` (clkbuf_2, the
fine delay cell, 0.175 and 0.199 ns at ss). Taking one fine cell out leaves
the tap about 0.06 ns later than in r2a, which the worst path from that tap
(+0.165 ns in r2a) absorbs; taking both out would make the tap 0.12 ns
earlier than in r2a, on paths into it that the reports at hand do not show.
So c6169b0 has the stage take, for each H-tree repeater, the fine delay
cell nearest the tap out of the same path (``htree_delay_56`` here).

Run ``fulvetta_xbar_r3b`` (c6169b0): the stage took 858 s and printed the
same lines as in r3, with one more::

    eco3: delay cell htree_delay_56 (sky130_fd_sc_hd__clkbuf_2) taken out of the path of htree_reg_south_0_clk
    eco3: 15 nets rerouted around 8 new, resized or moved cells
    eco3: 0 nets break the antenna rule, 0 routing violations, 0 open nets left

Its ``signoff run --record``: SIGNOFF FAIL, 28 passed, the one fail being
the pending slew row with nothing left under it (``electrical``: ``fail
pending/slew*: nothing fails under the pending row``), so the row was
removed (ae07f72). Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r2a (fc0a967)
     - r3b (c6169b0)
   * - Pins over 0.5 ns slew at ss
     - 11, worst 0.560 ns
     - 0, worst 0.4345 ns (``u_tagram1_lo/u_macro/addr0[7]``)
   * - Setup at ss (func)
     - +0.053 ns
     - +0.0527 ns, the same path (slot table to ``snp_addr[76]``)
   * - Hold at ff
     - +0.060 ns
     - +0.0601 ns
   * - Clock-pin slew at tt
     - 109.6 ps
     - 109.55 ps
   * - IR drop, VPWR
     - 0.310%
     - 0.30961%
   * - Power (workload, tt)
     - 171.4 mW
     - 171.41 mW
   * - DRC, LVS, antenna, routing
     - pass
     - pass

``make -k checks`` on the same build, beside the sign-off: every check
passes. Flat timing: setup +0.053 ns at ss, hold +0.060 ns at ff, hold into
the partitions +1.454 and +0.440 ns, out of them +0.685 and +0.127 ns. Clock
report at ss (at ff): taps 0.032 (0.016) ns, skew 0.516 (0.239) ns,
insertion 5.272 (1.994) ns, port registers 0.213 (0.083) ns, level offset
0.019 (0.036) ns; r2a had skew 0.487 ns and level offset 0.015 (0.034) ns,
the south tap standing about 0.06 ns later. ``make views``: all 24 views
present.

Run ``fulvetta_xbar_r3c`` (ae07f72): ``signoff run --record`` on the same
build folder, from a clone at ae07f72 whose ``build`` links to it, with
``signoff/pending`` empty. It read::

    SIGNOFF PASS fulvetta_xbar: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

with the same figures as r3b (setup +0.052696 ns, hold +0.060117 ns, power
171.41 mW), now in ``runs/signoff.csv``.

The lock check read N/A in these clones, which have no locked files beside
them to compare. ``signoff run --only lock`` in the working checkout at
ae07f72 passed for both levels (2 of 2 items each).

What is not done
----------------

* ``route_points.py`` is a flow step, and ``make
  fulvetta_xbar-flow-checks-fail`` now gives it three bad requests. On the
  build folder of run ``fulvetta_xbar_clean_db0cf1a`` (by hand: the
  connectivity case's database and these three requests, not the whole
  target), it stopped with no report on a net that is not in the top
  (``route_points: no net no_such_net_in_the_top``) and on a request line
  of three fields (``route_points: unparsed request line``). It did not
  stop on the third, a net whose load was moved 20 um east off its wire
  (``_00_``, load ``place16994/A``, from
  ``tests/cases/fulvetta_xbar_route_open.py``): it wrote
  ``points _00_ 9.3 place16994/A 1 1283630 833510``, because a pin that no
  wire node touches is joined to the nearest node however far it lies.
  This is a listed miss, and the target fails on it. In the flow, the
  second round's connectivity check (``open_check.py``) runs on the
  database that the third round reads, so an open net reaches this script
  only if that check misses it. Bounding the join (a pin farther from the
  wire than its own box is a miss) changes the third round's inputs and
  reruns it and every stage after it; it was not made.
* The causes upstream stay: the ECO stage and the second round still place
  a split net's buffers on straight lines, and the tree stage starts every
  path of a quadrant from one hub column, so the router detours H-tree nets
  off met4 (the H-tree is still about 30% on met1 to met3 after the detailed
  route, *Top H-tree layers*, ``runs/closure_htree_layers.rst``). Either fix
  reruns the top from that stage, about four hours, and was not run.
