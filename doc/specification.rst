Fulvetta-XBAR specification
===========================

Fulvetta-XBAR is the coherent system crossbar of a quad-core payload processor,
built in the sky130hd library at 80 MHz. Each core connects through its own port
agent, a partition that is hardened once and placed four times (``u_port0`` to
``u_port3``). The top level (``fulvetta_xbar``) contains the ordering point, the
tag tables in four SRAM macros, the data crossbar, the two target ports and the
APB3 register block. Requests to one line are ordered in exactly one place, the
ordering point. Data moves on point-to-point links through the crossbar, while
the registers sit on a slow bus with a clock of their own, as described in *SoC
IP Interfaces and Infrastructure -- A Hybrid Approach* (section "Our Solution").

Everything seen at the pins (ports, protocol, data code, registers and resets)
is defined in *Fulvetta-XBAR ports and registers* (``interface.rst``). The
signals between a port agent and the top are defined in *Port agent partition
interface* (``partition_interface.rst``). Names and encodings follow the
package ``xbar_pkg``. Cell counts and areas below come from the run records
``runs/return_lines.rst`` and ``runs/port_agent_place.rst``.

Units
-----

Port agent
^^^^^^^^^^

The port agent synthesizes to 18,033 cells, against the estimate of 15,000,
and its cell area is 208,128 um2 after the scan swap. Every core channel and
every crossbar-side signal enters and leaves it through a register.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Unit
     - Size
     - Notes
   * - Core-side boundary
     - 5 channels
     - Input and output registers on ``req``, ``wdat``, ``snp``, ``srsp`` and
       ``rsp``
   * - Request intake
     - 1 register
     - ``core_req_ready`` is a register and cannot see the next opcode, so it
       is high only while a read slot and a WriteBack slot are both free
   * - Request queue
     - 8 entries
     - Holds at most one entry per slot and never fills. A WriteBack enters
       when its fourth beat is written
   * - Return buffer
     - ``RETURN_LINES`` x 4 x 72 bits
     - One line for each read slot. ``RETURN_LINES`` is 5
   * - Write-data buffer
     - 2 x 4 x 72 bits
     - One line for each WriteBack slot, with its drop flag
   * - Slots
     - ``RETURN_LINES`` + 2 = 7
     - The slot number travels with the request, so the center needs no
       allocation of its own
   * - Snoop queue
     - 8 entries
     - An entry is held until the core's answer has been taken
   * - Response collection
     - 3 answers per slot
     - Selects Dirty data over target data
   * - Drop record
     - 4 line addresses
     - Flagged answers whose WriteBack has not entered the agent yet
   * - SEC-DED checkers
     - 4
     - ``wdat`` and ``srsp`` on the core side, the two inbound lanes on the
       crossbar side
   * - Error pulse queues
     - 2 x 15 events
     - One for corrected and one for uncorrectable events. Each sends one
       pulse per cycle
   * - Retire select
     - 1 per cycle
     - The lowest finished slot retires first
   * - Crossbar-side boundary
     - 2 inbound lanes
     - One lane per target, shared with Dirty data by round-robin, so the return
       buffer can take two beats per cycle into different slots

A slot is allocated when its request is transferred at the pin. It stays
allocated until its ``xbar_retire`` has left the agent, so a new request in the
same slot never reaches the center ahead of the old retire. A read slot
finishes when the last beat of its response has been taken at the pin, the
target's four beats are in and all three answers are in. A WriteBack slot
finishes when its completion has been taken.

The agent arbitrates round-robin in two places. The outbound lane is shared
per line among Dirty data and the two WriteBack slots. ``core_rsp`` is shared
among all slots, and a response that has started holds it until its fourth
beat. Dirty answer data streams from the ``srsp`` input register without a line
buffer. The outbound lane is held from the answer's first beat to its fourth,
so gaps appear on the lane when the core sends slowly. A Miss or Shared answer
never waits for a WriteBack line, only for the core's previous Dirty answer to
send its last beat.

A beat that a checker finds uncorrectable is forwarded with a poisoned check
byte, which is the correct check byte of its data XOR ``8'hFF`` (``POISON`` in
``xbar_pkg``). A fixed poison byte is not used because, for random data, it is
the correct code of 1 data word in 256 and looks like a single error for 72 in
256, so about 28% of poisoned beats would pass a later checker as good. The
offset ``8'hFF`` (syndrome 127, even parity) is preferred over a two-bit offset
such as ``8'h03``: with ``8'h03`` every single upset of a stored poisoned beat
lands on a correctable syndrome and removes the poison, while with ``8'hFF``
56 of the 72 single upsets leave it uncorrectable.

Top
^^^

The top's own logic synthesizes to 21,607 cells, against the estimate of
17,000, beside the four SRAM macros. The ordering point is 8,322 of them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Unit
     - Size
     - Notes
   * - Input registers
     - 2 entries per port
     - An input register and a spare entry beside it, matching the port's 2
       request credits
   * - Waiting registers
     - 1 per port
     - The only entry of a port offered to the grant. One request per cycle
       enters, with its pre-compare
   * - CAM
     - 4 x 7 line addresses of 27 bits
     - Indexed by port and slot, written from the grant register one cycle
       after the grant, freed by ``xbar_retire``
   * - Arbiter table
     - 16 slots of 2 bits
     - Weighted round-robin from ``SLOT_TABLE``, reset order 0, 1, 2, 3 four
       times
   * - Busy vectors
     - 2 x 256 bits
     - With a reserved and a candidate tag register per target. Both registers
       are empty after reset and fill from the search
   * - Request credit counters
     - 2 x 7 bits
     - Up to 64 credits per target
   * - Snoop credit counters
     - 4 x 4 bits
     - 8 credits per port
   * - Tag tables
     - 2 x 256 x 64 bits
     - Two ``sky130_sram_1kbyte_1rw1r_32x256_8`` per table. Port 0 is written
       at grant, port 1 is read on return
   * - Data crossbar
     - 6 sources x 6 destinations of 72 bits
     - Source buffer of 4 beats per port, with the routing fields in flops. A
       target's write destination takes one whole line at a time. Each port's
       lanes are arbitrated round-robin per beat between the target return
       and the Dirty heads
   * - Target ports
     - 8-beat response buffer, 8-entry write-order queue, 2-entry read queue
     - The write-order queue holds (tag, port, slot) of every granted
       WriteBack of its target, so 4 ports x 2 WriteBack slots fit. A read
       waits in the read queue only when a write command takes ``tgt<t>_req``
   * - Register block
     - 12 registers
     - APB3 in the ``pclk`` domain. The configuration and the status clears
       cross to ``clk``, and a status snapshot crosses back, each by a request
       and acknowledge handshake with held data
   * - Error status
     - 4 status bits, 2 counters, 2 records
     - In the ``clk`` domain, reset by ``presetn`` through its own
       synchronizer

A tag entry is 64 bits. Bits 31:0 are held in the ``_lo`` macro and bits 63:32
in the ``_hi`` macro. Each macro is the instance ``u_macro`` inside a wrapper
``u_tagram<t>_lo`` or ``u_tagram<t>_hi``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Opcode (2 and 3 are a WriteBack)
   * - 28:2
     - Line address
   * - 36:29
     - Request ID
   * - 39:37
     - Requester's slot
   * - 41:40
     - Requester's port
   * - 42
     - Target
   * - 55:43
     - Zero
   * - 63:56
     - Check byte over bits 55:0

The code is checked in the cycle after the entry register, before the
destination decode. A corrected or uncorrectable entry is reported once per
return, on its last beat. The beats of an uncorrectable entry are dropped and
its tag is freed as usual. A tag is freed when the last beat of its return
leaves the entry check, not when the beat arrives, because every beat must
still read the entry. A tag freed at an edge cannot be reissued at that edge,
because the search reads the registered busy vector.

Each beat from a target stays in the response buffer until it enters the
return register, and its response credit is returned then. The completion of a
cancelled WriteBack waits in a one-entry register that takes the next RAM read
ahead of the buffer. No new pull starts while it waits.

Ordering loop
-------------

The ordering loop is one cycle long at the center, with requests arriving from
the four corners. Only the steps that must see this cycle's grant are inside
it. Pre-compare and the free-tag search run outside the loop, so the loop holds
only the previous-grant compare, the eligibility terms and the 16-slot search.

1. A request from ``xbar_req`` enters its port's input register, or the spare
   entry beside it when the input register is occupied.
2. In each cycle one input register, chosen round-robin among the ports whose
   waiting register is empty, moves to its waiting register. One bank of CAM
   comparators serves all four ports for this move. The request's line is
   compared with every CAM entry, with the grant register used in place of the
   entry that it is about to write, and the request keeps one match bit per
   CAM entry.
3. In every cycle the waiting request's conflict bit is recomputed from its
   match bits and the CAM valid bits, and the compare with the previous
   cycle's grant updates the match bit of that grant's entry. Its target is
   also recomputed from the current ``WIN_MASK`` and ``WIN_MATCH``.
4. A waiting request is eligible when it has no conflict, does not match the
   previous grant, the ``clk`` side holds a valid configuration, its target
   has a request credit and a reserved tag, and, for a read, all three other
   snoop queues have a credit. ``cfg_valid`` is registered once before it
   enters this term, so that it lines up with the recomputed target.
5. The 16-slot search picks the next eligible port from the table pointer.
6. The grant is registered. It decrements the target's request credit counter
   (reads and WriteBacks alike), takes the target's reserved tag, takes one
   credit of each snooped port, returns the port's request credit on
   ``xbar_grant`` and moves the pointer past the granted slot. The CAM is
   written from the grant register in the next cycle.

Only the waiting register of a port is offered, so a port's requests are
granted in the order in which they reached the center. A conflicting request
therefore holds back the port's next request, which costs throughput only while
a line is contended. The next request of a port enters its waiting register in
the cycle after a grant, so a port gets at most one grant every two cycles.

Each target keeps a reserved and a candidate tag register, both marked busy in
its busy vector. A grant takes the reserved tag, and the candidate moves into
the reserved register. The candidate refills from a search of the registered
busy vector only when it or the reserved register is empty, so the grant never
waits on the 256-bit search. A target whose reserved register is empty is not
eligible, which limits one target to two grants in three cycles. Back-to-back
grants to one target never share a tag. The ordering point grants nothing until
the ``clk`` domain holds a valid copy of the configuration.

Error injection from ``ERR_INJECT`` is applied at the next grant to the
selected target, whose entry is written with the flipped bits. The
``clk`` side clears its arm at that grant, and no second entry is flipped
until a new arm arrives from the register block.

The table arbiter follows *SoC IP Interfaces and Infrastructure -- A Hybrid
Approach* (section "Crossbar Arbitration"). A port that has no entry in
``SLOT_TABLE`` is never granted.

Pipelines
---------

The two fixed latencies hold without contention. The cycle numbers count rising
edges after the transfer at the pin.

Request to snoop
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Stage
     - Unit
   * - 1
     - Core input register
     - Port agent, core side
   * - 2
     - Request queue, bypassed when empty
     - Port agent
   * - 3
     - Partition output register (``xbar_req``)
     - Port agent, crossbar side
   * - 4
     - Input register
     - Ordering point
   * - 5
     - Waiting register, after the pre-compare and target window. The grant
       is decided in this cycle
     - Ordering point
   * - 6
     - Grant register and snoop broadcast register
     - Ordering point
   * - 7
     - Partition snoop input register (``xbar_snp``)
     - Port agent, crossbar side
   * - 8
     - Snoop queue bypass into the core output register (``snp_valid``)
     - Port agent, core side

Target return to core
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Stage
     - Unit
   * - 1
     - Target input register, response buffer bypassed when empty
     - Target port
   * - 2
     - Tag RAM address register (port 1 of both macros)
     - Target port
   * - 3
     - RAM read, data after the falling edge, entry register at ``dout1``
     - Tag table
   * - 4
     - Entry check and destination decode into the return register
     - Tag table, target port
   * - 5
     - Crossbar register, lane arbitration
     - Data crossbar
   * - 6
     - Partition input register (``xbar_lane<t>``)
     - Port agent, crossbar side
   * - 7
     - SEC-DED check and correction, return buffer write
     - Port agent
   * - 8
     - Return buffer read into the core output register (``rsp_valid``)
     - Port agent, core side

The RAM's read data leaves after the falling edge, so it has half a cycle to the
entry register. The entry register is therefore placed at the macro's ``dout1``
pins. The return-buffer line written after the check is read by the response in
the next cycle, which gives the 8 cycles without a separate bypass. A read's
response starts only when all three snoop answers are in, because a Dirty answer
replaces the target's data. The 8 cycles hold when the answers are in before the
data, which the 3-cycle answer bound gives for any target latency of 4 cycles or
more.

WriteBack path
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Step
     - Unit
     - Action
   * - 1
     - Port agent
     - The request is taken while a read slot and a WriteBack slot are free,
       and its four beats are checked into the write-data buffer
   * - 2
     - Port agent
     - A flagged Dirty answer to a SnoopUnique for the line, or a hit in the drop
       record, marks the slot dropped
   * - 3
     - Port agent
     - The request enters the request queue when its fourth beat is written
   * - 4
     - Ordering point
     - The grant takes a request credit and a tag, writes the tag entry and
       places (tag, port, slot) in the target's write-order queue. A WriteBack
       is not snooped
   * - 5
     - Target port
     - The target port pulls the slot (``xbar_pull<t>``) when the WriteBack is
       at the head of the queue, no line is in flight to the target, no
       cancelled completion waits, and 4 write-beat credits are in hand. The
       pull reserves those 4 credits
   * - 6
     - Port agent
     - The line leaves on the outbound lane, four beats in order, or one cancel
       beat with beat number 0 for a dropped slot. Each beat carries the
       WriteBack slot in ``xbar_wdat_slot``
   * - 7
     - Data crossbar
     - The source buffer passes the whole line to the target's write
       destination
   * - 8
     - Target port
     - The write command and beat 0 go out in the same cycle, and the other
       beats follow with the tag. A read granted to the target in that cycle
       waits in the read queue. One line is in flight per target, with an idle
       cycle between lines
   * - 9
     - Target port
     - The completion beat is looked up in the tag table and sent to the port
       on the target's lane, with zero data and beat number 0
   * - 10
     - Port agent
     - The one-beat response leaves on ``rsp``, and ``xbar_retire`` is sent
       for the slot

A cancel beat ends in the target port. The target port gives back the 4
write-beat credits of the pull, completes the WriteBack at step 9 without a
target write, frees its tag, and returns the request credit to the ordering
point itself, since the target never sees that request. Without this, every
cancel would lose one credit until the target's requests stall. The target owes
a read's request credit from its grant and a write's from its first beat, when
the write command is issued.

The drop mark follows three rules, which the protocol model relies on.

* The mark is applied no later than the flagged answer leaves the answering
  core's agent. If the answer reached the requester first, the requester could
  write the line back before the mark, and the old WriteBack would be written
  after it.
* A flagged answer reaches the drop record one cycle after its first beat is
  taken. A WriteBack is compared with the record in its first cycle in its
  slot, which covers every order of arrival. A unit testbench sweeps the
  WriteBack from 3 cycles before to 4 cycles after the answer.
* A record entry is cleared only by the WriteBack that it marks. Core rule 5
  guarantees that this WriteBack comes.

Derived sizes and margins
-------------------------

Return lines
^^^^^^^^^^^^

Four ports streaming reads over both targets must receive 2 beats per cycle, so
each target must return one line every 4 cycles. In the workload each port
alternates its reads between the targets, so each target holds half of the
4 x ``RETURN_LINES`` read slots. A slot turns round in about 37 cycles with a
16-cycle target latency.

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
   * - Request from the core to the target
     - 8
   * - Target latency
     - 16
   * - Four beats
     - 4
   * - Return to the core
     - 8
   * - Slot release
     - 1
   * - Total
     - 37

Each target then needs 37 / 4 = 9.25 lines in flight. The cell counts and
the workload figures below come from the run record ``runs/return_lines.rst``.

.. list-table::
   :header-rows: 1

   * - ``RETURN_LINES``
     - Lines per target
     - Margin
     - Partition cells
     - Workload, beats per 1,000 cycles
   * - 4
     - 8
     - -1.25
     - 17,267
     - 1,727
   * - 5
     - 10
     - 0.75
     - 18,033
     - 1,996
   * - 6
     - 12
     - 2.75
     - 18,677
     - not run

``RETURN_LINES`` is 5, the smallest value that meets the workload goal of 1,995
beats per 1,000 cycles. At 4 the partition comes nearest the 15,000-cell
estimate, but the workload falls short.

Credit loops and tags
^^^^^^^^^^^^^^^^^^^^^

A buffer behind a credit loop needs the loop's length times the rate that must
pass through it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - Buffer
     - Entries
     - Loop
     - Rate
   * - Input register and spare entry (center, per port)
     - 2
     - 4 cycles, from the partition output register through the grant and
       ``xbar_grant`` back to the agent's counter
     - 0.25 requests per cycle for a streaming port. The grant returns its
       credit before the port's next request has moved on, so the spare entry
       holds an arrival while the input register waits for the shared
       pre-compare
   * - Source buffer (center, per port)
     - 4
     - 4 cycles, from the partition output register through the buffer and
       ``xbar_wdat_credit`` back to the agent's counter
     - 1 beat per cycle
   * - Snoop queue (agent)
     - 8
     - 10 + A cycles, from the grant to the core and back through the answer
       (A is the core's answer time, plus 3 cycles for the last beat of a Dirty
       answer)
     - 0.375 snoops per cycle
   * - Response buffer (target port)
     - 8
     - 4 cycles inside the crossbar, from the target pins to the return
       register, where the credit is returned, plus the target's own
       turnaround
     - 1 beat per cycle

The snoop rate follows from the workload. At 2 beats per cycle, 0.5 reads are
granted per cycle, and three quarters of them snoop a given port, which gives
0.375 snoops per cycle. With A = 3 the loop is 13 cycles and needs 4.9 entries.
Eight entries hold the rate up to a loop of 21 cycles, which covers an answer
time of 8 cycles in the sweep run.

A target holds at most 4 x 7 = 28 outstanding requests, and its reserved and
candidate registers hold two more tags. With 256 tags per target the search
always finds a free tag, so tags never limit the loop. A target with 28 or more
request credits never limits it either.

Clocking
--------

``clk``
^^^^^^^

``clk`` enters at south center. A script builds an H-tree from the pin on met4
(vertical) and met5 (horizontal), and the tree is rebuilt from the floorplan on
every run. A trunk runs north to the die center, arms run west and east to the
edges of the spine, and branches run north and south to one tap per partition at
the middle of its inner edge. Further taps serve the top's own flops and the
eight SRAM clock pins. These taps are delayed to match the partitions' internal
insertion delay, so the top's registers and the partitions' registers arrive
together. The keep-out on the north edge breaks the symmetry of the northern
branches. The script routes those branches around it and balances them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
   * - Tap arrivals, spread
     - 100 ps
   * - Skew at flops
     - 0.7 ns
   * - Insertion delay, target
     - 6.0 ns
   * - Insertion delay at the target port registers, derived
     - 4.0 ns

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not use up the budgets inside the block. The chip sees the
target outputs later by that delay, though, and the tree's latency limit follows
from them. A target output must be at its pin 12.5 - 6.8 - 0.375 = 5.325 ns
after the clock edge. Less the clock-to-output delay of a ``dfxtp_2`` (0.83 ns
at ss with 0.4 ns clock slew), the output buffer (0.37 ns for a ``buf_8`` into
50 fF) and about 0.1 ns of wire, this leaves 4.0 ns for the clock to reach the
target port registers. The skew limit allows no early branch for those
registers, so 4.0 ns limits the whole tree.

The partitions' core side follows the same reference. The partition's 5.5 ns
counts from the mean arrival at its own registers, which at the top is the tap
arrival plus the partition's own insertion delay. The H-tree balances that sum
against the top's registers, so both levels time the core ports from the same
instant.

``pclk`` and clock gates
^^^^^^^^^^^^^^^^^^^^^^^^

``pclk`` enters on the north edge and clocks only the register block and the
``pclk`` side of the three handshakes. It gets a small tree of its own
from the clock tree stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind a
wrapper, with ``scan_en`` on the cell's scan enable, so every gate is open
during shift. Synchronizers are behind a wrapper too.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-stage synchronizers. The top has six of them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Reset pin
     - Clock
     - Resets
   * - ``u_reset_sync_clk``
     - ``rst_n``
     - ``clk``
     - The top's ``clk`` logic, including the ``clk`` end of the
       configuration copy
   * - ``u_reset_sync_copy``, ``u_reset_sync_copy_hold`` and
       ``u_reset_sync_copy_release`` in series
     - ``rst_n``
     - ``pclk``
     - The ``pclk`` end of the configuration copy, held in reset for six
       ``pclk`` edges after ``rst_n`` rises
   * - ``u_reset_sync_pclk``
     - ``presetn``
     - ``pclk``
     - The register block, the launch of both copies and the ``pclk`` ends of
       the status clear copy and the snapshot
   * - ``u_reset_sync_status``
     - ``presetn``
     - ``clk``
     - The error status, counters and records, and the ``clk`` ends of the
       status clear copy and the snapshot

Each port agent has its own ``rst_n`` synchronizer, so its release can differ
from the center's by a cycle. This is harmless because every credit counter
starts at zero and is filled by announcements. While a domain is in reset,
every port whose logic is in that domain refuses transfers (``ready``,
``valid`` and credit outputs low). The behaviour at the pins is given in
*Fulvetta-XBAR ports and registers* (section "Resets"). The table below gives
what each reset does inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - Cleared, with the target interfaces, except the error status and the
       ends of the status clear copy and the snapshot. After release, credits
       are announced again (2 request, 4 source and 8 snoop credits per port,
       8 response credits per target). The configuration copy is invalid and
       its arm is cleared, so nothing is granted until a new copy arrives
     - Keeps its registers and error status. APB accesses complete, and
       status snapshots and status clear copies go on. A configuration copy
       that is pending or in flight is dropped, with its arm, and so is every
       configuration launch until the copy's ``pclk`` end leaves reset. When
       the register block sees the reset, it clears ``CONFIG_STATUS`` bit 0,
       and it sends its configuration as soon as it sees the end leave reset.
       Bit 0 is low until the copy has arrived
   * - ``presetn`` alone
     - Keeps running on its copy. A configuration copy in flight lands whole.
       The error status, counters and records are cleared, and status clears
       in flight are dropped
     - After release, the register block waits for a status snapshot and loads
       ``SLOT_TABLE``, ``WIN_MASK``, ``WIN_MATCH`` and ``ERR_INJECT`` from the
       ``clk`` copy before it completes any APB access. It sends its own
       configuration only when that copy is invalid
   * - Both
     - Cleared
     - The ``clk`` copy is invalid, so the configuration registers keep their
       reset values and are copied to the ``clk`` side. If ``rst_n`` falls
       only after the ``clk`` side has taken the first snapshot after
       ``presetn``, the registers keep the configuration read back and copy
       that instead

The read-back after ``presetn`` keeps the address window in use. If the
``pclk`` side sent its reset values instead, a line that software had mapped to
target 1 would move to target 0 while the cores run, and data would be read from
and written back to the wrong target.

Configuration and status crossings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three toggle handshakes cross between the clocks, each with a held word that
has no reset. Both ends of each handshake are in one reset domain, so a reset
clears both ends together and never delivers part of a word.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Direction
     - Reset domain of both ends
     - Held word
   * - Configuration copy
     - ``pclk`` to ``clk``
     - ``rst_n``
     - ``SLOT_TABLE``, the window, the injection field and its arm
   * - Status clear copy
     - ``pclk`` to ``clk``
     - ``presetn``
     - The clears of ``ERR_STATUS``, ``CORR_COUNT`` and ``UNCORR_COUNT``
   * - Status snapshot
     - ``clk`` to ``pclk``
     - ``presetn``
     - The ``clk`` copy of the configuration and the error status

In these handshakes, logic of one reset domain reads the other's only through a
``sync_2ff``, so the asynchronous assertion of one reset reaches no load enable
of the other. The one exception is the snapshot, which takes the valid and arm
bits of the ``clk`` copy straight from the ``rst_n`` domain. Each is one bit,
and it has settled long before the ``pclk`` side reads it after two acknowledge
stages.

The register block sends both copies in one ``pclk`` cycle. ``send`` is the AND
of two flops that ``presetn`` clears, the pending flag and ``copy_ready``, so
the assertion of ``presetn`` can close the held words' clock gate but never
open it. The stages of a configuration copy, counted in ``pclk`` edges from
the send at edge S, are given below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Reset domain
   * - S
     - The held words are written, and the launch flop is set for one cycle
     - ``presetn``
   * - S+1, S+2
     - ``u_launch_sync`` takes the launch into the copy's ``pclk`` end
     - ``rst_n``
   * - S+3
     - ``copy_request`` toggles
     - ``rst_n``
   * - S+4, S+5
     - ``u_copy_pending_sync`` brings the pending copy back to the register
       block
     - ``presetn``

The register block counts the copy busy for the 5 cycles from S to S+5, and
from then on reads it from ``u_copy_pending_sync``. The status clear copy
toggles its request at S+1. A ``presetn`` edge that leaves the held words
mixed at S also clears the launch before S+1, so nothing is launched. The
``clk`` end lands the copy within 50 ns of S+3. Its acknowledge reaches the
``pclk`` end by S+6 and ``u_copy_pending_sync`` by S+8, and ``copy_ready``
rises after S+9 at the latest. A configuration write that waits for a previous
copy is therefore sent at most 10 edges after that copy's send and lands at
most 14.25 ``pclk`` cycles after its completion.

The ``clk`` copy resets only its valid bit and its arm. Its fields keep their
values through ``rst_n`` and are ignored until a new copy lands. A snapshot
taken at an edge where ``rst_n`` is asserted therefore holds either the copy in
use before the reset or an invalid copy, and the register block loads only a
valid one.

``rst_n`` drops every injection armed before the register block has seen it. The
register block sees the reset through ``u_copy_reset_sync``, whose input is the
reset of the copy's ``pclk`` end. It drops any arm that it still holds or that
is written until that synchronizer releases. The synchronizer's output rises
after the second or third ``pclk`` edge after ``rst_n`` falls. An arm sent up to
that third edge reaches ``u_launch_sync`` at the fourth edge at the latest,
while the copy's ``pclk`` end is still in reset, because the end leaves reset
only after the sixth edge after ``rst_n`` rises.

The copy's reset holds no send, so status clears are copied during ``rst_n``,
and ``u_launch_sync`` drops each configuration launch that reaches it while the
end is in reset. While the synchronizer's output is high, an invalid snapshot
starts no send and ``CONFIG_STATUS`` bit 0 stays low whatever a snapshot shows.
The synchronizer resets to 0 with ``presetn``. When its output falls, the
register block sends its configuration, or, while it still reloads after
``presetn``, the first invalid snapshot that it applies starts that send. The
send carries an arm only if it was written after the output fell. The copy
lands at most 14.25 ``pclk`` cycles after ``rst_n`` rises, or 15.25 when the
first synchronizer takes the rise an edge late. A send at the fourth or fifth
``pclk`` edge after the rise (the fifth or sixth with the late synchronizer) is
dropped, and its busy cycles end 6 edges after it, so it delays the
configuration send by up to 2 cycles. Such a send comes only from an APB write
that completes in the 10 ``pclk`` cycles before the rise or at one of the first
5 edges after it, because a write waits at most 10 edges for its send.

Status snapshots are pulled by the ``pclk`` side, which asks for the next one
as soon as the previous one has arrived. A snapshot is applied only if no copy
toward ``clk`` was pending or in flight from its request to its arrival, so it
always shows the effect of every finished copy. Neither ``rst_n`` nor the
copy's reset holds a snapshot. A snapshot takes 3 to 5 ``pclk`` edges from its
request to its arrival, so an event is applied at most 9 edges after it is
recorded. A copy toward ``clk`` is busy from the write's completion until 9
edges after its send, and the first snapshot that arrives after that only
restarts the count, so an event recorded just before a write is applied at most
21 edges after it. Writes closer together than that can hold the snapshots
until they stop. A write to ``ERR_STATUS``, ``CORR_COUNT`` or ``UNCORR_COUNT``
changes the value that software reads at once, and the ``clk`` side clears its
own copy when the next status clear copy lands. ``rst_n`` alone does not affect
that copy. A clear clears every event that reaches the ``clk`` side before it
lands, including one after the write. The arm bit of ``ERR_INJECT`` travels as
a one-time field, so only an APB write of ``ERR_INJECT`` arms an injection. Its
target and kind travel in every copy. The error records keep the lowest port or
target when several fail in one cycle, and the counters add every event of a
cycle.

Floorplan
---------

The die is a rectangle with a width to height ratio of 1.1. The partitions sit
in the four quadrants against the west and east edges, facing their cores. The
partition is laid out as port 0 and placed mirrored for the others.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_port0``
     - North-west
     - R0
   * - ``u_port1``
     - South-west
     - MX
   * - ``u_port2``
     - North-east
     - MY
   * - ``u_port3``
     - South-east
     - R180

Core pins sit on the partition's outer edge. Crossbar pins sit on the half of
its inner edge nearest the die center, and the clock pin at the middle of the
inner edge. A 40 um channel separates the north and south partitions on each
side. The top's cells and SRAMs fill the spine between the west and east
partitions. The ordering point and the crossbar sit in the center band, and no
macro stands within about 350 um of the die center, where the crossbar pins of
all four partitions converge.

Sizes
^^^^^

The partition figures come from the run record ``runs/port_agent_place.rst``,
and the die, spine, corridor and keep-out from the top floorplan in
``runs/fulvetta_xbar_place.rst``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Size
     - Derivation
   * - Partition outline
     - 500.48 x 1,082.56 um
     - 208,128 um2 of cells after the scan swap, grown by 1.30 for taps, tree,
       repair and hold buffers, at a final utilization of 50%. The shape of the
       436 x 940 um estimate is kept. Utilization after placement is 43.1%
   * - Partition pins
     - 311 core side, 362 crossbar side
     - Counted from the two interface documents, plus 12 clock, reset and test
       pins
   * - Crossbar pin edge
     - 541 um
     - The lower half of the east edge in R0. Every other met3 track (1.36 um)
       gives 398 places, so all 362 pins sit on met3
   * - Edge strip
     - 20.24 um
     - Between the die edge and each partition, for the top's core-port
       buffers
   * - Partition stack
     - 2,205.92 um
     - 2 x 1,082.56 um and a 40.80 um channel. It sets the die height
   * - Die
     - 2,438.92 x 2,216.80 um (5.41 mm2)
     - Height from the stack and the core inset, width from the 1.1 ratio
   * - Spine
     - 1,386.44 um
     - The width left between the partitions. The macros, the corridor and
       the two 40 um channels need 1,283.36 um of it
   * - South corridor
     - 346.84 um
     - The track count below needs 243.8 um. The rest of the spine width goes
       to the corridor
   * - Keep-out
     - x 737.97 to 887.97 um, y 2,066.80 to 2,216.80 um
     - 150 x 150 um on the north edge, centered at one third of the width

South corridor
^^^^^^^^^^^^^^

Tag table 0 takes its two macros at the south end of the spine, one on each
side of a corridor at south center. The target pins, the clock pin, ``rst_n``
and the target port logic sit in the corridor. Three groups of signals cross
the macro row northward: the target ports' traffic to the center band, which
is about as wide as the 408 target pins, the 64-bit entry bus of table 0, and
``rst_n``. The netlist gives 473 of them. The macros block met1 to met4, so these signals pass through the corridor and the
two channels beside the macros on met2 and met4. They may use at most 60% of the
tracks that remain after the global-route adjustment, the straps and the trunk.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
     - Less straps
     - Less 20% adjustment
   * - met2
     - 0.46 um
     - 2.17
     - 2.17
     - 1.74
   * - met4
     - 0.92 um
     - 1.09
     - 0.91
     - 0.73

The straps assumed here are the top's met4 straps of 1.6 um, a VDD and VSS pair
every 27.14 um, each taking about 2.4 tracks with its spacing. The two layers
leave 2.47 tracks per um, and at 60% they carry 1.48 signals per um. The 473
signals then need 319.5 um, and the clock trunk takes about 4 um more. The two
40 um channels beside the macros give 80 um of it, so the corridor must be at
least 243.8 um wide. The placed floorplan has 346.84 um, because the partition
stack sets the die height and the width follows from the ratio. The global
route of the placed top had no overflow, and 692 routes crossed the middle of
the macro row (81% of its adjusted tracks, since the target port logic's own
nets also run in the corridor). The 410 target, clock and reset pins are
spread over 376.3 um of the south edge, centered on the die.

Tag macros
^^^^^^^^^^

The macro is ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.5 um. In R0
its pins sit on these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``din0``, ``dout0``, ``wmask0``, ``clk0``
   * - West
     - ``addr0``, ``csb0``, ``web0``
   * - North
     - ``dout1``, ``clk1``
   * - East
     - ``addr1``, ``csb1``

A macro is turned only by mirroring. MX puts ``dout1`` on the south edge and
``din0`` on the north edge, and MY turns ``addr1`` to the west. Every
orientation that turns ``dout1`` toward the center band turns ``din0`` away from
it, so the read data pins are placed toward the entry register first.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Instance
     - Place
     - Orientation
     - Result
   * - ``u_tagram0_lo``
     - South, west of the corridor
     - MX
     - ``dout1`` faces the entry register in the south channel, ``din0``
       faces the center band, ``addr1`` faces the corridor
   * - ``u_tagram0_hi``
     - South, east of the corridor
     - R180
     - As ``u_tagram0_lo``, mirrored about the corridor
   * - ``u_tagram1_lo``
     - North, west
     - MX
     - ``dout1`` faces the center band, where table 1's entry register and
       check sit. ``din0`` faces north into the channel below the keep-out
   * - ``u_tagram1_hi``
     - North, east
     - R180
     - As ``u_tagram1_lo``, mirrored about the die's center line

Table 0's entry register sits in a 40 um channel between the macros and the
south edge, and its entry bus runs north through the corridor. Table 1's top
edge is at least 40 um below the keep-out (y 1,816 um or lower), because in MX
part of ``u_tagram1_lo``'s ``din0`` lies under the keep-out's span. Every edge
that carries pins has a channel of at least 40 um, and no pin is reachable only
through the keep-out.

North edge and keep-out
^^^^^^^^^^^^^^^^^^^^^^^

The APB, interrupt, ``pclk``, ``presetn`` and scan pins sit on the north edge,
with the register block behind them. The keep-out is reserved for the chip's
total-dose and process monitor. It holds no cells and no signal or clock wires,
and no pin is placed on its stretch of the edge. The power straps cross it.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Grid
     - Supply pins
   * - Port agent
     - met1 rails and met4 straps
     - The met1 rails and met4 straps
   * - Top
     - met4 straps in the spine, met5 straps across the whole die
     - ``VDD`` and ``VSS`` on met5

The top's met5 straps join the partitions' met4 pins and the macros' met4 rings.
The static IR-drop limit of 3% is shared out as 2% at the top and 1% in each
partition, because the drops of the two levels add. Each SRAM is taken at 6 mW.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the registers behind the
ports. Uncertainty is 0.375 ns for setup and 0.05 ns for hold in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget
     - Registers
   * - Core ports at the top (``core<i>_``)
     - 5.0 ns in and out
     - Inside the partition
   * - Target ports (``tgt<t>_``)
     - 6.8 ns
     - In the corridor
   * - APB and interrupts
     - 20 ns of the 40 ns ``pclk``
     - Register block
   * - Scan and test ports in ``func``, every port but the resets in
       ``shift``
     - 40% of the clock's period
     -
   * - ``rst_n`` and ``presetn``
     - 12.5 ns maximum delay from the pin, without clock latency, in both
       modes
     - Reset synchronizers
   * - Partition core side (``core_``)
     - 5.5 ns
     - Inside the partition
   * - Partition crossbar side (``xbar_``)
     - 2.5 ns in, 1.9 ns out
     - On both sides of the edge

The partition's core side must leave its pin 12.5 - 5.5 - 0.375 = 6.625 ns
after its registers' mean arrival. The top must present the output at its pin
12.5 - 5.0 - 0.375 = 7.125 ns after the same instant, which leaves 0.5 ns for
the top's pin buffer and wire. Inputs split the same way.

The reset pins are asynchronous, so they get no input delay, which would
have no clock to count from, and no hold check. Their release reaches the
design through the synchronizers.

Every crossbar-side pin is registered on both sides of the edge. The top's
part of a path is therefore the center register's clock-to-output or setup
time, the top's wire and the 100 ps tap spread. Until the top is placed, the
longest wire is taken from the floorplan. It runs from the far end of a
partition's crossbar pins to the far side of the center band, about 0.8 mm
across and 0.6 mm along, so 1.4 mm. With a ``buf_8`` every 350 um (75 fF a
segment) it takes 1.5 ns at ss.

.. list-table::
   :header-rows: 1

   * - Budget
     - Wire
     - Register
     - Tap spread
     - Sum
     - Used
   * - Input
     - 1.5 ns
     - 0.83 ns, clock-to-output of a ``dfxtp_2``
     - 0.1 ns
     - 2.43 ns
     - 2.5 ns
   * - Output
     - 1.5 ns
     - 0.21 ns, setup of an ``sdfxtp_1``
     - 0.1 ns
     - 1.81 ns
     - 1.9 ns

Both budgets are rounded up to 0.1 ns. They must be taken again from the
longest placed wire of the four placements (R0, MX, MY and R180).

Three handshakes cross between ``clk`` and ``pclk``: the configuration copy
and the status clear copy toward ``clk`` and the status snapshot toward
``pclk``. Each request and
acknowledge passes through a ``sync_2ff``. The held data is stable from before
the request until the acknowledge, so these paths have a maximum delay of
12.5 ns without clock latency and no hold check, in both directions. The reset
pins cross too: ``presetn`` also enters the ``clk`` domain through
``u_reset_sync_status``, and ``rst_n`` the ``pclk`` domain through
``u_reset_sync_copy``. Both are bounded as reset pins. The SRAMs have a typical
Liberty view only, so their paths are derated and every figure that rests on
them is an estimate.

Test
----

Full scan covers both domains. Each chain holds one clock domain, is stitched by
placement and never ends on a synchronizer's first stage, because that stage
captures an asynchronous value.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Scan bits at the top
   * - Port agent ``p``
     - 4, on the partition's own scan ports
     - ``clk``
     - ``4p+3:4p``
   * - Top
     - 3
     - ``clk``
     - 18:16
   * - Top
     - 1
     - ``pclk``
     - 19

The 20 chain inputs and 20 outputs sit on the north edge with ``scan_en`` and
``test_mode``. The partition's four chains hold 1,002, 1,002, 1,002 and 999
flops (``runs/port_agent_place.rst``). The RTL leaves ``scan_in`` unread, and
the chains are stitched after placement.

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
     - Both 40 ns

With ``test_mode`` high, the reset synchronizers pass the reset pins straight
through. The resets are then controlled from the pins, so shifting the
synchronizers' own flops never resets the design.

Verification
------------

The specification and the reference model in ``model/`` come before the RTL.
The reference model gives the outcome of every case in the protocol tables of
*Fulvetta-XBAR ports and registers*, and ``make test-model`` runs its tests.
The self-checking testbench is written from the specification, independently
of the RTL. Its core and target models keep the core rules and
the target rules of the port document. The target models start announcing
credits 8 cycles after ``rst_n`` rises, the earliest cycle the port document
allows, and the core models drop their caches and requests at ``rst_n``.

Testbench runs
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``workload``
     - Four cores stream reads that alternate between the targets, at a
       target latency of 16 cycles. It prints ``FIGURE
       sustained_beats_per_kcycle``, the cycles each target stalled at a
       destination, and the snoop rate. The figure is counted over 16,000
       cycles from the first cycle in which every port has all its read slots
       in use, so the filling of the return pipeline falls inside the window.
       The target model asserts that no tag is reissued while outstanding, and
       in every run that a target never holds two requests for one line. The
       run gives the activity for power
   * - ``latency``
     - No contention, answers within 3 cycles. It prints ``FIGURE
       snoop_latency_cycles`` and ``FIGURE return_latency_cycles``. The snoop
       latency is measured at every snooped core and the worst is taken. The
       return latency is measured only for reads whose data came from the
       target. Then, for each snooped port and each target of the line, Dirty
       data of a line reaches a port while the other target returns four held
       lines to that port. The Dirty answer must fall inside that target's
       16 beats at the pins, and each of the target's response credits must
       come back after the same delay as in every other trial, so none of its
       returns waited at the port's lanes behind the Dirty data
   * - ``sweep``
     - Target latency from 16 down to 1 and answer time from 0 up to 8. Each
       return latency is compared with the general formula of the port
       document
   * - ``random``
     - Random requests of four cores on a few lines over both targets, with
       random stalls. Data, single ownership and the order rules are checked
       against the reference rules. Reads of a line also race its WriteBack's
       grant at offsets of 0 to 14 cycles, from both write-data slots of every
       port. At every port five reads fill the read slots, and the targets hold
       their lines: one response starts alone under ``rsp_ready`` low and two
       are ready behind it, for all 30 choices of the three. Each response
       comes whole, and one round-robin order of the reads must explain every
       trial
   * - ``wb_order``
     - WriteBacks from two ports on consecutive grants to one target, once
       with ``wdat`` bubbles, once with one cancelled, and once with a Dirty
       transfer holding a source busy. A WriteBack's beats are held until the
       next WriteBack is taken, for every core and both slot orders, and one
       core chains six WriteBacks, each taken while the one before it waits
       for its beats. The target memory model checks every line
   * - ``drop``
     - A WriteBack refused at the core while a ReadUnique takes its line, so
       the drop record is used. More cancelled WriteBacks than the target's
       request credits, without a reset between them. The core models issue
       every WriteBack whose line a SnoopUnique took, and the drop record is
       empty at the end. Four flagged answers fill the drop record, and their
       WriteBacks then arrive reversed and swapped in pairs
   * - ``owned``
     - A core in O issues ReadUnique (share, write, read back from a third
       core)
   * - ``credit``
     - A target model that offers one request credit and asserts on any
       request without one, under four streaming ports
   * - ``reset_clk``
     - ``rst_n`` alone in mid-traffic with reads and WriteBacks outstanding,
       a remapped window, and a read to the remapped range in the first cycle
       after release. No core receives another address's data and no credit
       count exceeds its depth. At the end ``rst_n`` is released from idle
       once with ``test_mode`` low and once with it high, and every
       ``core<i>_req_ready`` and each target's first response credit must
       come exactly 2 edges earlier in test mode. A read sent in the first
       cycle after ``rst_n`` is granted within the bounds of the copy's
       stages, at eight phases of the rise. ``ERR_INJECT`` armed for either
       target and ``rst_n`` pulsed from 0 to 80 ns after the write, 3
       ``clk`` cycles long or shorter than a ``pclk`` cycle, and once with
       the arm waiting behind a copy: the arm is dropped and a read of that
       target is answered. An ``ERR_STATUS`` clear written up to 40 ns
       before ``rst_n`` is not lost
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, at each phase of a handshake. A line
       mapped to target 1 by a non-reset window is written back, and read
       after the reset from target 1. An APB read in the first ``pclk`` cycle
       after release returns the programmed window. At the end a WriteBack
       whose four ``wdat`` beats each carry a single error is sent while
       ``presetn`` is low, with the release swept from 0 to 23 cycles after
       the eviction, once with ``test_mode`` low and once with it high.
       ``CORR_COUNT`` gives the first counted beat's offset from the release,
       which each sweep must fix to one cycle, and which must be exactly 2
       cycles earlier in test mode. A ``WIN_MATCH`` write followed by
       ``presetn`` from 1 to 400 ns later reads back the old or the new
       match, never another, and lines go to the target that it gives
   * - ``errors``
     - Single and double errors on ``core<i>_wdat``, Dirty ``srsp`` data,
       ``tgt<t>_rsp`` beats and a tag entry (``ERR_INJECT``). Poisoned beats
       with at least 1,000 random data words pass a second agent and a
       WriteBack to memory and back, and every one is still flagged. Every
       consumer sees an uncorrectable code or an error status, and the run
       does not hang. ``CORR_COUNT`` must read exactly 12, and later exactly
       864, so each single error is counted once
   * - ``wrr``
     - ``SLOT_TABLE`` weights and order for requests that arrive in the same
       cycle, and a port with no entry that is never granted

In every run the testbench fails at once if ``scan_en`` or ``test_mode``
leaves 0, because the flow times both as static in functional operation. The
test-mode releases of ``reset_clk`` and ``reset_apb`` are the only exceptions,
for ``test_mode`` alone, which rises and falls only while ``rst_n`` or
``presetn`` is low.

The port agent has a bench of its own, ``tb/tb_port_agent.sv``, which drives
the partition's pins directly. It models the core and the center and checks
every request on ``xbar_req`` against the request that the core sent with the
same ID (opcode, line, slot kind, all four beats in for a WriteBack), and that
none leaves twice or without a request credit. It also checks the outbound
write beats, retires and responses. The partition's sign-off configuration
runs it with ``+seed=1`` to ``+seed=3`` beside the top's bench.

Models and other checks
^^^^^^^^^^^^^^^^^^^^^^^

The protocol and the ordering pipeline are model-checked with Murphi (rumur)
before their RTL is written. ``make model`` runs both models outside CI. What
they cover and leave out is described in ``models.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Contents
   * - ``model/messages.m``
     - Two or three cores, one line, one target and two data values, with a
       write-back buffer of two lines, a write-data buffer of one and requests
       that the agent can refuse. A message that a state does not expect is an
       error. It checks single ownership, data values, order and deadlock
   * - ``model/pipeline.m``
     - The ordering pipeline cycle by cycle, with pre-compare, previous-grant
       bypass, CAM, target credits with the credit of a cancelled WriteBack,
       reserved and candidate tags, the write grant order and retirement. It
       checks that no tag is held twice, and deadlock

Every counterexample becomes a directed sequence in one of the testbench runs
above. The sign-off measures mutants
from the first landing whose testbench passes, and coverage from RTL freeze.
A surviving mutant is answered with a better test. The project's own scripts
cover a scan shift simulation through every chain, a four-state simulation in
which no control output is unknown after reset, and flat timing across both
levels.
