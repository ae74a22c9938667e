Fulvetta-XBAR design review
===========================

The architecture plan was reviewed before any design work, from the
requirements and the plan alone, by working concrete failing cases through it
step by step. Only faults that could be shown with a case are listed. Items R1
to R13 are the findings of that review, and S1 to S5 came from a second reading
of the plan against the requirements. The plan and the specification were fixed
for each item. Every later change to the architecture gets the same review, and
its items are added here (C1 to C12, K1 to K4, and D1 to D17 for the
configuration copy repair). An item stays open until the test or run
that covers it has passed on the design. "Passed" means that the named bench
runs passed under ``signoff run --only lock,design,bench`` on RTL commit
b80745f, that the named models passed ``make model``, and for R10 that the top
floorplan, pin placement and global route of run ``fulvetta_xbar_place_d`` had
no error and no overflow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The next free tag was searched from the registered busy vector, so
       grants to one target in two consecutive cycles took the same tag. The
       second entry overwrote the first, and one port's slot never freed.
     - High
     - A reserved and a candidate tag register per target, both marked busy.
       The grant takes the reserved tag, and the search excludes both.
     - ``model/pipeline.m`` (no tag held twice), target-model assertion in
       ``test=workload``
     - Passed
   * - R2
     - WriteBacks from two ports granted to one target in consecutive cycles
       had their beats interleaved by per-beat round-robin, and the target
       wrote a mix. A busy source or a cancel beat reordered lines the same way.
     - High
     - Write grants kept in grant order at the target port, whole lines sent
       in that order, WriteBack sent to the center only with all four beats in,
       tag on command and beats.
     - ``test=wb_order``
     - Passed
   * - R3
     - A WriteBack still waiting at the core when a SnoopUnique took its line
       found no slot to mark, entered later unmarked, and overwrote newer data
       in memory.
     - High
     - A 4-entry record of flagged answers that marks the WriteBack when it
       enters.
     - ``model/messages.m``, ``test=drop``
     - Passed
   * - R4
     - A core in O that issued ReadUnique received memory's stale copy, and a
       core model that installed it lost the dirty data.
     - High
     - Core rule: the core keeps its own data and takes only ownership.
     - ``model/messages.m``, ``test=owned``
     - Passed
   * - R5
     - With a target offering fewer credits than the ports' streams, the
       one-cycle loop granted a request that had no target credit.
     - High
     - The target request credit is an eligibility term, from a registered
       counter that each grant decrements.
     - ``test=credit``, ``model/pipeline.m``
     - Passed
   * - R6
     - ``rst_n`` alone cleared the busy vector while a target still held a
       read, so the old response reached the new owner of its tag.
     - High
     - The targets' crossbar-side interfaces are reset by ``rst_n``, and both
       sides announce credits again.
     - ``test=reset_clk``
     - Passed
   * - R7
     - A beat with a double error got a fresh check byte over wrong data, and a
       double error in a tag entry routed beats to the wrong port.
     - High
     - Poisoned check byte and error status for data. A bad tag entry drops
       the return, records the tag and raises ``irq_fatal``.
     - ``test=errors``
     - Passed
   * - R8
     - After ``rst_n`` alone, the ``clk`` copy of the window reverted while the
       registers read back the programmed value. A ``presetn`` pulse during a
       handshake let the ``clk`` side capture mixed bits.
     - High
     - The ``clk`` side requests a full copy and grants nothing until it
       arrives. The held-data register has no reset, and both ends of the
       configuration copy are in the ``rst_n`` domain, so ``presetn`` reaches
       the copy only through ``u_launch_sync`` (D2).
     - ``test=reset_clk``, ``test=reset_apb``
     - Passed
   * - R9
     - With one inbound lane per port, two targets' lines met at one port a
       quarter of the time, capping throughput near 1.75 beats per cycle.
     - High
     - Two inbound lanes per port, one per target, and a workload that
       alternates targets.
     - ``test=workload`` (``sustained_beats_per_kcycle``)
     - Passed
   * - R10
     - About 391 target and clock pins did not fit a 120 um corridor, and the
       signals crossing the macro row needed 137% of the derated tracks.
     - High
     - Corridor sized by a track count at 60% use, target pins over at least
       360 um, die enlarged.
     - ``make fulvetta_xbar-floorplan`` and ``fulvetta_xbar-pins`` without
       errors, ``fulvetta_xbar-groute`` with the south spine's congestion in
       the run record
     - Passed
   * - R11
     - Every mirroring that turned ``dout1`` to the center turned the write
       pins away, and table 1 flush below the keep-out put part of ``din0``
       under it.
     - Medium
     - Orientation chosen from the pin edges, 40 um channels on every pin edge,
       table 1 at least 40 um below the keep-out.
     - ``fulvetta_xbar-groute`` and the top detailed route with no
       unreachable ``u_tagram*`` pin, ``scripts/check_floorplan.py``. The
       detailed route of *Top routing, GDS and sign-off* found access points
       for every macro pin (``#macroNoAp = 0``) and ended its first route
       with no violations
     - Passed
   * - R12
     - A read waits for all snoop answers, so a fast target and a slow core
       gave 11 cycles of return latency. Held snoop credits also limited the
       snoop rate.
     - Medium
     - A stated 3-cycle answer bound, the general latency formula, and a snoop
       queue of 8 sized from its credit loop.
     - ``test=latency``, ``test=sweep``, snoop rate in ``test=workload``
     - Passed
   * - R13
     - The partition outline reached 50% utilization before taps, tree and
       hold buffers were added.
     - Medium
     - The outline is sized for 50% final utilization.
     - Partition flow through clock tree synthesis, utilization in
       ``scripts/check_floorplan.py``. The rebuilt partition routes at 48%
       in the fixed outline (*Port agent routing*, run
       ``port_agent_rtlfix``)
     - Passed
   * - S1
     - A fixed poison byte is a valid code for some data and looks like a
       single error for more, so about 28% of poisoned beats passed a later
       checker as good or corrected.
     - High
     - The poisoned check byte is the correct one for the data XOR ``8'hFF``
       (see C4 for the choice of offset).
     - ``test=errors`` with poisoned beats over many random data words
     - Passed
   * - S2
     - A core that freed its write-back entry after a SnoopUnique took the line
       left a stale drop record, which later cancelled a valid WriteBack of
       the same line.
     - High
     - Core rule 5: the line must still be issued as a WriteBack, which
       consumes the record.
     - ``model/messages.m``, ``test=drop`` (empty record at the end)
     - Passed
   * - S3
     - A cancelled WriteBack took a target request credit that the target
       never returned, so enough cancels stalled every request to that target.
     - High
     - The target port returns the request credit when it completes a
       cancelled WriteBack.
     - ``test=drop`` with more cancels than credits, ``model/pipeline.m``
     - Passed
   * - S4
     - Port budgets counted from the ``clk`` pin left no time for the clock's
       insertion delay, so a design that passed at each level failed flat.
     - High
     - Budgets count from the mean arrival at the port registers. The tree's
       latency limit (4.0 ns) is derived from the target outputs, and the
       partition's core side includes its tap latency.
     - Top clock tree stage, flat timing across both levels. The 4.0 ns
       limit is withdrawn, and the budgets of both levels count from the
       reference arrival that the integration notes publish (K1 to K4). In
       run ``fulvetta_xbar_release`` flat timing agrees with the top's
       sign-off (-0.240 ns setup at ss, +0.016 ns hold at ff) and meets hold
       into the partitions (+1.209 ns at ss, +0.360 ns at ff) and out of
       them (+0.877 ns, +0.202 ns); K1 passes there, and K2 is open.
       Run ``fulvetta_xbar_r2a`` (second ECO round, fc0a967): ``make
       flat-timing`` passes in both modes at ss and ff (setup +0.053 ns at
       ss, hold +0.060 ns at ff; into the partitions +0.440 ns and out of
       them +0.127 ns at ff), from the top sign-off's reference pins, and
       ``make clock-report`` passes (K1 to K4 all pass); in run
       ``fulvetta_xbar_clean_db0cf1a`` (the clean ``make signoff`` at db0cf1a) flat timing passes with
       the same figures and the clock report passes
     - Passed
   * - S5
     - ``presetn`` alone returned the window to its reset value and sent it to
       the ``clk`` side, moving live lines to the other target.
     - High
     - After ``presetn`` alone, the configuration registers reload from the
       ``clk`` side's valid copy before any APB access completes.
     - ``test=reset_apb``
     - Passed

Review of the changed architecture
----------------------------------

The changed parts of the plan were reviewed by working concrete cases through
them cycle by cycle, and items C1 to C12 are the faults found. The changes were
the crossbar-side credits announced after reset, the reserved and candidate tag
registers, the poisoned check byte, core rule 5, the credit and completion of a
dropped WriteBack at the target port, WriteBack pulls, Dirty data on the lane of
the requester's target with stalled returns, the configuration reload and status
copy, budgets from the mean clock arrival, and the port agents' own reset
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A core answers a SnoopUnique from its write-back buffer (Dirty with
       ``wbuf``) and, as rule 5 requires, issues the WriteBack for that line
       in the next cycle. The answer searches the slots before the WriteBack
       has one and enters the line in the drop record, while the WriteBack
       checks the record before that entry is written. Neither marks it, and
       the stale line later overwrites the new owner's data in memory.
     - High
     - Compare a flagged answer with the WriteBack taken in the same and in
       the next cycle, and state in the specification which of the two marks
       the slot.
     - ``test=drop`` with the WriteBack taken one cycle before, in the same
       cycle as and one cycle after the flagged answer
     - Passed
   * - C2
     - A core output (``core_rsp_data``) leaves its partition register
       6.625 ns after that register's clock and reaches the block pin at
       7.125 ns, which meets the 5.5 ns partition and 5.0 ns top budgets. The
       chip sees that clock 4.0 ns after the ``clk`` pin edge, as the
       target-output derivation assumes, so the output arrives 11.1 ns after
       the edge where the core needs it by 7.125 ns. Only the target outputs
       carry this limit.
     - High
     - Time every external port from the ``clk`` pin edge with the propagated
       tree. A core output then has at most 7.125 - 4.0 = 3.1 ns from its
       register to the block pin (2.6 ns of it in the partition), and inputs
       get a minimum input delay for hold. Otherwise state that the chip
       balances its clock to the block's register arrival, and drop the
       4.0 ns limit.
     - The second fix is taken: the chip balances its clock to the block's
       reference arrival within 0.1 ns either way, every minimum port delay
       is -0.1 ns, and the 4.0 ns limit is withdrawn (K1 to K4). In run
       ``fulvetta_xbar_release`` the top's sign-off and flat timing meet hold
       at every corner, and the 7 setup misses at ss are all from
       ``u_tag_table0/entry[6]`` to ``u_target_port0/ret_data`` registers
       inside the top, none on a port path (the 5 worst paths of the
       sign-off's report were read). The top's registers on port paths lie
       within 0.362 ns of their mean at ss (clock report)
     - Passed
   * - C3
     - A double error in a tag entry sets ``ERR_STATUS`` bit 3 and
       ``TAG_ERROR``, and software pulses ``rst_n`` as the port document
       asks. ``rst_n`` clears the ``clk`` side's status, and the next status
       copy writes zeros into ``ERR_STATUS``, the counters and ``TAG_ERROR``.
       ``irq_fatal`` drops and the record is lost, although the register
       block is said to keep its error status.
     - Medium
     - Keep status, counters and records in the ``pclk`` domain. The ``clk``
       side sends only new events (set bits, count increments, the latest
       record) and clears what the register block has acknowledged, so W1C
       and clear-on-write act in ``pclk`` alone.
     - ``test=reset_clk`` with an error recorded before the reset and read
       after it
     - Passed
   * - C4
     - A poisoned beat is written back to target 0 and one bit flips in
       memory (``c[7]``). The next checker sees ``p = 1`` and ``s = 3``,
       flips ``d[0]``, regenerates the check byte and delivers the beat with
       ``rsp_error`` low. With ``8'h03`` all 72 single flips land on a
       correctable syndrome, so one more upset always removes the poison.
     - Medium
     - Use ``8'hFF`` (syndrome 127, even weight). It is uncorrectable for any
       data, and 56 of the 72 single flips still leave it uncorrectable. No
       pattern on the check byte does better.
     - ``test=errors`` with one more flip on stored poisoned beats
     - Passed
   * - C5
     - A target announces 2 write-beat credits, which the port document
       allows. A pull needs 4, so that target never pulls, its WriteBacks
       never complete, and the cores stall once their WriteBack slots and the
       CAM entries of those lines are held.
     - Medium
     - State a minimum of 4 write-beat credits and 1 request credit in the
       port document and the integration notes. Spend write-beat credits per
       beat sent, so a cancel beat spends none.
     - ``test=credit`` with a target that offers exactly 4 write-beat
       credits, with cancels
     - Passed
   * - C6
     - The block's counters leave reset 2 to 3 cycles after the ``rst_n`` pin
       rises. A target whose interface is released earlier (one synchronizer
       stage, or straight from the pin) announces its single request credit
       while the target port's counter is still in reset. The credit is lost
       and nothing is granted to that target again. A target released later
       loses some of the 8 response credits in the same way.
     - Medium
     - Give in the port document the cycle after the pin's release from which
       both sides count credit pulses and a later one from which they may send
       them (for example count from the 4th and send from the 8th), and a
       minimum ``rst_n`` low time.
     - ``test=reset_clk`` with target models that announce at the earliest
       permitted cycle
     - Passed
   * - C7
     - Neither document says at which stage a tag frees. If it frees when its
       last beat, or a cancelled WriteBack's completion, enters the return
       pipeline, a lane stall (the target against three Dirty sources, up to
       three cycles) keeps that beat re-reading the RAM while the search, the
       candidate and the reserved register hand the tag to a new grant. The
       grant writes the new entry at that address, and the beat reads it and
       goes to the new owner's slot.
     - Medium
     - A tag frees only after its last beat's entry is in the entry register,
       which holds through stalls. Name that stage in the specification.
     - ``model/pipeline.m`` with lane stalls, ``test=random`` with Dirty data
       from three ports on one lane
     - Passed
   * - C8
     - The port document says ``rst_n`` clears the busy state, and no reset
       value is given for the reserved and candidate registers. With the busy
       vector all zero and the registers at tags 0 and 1, the first grants
       take tags whose bits were never set. Once tag 0 has left the registers
       the search no longer excludes it and returns it while it is
       outstanding.
     - Medium
     - Reset the reserved register to tag 0, the candidate to tag 1 and the
       busy vector to ``256'h3``, and state it in both documents.
     - ``model/pipeline.m`` started from reset, target-model assertion in
       ``test=reset_clk``
     - Passed
   * - C9
     - In one cycle the ordering point grants a read to target 0 and the first
       beat of a pulled line reaches target port 0. Both need ``tgt0_req`` in
       the next cycle. Reads are issued at grant and write commands with their
       first beat, and no order or holding register is given, so one of them
       has no place to wait and can be lost.
     - Medium
     - The target port announces a write command one cycle ahead, and the
       ordering point grants no read to that target in that cycle. State the
       rule in the specification.
     - ``test=wb_order`` with reads granted to the target in every cycle of a
       write
     - Passed
   * - C10
     - Rule 5 keeps a line outstanding until its completion only when a
       SnoopUnique took it. A core that frees its write-back buffer entry once
       the agent has taken the four beats answers a later SnoopUnique with
       Miss while the only copy waits in the write-data buffer. A ReadUnique
       granted before that WriteBack installs memory's stale line, and the
       WriteBack later writes the old data under the new owner.
     - Medium
     - Rule 4 states that every evicted line stays in the write-back buffer,
       answering snoops, until its WriteBack completes.
     - ``model/messages.m``, ``test=random``
     - Passed
   * - C11
     - ``rst_n`` asserted in the ``pclk`` cycle in which the register block
       captures a status copy, or the read-back after ``presetn``, clears the
       ``clk``-side held data under the capture. The register block takes
       mixed bits, such as a spurious ``ERR_STATUS`` bit or a window that was
       never programmed.
     - Low
     - Reset only the valid and arm bits of the ``clk`` copy and carry the
       valid bit in the snapshot, so a snapshot taken at an ``rst_n`` edge
       holds the copy in use or an invalid one (D3). Taking the reset off the
       snapshot's held word alone had moved the capture of the cleared word
       one stage earlier.
     - ``test=reset_clk`` at each phase of the status copy, and the
       crossings check of the top's sign-off with the handshakes listed as
       synchronizers and the held words as qualified data
     - Open: the crossings check has not run on the repaired design
   * - C12
     - The partition's crossbar-side budgets add only the 100 ps tap spread to
       the wire and register delays. A top register that drives ``xbar_snp``
       can be clocked later than the top's mean arrival by its local skew,
       which neither level's timing sees, so a partition that meets its budget
       can still fail flat.
     - Low
     - Add the measured spread of each side's crossbar-side registers about
       their mean arrival to the budgets, or bound that spread in the clock
       tree stage.
     - Top clock tree stage, flat timing across both levels. Flat timing of
       run ``fulvetta_xbar_release`` meets hold into the partitions by
       0.360 ns and out of them by 0.202 ns at ff. The top's tap loads
       spread from 4.380 to 5.146 ns at ss (0.766 ns, ``make
       clock-report``) and the top's registers on port paths lie within
       0.362 ns of their mean; the budgets do not add that spread, and the
       skew limit of 0.7 ns is missed at ss. In run ``fulvetta_xbar_eco``
       the tap loads spread from 4.725 to 5.308 ns at ss, the skew over
       both levels is 0.657 ns (met), port registers lie within 0.291 ns,
       and flat timing meets hold out of the partitions by 0.118 ns at ff;
       the budgets still do not add the spread. In run
       ``fulvetta_xbar_eco2`` (ECO stage in the chain) the skew is 0.655 ns
       at ss, port registers lie within 0.270 ns, and hold out of the
       partitions meets by 0.117 ns at ff. The budgets were not changed;
       the spread is bounded instead by the clock tree (K1: every top
       register on a port path within 0.5 ns of the mean, judged by the
       sign-off's ``port_skew`` and the clock report), and flat timing,
       which times each register at its own arrival, shows what is left.
       With the H-tree of run ``fulvetta_xbar_r2a`` the top's port
       registers lie within 0.178 ns of their mean at ss and 0.064 ns at
       ff, the skew is 0.487 ns at ss and 0.223 ns at ff (``make
       clock-report``), and flat timing meets hold out of the partitions by
       0.127 ns and into them by 0.440 ns at ff. The clean ``make signoff``
       (run ``fulvetta_xbar_clean_db0cf1a``) gives port registers within 0.213 ns at ss and
       0.083 ns at ff, skew 0.516 ns at ss, and hold out of the partitions
       +0.127 ns and into them +0.440 ns at ff
     - Passed

These cases held. The request-buffer loop is 4 cycles (partition output
register, buffer, grant, ``xbar_grant``, agent input register), so 2 entries
pass 0.5 requests per cycle against the 0.25 needed, and 0.4 with one more
cycle. The source buffer passes exactly 1 beat per cycle over its 4-cycle loop,
with no margin, only if the agent spends a credit in the cycle after it reaches
the input register and the buffer forwards a beat in the cycle after it
arrives. One more register gives 0.8. The snoop queue needs 0.375 x 13 = 4.9
entries, and 8 entries cover a loop of 21 cycles. The response buffer covers a
target turnaround of up to 5 cycles. A target holds at most 28 tags plus the
reserved and candidate ones, and three grants in a row take three different
tags. Request credits are conserved through cancels, and the drop record never
needs more than the 4 lines of the core's write-back buffer. No wait cycle was
found among credits, pulls, snoop queues and the CAM, because Dirty beats win
the lane within one round and a line enters a source buffer only after its
destination was free with 4 credits. A release skew of one cycle between a
partition and the center is absorbed, with no margin, by the register on each
side of the edge. After ``presetn`` a four-phase handshake recovers, because the
``clk`` side drops its acknowledge within about 4 ``clk`` cycles, before the
register block can sample it after its own release. A toggle handshake would
not. A poisoned beat with no further error is uncorrectable for any data, and
the 4.0 ns tree limit and the core-side split of 6.625, 7.125 and 0.5 ns follow
from the stated figures.

Review of the clock reference
-----------------------------

The first routed top showed that the two levels' port budgets did not count
from one time. The plan was changed so that one clock reference serves both
levels, and the change was reviewed in the same way, by working concrete
cases through it. Items K1 to K4 are the faults found. The derived 4.0 ns
tree limit at the target registers is withdrawn (S4): the target registers
sit beside the ``clk`` pin, and the limit followed from target outputs timed
from the pin, while every budget now counts from the reference arrival that
the integration notes publish. Those registers are held instead by the bound
on every top register on a port path (K1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - With the 4.0 ns limit withdrawn, a target register at 5.9 ns is
       1.4 ns off a 4.5 ns mean against the 0.5 ns bound, and hold on the
       target inputs misses by about 1.6 ns at ss.
     - High
     - The registers of the south corridor, the target ports' port
       registers among them, get a tap of their own, fed from the trunk's
       hub and balanced with the other taps. Every top register on a port
       path must lie within 0.5 ns of the mean at every corner.
     - Sign-off ``clocks`` (port skew), ``make clock-report``
       (``port_register_offset_ns``), hold on ``tgt*`` inputs in sign-off
       and flat timing. Run ``fulvetta_xbar_release``, with every register
       leaf over 150 um split at the tree stage: the furthest port register
       is 0.345 ns off the mean at ss in sign-off (``port_skew`` passes) and
       0.362 ns in the clock report (0.115 ns at ff). No ``tgt*`` input
       misses hold in sign-off or flat timing (run ``fulvetta_xbar_closure``
       had 1.155 ns). Run ``fulvetta_xbar_clean_db0cf1a``: the furthest
       port register is 0.213 ns off the mean at ss and 0.083 ns at ff
       (clock report), ``port_skew`` passes in sign-off, and no ``tgt*``
       input misses hold
     - Passed
   * - K2
     - The partition's 5.5 ns and the top's 5.0 ns core budgets count from
       3.96 ns and 4.5 ns. Core-output hold comes to about -0.27 ns at ss,
       which the partition's sign-off does not see.
     - High
     - The tree puts the mean of the top's registers on the partitions'
       register arrival, within 50 ps at ss and at ff.
     - ``make clock-report`` (``level_offset_ns`` at both corners), flat
       timing of core-port paths at ss and ff. Run
       ``fulvetta_xbar_closure``: the top's register mean was 0.253 ns after
       the partitions' at ss and 0.113 ns at ff, because the top's leaves
       grew on their routes. The tree stage now aims the top 0.20 ns ahead;
       in run ``fulvetta_xbar_release`` the top's mean is 0.173 ns before
       the partitions' at ss (4.604 against 4.777 ns) and 0.033 ns before at
       ff, so the aim overshoots at ss (the leaf split left little growth).
       With an aim of 0.05 ns, run ``fulvetta_xbar_eco`` puts the top's
       mean 0.055 ns after the partitions' at ss (4.964 against 4.910 ns)
       and 0.048 ns after at ff: the ss figure misses the 50 ps by 5 ps.
       Hold on the core ports meets in sign-off and flat timing (out of the
       partitions +0.118 ns at ff in that run). The ECO stage of run
       ``fulvetta_xbar_eco2`` leaves the H-tree as built and moves the means
       by 1 ps (0.054 ns at ss, 4.963 against 4.910 ns; 0.047 ns at ff).
       A straight line through the release run (aim 0.20 ns) and run
       ``fulvetta_xbar_eco`` (aim 0.05 ns) puts an aim of about 0.086 ns at
       about 0 ns at ss and 0.03 ns at ff. The tree stage now aims 0.10 ns
       ahead (168edbc), the aim that puts both corners near 0.02 ns on that
       line; run ``fulvetta_xbar_tree2`` was built with it to GDS, and its
       clock report was not run (its sign-off did not finish). Run
       ``fulvetta_xbar_gfix4`` (e325a52, the same aim, rebuilt from an empty
       build folder): ``make clock-report`` puts the top's mean 0.018 ns
       after the partitions' at ss (5.050 against 5.032 ns) and 0.035 ns
       after at ff (1.904 against 1.869 ns), both within 50 ps, and passes;
       hold meets at ff in its sign-off (+0.058 ns), and ``make
       flat-timing`` of that run meets hold on the core ports (into the
       partitions +0.440 ns, out of them +0.127 ns at ff); it fails only on
       the sign-off's setup miss at ss (-0.007 ns). Run ``fulvetta_xbar_clean_db0cf1a`` (the clean
       ``make signoff``): the top's mean is 0.019 ns after the partitions'
       at ss (5.047 against 5.028 ns) and 0.036 ns after at ff (1.904
       against 1.868 ns), and the clock report and flat timing pass
     - Passed
   * - K3
     - Flat timing took the mean again over both levels (about 4.14 ns), so
       its port-path hold differed from the top's sign-off by 0.36 ns.
     - Medium
     - Flat timing counts the budgets from the reference pins that the
       top's sign-off chose, read from its effective constraints.
     - ``make flat-timing``. Run ``fulvetta_xbar_release``: flat timing
       gives the same worst setup as the top's sign-off at ss (-0.240 ns)
       and the same worst hold at ff (+0.016 ns), from the sign-off's
       reference pins. Run ``fulvetta_xbar_clean_db0cf1a``: flat timing and the top's
       sign-off give the same worst setup at ss (+0.053 ns) and hold at ff
       (+0.060 ns)
     - Passed
   * - K4
     - Minimum delays of 0 ns leave the chip's tree no tolerance, and the
       arrival of ``pclk`` was not published.
     - Medium
     - Every minimum input and output delay at both levels is -0.1 ns, and
       the integration notes publish the reference arrival of ``clk`` and
       ``pclk`` at ss, tt and ff with a window of 0.1 ns either side.
     - Top sign-off and flat timing at ss and ff. Run
       ``fulvetta_xbar_release``: every path meets hold with the -0.1 ns
       minimum delays at each corner (+0.016 ns at ff), and the integration
       notes give the reference arrival of both clocks from that run. Run ``fulvetta_xbar_clean_db0cf1a``: every path meets hold at
       each corner (+0.060 ns at ff), and the integration notes now give
       the reference arrival of both clocks from that run
     - Passed

Review of the configuration copy repair
---------------------------------------

The RTL was changed after freeze to repair the configuration copy, and the
changed plan (the reset tables, the crossings of the configuration copy, the
status clear copy and the snapshot, and the port document's reset rules) was
reviewed from the requirements and that plan alone, by working cases edge by
edge with both resets asserted at any phase. D1 to D3 are the faults that led
to the change, D4 to D11 came from the review of the changed plan, and D12 from
reading the changed RTL. D13 is the fault that led to a second change
(215909d), after which neither ``rst_n`` nor the copy's reset holds the status
snapshot or the status clear copy, and D14 to D17 came from the review of the
plan as changed for it, which again started from the requirements and the
changed plan alone. "Passed" means that the named bench runs passed under
``signoff run --only design,bench`` on RTL commit 215909d with the bench of
8862db1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - ``ERR_INJECT`` is written with 0x5, and ``rst_n`` falls 0 to about
       13 ns after the write completes. The copy's ``clk`` end was reset by
       ``presetn``, so the pending copy landed after the release and armed
       the injection again. The next read of target 0 lost its tag entry and
       was never answered.
     - High
     - Both ends of the configuration copy are in the ``rst_n`` domain
       (``u_reset_sync_copy`` on ``pclk``), and the register block drops an
       arm that it holds while it sees the reset.
     - ``test=reset_clk``: 18 phases from 0 to 80 ns after the write, both
       targets. On the RTL before the repair 6 phases failed (0, 3 and 8 ns)
     - Passed
   * - D2
     - ``presetn`` falls in the ``clk`` cycle in which a copy lands. It
       cleared the handshake flops that give ``copy_land``, the load enable
       of about 90 ``rst_n``-domain flops, so some took the new copy and some
       kept the old. A second case pulsed ``copy_land`` and armed an applied
       injection again.
     - High
     - ``presetn`` reaches the copy only through ``u_launch_sync``. The held
       words are written one edge before the launch, so a ``presetn`` edge
       that mixes them clears the launch first.
     - Crossings check of the top's sign-off, with reasons that give this
       structure. Zero-delay simulation cannot show the case
     - Open: the top has not been signed off on the repaired design
   * - D3
     - ``rst_n`` falls 80 to 170 ns after ``presetn`` rises, at the edge
       where the first snapshot is taken. The snapshot could hold
       ``cfg_valid`` 1 with window bits already cleared, and the register
       block loaded and later sent that mix.
     - High
     - The ``clk`` copy resets only its valid and arm bits (C11).
     - As D2
     - Open: as D2
   * - D4
     - A short ``rst_n`` pulse while an arm waits behind a pending copy. If
       the ``pclk`` end left reset four edges after ``rst_n`` rose and the
       launch took one more stage than the plan stated, the arm could be
       sent before the register block saw the reset and launched after the
       end left it.
     - High
     - The plan gives the stages of a copy edge by edge, and
       ``u_reset_sync_copy_release`` holds the ``pclk`` end for six edges
       after ``rst_n`` rises, two more than the last launch that can carry
       an arm.
     - ``test=reset_clk``: the grant of a read sent after ``rst_n`` comes no
       earlier than the six-edge hold allows, at eight phases, and ``rst_n``
       pulses of 26 and 33 ns after an arm drop it. A zero-delay bench cannot
       show a synchronizer that settles a cycle late
     - Passed, but for the late-settling synchronizer
   * - D5
     - After ``rst_n`` the register block sent its configuration only when a
       snapshot showed the copy invalid. A send in the cycles before it saw
       the reset was dropped, and the copy landed about 19 ``pclk`` cycles
       after the rise, against the 16 that the port document gives.
     - Medium
     - The register block clears ``CONFIG_STATUS`` bit 0 when it sees the
       reset and sends its configuration as soon as it sees the copy's
       ``pclk`` end leave reset (15.25 cycles at most, 2 more after a write
       at the third to fifth edge after the rise, D14).
     - ``test=reset_clk``: a read sent in the first cycle after ``rst_n`` is
       granted at most 15.22 ``pclk`` cycles after the rise, at eight phases
     - Passed
   * - D6
     - The port document said that a status clear takes effect through the
       next configuration copy, which ``rst_n`` drops, so a clear would be
       lost and the bit would read 1 again.
     - Medium
     - The port document names the status clear copy, whose ends are both in
       the ``presetn`` domain, and says that ``rst_n`` alone does not affect
       it.
     - ``test=reset_clk``: an ``ERR_STATUS`` clear written 0 to 40 ns before
       ``rst_n`` stays clear
     - Passed
   * - D7
     - An uncorrectable error sets ``ERR_STATUS`` bit 1, software writes 0x2,
       and a second uncorrectable error arrives before the clear lands. The
       clear removes it, and ``irq_fatal`` is not raised for it. The design
       before the repair behaved the same.
     - Medium
     - None in this change. The port document states that the clear lands
       at most 13 ``pclk`` cycles after the write and clears what the
       ``clk`` domain recorded in that time.
     - Document
     - Open
   * - D8
     - With one more launch stage than the RTL has, 5 busy cycles would end
       one edge before the request shows in ``u_copy_pending_sync``.
     - Low
     - The specification gives the stage chain, in which the count is exact.
     - Specification, bench
     - Fixed
   * - D9
     - ``rst_n`` falls just after the first snapshot after ``presetn``. The
       register block loads the old configuration and sends it, not the
       reset values that the "Both" row promised.
     - Low
     - The row states that outcome.
     - Document
     - Fixed
   * - D10
     - The plan left open the reset domains of ``u_launch_sync`` and
       ``u_copy_pending_sync``, the input of ``u_copy_reset_sync``, whether
       sends are held during the reset, and what ``CONFIG_STATUS`` bit 1
       shows.
     - Low
     - The specification and the port document state each of them. The
       longest APB wait of the reload after ``presetn`` is still not given.
     - Document
     - Fixed but for the reload wait
   * - D11
     - Outside the handshakes, the error events of the ordering point and the
       agents come from ``rst_n``-domain flops straight into the error status,
       which ``presetn`` resets. An ``rst_n`` edge close to a ``clk`` edge can
       change an event input at that edge, and a counter can take a mixed
       sum. This was found by reading the crossings for this change.
     - Low
     - None in this change, which repairs the handshakes only.
     - None
     - Open
   * - D12
     - Software releases ``presetn`` and configures the block over APB while
       it holds ``rst_n`` low. In 6109307 the copy's reset counted as busy for
       the snapshots too, so no snapshot could apply, the reload after
       ``presetn`` never ended and no APB access completed until ``rst_n``
       rose. This was found by reading the changed RTL after the review.
     - High
     - The copy's reset no longer holds the snapshots (8b1f8b0), nor the
       sends (D13).
     - ``test=reset_clk``: ``presetn`` released while ``rst_n`` stays low for
       more than 200 ``pclk`` cycles, every APB access completes (the reload's
       in 5 cycles), and the written window is in use after the release. With
       the ``config_sync.sv`` of 6109307 the first access never completes
     - Passed
   * - D13
     - While the copy's ``pclk`` end was in reset, ``copy_ready`` held every
       send and the pending send held every snapshot. Status recorded just
       before ``rst_n`` read back only after the reset, and a status clear
       written during ``rst_n`` landed after the release and erased the
       events recorded since.
     - High
     - The copy's reset holds no send. A send during the reset launches the
       status clear copy, and ``u_launch_sync`` drops the configuration
       launch. The register block sends its configuration when
       ``u_copy_reset_sync`` falls, and an invalid snapshot starts no send
       while it is high (215909d).
     - ``test=reset_clk``: ``rst_n`` 1 to 12 ``clk`` cycles after four
       corrected beats, the reads during the reset equal those after it
       (the final count read at most 8.87 ``pclk`` cycles after the fall),
       and a clear written 20 ``pclk`` cycles into a 100-cycle ``rst_n``
       leaves the four corrected beats after the release counted. On the
       RTL of 8b1f8b0, 7 of the 12 trials and the clear fail
     - Passed
   * - D14
     - A send at the fourth or fifth ``pclk`` edge after ``rst_n`` rises is
       dropped, and its busy cycles delay the configuration send after the
       reset. Writes completing up to 10 cycles before the rise can queue
       such a send. The copy then lands up to 17.25 cycles after the rise,
       against the 16 that the port document gave. A send at the sixth or
       seventh edge is taken, and the send after the reset then copies the
       same configuration again.
     - Medium
     - None in the RTL. The specification derives the delay, and the port
       document gives 18 cycles for writes in that window.
     - ``test=reset_clk``: a ``SLOT_TABLE`` write, or a status clear pair,
       6 to 445 ns before the rise. The pair 41 to 57 ns before it delays
       the grant of a read sent at the release to 693.45 ns (17.34
       ``pclk`` cycles with the request path), against 615.95 ns on
       8b1f8b0 and a check of 16.25 cycles plus the request path. A late
       first synchronizer is not simulated
     - Passed
   * - D15
     - A snapshot that overlaps a copy toward ``clk`` is discarded, so an
       event recorded just before an APB write, or before the configuration
       copy after ``rst_n``, reaches the register block up to 21 edges
       later, and closely spaced writes hold every snapshot. The port
       document gave 16 cycles without a condition. The design before this
       change behaved the same.
     - Medium
     - None in this change. The specification derives the bound from the
       stages, and the port document gives 22 cycles around a copy.
     - Derived from the stage chain, not measured
     - Open
   * - D16
     - A snapshot taken just before ``rst_n`` falls arrives after the
       register block has seen the reset. If it were applied, it would set
       ``CONFIG_STATUS`` bit 0 while the ``clk`` copy is invalid, and
       software could arm an injection that is then dropped.
     - Low
     - The clear of bit 0 has priority while ``u_copy_reset_sync`` is high,
       and a snapshot only clears the arm bit that software reads. The
       specification now says so.
     - Document
     - Fixed
   * - D17
     - The plan left open how long ``CONFIG_STATUS`` lags the fall of
       ``rst_n``, the reset value of ``u_copy_reset_sync`` under
       ``presetn``, whether the send after the reset carries an arm written
       after it, and at which point of the first snapshot after ``presetn``
       the "Both" row counts the fall of ``rst_n``.
     - Low
     - The port document gives 5 ``pclk`` edges for the lag, and the
       specification the reset value 0, the arm written after the
       synchronizer falls, and the snapshot's capture on the ``clk`` side.
     - Document
     - Fixed

These cases held. ``presetn`` at the send edge mixes the held words, but the
launch flop stays in reset through the next edge, so nothing is launched.
``rst_n`` at the ``clk`` edge that loads a copy can mix the copy's fields, but
it clears the valid bit, and a snapshot at that edge takes the values from
before it. The arm is a one-time field, and the bit 0 that the reload after
``presetn`` reads back is never sent again. A copy that left the register
block before ``presetn`` lands, and the first snapshot after the release is
discarded because the copy shows as pending, so the next one reads it back.
``presetn`` with a clear in flight resets both ends of the clear copy, whose
request synchronizer flushes while ``u_reset_sync_status`` still holds.

For the second change these cases held. A status clear written at any point of
``rst_n`` is sent within 10 edges and lands at most 12.25 ``pclk`` cycles after
the write, and a dropped send frees the next one sooner than a landed copy. A
send that the copy's ``pclk`` end takes after the reset carries no arm written
while ``u_copy_reset_sync`` was high. ``presetn`` asserted while ``rst_n`` is
held and released while the end is in reset raises ``u_copy_reset_sync``
before the reload's first snapshot can arrive, so that invalid snapshot starts
no send. ``rst_n`` asserted again just after the end leaves reset drops the
send of that moment, and the next release starts another.
