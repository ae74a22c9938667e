Port agent routing
==================

This run took the port agent from its placed database to GDS and hand-off
views with ``make port_agent-final port_agent-views``, on RTL commit b80745f.
The stages after placement each write their own database in
``build/port_agent``: ``4_1_cts``, ``4_cts``, ``5_1_grt``, ``5_2_route``,
``5_3_fill`` and ``6_final``. The whole sign-off was then run at the
partition's level with ``signoff run signoff/port_agent.toml``.

Result
------

Timing is from ``build/port_agent/reports/6_final_timing.rpt``, with
parasitics extracted from the routed layout by the kit's calibre rules (max RC
at ss, min RC at ff), propagated clocks and the flow's SDC, in which
``scan_en`` and ``test_mode`` are free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Stage reached
     - Final database, GDS, netlist, SPEF, Liberty and LEF views
   * - Setup WNS and TNS, ss 1.60 V 100 C
     - +0.175 ns, 0 ns
   * - Hold WNS, ss 1.60 V 100 C
     - +0.486 ns
   * - Setup WNS, ff 1.95 V -40 C
     - +4.501 ns
   * - Hold WNS and TNS, ff 1.95 V -40 C
     - +0.097 ns, 0 ns
   * - Global route overflow
     - 0 on every layer (met1 68%, met2 68%, met3 52%, met4 43% of the
       adjusted tracks)
   * - Detailed route violations
     - 0 after 5 iterations, 1,096,911 um of wire, 181,287 vias
   * - Antenna violations
     - 83 nets after 1,383 diodes
   * - Cell area and utilization
     - 237,358 um2 of cells without fill, taps or diodes. With taps and
       diodes, 246,028 um2 or 47% of the 524,523 um2 core
   * - Clock buffers and hold buffers
     - 396 ``clkbuf``, 385 ``dlygate``

The worst setup paths of the flow's SDC at ss end on scan enables, because
``scan_en`` is free there. No sign-off mode leaves it free, and the sign-off's
worst setup slack is +1.093 ns.

Clock tree
----------

The tree hangs below ``clk`` at the middle of the east edge, where the top's
H-tree tap will feed it. ``clock_tree_synthesis`` builds it from ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` with a ``clkbuf_16`` root, in clusters of 20
sinks within 60 um. The tree builder takes the seven clock gates as macro
sinks, gives them a short branch of their own and builds a separate tree of
1,970 sinks for the free registers. Each gate drives 288 to 292 registers
through its own subtree. After the tree, the SDC is read again with
``::clock_tree_built`` set, so the port budgets count from the mean arrival at
the registers, and setup and hold are repaired at both corners with a hold
margin of 0.1 ns.

The figures below are at the registers' clock pins, from the routed layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Clock gate pins (ns)
   * - ss 1.60 V 100 C
     - 1.862 to 2.720
     - 0.859
     - 0.876
   * - ff 1.95 V -40 C
     - 0.698 to 1.001
     - 0.303
     - 0.327

The mean arrival at the port registers is 2.428 ns at ss. The top must delay
its own taps by about that much to meet the partition's registers, and its
insertion target of 6.0 ns includes it. The earliest registers are free ones
(``u_write_buffer.beat_count[0]`` and ``lane_beat[*]``), and the latest sit
behind the clock gates of the return buffer.

Routing
-------

Global routing uses met1 to met4 with adjustments of 0.6, 0.45, 0.2 and 0.15.
These are set in the global route stage alone, because the placer reads them
too. After the route, the stage repairs slew and capacitance with a margin of
30%, then setup and hold, then antennas once, then slew and capacitance again.
It stops before detailed routing when setup is worse than -0.1 ns or hold worse
than -0.05 ns. The detailed router runs on 8 threads and the other stages on 4.

Four attempts came before this result.

Antenna repair at global route was first given five rounds. Each round inserts
diodes and then reroutes the nets it touched. The fourth round stalled for over
ten minutes in the incremental router's congestion search, after 2,860 diodes::

    [INFO GRT-0015] Inserted 1418 diodes.
    [INFO GRT-0015] Inserted 819 diodes.
    [INFO GRT-0015] Inserted 623 diodes.
    #1 grt::FastRouteCore::getCongestionNets(...)
    #2 grt::GlobalRouter::updateDirtyRoutes(bool)

The rounds after the first left 86 to 143 nets each, because the repair does
not add diodes to a net that already has them (GRT-0243). The stage now
repairs once, which leaves 82 nets on the routed estimate.

The diodes broke the slew limit. One output net took eleven of them and its
slew rose to 3.03 ns against the limit of 1.5 ns. The stage now sizes drivers
again after the antenna repair, with 30% margins, because the incremental
route after each repair came out longer. One net (into ``output3021``) is
still at 1.60 ns after extraction.

The leftover antennas were then repaired after detailed routing. The repair
placed 759 diodes into the routed rows, and the router came to 72 violations
on met1 and met2 and stayed there for five iterations of five minutes each. The
run was stopped, and the flow now reports the leftover nets without repairing
them.

The long nets behind most antenna faults run from output registers in the
upper half to the crossbar pins on the lower east edge, 590 um in one case.
Buffering every wire over 300 um after the tree put 620 buffers on 455 nets,
many of them beside the crossbar pins. Global routing then overflowed there by
92 gcells (x 450 to 500 um, y 300 to 450 um). With met1 eased to 0.5 and met3
to 0.15 the first route had no overflow, but the incremental route after
repair stopped on congestion (GRT-0232). The flow was set back to unbuffered
long wires.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Attempt
     - Overflow
     - Router violations
     - Antenna nets
     - Outcome
   * - Five antenna rounds at global route
     - 0
     - not run
     - 86
     - Stalled in round 4, stopped
   * - One round, repair after detailed route
     - 0
     - 72
     - not known
     - Stuck, stopped
   * - Long wires buffered at 300 um
     - 92
     - not run
     - not run
     - Stopped on overflow
   * - Same, met1 0.5 and met3 0.15
     - 0, then GRT-0232
     - not run
     - not run
     - Stopped on congestion
   * - One round at global route only (kept)
     - 0
     - 0
     - 83
     - Routed

Views
-----

``make port_agent-views`` writes the views that the top's ``[[macro]]
port_agent`` entry names. Each Liberty view is written by
``write_timing_model`` in a session with that corner's Liberty and SPEF alone,
because with several corners loaded every view would get the slow corner's
clock-to-output. The SDC is read without its driving cells, so the clock
driver is not counted into every arc. The arcs include the partition's own
clock insertion delay.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``port_agent.lef``
     - Abstract of 500.48 x 1,082.56 um, supplies on the met4 straps and the
       met1 rails
   * - ``port_agent_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``port_agent_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted with the kit's max, nom and min calibre rules
   * - ``6_final.v``
     - Netlist of the final database, without fill and tap cells
   * - ``6_final.gds``
     - Streamed from ``6_final.def`` with the kit's cell GDS and layer map

The GDS is streamed with ``sky130A.map``, which writes every pin on the drawing
layer as well as on the pin layer. The run-time copy of the technology file in
``build/port_agent/kit`` names its LEF files by absolute path. A check reads
the GDS back and fails it without vias on via1 to via3, without met4 pins, or
with a DEF pin that has no label. It found 119,050, 45,855 and 33,156 vias,
108 met4 pin shapes and all 687 labels.

The routed layout is in ``doc/images/port_agent_routed.png`` (met1 blue, met2
red, met3 green, met4 orange).

Sign-off
--------

The whole run (``signoff run signoff/port_agent.toml``, both modes and three
corners) took 12 min 17 s on 4 cores. It tests the partition in place with the
top's bench, as ``tb_fulvetta_xbar.dut.u_port0`` to ``u_port3``. The first run
stopped at the bench build, because the configuration had no ``[[macro]]``
entry for the tag SRAMs that the top's bench holds, and it found the five
unread bits of ``core_req_addr``. Both are now in the configuration. The run
with ``--record`` wrote ``runs/signoff.csv`` and gave SIGNOFF FAIL with the
results below. Every failed check then got a row in ``signoff/pending``, and a
third whole run (13 min 46 s) gave SIGNOFF OPEN with the same figures and the
``record`` check passing.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``slack``
     - PASS
     - 39 items, setup +1.093 ns, hold +0.097 ns
   * - ``routing``, ``drc``, ``lvs``
     - PASS
     - No marker, density not checked
   * - ``equiv``, ``rtl``
     - PASS
     - Compared with ``scan_en`` held at 0
   * - ``crossings``
     - PASS
     - ``rst_n`` as a reset in ``func``, listed as other in ``shift``
   * - ``bench``, ``gatesim``
     - PASS
     - Top's bench, synthesised and final netlist
   * - ``power``, ``ir``
     - PASS
     - 17.30 mW, fed over the 54 met4 pin shapes of each supply
   * - ``antenna``
     - FAIL
     - 83 nets, worst ratio 1366 against 400 (``net1705`` on met3)
   * - ``electrical``
     - FAIL
     - Slew 1.601 ns against 1.5 ns on one net (12 pins) at ss
   * - ``clocks``
     - FAIL
     - Port skew 0.451 ns against 0.3 ns at ss (3 of 961 registers), clock
       slew 205 ps against 150 ps at tt (2 of 4,006 pins)
   * - ``coverage``
     - FAIL
     - Branches 86.5% (167 of 193) against 90%
   * - ``mutants``
     - FAIL
     - 13 of 30 caught against 85%, 12 of 20 in control logic against 70%

The coverage and mutant misses came from the partition's design description,
which gave its bench only the workload run. With all twelve runs of the top's
bench (``designs/port_agent.json`` after this run), ``signoff run
signoff/port_agent.toml --only design,bench,coverage,mutants`` passed coverage
and mutants, and their pending rows were removed. That run left four survivors
in the partition, which still need better tests: ``agent_drop_record.sv:42``
(record compare stuck at 0), ``agent_secded_check.sv:47`` (check-bit 0
correction on the outbound lane stuck at 0), ``agent_request_queue.sv:84``
(load condition of the request register inverted) and
``agent_write_buffer.sv:149`` (allocation term of the oldest-line choice stuck
at 0).

The remaining checks passed or did not apply. The power figure counts the
partition under the top's workload. The supplies were fed over every met4
strap, because the top's met5 straps cross each of them every 27.2 um.

Runtimes
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Clock tree
     - 21
   * - Repair after the tree
     - 29
   * - Global route, repair and antennas
     - 367
   * - Detailed route (8 threads)
     - 666
   * - Fill
     - 9
   * - Final database
     - 11
   * - Extraction, each corner
     - 7 to 8
   * - Routed timing report
     - 18
   * - GDS and its check
     - 6
   * - Abstract and three Liberty views
     - 2, 8, 8 and 8

Not checked
-----------

Metal density fill was not added, and the sign-off DRC did not read density.
The Liberty views were not compared with flat timing of the partition inside
the top. The top's H-tree latency to the partition's tap is not known yet, so
the partition's insertion delay has not been balanced against the top. The
scan chains were not shifted in simulation.

Closing the sign-off items
--------------------------

The run ``port_agent_closure`` closed the four items that the first sign-off
left pending. It started from the placement repair stage with the flow of commit 8581981
(``make build/port_agent/5_2_route.odb``, then ``make port_agent-final
port_agent-views port_agent-routed-image``), on the same synthesis and
floorplan. The whole sign-off (``signoff run signoff/port_agent.toml -j 4
--record --out build/signoff_pa``) then gave SIGNOFF PASS and wrote
``runs/signoff.csv``. A repeat without ``--record`` (``--out
build/signoff_pa2``) gave SIGNOFF PASS with 28 checks passing, the record
check among them. ``signoff/pending`` holds no row for the partition.

Causes
~~~~~~

Of the 83 antenna nets, 49 ended on a ``buf_2`` output buffer, 45 of them at
the crossbar pins. Their drivers sit in the upper half of the partition, next
to the write buffer, and the wire runs up to 840 um down the east side, most of
it on met4. Against the 0.159 um2 gate of a ``buf_2`` this gave side-area
ratios up to 8,987. The repair stops at eleven diodes a gate, which lifts the
limit to about 4,870, so diodes could not repair these nets. The slew miss was
one of them, with eleven diodes and the long wire on a small placement buffer.

Another 14 nets were crossbar input pins whose first gate was a hold delay
cell. Hold repair had put the ``dlygate4sd3_1`` on the pin net itself, up to
44 um from the pin. A pin net has no diffusion inside the partition, so about
40 um of met4 was enough to pass 400. The remaining nets were long internal
nets whose detailed wires differed from their global routes, and the flow had
no repair after detailed routing.

Both clock items came from five registers that the tree builder left on the
nets that feed its leaf buffers (``clknet_4_7``, ``_12``, ``_13`` and ``_14``
and the first level below the clock gate of return line 0). They were clocked
0.37 to 0.47 ns ahead of the mean at ss, and the long branch wire gave two of
them 205 and 180 ps of slew at tt::

    sink  clk  u_write_buffer.beat_count[0]$_DFFE_PN0P_/CLK  1.960029
    sink  clk  lane_beat[1]$_DFF_P_/CLK                     1.976281
    register  u_return_buffer.g_line[0].stored[75]$_DFFE_PP_/CLK  ...  0.205466

Fix
~~~

* The output ports get ``buf_8`` buffers. Their 0.7425 um2 gate brings the
  worst ratio on met4 to about 1,900, below the 2,609 that any diffusion on
  the net allows. Inputs keep ``buf_2``.
* Every port net except ``clk`` is kept untouched from the port buffers until
  the antenna repair at global route, so timing repair cannot put a cell
  between a pin and its buffer. The antenna repair may then add diodes there.
* After the tree, each group of registers on a branch net gets a
  ``clkdlybuf4s15_1`` of its own (``insert_buffer -load_pins``), ahead of
  timing repair. The stage prints each net that it treats.
* Antennas are repaired once at global route, as before, and in up to two
  rounds on the detailed wires (ratio margin 10%), each followed by an
  incremental detailed route.

The clock figures after the tree moved as follows (``4_cts_clock.rpt``,
placement wires)::

    before:  1.878   2.654 latency   0.776 skew   (ss)
    after:   2.180   2.654 latency   0.474 skew   (ss)

Global routing left 30 antenna nets on its routes after 660 diodes, against
82 after 1,383 diodes before. Detailed routing then left 28 nets. The first
round placed 70 diodes and left one net, the second placed 6 and left none,
and the router ended with no violation each time::

    [INFO GRT-0015] Inserted 70 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO ANT-0002] Found 0 net violations.
    detail route: 0 violations left

Result
~~~~~~

Figures are from the two sign-off runs. The cell counts come from
``6_final.v`` and the flow SDC's setup from
``build/port_agent/reports/6_final_timing.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (``port_agent_route``)
     - After (``port_agent_closure``)
     - Limit
   * - Antenna nets
     - 83 after 1,383 diodes
     - 0 after 736 diodes
     - 0
   * - Worst slew at ss
     - 1.601 ns (``output3021/A``)
     - 1.285 ns (``place1046/X``)
     - 1.5 ns
   * - Port registers from the mean at ss
     - 0.451 ns, 3 of 961 over
     - 0.143 ns
     - 0.3 ns
   * - Clock-pin slew at tt
     - 205 ps, 2 of 4,006 over
     - 106 ps
     - 150 ps
   * - Mean clock arrival at ss, tt, ff
     - 2.428, 1.357, 0.908 ns
     - 2.426, 1.354, 0.906 ns
     -
   * - Register clock skew (sign-off)
     - 0.633 ns
     - 0.276 ns
     -
   * - Sign-off setup and hold
     - +1.093 ns, +0.097 ns
     - +0.889 ns, +0.111 ns
     - 0
   * - Cell area, utilization
     - 237,358 um2, 46.9%
     - 237,892 um2, 47.0%
     -
   * - Wire and vias
     - 1,096,911 um, 181,287
     - 1,085,923 um, 179,035
     -
   * - Power
     - 17.30 mW
     - 17.35 mW
     -
   * - Clock and hold cells
     - 396 ``clkbuf``, 385 ``dlygate``
     - 390 ``clkbuf``, 5 ``clkdlybuf4s15_1``, 386 ``dlygate``
     -
   * - Flow SDC at ss, setup WNS
     - +0.175 ns
     - -0.134 ns (``scan_en`` to ``SCE`` only)
     -
   * - Verdict
     - OPEN
     - PASS
     -

The worst sign-off setup path moved to ``lane_data[114]`` into return line 3
(+0.889 ns at ss). The flow's own SDC leaves ``scan_en`` free with 40% of the
12.5 ns period, and its ``buf_16`` chain to 4,000 scan enables now misses by
up to 0.134 ns at three ``SCE`` pins. No sign-off mode has that path: ``func`` holds
``scan_en`` low and ``shift`` runs at 40 ns. The global route stage's gate
(-0.10 ns) passed at -0.033 ns on the same paths.

The LEF abstract is byte-identical to the one the top was routed against
(sha256 ``8ee49993...7662``). The three Liberty views have the same 687 pins,
and their arcs changed with the output buffers and the tree, so the top must
read them again before its next timing run. The mean clock arrival moved by
2 ps.

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Attempt
     - Antenna nets
     - Outcome
   * - Port nets kept untouched through antenna repair
     - not known
     - Stopped at global route: ``ODB-0373`` (a diode on
       ``xbar_lane0_data[29]``)
   * - Two antenna rounds at global route
     - 64 in round 2
     - 165 more diodes, then ``GRT-0232`` (congestion) more than ten minutes
       into the stage
   * - One round at global route, two after detailed routing (kept)
     - 30, 28, 1, 0
     - Routed clean

Runtimes
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Port buffers and repair, detailed placement
     - 11 and 4
   * - Clock tree, repair after the tree
     - 17 and 23
   * - Global route, repair and antennas
     - 350
   * - Detailed route (8 threads), with two antenna rounds
     - 1,097 (628 for the first route, 140 and 76 for the rounds)
   * - Fill, final database
     - 8 and 13
   * - Extraction, each corner
     - 9 to 10
   * - Routed timing report
     - 24
   * - Abstract and three Liberty views
     - 4, 12, 12 and 12
   * - Sign-off, 4 cores
     - 758 with ``--record``, 724 without

Not checked
~~~~~~~~~~~

The top has not read the new Liberty views, so the partition's pins were not
timed at the top with them. The long met4 runs now end on ``buf_8`` gates
inside the partition, and the pin nets are short, but the top's own antenna
check still cannot see into the partition's abstract. Metal density fill was
not added, as in the first run.

Rebuild after the write-data buffer fix
---------------------------------------

The write-data buffer fix (8ac9410) changed the partition's RTL, so the
partition was rebuilt from synthesis with ``make port_agent-final
port_agent-views`` on the flow above. Three runs stopped before the one that
landed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result
   * - Derived outline
     - The outline followed the grown cell area, 504.16 x 1088 um against
       500.48 x 1082.56 um, so the LEF no longer fitted the placed top.
       ``settings.tcl`` now holds the outline fixed, and the floorplan prints
       the utilization that the old growth factor expects (50.4% here, which
       the routed figure below answers)
   * - Fixed outline
     - ``repair_design`` at global route stopped with a heap underflow in the
       router's maze search on a gated clock net (GRT-0183). The tree's
       non-default rules are now taken off before routing, as at the top
   * - Without the rules
     - ``repair_antennas`` stopped on congestion (GRT-0232). The full route
       had left a track short in a few cells beside the crossbar pins on the
       horizontal layers. met1 now takes an adjustment of 0.5 (was 0.6) and
       met3 0.1 (was 0.2), and the incremental routes after repair may leave
       overflow for detailed routing
   * - Rebuilt partition
     - Routed with no violation and no antenna net after one round of 167
       diodes (1,118 at global route). The LEF is the old one byte for byte
       (sha256 ``8ee49993...``). Sign-off (``signoff run
       signoff/port_agent.toml --record``) failed clocks alone: three port
       registers (``u_outbound_lane.xbar_wdat_data[9]`` and two beside it)
       clocked 0.631 ns after the mean at ss with 542 ps of slew at tt. They
       sat on a branch net, and the ``clkdlybuf4s15_1`` that the tree stage
       gives such a group drove them over a long wire. The stage now gives
       each group a ``clkbuf_4``
   * - ``port_agent_rtlfix``
     - The same from the tree on, with the ``clkbuf_4``

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, extracted)
     - ``port_agent_closure``
     - ``port_agent_rtlfix``
   * - Setup at ss
     - +0.889 ns (sign-off)
     - +0.230 ns
   * - Hold at ff
     - +0.111 ns (sign-off)
     - +0.064 ns
   * - Utilization
     - 47.0%
     - 48%
   * - Detailed route, seconds at 8 threads
     - 1,097
     - 873

The flow's own report times ``scan_en`` at the flow's budget, which no
sign-off mode has. The sign-off figures of this build are in
``runs/signoff.csv`` and in the README.
