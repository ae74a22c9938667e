Top repair on the extracted wires
=================================

The release run (``fulvetta_xbar_release``, a60dcf2) left the top with
setup, slew, clock-pin slew and antenna misses, all on the detailed wires,
because the top's last repair ran on the global routes. Its ECO stage, which
repairs on the extracted wires, stood outside the chain to GDS, since its
detailed route had routed the whole top again. This record gives the changes
that put that stage into the chain, and the run that judged them.

Run ``port_agent_eco`` and ``fulvetta_xbar_eco``: the stages of ``make
signoff``, run in parts from an empty build folder. The partition and the
top up to its detailed route ran at a118a4f; the ECO stage at c975174, whose
only change moves the ECO's settings to a file of their own (no value that
an earlier stage reads changed, and the build folder's stamps for those
stages were renewed by hand for it); fill, the final database, the GDS, both
levels' sign-off, ``make checks`` and ``make views`` at 0197ff5, which takes
the ECO stage out of the chain again. Threads: 4 a stage, 8 in the detailed
route and the ECO stage.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Cause and figures
     - Run
   * - The ECO stage (``flow/fulvetta_xbar/eco.tcl``) was put between the
       detailed route and fill. It extracts the routed top in a session of
       its own, reads both corners' SPEF, sizes up clock drivers, delays
       registers that capture setup misses, repairs slew, capacitance,
       setup and hold, legalizes the new and resized cells with every other
       cell locked, takes the wires off each net whose pins changed or
       moved, and routes those nets in the detailed router's incremental
       mode, with up to three antenna rounds in the same session
     - The detailed router keeps the wires that a database carries and
       routes only the nets without wires, along the guides that the global
       route left in the database. On a copy of the routed partition, 122
       resized nets began that route at 232 violations, against 11,119 for
       the partition's full route, and ended clean; each pass took about a
       fifth of a full pass's processor time. The stage stops when the
       database carries no guides, and when a connected signal net is left
       without wires. On the routed top it read -0.188 ns of setup at ss and
       +0.047 ns of hold at ff before repair, sized up 9 clock drivers and
       split 8 leaves (114 clock nets stayed over its 0.20 ns limit at ss),
       gave 9 registers a clock buffer of their own, repaired 474 slew and 1
       capacitance misses (324 cells resized, 68 buffers), 15 setup
       endpoints (+0.014 ns on placement estimates for the new nets) and 2
       hold endpoints, and took the wires off 1,030 nets around 424 new,
       resized or moved cells. Its incremental route began at 10,784
       violations and reached 0 after 75 minutes, mostly in long late passes
       that ran on one or two threads; then the router stopped on a
       segmentation fault while writing its wires back to the database
       (``odb::dbWireEncoder::newPath`` called with a layer rule, from
       ``drt::io::Writer::updateDbConn``). The stage was taken out of the
       chain again at 0197ff5, and the run went on from the detailed
       route's database. What triggers the fault was not found; the H-tree
       nets are the only nets with a rule of their own.
     - scratch runs on the partition's routed database, then
       ``fulvetta_xbar_eco`` (stopped)
   * - Useful skew in the ECO stage: each register that captures a setup
       miss at ss gets a clkbuf_2 of its own, when its clock stays no later
       than the top's latest register and its launch and hold slacks keep
       their margins after the buffer's delay
     - On the global routes of ``fulvetta_xbar_eco`` the worst path ran 30
       levels from ``u_config_sync``'s slot table to
       ``u_ordering_point/snp_addr[74]`` (-0.333 ns at ss). Its launch and
       capture registers have mean clock arrivals 0.07 ns apart (4.708 and
       4.779 ns, late); the 0.384 ns between the launch clock and the early
       capture clock in the report is the 5% derate on the clock paths below
       their common point, less 0.127 ns of pessimism removal. The path
       therefore closes neither by placement nor by the tree's balance: it
       needs a shorter data path or a later capture clock. On the global
       routes the step passed 5 registers and refused 45, most because
       their clock would have become the top's latest
     - ``fulvetta_xbar_eco`` (global routes, and the ECO stage that
       stopped)
   * - The top's register and gate taps aim 0.05 ns ahead of the
       partitions' register arrival, in place of 0.20 ns
     - With 0.20 ns the routed top's register mean was 0.173 ns before the
       partitions' at ss and 0.033 ns before at ff
       (``fulvetta_xbar_release``)
     - ``fulvetta_xbar_eco``
   * - Three antenna rounds in the detailed route stage, in place of two
     - Two left 6 nets (``fulvetta_xbar_release``)
     - ``fulvetta_xbar_eco``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fulvetta_xbar_release`` (a60dcf2)
     - ``fulvetta_xbar_eco`` (a118a4f, 0197ff5)
   * - Sign-off verdict
     - FAIL, 25 checks passed
     - FAIL, 26 checks passed (DRC, LVS, IR among them); ``record`` fails,
       since this run was not recorded
   * - Setup at ss, func (sign-off)
     - -0.240 ns, 7 endpoints, 0.686 ns in all
     - -0.188 ns, 11 endpoints, 0.895 ns in all
   * - Hold at ff (sign-off)
     - +0.016 ns
     - +0.047 ns
   * - Pins over the 0.5 ns slew limit (sign-off)
     - 118 at ss, 24 at tt, 11 at ff; worst 1.362 ns
     - 145 at ss, 13 at tt, 5 at ff; worst 1.376 ns
   * - Clock-pin slew at tt (sign-off)
     - 309 ps on 29 pins
     - 237 ps on 16 pins
   * - Antenna nets (sign-off)
     - 6
     - 1 (ratio 603 against 400 on met1)
   * - Global route, after repair (own estimate)
     - -0.294 ns setup at ss (run ``fulvetta_xbar_density40``, same flow)
     - -0.333 ns setup at ss, +0.062 ns hold at ff
   * - Detailed route
     - 3,200 s, 0 violations; antenna rounds 228, 26, 6 nets
     - 7,477 s, 0 violations; antenna rounds 416, 90, 25, 1 nets
   * - Top power (sign-off)
     - 170.5 mW
     - 170.5 mW
   * - Skew at the registers of both levels, ss (clock report)
     - 0.766 ns
     - 0.657 ns (0.309 ns at ff)
   * - Top register mean against partition register mean (clock report)
     - 0.173 ns at ss and 0.033 ns at ff, top earlier
     - 0.055 ns at ss (4.964 against 4.910 ns) and 0.048 ns at ff, top
       later
   * - Insertion, latest register, ss (clock report)
     - 5.146 ns
     - 5.308 ns
   * - Port registers from their mean, ss (clock report)
     - 0.362 ns
     - 0.291 ns
   * - Flat timing, hold into and out of the partitions
     - +1.209 and +0.877 ns at ss, +0.360 and +0.202 ns at ff
     - +1.417 and +0.638 ns at ss, +0.432 and +0.118 ns at ff

The tap aim of 0.05 ns put the two levels' register means within 0.055 ns at
ss and 0.048 ns at ff, where 0.05 ns is the limit: the ss figure misses by
5 ps, with the top later. The skew at ss now meets its limit. Flat timing
fails at ss in func on the setup miss that sign-off lists. Scan shift
simulation (20 chains, 24,402 flops, and the partition's 4 chains), four-state
simulation of both levels and the targets (7 of 7) pass, and ``make views``
writes all 24 views.

What was not done
-----------------

* The ECO stage's fault was not reproduced on a smaller case, and no run
  took it further; its repairs therefore did not reach the GDS.
* The slew misses grew from 118 to 145 pins at ss; the lane arbiters' select
  nets, the worst of them, were not rebuilt by hand.
* ``signoff run --record`` was not run on these results, and
  ``runs/signoff.csv`` keeps the release run's figures.

