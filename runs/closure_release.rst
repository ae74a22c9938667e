Top closure for release 1.0
===========================

The routed top of run ``fulvetta_xbar_closure`` (d3035e3) left antenna, slew,
capacitance, setup, hold and clock misses, each listed in ``signoff/pending``.
This record gives the changes that followed, the global-route runs that
judged them, and the ``make signoff`` run from an empty build folder that
release 1.0 rests on.

Changes and the runs that judged them
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Cause and figures
     - Run
   * - The tree stage splits every register leaf whose registers span more
     than 150 um (half-perimeter) in halves across its longer side, with a
     copy of the leaf's driver at each part's centroid
     - The tree builder's cluster diameter of 60 um did not bound its
       leaves: on the placement of d3035e3, 14 of 91 register leaves spanned
       190 to 366 um, among them target port 0's column, whose 872 ps of
       clock-pin slew and 1.155 ns of port skew stood in sign-off. The split
       made 19 leaf drivers and left every register leaf within 150 um, for
       24 ps of setup at ss after the tree's repair.
     - ``fulvetta_xbar_leaf_split``
   * - The top's register and gate taps, and their leaves, aim 0.20 ns ahead
       of the partitions' register arrival
     - The taps are balanced on placement wires, and the top's leaves grow on
       their routes, while the partitions' arrival is read from their routed
       sign-off: the routed top at d3035e3 had its register mean 0.253 ns
       after the partitions' at ss and 0.113 ns at ff (design review K2).
     - the release run below
   * - Antennas are repaired on the global routes after each of the two
       repair rounds, so that the last slew repair sees the diodes
     - At d3035e3 the repair came after both rounds, and the routed top had
       1,912 slew misses at ss, the worst of 4.96 ns beside a diode, against
       746 in the run before, which had no diodes.
     - ``fulvetta_xbar_density40``
   * - The detailed route stage repairs antennas on its own wires, two rounds
       in its own session
     - 277 nets broke the rule on the routed top at d3035e3, with no repair
       after the detailed route. In the partition, a detailed route after
       5 diodes in the same session began at 505 violations (11,119 for the
       first route) and ended clean in under 5 minutes.
     - the release run below
   * - The slew margin at global route stays at 30%, and the stage runs with
       no stack limit
     - A 50% margin stopped the first repair_design on a stack overflow in
       OpenSTA's levelizer (about 35,000 nested calls under the repeater
       sizing), on the tree database of d3035e3 and on that of the leaf
       split alike; 30% ran through.
     - ``fulvetta_xbar_leaf_split``, ``fulvetta_xbar_margin50``,
       ``fulvetta_xbar_margin30``
   * - Placement density 0.40 in place of 0.55
     - At 0.55 the spine's cells stood in heaps of 50 to 73% around its
       middle. At 0.40, on the same synthesis and partition views, the first
       global route took 49 s against 6 min 28 s, and both repair rounds and
       antenna repairs ended in 774 s with -0.294 ns of setup at ss, +0.063 ns
       of hold at ff and no antenna net; at 0.55 the first round read
       -0.535 ns and -0.376 ns and the second had not ended after 40 minutes.
     - ``fulvetta_xbar_margin30``, ``fulvetta_xbar_density40``

The release run
---------------

Run ``port_agent_release`` and ``fulvetta_xbar_release``: ``make signoff``
at a60dcf2 in a fresh clone with an empty build folder, at 4 threads a stage
and 8 in the detailed route. The partition took about 25 minutes to its
views; the top's placement 345 s, its trees 115 s, its global route 718 s,
its detailed route 3,200 s and its final database 154 s. The top's sign-off
took 27 minutes, most of it DRC.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fulvetta_xbar_closure`` (d3035e3)
     - ``fulvetta_xbar_release`` (a60dcf2)
   * - Setup at ss, func (sign-off)
     - -1.267 ns, 94 endpoints, 40.6 ns in all
     - -0.240 ns, 7 endpoints, 0.686 ns in all
   * - Hold, worst corner (sign-off)
     - -0.428 ns at ss (one scan path)
     - +0.016 ns at ff
   * - Pins over the 0.5 ns slew limit at ss
     - 1,912, worst 4.96 ns
     - 118, worst 1.362 ns
   * - Pins over their capacitance limit at ss
     - 7, worst 784 fF
     - 0
   * - Antenna nets
     - 277
     - 6
   * - Clock-pin slew at tt
     - 872 ps on 73 pins
     - 309 ps on 29 pins
   * - Port registers from their mean at ss (sign-off ``port_skew``)
     - 1.155 ns
     - 0.345 ns
   * - Skew at the registers of both levels, ss (clock report)
     - 1.924 ns
     - 0.766 ns
   * - Insertion, latest register, ss (clock report)
     - 6.599 ns
     - 5.146 ns
   * - Top register mean against partition register mean (clock report)
     - 0.253 ns at ss and 0.113 ns at ff, top later
     - 0.173 ns at ss and 0.033 ns at ff, top earlier
   * - Partition tap spread, ss
     - 0.063 ns
     - 0.010 ns
   * - Detailed route violations
     - 0
     - 0

Verdicts: ``port_agent`` SIGNOFF PASS, 28 checks. ``fulvetta_xbar`` SIGNOFF
FAIL: 25 checks passed; slack, clocks and electrical failed on the misses
below, and on the pending rows for capacitance, hold and port skew, under
which nothing failed any longer; record failed because the figures differ
from the recorded ones of ``fulvetta_xbar_closure``; antenna stayed open. The
rows with nothing under them were removed. ``signoff run --record`` on the
run's results, with the pending rows as they now stand, wrote both levels'
figures to ``runs/signoff.csv`` and gave ``port_agent`` SIGNOFF PASS and
``fulvetta_xbar`` SIGNOFF OPEN (25 passed; open: antenna, slack, clocks,
electrical, each a listed miss).

Of the project's own checks, scan shift simulation (20 chains, 24,402 flops),
four-state simulation and the targets passed. Flat timing failed only on
setup at ss in func (-0.240 ns, the sign-off's path); hold passed in all four
sessions (+0.016 ns at ff; into the partitions +1.209 ns at ss and +0.360 ns
at ff, out of them +0.877 and +0.202 ns). The clock report failed at ss on
skew (0.766 ns against 0.7 ns) and on the level offset (0.173 ns against
0.05 ns), and passed at ff. ``make views`` wrote all 24 hand-off views.

What the figures say for the next run:

* The 0.20 ns by which the top's taps aim ahead of the partitions overshoots:
  the top's leaves grew by about 0.03 ns on their routes, against 0.25 ns
  at d3035e3, since the leaves over 150 um are now split. An aim of about
  0.03 ns would put the two means within the 0.05 ns limit at both corners.
  The skew at ss is the spread of the top's own tap loads (registers and
  SRAM clock pins, 4.380 to 5.146 ns); the partitions' registers lie inside
  it (4.520 to 4.955 ns), so it closes on the top's leaves, not on the aim.
* The detailed route's antenna rounds went from 228 to 26 to 6 nets; a third
  round, at about 10 minutes, is the next step toward 0.
* The 7 setup endpoints and the 118 slew pins are all behind nets that the
  last repair saw only as global routes. Repair on the extracted wires (the
  ECO stage) remains the way to them, once its detailed route touches only
  the changed nets.
