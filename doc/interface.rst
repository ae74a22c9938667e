Fulvetta-XBAR ports and registers
=================================

Fulvetta-XBAR connects four processor cores to two memory targets and keeps
the cores' caches coherent. This document gives everything that can be seen at
its pins: the ports, the transactions on them, the order and outcome wherever
two requests meet on one line or resource, the data code, and the registers.
You can write a testbench or a core model from it alone.

All ports of the ``clk`` domain are sampled on the rising edge of ``clk``. A
channel with ``valid`` and ``ready`` moves one transfer in every cycle in which
both are high. A sender must not drop ``valid`` or change the payload until the
transfer is taken. A credit signal is a one-cycle pulse that returns or
announces one credit.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - System clock, 80 MHz (12.5 ns). The core and target ports are in this
       domain.
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asserted asynchronously and
       released through a synchronizer. It also resets the crossbar-side
       interface of both targets (see `Resets`_).
   * - ``pclk``
     - in
     - 1
     - APB clock, 25 MHz (40 ns), asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - Reset of the ``pclk`` domain, active low, asserted asynchronously and
       released through a synchronizer. A second synchronizer releases the
       error status held in the ``clk`` domain (see `Resets`_).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Hold low in functional operation.
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs. Bits ``4p+3:4p`` feed the chains of port agent
       ``p``, bits 18:16 the ``clk`` chains of the top and bit 19 its
       ``pclk`` chain. The RTL leaves them unread until scan insertion.
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs, numbered as ``scan_in``.

Core ports
----------

Core ``i`` (0 to 3) connects through the ports named ``core<i>_``. Each core
port has five channels. Widths and encodings are the same for every core.

Request channel (core to crossbar)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core<i>_req_valid``
     - in
     - 1
     - Request valid
   * - ``core<i>_req_ready``
     - out
     - 1
     - Request taken
   * - ``core<i>_req_opcode``
     - in
     - 2
     - 0 ReadShared, 1 ReadUnique, 2 and 3 WriteBack
   * - ``core<i>_req_addr``
     - in
     - 32
     - Byte address. Bits 31:5 give the line; bits 4:0 are ignored because
       lines always move whole.
   * - ``core<i>_req_id``
     - in
     - 8
     - Request ID, unique among the core's outstanding requests

The port agent has ``RETURN_LINES`` read slots (5) and two WriteBack slots.
``req_ready`` comes from a register and cannot see the opcode of the next
request, so it is high only while at least one read slot and one WriteBack
slot are free. A read therefore waits while both WriteBack slots are busy, and
a WriteBack while all read slots are busy. A slot is taken at the transfer and
is free again a few cycles after the last beat of its response has been taken.
``req_ready`` can stay low for any number of cycles.

Write-data channel (core to crossbar)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core<i>_wdat_valid``
     - in
     - 1
     - Beat valid
   * - ``core<i>_wdat_ready``
     - out
     - 1
     - Beat taken
   * - ``core<i>_wdat_data``
     - in
     - 72
     - Bits 63:0 data, bits 71:64 check byte (see `Data code`_)

Each WriteBack carries four beats, beat 0 first (bytes 0 to 7 of the line).
The beats of a WriteBack are sent after its request has been taken, in the
order of the WriteBack requests, and the four beats of one WriteBack are sent
before any beat of the next. Gaps between beats are allowed.

Snoop channel (crossbar to core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core<i>_snp_valid``
     - out
     - 1
     - Snoop valid
   * - ``core<i>_snp_ready``
     - in
     - 1
     - Snoop taken
   * - ``core<i>_snp_opcode``
     - out
     - 1
     - 0 SnoopShared, 1 SnoopUnique
   * - ``core<i>_snp_addr``
     - out
     - 27
     - Line address (byte address bits 31:5)

Snoop-answer channel (core to crossbar)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core<i>_srsp_valid``
     - in
     - 1
     - Answer beat valid
   * - ``core<i>_srsp_ready``
     - out
     - 1
     - Answer beat taken
   * - ``core<i>_srsp_resp``
     - in
     - 2
     - 0 Miss, 1 Shared, 2 and 3 Dirty
   * - ``core<i>_srsp_wbuf``
     - in
     - 1
     - Marks a Dirty answer to SnoopUnique from the write-back buffer.
       Ignored on every other answer
   * - ``core<i>_srsp_data``
     - in
     - 72
     - Line data for a Dirty answer, coded as on ``wdat``

The core answers every snoop, in the order in which it took them. A Miss or
Shared answer is one beat, whose data is ignored and not checked. A Dirty
answer is four beats in beat order, with the same ``resp`` and ``wbuf`` on
every beat. Gaps between Dirty beats are allowed, and the agent forwards each
beat as it arrives.

Response channel (crossbar to core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core<i>_rsp_valid``
     - out
     - 1
     - Response beat valid
   * - ``core<i>_rsp_ready``
     - in
     - 1
     - Response beat taken
   * - ``core<i>_rsp_id``
     - out
     - 8
     - ID of the request
   * - ``core<i>_rsp_last``
     - out
     - 1
     - Last beat of the response
   * - ``core<i>_rsp_shared``
     - out
     - 1
     - Read: another core keeps a copy, so the line is installed Shared
   * - ``core<i>_rsp_dirty``
     - out
     - 1
     - Read: the data came dirty from another core, so the requester now owns
       it (ReadUnique only)
   * - ``core<i>_rsp_error``
     - out
     - 1
     - This beat's data is uncorrectable (its check byte is poisoned)
   * - ``core<i>_rsp_data``
     - out
     - 72
     - Beat data and check byte

A read's response is four beats in beat order. A WriteBack's response is one
beat with ``last`` high, data zero and a zero check byte. The flags ``shared``
and ``dirty`` are the same on every beat of a response and are zero for a
WriteBack. Responses of different requests can come in any order, chosen
round-robin among the slots, but a response that has started holds ``rsp``
until its last beat. A response with Dirty data can have gaps, because that
data shares the lane of the read's target with the target's returns, the
read's own beats included.

Target ports
------------

Target 0 (``tgt0_``) is the DDR controller and target 1 (``tgt1_``) the on-chip
SRAM bridge. Each target port has three channels with credits. A transfer on a
credited channel is a cycle with ``valid`` high. The sender keeps one counter of
credits for each channel, adds one for each credit pulse and spends one for each
transfer. It never sends without a credit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tgt<t>_req_valid``
     - out
     - 1
     - Request valid
   * - ``tgt<t>_req_write``
     - out
     - 1
     - 0 read, 1 write
   * - ``tgt<t>_req_addr``
     - out
     - 27
     - Line address (byte address bits 31:5)
   * - ``tgt<t>_req_tag``
     - out
     - 8
     - Tag, unique among the target's outstanding requests
   * - ``tgt<t>_req_credit``
     - in
     - 1
     - The target returns or announces one request credit
   * - ``tgt<t>_wdat_valid``
     - out
     - 1
     - Write beat valid
   * - ``tgt<t>_wdat_tag``
     - out
     - 8
     - Tag of the write that the beat belongs to
   * - ``tgt<t>_wdat_last``
     - out
     - 1
     - Fourth beat of the line
   * - ``tgt<t>_wdat_data``
     - out
     - 72
     - Beat data and check byte, stored unchanged
   * - ``tgt<t>_wdat_credit``
     - in
     - 1
     - The target returns or announces one write-beat credit
   * - ``tgt<t>_rsp_valid``
     - in
     - 1
     - Response beat valid
   * - ``tgt<t>_rsp_tag``
     - in
     - 8
     - Tag of the request
   * - ``tgt<t>_rsp_last``
     - in
     - 1
     - Last beat: the fourth beat of a read, or a write's completion
   * - ``tgt<t>_rsp_data``
     - in
     - 72
     - Read data as stored; ignored for a write completion
   * - ``tgt<t>_rsp_credit``
     - out
     - 1
     - The crossbar returns or announces one response-beat credit

Reads are issued to a target when the ordering point grants them. A write
command is valid on ``req`` in the same cycle as its first beat on ``wdat``,
and the other three beats follow in order with the same tag. A read granted
in the cycle of a write command is issued after it. The crossbar sends each
target its write lines whole, one at a time and in the order in which the
WriteBacks were granted, with at least one idle cycle between lines. It starts
a line only with 4 write-beat credits in hand.

A target answers each read with four beats in beat order, with no other
response between them, and each write with one completion beat, after it has
written the line. It may answer requests in any order. It returns a request
credit when it has taken a request into its own queue, and a write-beat credit
for each beat that it has stored. The crossbar returns a response credit for
each response beat when the beat leaves its response buffer for the return
register, at the earliest 4 cycles after the beat's transfer. A beat that is
dropped because of a bad tag entry still returns its credit.

After ``rst_n`` is released, both sides start with zero credits, and each
announces its credits with pulses. The crossbar announces 8 response credits.
A target can announce up to 64 request credits and from 4 to 64 write-beat
credits, since a write line is sent only with four credits in hand. The
crossbar's counters leave reset through its reset synchronizer, so a target
must send no credit pulse before the 8th ``clk`` cycle after ``rst_n`` rises.
Cycles after ``rst_n`` rises are counted in rising ``clk`` edges, and the first
edge after the rise is edge 1. The crossbar sends its 8 response credits in 8
consecutive cycles, the first at edge 4 at the earliest (edge 2 with
``test_mode`` high), so a target must count credit pulses from that edge and
may send its own from edge 8. ``rst_n`` must stay low for at least 2 ``clk`` cycles.
The crossbar cannot see requests that a target held before the reset, so the
target's crossbar-side interface must be reset by the same ``rst_n`` (see the
integration notes).

APB port and interrupts
-----------------------

The register block is an APB3 completer in the ``pclk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - Write
   * - ``apb_paddr``
     - in
     - 8
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - Access to an unmapped address
   * - ``irq_corrected``
     - out
     - 1
     - A corrected error is pending and enabled (``pclk`` domain)
   * - ``irq_fatal``
     - out
     - 1
     - An uncorrectable error is pending and enabled (``pclk`` domain)

Protocol
--------

Transactions
^^^^^^^^^^^^

Cores keep MOESI lines of 32 bytes. A core sends ReadShared to get a copy,
ReadUnique to get the only copy, and WriteBack to return a dirty line to memory.

The ordering point takes one request per cycle from the four ports, in the
order given by the slot table, and is the single place where requests to one
line are ordered. A read that it grants is sent to its target at once, and a
snoop goes to each of the three other cores: SnoopShared for ReadShared and
SnoopUnique for ReadUnique. A WriteBack is not snooped.

A core answers a snoop as follows.

.. list-table::
   :header-rows: 1

   * - Core's state
     - SnoopShared
     - SnoopUnique
   * - M or O
     - Dirty with data, line becomes O
     - Dirty with data, line becomes I
   * - E
     - Shared, line becomes S
     - Shared, line becomes I
   * - S
     - Shared, line stays S
     - Shared, line becomes I
   * - I
     - Miss
     - Miss
   * - In the write-back buffer
     - Dirty with data (``wbuf`` ignored), entry unchanged
     - Dirty with data and ``wbuf``, entry answers Miss from then on

The requester's response is built from the three answers.

.. list-table::
   :header-rows: 1

   * - Answers
     - Data in the response
     - ``shared``
     - ``dirty``
     - Line installed
   * - ReadShared, all Miss
     - target
     - 0
     - 0
     - E
   * - ReadShared, some Shared, none Dirty
     - target
     - 1
     - 0
     - S
   * - ReadShared, one Dirty
     - the Dirty answer's
     - 1
     - 0
     - S
   * - ReadUnique, none Dirty
     - target
     - 0
     - 0
     - E (M if the requester held the line in O)
   * - ReadUnique, one Dirty
     - the Dirty answer's
     - 0
     - 1
     - M

The target's data is read in every case and dropped when a Dirty answer gives
the line. Memory is written only by WriteBack.

WriteBack
^^^^^^^^^

A WriteBack's request is sent to the ordering point once all four of its beats
are in the port agent. The write reaches the target when its granted line is
sent, and the core receives the completion after the target has written the
line.

A WriteBack whose line was taken by a SnoopUnique before its grant is dropped:
the core answered that snoop Dirty with ``wbuf``, so the requester now owns the
data and memory must not be written with the old copy. The port agent marks the
WriteBack when the flagged answer passes. When the WriteBack has not reached the
agent yet, the agent records the line (up to 4 lines) and marks the WriteBack
when it arrives. A dropped WriteBack still goes through the ordering point,
writes nothing at the target, and is completed to the core as usual. Its target
request credit is returned by the target port itself, since the target never
sees that request.

Core rules
^^^^^^^^^^

A core connected to Fulvetta-XBAR must keep these rules. The testbench's core
models keep them too.

1. A core issues at most one request for a line at a time, and none for a line
   with a WriteBack outstanding. A request is outstanding from its transfer on
   ``req`` until the last beat of its response has been taken.
2. A core takes ``rsp`` and answers ``snp`` without waiting for any of its own
   requests.
3. A core answers each snoop within 3 cycles of taking it on ``snp``. The
   latency figures below assume this bound, and correctness never depends on it.
4. A line in the core's write-back buffer answers snoops as in the table above.
   It stays in the buffer, answering snoops, from its eviction until the
   completion of its WriteBack, even after the beats have been sent. The
   write-back buffer holds at most 4 lines.
5. A line that a SnoopUnique takes from the write-back buffer must still be
   issued as a WriteBack. It counts as outstanding from its eviction until its
   completion, and the core may not request the line again before then.
6. A core that holds a line in O and issues ReadUnique keeps its own data if it
   still holds the line when the response arrives, and takes only the ownership
   from the response. No other core can hold the line dirty at that point, so
   the response carries memory's copy, which is stale.
7. The beats of a WriteBack follow its request, as described under
   `Write-data channel (core to crossbar)`_.

Order and outcome where requests meet
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Two requests for one line from different cores are ordered by their grants.
  A request is not granted while another granted request for the same line is
  still outstanding, so the second sees the whole effect of the first: its
  snoops reach a core that has already installed the first response.
* A ReadUnique and a WriteBack for the same line from different cores: if the
  ReadUnique is granted first, its snoop takes the line from the write-back
  buffer and the WriteBack is dropped. If the WriteBack is granted first, it
  writes memory before the ReadUnique is granted, and the snoop finds Miss.
* A ReadShared and a WriteBack for the same line: the snoop is answered Dirty
  from the write-back buffer, the WriteBack is not dropped, and memory is
  written with the same data later.
* Requests for different lines are not ordered against each other. Responses
  to one core may come in any order.
* Requests that reach the ordering point in the same cycle are taken in the
  order of the slot table, starting from its pointer, which is at slot 0
  after ``rst_n``.
* WriteBacks to one target are written in grant order.
* Snoops to one core are sent in grant order. Up to 8 snoops (the depth of the
  snoop queue) can be in flight to one core.

Data code
^^^^^^^^^

Every 72-bit beat holds 64 data bits ``d[63:0]`` in bits 63:0 and a check byte
``c[7:0]`` in bits 71:64. The code is an extended Hamming code. Data bit ``i``
has the column ``h(i)``, the ``i``-th (from 0) of the integers from 3 upward that
are not powers of two, so ``h(0) = 3``, ``h(1) = 5``, ``h(2) = 6``, ``h(3) = 7``,
``h(4) = 9`` and ``h(63) = 71``. Check bit ``c[j]`` for ``j`` from 0 to 6 is the
XOR of the data bits whose column has bit ``j`` set. Check bit ``c[7]`` is the
XOR of all 64 data bits and ``c[6:0]``.

A checker computes the syndrome ``s``, the XOR of the received ``c[6:0]`` with
``c[6:0]`` computed from the received data, and the parity ``p``, the XOR of all
72 received bits.

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``s``
     - Outcome
   * - 0
     - 0
     - Clean
   * - 1
     - 0, a power of two, or ``h(i)``
     - Single error: the bit (``c[7]``, ``c[j]`` or ``d[i]``) is corrected and
       the check byte regenerated
   * - 1
     - any other value
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable

A beat with an uncorrectable error is forwarded with a poisoned check byte:
the correct check byte of its data XOR ``8'hFF``. Every later checker then sees
``p = 0`` and ``s = 127`` and finds it uncorrectable whatever the data. One more
flipped bit on a poisoned beat still leaves it uncorrectable for 56 of the 72
bit positions. Port
agents check every data beat that they take from a core or from the crossbar,
which is every ``wdat`` beat, every Dirty answer beat and every read beat from
a target, including target beats that Dirty data replaces. WriteBack
completions and the data of Miss and Shared answers are not checked. A
response beat with a poisoned check byte has ``rsp_error`` high. The targets
store beats unchanged, so a poisoned beat written back to memory stays poisoned.

A tag-table entry holds 56 bits with an 8-bit code built the same way from the
first 56 columns. A double error in an entry drops that return's beats, records
the tag in ``TAG_ERROR`` and sets the fatal status. The requester then gets no
response, unless a Dirty answer supplies the line. In either case the read's
slot and its line stay busy until software resets the ``clk`` domain.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

These figures hold with no contention and a free channel at the core. The snoop
latency runs from the cycle in which a read is taken on ``req`` to the first
cycle in which ``snp_valid`` is high for it at a snooped core, and the figure
is the latest of the three cores. The return latency runs from the cycle in
which a target's first response beat of a read is transferred to the first
cycle in which that beat is valid on ``rsp``, so it applies only to reads whose
data comes from the target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Snoop latency
     - 10 cycles (8 in the pipeline)
   * - Return latency, target latency of 4 cycles or more
     - 10 cycles (8 in the pipeline)
   * - Return latency, in general
     - R + max(0, A + 1 - L) cycles, where R is the return latency without
       a wait for answers (8 in the pipeline, at most 10), A the slowest
       core's answer time in cycles after it takes the snoop, and L the target
       latency in cycles from its request to its first response beat

The response waits for all three snoop answers, because a Dirty answer
replaces the target's data. Four cores that stream reads alternating between
the two targets, with a target latency of 16 cycles, receive 2 beats per cycle
in total.

Resets
^^^^^^

``rst_n`` alone clears the ``clk`` domain: every outstanding request, the
credits, the tag tables' busy state and the clock-domain copy of the
configuration. While it is asserted, every ``clk``-domain port refuses
transfers: ``ready``, ``valid`` and credit outputs are low. They stay low for
at least the first 2 cycles after ``rst_n`` rises, while the two-stage reset
synchronizers release. With ``test_mode`` high the synchronizers are passed,
and every port opens exactly 2 cycles earlier than with it low. The ports take
transfers again within 8 cycles, and the ordering point grants nothing until
the configuration has been copied again from the register block, which takes at
most 16 ``pclk`` cycles, or 18 when an APB write completes in the 10 ``pclk``
cycles before the rise or at one of the first 5 rising ``pclk`` edges after it.
A request that arrives in the first cycle after release waits and is then
served. Responses to requests issued before the reset are never delivered, and
the targets must be reset with ``rst_n``. The register block is not affected.
Its registers keep their values, and the error status, counters and records,
which ``presetn`` alone resets, keep what they had recorded. Status copies and
status clears go on during the reset. Within 5 rising ``pclk`` edges of the
fall of ``rst_n``, ``CONFIG_STATUS`` bit 0 clears and bit 1 sets, and bit 1
stays set until the configuration has been copied again. An injection armed in
``ERR_INJECT`` and not yet applied is dropped, and bit 0 reads as zero once the
next status copy has arrived. This holds for every ``ERR_INJECT`` write that
completes before ``rst_n`` rises, and a write that completes at one of the
first 9 rising ``pclk`` edges after the rise can be dropped too, so arm an
injection only after ``CONFIG_STATUS`` bit 0 is 1 again.

``presetn`` alone clears the ``pclk`` domain's control state. While it is
asserted, ``apb_pready`` is low. After release, the register block waits for a
status snapshot from the ``clk`` domain. If the ``clk`` domain's copy of the
configuration is valid, the register block loads ``SLOT_TABLE``, ``WIN_MASK``,
``WIN_MATCH`` and ``ERR_INJECT`` from it before it completes an APB access, so
the address window and slot table in use do not change. Only when ``rst_n`` has
also cleared the copy do the configuration registers take their reset values,
which are then copied to the ``clk`` domain. Traffic continues throughout. The
error status, counters and error records are cleared in both domains, and
``IRQ_ENABLE`` returns to its reset value. In the ``clk`` domain they leave
reset through their own two-stage synchronizer, so error events of the first 2
``clk`` cycles after ``presetn`` rises are not counted. The port agents' event
queues are in the ``rst_n`` domain, so events still queued when the error
status leaves reset are counted as they leave the queue. With ``test_mode``
high the synchronizer is passed and counting starts 2 cycles earlier. A
configuration write whose copy is still pending in the register block when
``presetn`` falls (``CONFIG_STATUS`` bit 1 high) can be lost, and the registers
then read back the configuration in use. A copy that has left the register
block lands whole and is read back.

Registers
---------

Offsets are byte addresses on ``apb_paddr``. Every register is 32 bits. Bits
that the table does not name read as zero, and writes to them are ignored. Every
access completes without wait states, in the first cycle of its access phase,
except in the reload after ``presetn``. ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` come from flops, so no input reaches them in the same cycle.
``apb_prdata`` is zero except in the access phase of a read. An access to
another offset completes with ``pslverr`` high. A read then returns zero, and a
write changes nothing. A write to a read-only register is ignored without an
error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x5842_0001
     - Block identification
   * - 0x04
     - ``SLOT_TABLE``
     - RW
     - 0xE4E4_E4E4
     - Bits ``2k+1:2k`` give the port served by slot ``k`` of the 16-slot
       weighted round-robin table
   * - 0x08
     - ``WIN_MASK``
     - RW
     - 0xF000_0000
     - Bits 31:5 select the address bits compared for the target window; bits
       4:0 read as zero
   * - 0x0C
     - ``WIN_MATCH``
     - RW
     - 0x8000_0000
     - A line whose address ANDed with ``WIN_MASK`` equals ``WIN_MATCH`` goes to
       target 1, every other line to target 0; bits 4:0 read as zero
   * - 0x10
     - ``CONFIG_STATUS``
     - RO
     - 0
     - Bit 0: the ``clk`` domain holds the current configuration. Bit 1: a
       write has not yet reached the ``clk`` domain, from the write's
       completion until its copy has landed, or ``rst_n`` holds the copy
   * - 0x20
     - ``ERR_STATUS``
     - W1C
     - 0
     - Bit 0 data corrected, bit 1 data uncorrectable, bit 2 tag entry
       corrected, bit 3 tag entry uncorrectable. A write does not clear
       ``DATA_ERROR`` or ``TAG_ERROR``
   * - 0x24
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables, bit for bit, the status bits onto the interrupts.
       ``irq_corrected`` is bit 0 or bit 2 pending and enabled;
       ``irq_fatal`` is bit 1 or bit 3
   * - 0x28
     - ``CORR_COUNT``
     - RO, clear on write
     - 0
     - Corrected data and tag events, saturating at 0xFFFF
   * - 0x2C
     - ``UNCORR_COUNT``
     - RO, clear on write
     - 0
     - Uncorrectable data and tag events, saturating at 0xFFFF
   * - 0x30
     - ``DATA_ERROR``
     - RO
     - 0
     - Bits 1:0 port of the last uncorrectable data event, bit 8 valid. Of
       several ports in one cycle, the lowest is kept
   * - 0x34
     - ``TAG_ERROR``
     - RO
     - 0
     - Bits 7:0 tag and bit 8 target of the last uncorrectable tag entry,
       bit 16 valid. Of two targets in one cycle, target 0 is kept
   * - 0x38
     - ``ERR_INJECT``
     - RW
     - 0
     - Bit 0 arms injection for the next grant to the target in bit 1. Bit 2
       flips two bits of that entry (bits 0 and 1) instead of one (bit 0). Bit
       0 clears itself when the entry has been written. One write arms one
       injection. A write before the armed injection is applied replaces it,
       so bit 0 clear cancels it

Status, counters and error records are updated in the ``clk`` domain and copied
to the register block within 16 ``pclk`` cycles, or 22 when an APB write to a
configuration or status register, or the configuration copy after ``rst_n``,
falls in that time. Writes that follow each other closely can hold the status
copy until they stop. A write to ``ERR_STATUS``, ``CORR_COUNT`` or
``UNCORR_COUNT`` changes the value that software reads at once, and takes
effect in the ``clk`` domain through a status clear copy, which ``rst_n`` alone
does not affect. That copy lands at most 13 ``pclk`` cycles after the write,
and it also clears what the ``clk`` domain recorded in that time. Only
``presetn`` clears ``DATA_ERROR`` and ``TAG_ERROR``. A configuration register
written over APB takes effect at the ordering point within 16 ``pclk`` cycles
of the write's completion, or with the copy after ``rst_n`` when it completes
while ``rst_n`` is asserted. ``CONFIG_STATUS`` tells when it has.

The counters add every event of a cycle. A data event is one checked beat, so a
poisoned Dirty line is counted at the answering port and again at the
requester. A tag event is one return, counted on its last beat. Each port
agent queues up to 15 events of each kind and reports one per cycle, so events
beyond that backlog are not counted, although the status bit and the record
are still set.
