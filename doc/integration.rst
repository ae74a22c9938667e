Fulvetta-XBAR integration notes
===============================

Fulvetta-XBAR is delivered as a hard block with its own clock tree, reset
synchronizers, scan chains and power grid. You connect four cores, two targets,
an APB3 bus, two clocks, two resets and the test controller to it. Every port,
the protocol and the registers are defined in *Fulvetta-XBAR ports and
registers* (``interface.rst``), and the block itself in *Fulvetta-XBAR
specification* (``specification.rst``).

The figures in these notes name run ``fulvetta_xbar_clean_db0cf1a`` or
``port_agent_clean_db0cf1a``, or an earlier run. The ``make signoff`` of
release 1.0 (runs ``port_agent_clean_240ee69`` and
``fulvetta_xbar_clean_240ee69``, commit 240ee69) built the same databases:
every stage's log is the same line for line, and its sign-off figures and
clock report equal those of the db0cf1a runs.

Pins
----

Every pin of the block stands on its die edge, on met3 at the west and east
edges and on met2 at the north and south edges. The table counts the signal
pins of each interface as the final database of run ``fulvetta_xbar_clean_db0cf1a`` places
them (the die is 2,438.92 x 2,216.80 um, with its origin at the south-west
corner). The pin order within each interface follows the port document, and
``fulvetta_xbar.lef`` gives every pin's shape.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - In
     - Out
     - Span (um)
     - Layer
   * - Core 0 (``core0_``)
     - West
     - 194
     - 117
     - y 1,247.5 to 2,090.7
     - met3
   * - Core 1 (``core1_``)
     - West
     - 194
     - 117
     - y 126.1 to 969.3
     - met3
   * - Core 2 (``core2_``)
     - East
     - 194
     - 117
     - y 1,247.5 to 2,090.7
     - met3
   * - Core 3 (``core3_``)
     - East
     - 194
     - 117
     - y 126.1 to 969.3
     - met3
   * - Target 0 (``tgt0_``)
     - South
     - 84
     - 120
     - x 1,031.1 to 1,217.8
     - met2
   * - ``clk``, ``rst_n``
     - South
     - 2
     - 0
     - x 1,218.8 to 1,219.7
     - met2
   * - Target 1 (``tgt1_``)
     - South
     - 84
     - 120
     - x 1,220.6 to 1,407.4
     - met2
   * - APB (``apb_``), ``irq_*``
     - North
     - 43
     - 36
     - x 1,177.8 to 1,249.6
     - met2
   * - ``pclk``, ``presetn``, ``test_mode``
     - North
     - 3
     - 0
     - x 1,250.5 to 1,260.6
     - met2
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - North
     - 21
     - 20
     - x 1,163.1 to 1,275.3
     - met2

The north edge has a 150 x 150 um keep-out, centered one third of the die
width from the west edge, for the chip's total-dose and process monitor. The
block places no cells, pins or signal wires there on any layer, and only its
met4 and met5 power straps cross it. You place the monitor in it and may
route its own wires there below met4.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock
     - Power
   * - Top
     - met1 to met5
     - ``clk`` pin to the taps (the H-tree) and every clock net above the
       leaves are routed for met4 and met5, the H-tree 0.6 um wide on met4;
       the detailed router moved 29% of the H-tree's wire to met1 to met3
       (8,307 of 28,499 um in run ``fulvetta_xbar_clean_db0cf1a``,
       ``scripts/htree_layers.py``); leaves on met1 to met5
     - met1 rails, met4 and met5 straps
   * - Partition (``port_agent``)
     - met1 to met4
     - met3 and met4
     - met1 rails, met4 straps (its supply pins), joined by the top's met5

Every layer up to met5 is used over the whole die, so the chip routes nothing
across the block outside the keep-out.

Budgets
-------

Every port budget is the time that the chip may use outside the block, and
counts from the reference arrival of the port's clock (section "Clocks"):
an input must arrive at its pin no later than the budget after the reference
arrival of the launching edge, and an output is ready at its pin for a
register that captures it the budget before the next edge's reference
arrival. The block's part of each path is the period less the budget and the
0.375 ns setup uncertainty. The *Fulvetta-XBAR specification*, section
"Timing budgets", derives every value.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, max
     - ``shift``, max
     - Min, both modes
   * - Core ports (``core<i>_``), in and out
     - 5.0 ns
     - 16.0 ns
     - -0.1 ns
   * - Target ports (``tgt<t>_``), in and out
     - 6.8 ns
     - 16.0 ns
     - -0.1 ns
   * - APB and interrupts, on ``pclk``
     - 20.0 ns
     - 16.0 ns
     - -0.1 ns
   * - Scan and test ports on ``clk``
     - 5.0 ns
     - 16.0 ns
     - -0.1 ns
   * - Scan ports of the ``pclk`` chain
     - 16.0 ns
     - 16.0 ns
     - -0.1 ns
   * - ``rst_n``, ``presetn``
     - 12.5 ns from the pin to the synchronizers, no clock latency
     - the same
     - none (asynchronous)

The partition has budgets of its own, which its sign-off closes and the top
meets by construction:

* Core side (``core_``): 5.5 ns in and out, the top's 5.0 ns and 0.5 ns for
  the top's pin buffer and wire between the die edge and the partition's pin.
* Crossbar side (``xbar_``): 2.5 ns in and 1.9 ns out. Every crossbar pin is
  registered on both sides, so the top's part is a register's clock-to-output
  (0.83 ns) or setup (0.21 ns), the longest top wire of the floorplan (1.4 mm,
  1.5 ns at ss with repeaters) and the 0.1 ns tap spread.

Both levels count from their own register mean: the partition's budgets from
the mean arrival at its registers, the top's from the top register whose
arrival is nearest the mean of the top's own registers (SRAMs and partitions
left out). The top's clock tree puts both means on one time, so that the two
levels' budgets split one cycle. On the final views of run
``fulvetta_xbar_clean_db0cf1a`` (clock report, which adds the 5% late derate) the top's register
mean stands 0.019 ns after the partitions' at ss (5.047 against 5.028 ns) and
0.036 ns after them at ff (1.904 against 1.868 ns), against a limit of
0.05 ns (design review item K2).

Cores
-----

Every core must keep the core rules of the port document (section "Core
rules"). Two of them are easy to miss in a cache design:

* A line that a SnoopUnique takes from the write-back buffer must still be
  issued as a WriteBack. Its completion is what frees the block's record of
  the line.
* A core in O that issues ReadUnique keeps its own data and takes only the
  ownership from the response.

The latency figures assume that a core answers each snoop within 3 cycles.
Correctness never depends on it.

Targets
-------

The targets' crossbar-side interfaces must be reset by the same ``rst_n`` as the
block, so no request or response survives a reset of the ``clk`` domain on
either side. After ``rst_n`` is released, both sides start with zero credits and
announce their credits again. Cycles after ``rst_n`` rises are counted in rising
``clk`` edges, and the first edge after the rise is edge 1. The crossbar sends
its 8 response credits in 8 consecutive cycles, the first at edge 4 at the
earliest (edge 2 with ``test_mode`` high), so a target must count credit pulses
from that edge and may send its own from edge 8. A target may announce up to 64
request credits and from 4 to 64 write-beat credits, and 28 request credits are
enough never to limit the block. A target stores beats and their check bytes
unchanged, so a poisoned line stays poisoned in memory.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Loads
   * - ``clk``
     - South center
     - 80 MHz (12.5 ns)
     - Everything except the register block
   * - ``pclk``
     - North edge
     - 25 MHz (40 ns), asynchronous to ``clk``
     - The register block

``clk`` is distributed by the block's own H-tree and ``pclk`` by a tree of its
own. Every port budget counts from a reference arrival: the clock arrival at
the block's register whose arrival is nearest the mean of all the block's own
registers (SRAMs and partitions left out), taken at every corner. The clock
tree stage balances the partitions' registers to the same mean, so that the
partition's budgets count from the same time. On the routed top of run
``fulvetta_xbar_clean_db0cf1a`` the top's mean stands 0.019 ns after the partitions' at ss and
0.036 ns after them at ff, against a limit of 0.05 ns (design review item
K2). The Liberty views carry the insertion delay in their
arcs from ``clk`` and ``pclk``, and you must time the chip with those views.

The chip's tree must clock the cores' and the targets' interface registers at
the reference arrival below, within 0.1 ns either way. Every minimum input and
output delay of the block is -0.1 ns, which covers that window.

.. list-table:: Reference arrival (run ``fulvetta_xbar_clean_db0cf1a``, sign-off's clock_arrival figures, both modes)
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - ``clk``
     - 4.807
     - 2.708
     - 1.813
   * - ``pclk``
     - 1.801
     - 1.008
     - 0.675

.. list-table:: Clock tree of ``clk`` (``fulvetta_xbar_clean_db0cf1a``, clock report, 5% late derate at ss)
   :header-rows: 1

   * - Figure
     - Limit
     - ss
     - ff
   * - Partition tap arrivals, spread
     - 0.100 ns
     - 0.032 ns
     - 0.016 ns
   * - Skew at the registers of both levels
     - 0.700 ns
     - 0.516 ns
     - 0.239 ns
   * - Insertion delay, latest register
     - 6.000 ns
     - 5.272 ns
     - 1.994 ns
   * - Top registers on port paths, furthest from their mean
     - 0.500 ns
     - 0.213 ns
     - 0.083 ns
   * - Top register mean against partition register mean
     - 0.050 ns
     - 0.019 ns, top later
     - 0.036 ns, top later

The H-tree is built by ``flow/fulvetta_xbar/htree.tcl`` from the floorplan
that the database holds: it finds the ``clk`` pin, the four partitions'
``clk`` pins, the SRAM clock pins and the keep-out, and reads its settings
(repeater cell and spacing, tap offsets, register taps of at most 800 sinks
and the south corridor's band) from ``route_settings.tcl``. It lays a trunk
north from the pin, arms west and east with a buffer beside each partition's
``clk`` pin, and hubs that feed a register tap at the centroid of each group
of the top's registers. ``flow/fulvetta_xbar/cts.tcl`` then builds the trees
below the register taps and balances the taps and the leaves to the
partitions' register arrival. The global route stage gives the H-tree a rule
of its own (0.6 um on met4, the minimum width on met5) and routes the clock
nets above the leaves on met4 and met5.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are
active low and can be asserted asynchronously at any time. The block releases
them through its own synchronizers, so you need no external synchronizer. You
can reset either domain alone, in mid-traffic. The effects at the ports are
given in the port document (section "Resets"). In short, a ``rst_n`` pulse
loses every outstanding request and keeps the error records, while a
``presetn`` pulse keeps traffic and configuration and clears the error status,
counters, records and interrupt enables. The block times each reset pin to its
synchronizers with a 12.5 ns maximum delay and no input delay, so you need no
timing relation between the resets and the clocks.

Supplies and power
------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V nominal, brought out on
its met5 straps (1.6 um wide at a 27.2 um pitch), which run across the whole
die from x = 5.52 to 2,433.40 um. No layer lies above met5 in sky130, so your
grid joins the straps at their ends: connect both ends of every strap. Inside,
met4 straps (1.6 um at 27.14 um) join the met1 rails, the partitions' met4
supply pins and the SRAMs' met4 rings.

The figures below are sign-off's, at tt, with the activity of the workload
that sign-off simulates on each level's netlist (about 205 us of traffic), in
runs ``port_agent_clean_db0cf1a`` and ``fulvetta_xbar_clean_db0cf1a``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, whole block
     - One partition
   * - Total power
     - 171.4 mW
     - 17.52 mW
   * - Clock tree
     - 25.0 mW
     - 6.12 mW
   * - Registers
     - 27.4 mW
     - 8.55 mW
   * - Logic
     - 12.5 mW
     - 2.85 mW
   * - Partitions and SRAMs
     - 106.5 mW (four partitions at 17.52 mW each, and four SRAMs)
     - none
   * - Leakage
     - 38.3 uW
     - 0.096 uW
   * - Static IR drop (limit)
     - 0.310% (5.57 mV) (2%)
     - 0.0094% (0.17 mV) (1%)

The static IR-drop limit of 3% is split as 2% in the top's grid and 1% in
each partition's, because the two drops add, and your grid's drop adds to
both. The top's analysis feeds the grid at both ends of every met5 strap,
where your grid joins it, and draws each partition's and each SRAM's current
at its supply pins (*Top static IR drop and the partitions' current*, in the
run records).

Two figures rest on views that are not the block's own layout. The SRAMs'
power comes from their typical Liberty view, at every corner. The top's
analysis sees each partition through its abstract and its Liberty view, so
the partition's own drop is taken from the partition's sign-off and added.

Test
----

The block has 20 scan chains with 24,402 flops, each chain in one clock
domain, stitched by placement and never ending on a synchronizer's first
stage. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it. The
counts are those of the scan stages of both levels in run ``fulvetta_xbar_clean_db0cf1a``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops a chain
   * - 0 to 15 (``4p`` to ``4p+3``)
     - Port agent ``p``
     - ``clk``
     - 1,000 to 1,002
   * - 16 to 18
     - Top
     - ``clk``
     - 2,694 to 2,695
   * - 19
     - Top, register block and configuration copy
     - ``pclk``
     - 294

The longest chain takes 2,695 shift cycles. Shift runs on ``clk`` and
``pclk`` at 40 ns each (mode ``shift``), with ``scan_en`` and ``test_mode``
at 1: ``scan_en`` opens every clock gate (its test enable) and selects the
scan inputs, and ``test_mode`` passes ``rst_n`` and ``presetn`` straight
through the reset synchronizers. Capture takes ``scan_en`` to 0 with
``test_mode`` held at 1, so that the resets stay under the tester's control. The
project's scan shift simulation shifts a pattern through every chain of the
final netlists of both levels (``make checks``).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 12.5 ns, ``pclk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - Both clocks at 40 ns

In ``shift`` the clock gates are open and the reset synchronizers pass the
reset pins straight through, so you must hold ``rst_n`` and ``presetn`` high
while shifting.

Hand-off views
--------------

``make views`` writes the views of the block (``fulvetta_xbar``) and of its
partition (``port_agent``) to ``build/views/<level>/``. It reads the final
databases and what the flows wrote with them, and rebuilds neither level, so
``make fulvetta_xbar-final fulvetta_xbar-gds port_agent-final port_agent-views``
must have run first. Every input can be pointed elsewhere with a ``VIEWS_``
variable, and the output folder with ``VIEWS_OUT``. The last step checks that
every view is present and not empty, and reads each Liberty view back in
OpenSTA. ``make views-check-fail`` shows that this check stops on a missing
view, an empty view and a Liberty view that does not parse.

.. list-table::
   :header-rows: 1

   * - View
     - ``fulvetta_xbar``
     - ``port_agent``
   * - GDS
     - ``fulvetta_xbar.gds``: the whole layout, with the four partition
       copies and the four tag SRAMs merged in
     - ``port_agent.gds``
   * - LEF
     - ``fulvetta_xbar.lef``: abstract with pins and obstructions, and on each
       pin the gate area that its net reaches and the diffusion area of its
       driver and diodes
     - ``port_agent.lef``: the same kind of abstract, as the top reads it
   * - Liberty
     - ``fulvetta_xbar_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``port_agent_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Netlist
     - ``fulvetta_xbar.v`` without fill, tap, decap and diode cells, and
       ``fulvetta_xbar_physical.v`` with them and with supply pins
     - ``port_agent.v`` and ``port_agent_physical.v``
   * - SPEF
     - ``fulvetta_xbar_slow.spef`` (maximum RC rules),
       ``fulvetta_xbar_typical.spef`` (nominal RC rules) and
       ``fulvetta_xbar_fast.spef`` (minimum RC rules)
     - ``port_agent_slow.spef``, ``port_agent_typical.spef`` (nominal RC
       rules) and ``port_agent_fast.spef``
   * - SDC
     - ``fulvetta_xbar_func.sdc`` and ``fulvetta_xbar_shift.sdc``
     - ``port_agent_func.sdc`` and ``port_agent_shift.sdc``

Each Liberty view is a timing model written in a session with one corner of
``sky130_fd_sc_hd`` alone (``ss_100C_1v60``, ``tt_025C_1v80`` or
``ff_n40C_1v95``), the SPEF of the matching extraction corner and the level's
flow constraints without their driving cells, since you add your own. The
block's views also load the partition's view of the same corner.

Each SDC file is one flat file per mode. It is written by OpenSTA after the
mode's constraints are read on the final database with the clock tree built
and the slow parasitics, so each port budget already names the register clock
pin whose arrival it counts from.

The tag SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8``) have a typical Liberty
view only (``TT_1p8V_25C``), which stands in at every corner with a 10%
derate each way. Every path through an SRAM in the block's ``ss`` and ``ff``
views rests on that view and is an estimate, and the ``comment`` attribute in
the header of each of the block's Liberty views says so. The partition has no
SRAM, and its views do not depend on it.
