Port agent partition interface
==============================

The port agent (``port_agent``) is hardened once and placed four times as
``u_port0`` to ``u_port3``. Its core side has the core port's channels under the
prefix ``core_``. Its crossbar side has the channels below under the prefix
``xbar_``. Every crossbar-side signal leaves a register on one side and enters a
register on the other, so no combinational path crosses the partition edge. All
flow control across the edge is by credits, and every credit counter starts at
zero after reset and is filled by announcement pulses.

Common definitions live in the package ``xbar_pkg``: ``RETURN_LINES`` (5),
``SLOTS`` (``RETURN_LINES + 2``), the opcode, answer and beat-kind encodings
and the SEC-DED functions. Slots 0 to ``RETURN_LINES - 1`` are read slots, each
owning one line of the return buffer. Slots ``RETURN_LINES`` and
``RETURN_LINES + 1`` are WriteBack slots, each owning one line of the
write-data buffer. Slot numbers are 3 bits wide.

Other ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock from the partition's tap
   * - ``rst_n``
     - in
     - 1
     - The chip's ``rst_n`` pin, unsynchronized. The agent has its own reset
       synchronizer, so its release may differ from the center's by a cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The partition's four scan chains. In the RTL ``scan_in`` is unread and
       ``scan_out`` is tied low until scan insertion

Partition to center
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``xbar_req_valid``
     - 1
     - A request leaves the agent. Sent only with a request credit
   * - ``xbar_req_opcode``
     - 2
     - 0 ReadShared, 1 ReadUnique, 2 WriteBack. The agent never sends 3, and
       the center takes it as a WriteBack
   * - ``xbar_req_addr``
     - 27
     - Line address
   * - ``xbar_req_id``
     - 8
     - Core's request ID, kept in the tag entry
   * - ``xbar_req_slot``
     - 3
     - Slot of the request
   * - ``xbar_srsp_valid``
     - 1
     - The core answered a snoop
   * - ``xbar_srsp_resp``
     - 2
     - 0 Miss, 1 Shared, 2 Dirty
   * - ``xbar_srsp_port``
     - 2
     - Requester's port, from the snoop
   * - ``xbar_srsp_slot``
     - 3
     - Requester's slot, from the snoop
   * - ``xbar_snp_credit``
     - 1
     - One snoop-queue entry freed, or announced after reset (8 in all)
   * - ``xbar_retire_valid``
     - 1
     - A slot is finished, and the CAM entry (port, slot) is freed. At most one
       per cycle, the lowest finished slot first
   * - ``xbar_retire_slot``
     - 3
     - The slot
   * - ``xbar_wdat_valid``
     - 1
     - A beat leaves on the outbound data lane. Sent only with a data credit
   * - ``xbar_wdat_to_port``
     - 1
     - 1 Dirty snoop data to a port, 0 write data to a target
   * - ``xbar_wdat_dest``
     - 2
     - Destination port, or target in bit 0
   * - ``xbar_wdat_lane``
     - 1
     - Destination lane at the port (the requester's target); ignored for
       write data
   * - ``xbar_wdat_slot``
     - 3
     - Requester's slot for Dirty data, or the agent's own WriteBack slot for
       write data, which the center ignores
   * - ``xbar_wdat_beat``
     - 2
     - Beat number (0 for a cancel beat)
   * - ``xbar_wdat_cancel``
     - 1
     - Write data only: this single beat cancels a dropped WriteBack
   * - ``xbar_wdat_data``
     - 72
     - Beat data and check byte
   * - ``xbar_err_corrected``
     - 1
     - Pulse for each checked beat entering the agent with a single error
   * - ``xbar_err_uncorrected``
     - 1
     - Pulse for each checked beat entering the agent that was uncorrectable
       (poisoned or double error)

Center to partition
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``xbar_grant``
     - 1
     - Pulse: a request of this port was granted, or, after reset, one entry
       of the input register and spare entry is announced (2 in all). The
       agent counts these as request credits
   * - ``xbar_snp_valid``
     - 1
     - Snoop for this port's core
   * - ``xbar_snp_opcode``
     - 1
     - 0 SnoopShared, 1 SnoopUnique
   * - ``xbar_snp_addr``
     - 27
     - Line address
   * - ``xbar_snp_port``
     - 2
     - Requester's port
   * - ``xbar_snp_slot``
     - 3
     - Requester's slot
   * - ``xbar_snp_target``
     - 1
     - Requester's target, which selects the lane for Dirty data
   * - ``xbar_sans<k>_valid``
     - 1
     - Snoop answer for one of this port's slots, lane ``k`` (0 to 2) carrying
       answers from port ``(p + k + 1) mod 4``
   * - ``xbar_sans<k>_resp``
     - 2
     - 0 Miss, 1 Shared, 2 Dirty
   * - ``xbar_sans<k>_slot``
     - 3
     - This port's slot
   * - ``xbar_pull<t>_valid``
     - 1
     - Target ``t`` asks for the granted WriteBack line in a slot
   * - ``xbar_pull<t>_slot``
     - 3
     - The WriteBack slot
   * - ``xbar_wdat_credit``
     - 1
     - One entry of the center's source buffer for this port freed, or
       announced after reset (4 in all)
   * - ``xbar_lane<t>_valid``
     - 1
     - Beat on inbound lane ``t`` (0 or 1)
   * - ``xbar_lane<t>_kind``
     - 2
     - 0 read data from target ``t``, 1 Dirty snoop data, 2 WriteBack
       completion
   * - ``xbar_lane<t>_slot``
     - 3
     - This port's slot
   * - ``xbar_lane<t>_beat``
     - 2
     - Beat number (0 for a completion)
   * - ``xbar_lane<t>_data``
     - 72
     - Beat data and check byte (zero for a completion)

Inbound lanes have no flow control. Every beat on them belongs to a slot that
the agent has reserved, so the agent takes up to two beats per cycle, one from
each lane. Dirty data for a slot travels on the lane of the slot's target, so
the two lanes never carry beats for one slot in the same cycle. A completion
beat carries zero data and beat number 0.

Events on the two error outputs leave one pulse per cycle each. Events that
arrive together wait in a backlog of up to 15, and further events are lost. The
agent checks every ``wdat`` beat, every Dirty answer beat and every read beat on
the lanes, including target beats that Dirty data replaces, so a poisoned Dirty
line is reported by the answering agent and again by the requester's. Completion
beats and the data of Miss and Shared answers are not checked.

Agent rules
-----------

* ``core_req_ready`` is high only while a read slot and a WriteBack slot are
  both free. A slot is allocated when its request is transferred at the pin.
* A read slot finishes when its response has left on ``core_rsp`` (its last
  beat taken at the pin), the target's four beats are in (even when they are
  dropped), and all three snoop answers are in. A WriteBack slot finishes when
  its completion has left on ``core_rsp``. The slot stays allocated until its
  ``xbar_retire`` has left, so a new request in the slot never reaches the
  center ahead of the old retire.
* A WriteBack enters the request queue when its fourth beat is written to the
  write-data buffer.
* When the center pulls a WriteBack slot, the agent sends the line on the
  outbound lane, four beats in order, or one cancel beat if the slot is marked
  dropped. The outbound lane is given per line, round-robin among Dirty data
  and the two WriteBack slots, and a line or Dirty answer is sent whole before
  the next. Dirty data streams from the ``srsp`` input register, so gaps
  appear between its beats when the core sends slowly. A Miss or Shared answer
  never waits for a WriteBack line, only for the core's previous Dirty answer
  to send its last beat.
* A read's response starts only when all three answers are in. If one is
  Dirty, the four Dirty beats form the response and the target's beats are
  dropped. Otherwise the target's four beats form it.
* A Dirty answer with ``wbuf`` to a SnoopUnique marks a WriteBack slot of the
  same line as dropped, no later than the answer leaves the agent. If there is
  none, the line enters a 4-entry record one cycle after the answer's first
  beat is taken. A WriteBack is compared with the record in its first cycle in
  its slot, is marked dropped on a hit, and clears that entry. Nothing else
  clears an entry.

Latency at the edge
-------------------

These are the pipeline depths with no contention.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To, cycles later
   * - Request transfer on ``core_req``
     - ``xbar_req_valid``, 3
   * - ``xbar_req_valid`` at the center's input
     - ``xbar_snp_valid`` at the center's output, 3
   * - ``xbar_snp_valid``
     - ``core_snp_valid``, 2
   * - Beat transfer on ``tgt<t>_rsp``
     - Beat in the target port's return register, 4
   * - ``xbar_lane<t>_valid``
     - First response beat on ``core_rsp_valid``, 3

Timing
------

Every budget counts from the mean clock arrival at the partition's registers.
The derivation is given in *Fulvetta-XBAR specification* (section "Timing
budgets").

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``core_*``
     - 5.5 ns
     - 5.5 ns
   * - ``xbar_*``
     - 2.5 ns
     - 1.9 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period
   * - ``rst_n``
     - 12.5 ns maximum delay from the pin, no input delay
     -

Center units
------------

The top contains these units, one module each, besides the wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``ordering_point``
     - Input register and spare entry per port, one waiting register per port
       fed through a shared pre-compare, CAM of 4 x ``SLOTS`` line addresses,
       previous-grant bypass, 16-slot WRR search, target request credit
       counters, snoop credit counters, busy vectors with reserved and
       candidate tags, grant register, snoop broadcast register, error
       injection at grant
   * - ``tag_table``
     - One per target: two SRAM macros behind ``sram_tag_wrapper``, entry
       SEC-DED encode at write and check after the entry register
   * - ``target_port``
     - One per target: request issue (reads from grants through a 2-entry read
       queue, write commands from the write path), write-order queue and
       pulls, response buffer and return pipeline through the tag table,
       cancelled-completion register, tag free, credit counters
   * - ``data_crossbar``
     - Source buffers of 4 beats for the four ports with the routing fields in
       flops, routing of write data to the target ports, lane arbitration at
       each port (round-robin per beat between the target return and the
       Dirty heads)
   * - ``snoop_answer_net``
     - Routes each port's answers to the requester's answer lane
   * - ``apb_regs``
     - APB3 register block in the ``pclk`` domain
   * - ``config_sync``
     - Configuration copy from ``pclk`` to ``clk`` and status snapshot from
       ``clk`` to ``pclk``, which the ``pclk`` side pulls, both by request and
       acknowledge with held data
   * - ``error_status``
     - Error status bits, counters and records in the ``clk`` domain, reset by
       ``presetn``
