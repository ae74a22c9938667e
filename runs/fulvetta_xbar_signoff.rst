Top routing, GDS and sign-off
=============================

These runs took the top (``fulvetta_xbar``) from placement through the clock
tree, global and detailed routing, fill and the GDS merge to its first whole
sign-off run. They follow *Top clock tree and routing*
(``runs/fulvetta_xbar_route.rst``), whose global route stopped at the timing
gate. The changes below answer the three causes found there.

Changes since the stopped run
-----------------------------

``scan_en`` and ``test_mode`` in the flow
   Both are held low in functional operation and change only while both clocks
   run at the 40 ns shift period, and each sign-off mode holds them by case
   analysis. The flow's SDC now gives their paths three ``clk`` periods
   (37.5 ns) with ``set_multicycle_path``, and ``set_max_delay`` of the same
   value into ``pclk``. The bench fails any run in which either leaves 0
   outside its declared test-mode phase (``runs/mutants.rst``). The
   -2.267 ns paths into the partitions' ``scan_en`` are gone, and the placed
   top met +1.13 ns.

Leaves of the tree
   ``cts.tcl`` balances the leaves after the taps. Each round measures the mean
   arrival of the registers on every leaf net and hangs an early leaf's
   registers on a delay chain of their own. A ``clkbuf_2`` that drives a
   leaf's registers adds 0.33 ns to a leaf of a few registers and 0.47 ns to
   one of 20 at ss, against 0.26 ns into one buffer, so the chain's last cell
   is counted at that value. A first version that delayed the leaf's driver
   also delayed the leaves below it and pushed the latest leaf from 4.305 to
   4.610 ns. The second moved 18 cells and left the leaves at 3.952 to
   4.531 ns (3.656 to 4.305 ns before).

Repair at global route
   ``repair_design`` with the routes as parasitics sends the router over the
   whole grid for every repeater (``GlobalRouter::updateDirtyRoutes`` under
   ``ensureWireParasitic``), and it had not left its first pass after 12
   minutes. The stage now writes the routes' parasitics to SPEF, one file a
   corner, reads them back over placement estimates, and repairs with the
   router in incremental mode. A second round sees the routes of the first
   round's repairs. The tree's non-default rules are taken off before routing,
   because ``repair_design`` stopped on a tap net with a heap underflow in the
   router's maze search (GRT-0183).

Partition views
   The top was placed, routed and repaired against the partition's views of
   the routed partition at RTL b80745f, copied aside before the partition was
   rebuilt. The write-data buffer fix (8ac9410) changes only the partition,
   whose outline and pins stay as they were (*Port agent routing*), and the
   top's netlist holds the partition as a black box. Sign-off reads the
   rebuilt partition's views and GDS. The top's synthesis stamp covers the
   partition's RTL too, so after the fix ``make`` would have rebuilt the top
   from synthesis. The stages from global route on were therefore run with
   ``flow/common/run_stage.sh`` and the makefile's own commands, with the
   copied views named in ``TOP_PARTITION_LIBS``. ``make signoff`` from a
   clean checkout rebuilds all of it in order and was not run here.

Global route
------------

The route used met1 to met5, with no overflow after 21 extra iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            340350        130363           38.30%             0 /  0 /  0
  met2            497908        199076           39.98%             0 /  0 /  0
  met3            377142        135808           36.01%             0 /  0 /  0
  met4            234432         70502           30.07%             0 /  0 /  0
  met5             50411         12048           23.90%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup ss (ns)
     - Hold ff (ns)
     - Slew misses (0.5 ns)
   * - Before repair
     - -0.366
     - -0.061
     - 3,869
   * - Round 1 (1,121 buffers, 3,824 resized, 143 hold cells)
     - -0.536
     - -0.393 (-0.485 at ss)
     -
   * - Round 2 (1 resized, 133 hold cells)
     - -0.288
     - +0.072
     - 369

The first round repaired against SPEF and placement wires and saw a single
setup endpoint, but the routes of its own repairs and of the cells that
legalization moved put 34 endpoints back. The second round brought setup
inside the gate's -0.30 ns. The worst path runs from ``u_config_sync``'s
slot table through 30 levels of the ordering point's grant logic to
``snp_addr``, with its launch clock 0.49 ns later than its capture clock.

The 369 slew misses left are long nets of the data crossbar's lane arbiters,
up to 3.01 ns. 1,780 nets break the antenna rule on the global routes; the
detailed route repairs them.

Detailed route
--------------

The first detailed route (8 threads) took 43 minutes and ended with no
violations after 17 iterations (43,746, 23,060, 21,675, 6,450, 1,738 and so
on down to 0). It left 3,204 antenna violations, and the first repair round
put in 8,961 diodes. The router then had to legalize around them, and its
next route began at 78,098 violations and still held 28,636 after four
iterations and 55 minutes. At that rate the three rounds that
``detail_route.tcl`` allows would have run past the time left for the GDS
and the sign-off, so that run was stopped.

The database that went on to fill and the GDS comes from a copy of the same
stage with ``antenna_rounds`` set to 0 (run in ``/var/cache``, not
committed), which repeats the first route exactly: 17 iterations, no
violations, 3,051 s beside the partition's runs. The committed flow keeps
three rounds. On the detailed wires 2,421 nets (2,580 pins) break the antenna
rule, and sign-off lists them.

Antennas at the top need a repair that disturbs the routes less: diodes put
in at global route while the routes can still move, as the partition now
does, or the ECO stage (``eco.tcl``) with ``repair_antennas`` on the extracted
wires and a route of the changed nets only.

Fill, final database and GDS
----------------------------

Fill took 27 s and the final database, netlist, DEF and the extraction of
both corners 132 s. The flow's own report on the extracted wires (with the
partition's views from before the rebuild) reads::

  fulvetta_xbar routed, extracted wires
  Design area 3581441 um^2 67% utilization.
  corner slow: setup -1.043 ns (TNS -12.896 ns), hold 0.266 ns (TNS 0.000 ns)
  corner fast: setup 3.841 ns (TNS 0.000 ns), hold 0.053 ns (TNS 0.000 ns)

The worst setup path ends on a lane register of the data crossbar
(``g_dest[2].g_lane[1]``), behind one of the long lane-arbiter nets that
still break the 0.5 ns slew limit (750 pins, up to 4.83 ns). These nets grew
from global to detailed routing, and only a repair on the extracted wires
(the ECO stage) can see them.

The GDS merge first failed twice. KLayout reads every LEF beside the DEF, and
the build folder holds the partition's placed abstract, which it took for a
second ``port_agent`` (``Duplicate MACRO name``). It also follows a symbolic
link back to that folder. The DEF is now streamed through a hard link in a
folder of its own, with the SRAM's and the partition's LEF named in the
technology file. The keep-out's routing blockages have no GDS layer, and
their warnings alone are let through. The merge then took 12 s and wrote
143 MB.

.. image:: ../doc/images/fulvetta_xbar_routed.png
   :width: 360
   :alt: Clock H-tree over the routed top

Flat timing and clock figures
-----------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl`` read the final
netlists of both levels (``6_final.v``) and each level's SPEF from its own
flow, under the corner names that the scripts expect
(``build/checks/flow_views/``), because the top's sign-off was still running.
The SPEF comes from the same OpenRCX rules that sign-off uses. Each of the
four partitions reads the partition's SPEF with ``-path``. Once the sign-off
run had written its own netlists and SPEF, ``make flat-timing`` and ``make
clock-report`` read those and agreed within 20 ps: setup -1.043 ns at ss,
hold -0.067 ns at ff, skew 1.525 ns and target registers at 5.918 ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold into partitions (ns)
     - Hold out of partitions (ns)
   * - func, ss
     - -1.043
     - +0.075
     - +0.670
     - +1.150
   * - func, ff
     - +3.919
     - -0.067 (TNS -4.006)
     - +0.134
     - +0.320
   * - shift, ss
     - +5.374
     - +0.075
     - +0.670
     - +1.150
   * - shift, ff
     - +10.002
     - -0.067
     - +0.134
     - +0.320

The hold misses at ff are ``core*`` inputs into the partitions, such as
``core2_srsp_resp[1]``. The top's SDC counts their 0 ns minimum input delay
from the mean arrival of every register of the flat design, and the partition
registers that capture them arrive later than that mean. The partition alone
meets hold on the same inputs, because its own mean is its own registers'.
This is the fault of design review items S4 and C2, and the budgets must
count from the partition's registers.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Limit
     - ss
     - ff
   * - Partition taps, spread
     - 0.100 ns
     - 0.103 ns (2.381 to 2.484)
     - 0.046 ns
   * - Skew at registers, both levels
     - 0.700 ns
     - 1.516 ns
     - 0.527 ns
   * - Insertion delay
     - 6.000 ns
     - 5.900 ns
     - 2.149 ns
   * - Target port registers
     - 4.000 ns
     - 5.899 ns
     - 2.147 ns

The partition registers arrive from 4.842 to 5.332 ns at ss and the top's
from 4.384 to 5.900 ns. The latest are the target ports' registers in the
south corridor (``u_target_port1/ret_data[9]``), whose leaves were already the
latest after the tree (4.531 ns on placement wires) and grew most on their
routes through the corridor.

Sign-off
--------

``signoff run signoff/fulvetta_xbar.toml -j 10 --record`` read the routed
top, its GDS, the rebuilt partition's views and GDS and the partition's
sign-off run (``port_agent_rtlfix``, OPEN on its clock-pin slew alone). It
took 22 minutes, most of it in DRC (1,310 s), and ended ``SIGNOFF FAIL``.
Its LVS passed, with each partition and SRAM compared as a black box, and so
did its DRC.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Result
     - Checks
   * - PASS
     - lock, design, size, bench (16 runs), equiv, rtl, gatesim (24), coverage,
       mutants (30 of 30, 18 of 20 in control), placement, macros, grid,
       routing, parasitics, corners, power (170.38 mW), ir, exceptions,
       constrained, sdc, drc, lvs, goals
   * - OPEN
     - levels: the partition's run says OPEN
   * - FAIL
     - structure, crossings, antenna, slack, clocks, electrical

Two failures were gaps in the configuration, not in the design.
``apb_paddr[1:0]`` is never read, as the port table states, and is now listed
under ``[[allow]]``. The ``pclk`` to ``clk`` handshakes of ``u_config_sync``
had no ``[[crossing]]`` entry, and ``rst_n`` reaches each partition's
``rst_n`` pin, which is no flip-flop. They are now listed: the request and
acknowledge toggles as synchronizers, the held words as qualified data, and
the partition reset pins as other, since each partition's own sign-off checks
its reset synchronizer. ``--only structure,crossings`` then passed (7 of 7
items each).

The other misses are listed in ``signoff/pending`` by class:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Figure and cause
   * - Antenna
     - 2,421 nets, from the detailed route without antenna rounds
   * - Slew, capacitance
     - 746 pins over 0.5 ns at ss, up to 4.835 ns, and one pin at 809 fF,
       on the data crossbar's lane-arbiter nets
   * - Setup
     - -1.043 ns at ss (68 endpoints) behind those nets
   * - Hold
     - -0.037 ns at ff (55 endpoints), ``core*`` inputs into the partitions
       counted from the top's mean clock arrival
   * - Clocks
     - Target port registers 1.112 ns from their mean at ss against 0.5 ns,
       clock-pin slew 586 ps at tt on 131 pins

The figures that sign-off wrote to ``runs/signoff.csv``: 37,591 cells after
synthesis, die area 5.4066 mm2, cell area 0.6121 mm2, 4.011 m of wire,
51,155 timed endpoints.

A second whole run with the configuration and ``signoff/pending`` above
passed structure and crossings and left antenna, slack, clocks and levels
open. It still ended ``SIGNOFF FAIL`` on one unlisted item of electrical,
which the first run had shown too: 736 input ports (``apb_paddr[6]``,
``apb_penable`` and others) meet logic with no buffer between. Placement
buffers only the outputs and relies on synthesis's input buffers, which the
repairs later resized away or never placed on these ports. It is now listed
as well, and ``buffer_ports -inputs`` at placement is the fix. ``signoff run
signoff/fulvetta_xbar.toml --only electrical`` then read OPEN, so no check of
the top fails without a listed cause.

.. list-table::
   :header-rows: 1

   * - Whole run
     - Verdict
     - Passed
     - Open
     - Failed
   * - First
     - FAIL
     - 23
     - levels
     - structure, crossings, antenna, slack, clocks, electrical
   * - Second
     - FAIL
     - 25
     - antenna, slack, clocks, levels
     - electrical (``port_buffers``)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - PASS: 20 chains, 24,402 flops, every bit seen at ``scan_out``
   * - ``make four-state``
     - PASS: every control output known from cycle 4 after release, on the
       RTL and the final netlists of both levels (30 at the top, 10 at the
       partition)
   * - ``make targets``
     - PASS: partition utilization 48.0%, hold buffers 1.69% (partition) and
       0.82% (top), channels 40.80 um, aspect 1.1002:1, IR drop 0.014% for
       the partition and the top together
   * - ``make flat-timing``
     - FAIL: setup -1.043 ns at ss, hold -0.067 ns at ff
   * - ``make clock-report``
     - FAIL at ss: taps 0.102 ns apart, skew 1.525 ns, target registers at
       5.918 ns

The IR drop is static, with each supply fed ideally over every pin shape of
the top level (81 on met5), so it shows the grid alone and not the drop from
the package.

Runtimes
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Placement
     - 606
   * - Scan swap, stitch and enable tree
     - 88
   * - H-tree, trees below the taps and leaf balancing
     - 8 and 90
   * - Repair after the tree
     - 60
   * - Global route with two repair rounds
     - 1,216
   * - Detailed route (8 threads, beside the partition's runs)
     - 3,051
   * - Fill, final database and extraction, GDS
     - 27, 132, 12
   * - Sign-off
     - 1,320

Stages ran with 4 threads unless stated, and often beside the partition's
rebuild and other runs on the machine.

What was not run
----------------

* The ECO stage on the top. It ran on a copy of the routed partition
  (14 nets rerouted, no violation) but not on the top.
* Antenna repair on the top's detailed wires.
* Metal density fill, which sign-off's DRC did not read.
* Port delays referred to the ``clk`` pin (design review C2).
