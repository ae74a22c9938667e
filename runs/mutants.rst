Mutant survivors and coverage of the bench
==========================================

The port agent is tested where it stands, by the top's bench in
``tb/tb_fulvetta_xbar.sv``, so both levels judge the same twelve runs. The
mutants level draws its mutants from each level's own RTL. A survivor is
answered by a run that tells the mutant apart from the design at the top's
pins, and every new check below follows *Fulvetta-XBAR ports and registers*
and *Fulvetta-XBAR specification*, not the RTL.

Runs
----

Each level was run with its own output folder, on 4 cores:

.. code-block:: sh

   signoff run signoff/port_agent.toml --only design,bench,coverage,mutants -j 4 --out build/verif/pa_mut
   signoff run signoff/fulvetta_xbar.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verif/top_mut

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Run (``runs.csv``)
     - Commit
     - Level
     - Result
   * - ``port_agent_mutants_a``
     - 797bf31
     - ``port_agent``
     - Coverage and mutants pass, 4 survivors, 4 min 25 s
   * - ``fulvetta_xbar_mutants_a``
     - 797bf31
     - ``fulvetta_xbar``
     - Coverage and mutants pass, 4 survivors, 9 min 43 s
   * - ``port_agent_mutants_b``
     - 69b5855
     - ``port_agent``
     - Coverage and mutants pass, 1 survivor, 3 min 23 s
   * - ``fulvetta_xbar_mutants_b``
     - 69b5855
     - ``fulvetta_xbar``
     - Coverage and mutants pass, 3 survivors, 9 min 4 s
   * - ``port_agent_mutants_c``
     - 45fced3
     - ``port_agent``
     - ``SIGNOFF FAIL``, run ``test=wb_order`` fails, so coverage and
       mutants are not judged, 2 min 41 s. A run of the same bench before
       its commit (``port_agent_mutants_c0``) gave the same result
   * - ``port_agent_mutants_d``
     - 45fced3
     - ``port_agent``
     - ``SIGNOFF ERROR`` at once, with a trial list of open items in
       ``tb/pending`` beside ``signoff/pending``. Sign-off keeps one list,
       and the trial file was removed
   * - ``fulvetta_xbar_mutants_c``
     - 45fced3
     - ``fulvetta_xbar``
     - As ``port_agent_mutants_c``, 3 min 30 s

Commit 69b5855 holds the new tests. Commit 45fced3 adds the chained
WriteBack case, which fails on the RTL (see `Listed miss`_). While that run
fails, neither level can judge coverage or mutants, so the figures of 69b5855
are the last ones measured.

Caught mutants
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - 797bf31
     - 69b5855
     - Bar
   * - ``port_agent``
     - All (30)
     - 28 (1 proved equivalent)
     - 30 (1 proved equivalent)
     - 26
   * - ``port_agent``
     - Control (20)
     - 18
     - 19
     - 14
   * - ``fulvetta_xbar``
     - All (30)
     - 29
     - 30
     - 26
   * - ``fulvetta_xbar``
     - Control (20)
     - 17
     - 17
     - 14

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 34 34 24

   * - Level
     - Place and change
     - 797bf31
     - 69b5855
   * - Agent
     - ``agent_drop_record.sv:42``, record compare stuck at 0
     - Survived
     - Caught by ``test=drop``
   * - Agent
     - ``agent_secded_check.sv:47``, correction of check bit 0 in the
       outbound lane's checker stuck at 0
     - Survived
     - Caught by ``test=errors``
   * - Agent
     - ``agent_request_queue.sv:84``, load condition of the ID part of the
       request register inverted
     - Survived
     - Survived, reaches no pin of the top
   * - Agent
     - ``agent_write_buffer.sv:149``, allocation term of the oldest-line
       choice stuck at 0
     - Survived
     - Caught by ``test=wb_order``
   * - Top
     - ``ordering_point.sv:239``, grant-register compare of the pre-compare
       inverted (CAM entry of port 1, slot 6)
     - Survived
     - Caught by ``test=random``
   * - Top
     - ``ordering_point.sv:414``, ``move[0]`` stuck at 0 as the load of
       ``wait_id``
     - Survived
     - Survived, reaches no pin
   * - Top
     - ``ordering_point.sv:414``, ``move[2]`` stuck at 1 as the load of
       ``wait_id``
     - Survived
     - Survived, reaches no pin
   * - Top
     - ``reset_sync.sv:22``, ``test_mode`` stuck at 1 in the synchronizer of
       ``status_rst_n``
     - Survived
     - Survived, no check from the specification sees it

The partition's survivors at 797bf31 are the four named in its route record.
Each catch was also seen before the sign-off runs, on a mutant bench built
from the mutants level's own netlist with the working bench and run with
``+signoff_mutant``.

New tests
---------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus and check
     - Mutant
   * - every run
     - A target model fails when it takes a request for a line while another
       request for that line is still outstanding at it. The ordering point
       grants no request for a line while another granted one is
       outstanding, and a request is outstanding at the target from its
       request to its last response beat
     - Makes the race below visible
   * - ``random``
     - Every port owns a line and evicts it, alone or behind an earlier
       WriteBack in the other write-data slot, with its beats held. The beats
       are released, and another core reads the line 0 to 14 cycles later at
       a target latency of 16. In each of the 8 cases 4 of the 15 reads are
       granted ahead of the WriteBack and the rest after it, so the sweep
       straddles the grant. The run fails if a case does not straddle it
     - ``ordering_point.sv:239``, which lets the read be granted while the
       WriteBack of port 1's slot 6 is outstanding
   * - ``drop``
     - Four SnoopUnique answers fill the drop record, and the WriteBacks then
       arrive in reversed and in pairwise swapped order, so each record entry
       meets both write-data slots. A WriteBack that writes memory after its
       line was taken fails the target model's write check
     - ``agent_drop_record.sv:42`` (entry 2 against WriteBack slot 1)
   * - ``wb_order``
     - Each core sends one or two WriteBacks whole, then takes a WriteBack
       whose beats are held until its next WriteBack has been taken, so two
       WriteBacks collect at once with the older one in either slot
     - ``agent_write_buffer.sv:149``
   * - ``errors``
     - ``CORR_COUNT`` must equal the single errors injected, 12 after the
       first part and 864 after the sweeps. A corrected beat leaves the agent
       with its check byte regenerated, so the requester finds a corrected
       Dirty beat clean and does not count it again
     - ``agent_secded_check.sv:47``, where the requester counts a beat with
       check bit 0 flipped a second time
   * - ``wb_order``
     - Six WriteBacks of one core in a chain, each taken while the one before
       it still waits for its beats (commit 45fced3)
     - Fails on the RTL

The core model can hold its write-data beats for a number of whole lines
(``wdat_lines_allowed``), which *Fulvetta-XBAR ports and registers* allows,
since gaps between beats may be of any length.

Listed miss
-----------

The chained case fails on the RTL at every level and stays in the bench:

.. code-block:: text

   [3261] wb_order: core 0 holds each WriteBack's beats until its next WriteBack is taken, six in a chain
   BENCH FAIL target 0 wrote line 00015db with data that is not the latest value (cycle 3424)

``agent_write_buffer`` keeps ``oldest`` to choose which collecting slot the
next beat fills, and sets it only when a slot opens while neither slot
collects (line 149). Core 0's WriteBacks go through these steps:

.. list-table::
   :header-rows: 1

   * - Line
     - Slot
     - ``oldest``
     - Beats
   * - 15d8
     - 5, taken with no slot collecting
     - 5
     - sent at once
   * - 15d9
     - 6, taken with no slot collecting
     - 6
     - held
   * - 15da
     - 5, taken while 15d9 collects
     - 6
     - held, after 15d9's beats fill slot 6
   * - 15db
     - 6, taken while 15da collects
     - 6, though slot 5 is older
     - 15da's beats fill slot 6

WriteBack 15db therefore leaves with 15da's data, and target 0 writes it. The
pointer must name the slot that still collects when the other one opens. The
RTL was not changed here. Until it is, ``test=wb_order`` fails at both levels,
coverage and mutants cannot be judged, and ``signoff/pending`` lists none of
these checks, so both levels report ``SIGNOFF FAIL``. Gate simulation repeats
the same run and was not run here.

Survivors that reach no pin
---------------------------

``agent_request_queue.sv:84`` and ``ordering_point.sv:414``
   The request ID travels from ``xbar_req_id`` through the ordering point into
   bits 36:29 of the tag entry and nowhere else. The tag table computes the
   entry's check byte from the same bits that it stores, so any ID decodes
   clean, and ``ERR_INJECT`` flips bits 0 and 1, whose syndrome does not depend
   on the ID. ``core<i>_rsp_id`` comes from the agent's own copy of the ID, and
   ``TAG_ERROR`` records only the tag and target. A wrong ID therefore reaches
   no pin of the top. The partition's mutant does reach the partition's
   ``xbar_req_id`` pin, but only a bench of ``port_agent`` alone, listed as an
   ``[[extra_bench]]`` of ``signoff/port_agent.toml``, could look at it,
   because the top's bench may not reach inside ``dut``.

``reset_sync.sv:22`` (``u_reset_sync_status``)
   With ``test_mode`` taken as high, ``status_rst_n`` follows ``presetn`` and
   releases at its rise instead of two ``clk`` edges later. The ``clk`` sides
   of the configuration copy and the status snapshot are then out of reset
   earlier, but the ``pclk`` side, released by its own synchronizer two
   ``pclk`` edges after the rise, starts no handshake before either release.
   What remains is that error events reaching ``error_status`` in those two
   cycles are counted rather than lost. The specification states neither the cycle in
   which the status synchronizer releases nor the latency from a pin to the
   counters, so no check written from it can tell the two apart.

Coverage and bench figures
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 797bf31
     - 69b5855
     - Required
   * - ``port_agent`` lines
     - 100% (491 of 491)
     - 100% (491 of 491)
     - 90%
   * - ``port_agent`` branches
     - 98.96% (191 of 193)
     - 98.96% (191 of 193)
     - 90%
   * - ``fulvetta_xbar`` lines
     - 100% (1,316 of 1,316)
     - 100% (1,316 of 1,316)
     - 90%
   * - ``fulvetta_xbar`` branches
     - 98.81% (498 of 504)
     - 98.81% (498 of 504)
     - 90%
   * - Sustained beats per 1,000 cycles
     - 1,996
     - 1,996
     - 1,995 or more
   * - Snoop latency, cycles
     - 8
     - 8
     - 10 or less
   * - Return latency, cycles
     - 8
     - 8
     - 10 or less
   * - ``rtl_simulation_s`` (``port_agent``, ``fulvetta_xbar``)
     - 2.5, 1.9
     - 3.0, 2.6
     - under 40

The three bench figures are the same at 45fced3.

Coverage in CI
--------------

``scripts/ci.sh`` runs coverage as its own step after the bench step:

.. code-block:: sh

   signoff run signoff/fulvetta_xbar.toml --only lock,design,bench,coverage -j 4 --out build/ci/coverage

The step's command took 109 s at 45fced3 (run ``fulvetta_xbar_ci_coverage``,
with ``--out build/verif/ci_coverage``) and fails on ``test=wb_order``. CI now
closes with a summary of every step, its result and its time. A copy of the step
with that summary (run ``fulvetta_xbar_ci_step``, ``--out build/verif/ci_try``)
printed ``ci:   coverage FAILED after 117 s``. CI as a whole was not run here.

Last survivors after the write-data buffer fix
----------------------------------------------

With the write-data buffer fixed (8ac9410), both levels passed coverage and
mutants again and left four survivors: ``agent_request_queue.sv:84`` at the
agent, and ``ordering_point.sv:414`` twice and ``reset_sync.sv:22`` at the
top. This round adds three checks to the top's bench, a bench of the port
agent alone, and one statement each on resets in *Fulvetta-XBAR ports and
registers* (section "Resets"). The RTL was not changed.

Runs
^^^^

Each level was run with its own output folder, on 4 cores:

.. code-block:: sh

   signoff run signoff/port_agent.toml --only design,bench,coverage,mutants -j 4 --out build/verif/final_pa_mut
   signoff run signoff/fulvetta_xbar.toml --only lock,design,bench,coverage,mutants -j 4 --out build/verif/final_top_mut

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 50

   * - Run (``runs.csv``)
     - Commit
     - Output
     - Result
   * - ``port_agent_mutants_e``
     - 3b59fda
     - ``fix_pa_mut``
     - Coverage and mutants pass, 1 survivor, 3 min 46 s
   * - ``fulvetta_xbar_mutants_d``
     - 3b59fda
     - ``fix_top_mut``
     - Coverage and mutants pass, 3 survivors, 4 min 34 s
   * - ``port_agent_mutants_f``
     - 06dce32
     - ``tm_pa_mut``
     - Coverage and mutants pass, 1 survivor, 5 min 54 s
   * - ``fulvetta_xbar_mutants_e``
     - 06dce32
     - ``tm_top_mut``
     - Coverage and mutants pass, 3 survivors, 11 min 58 s
   * - ``port_agent_mutants_g``
     - 44ea86b
     - ``final_pa_mut``
     - Coverage and mutants pass, 1 survivor, 3 min 31 s
   * - ``fulvetta_xbar_mutants_f``
     - 44ea86b
     - ``final_top_mut``
     - Coverage and mutants pass, 2 survivors, 9 min 12 s

Commit 06dce32 holds the ``scan_en`` and ``test_mode`` monitor and the
test-mode release of ``reset_clk``, and 44ea86b adds the counting sweep of
``reset_apb``. Both levels drew the same mutants in every run. The times of
the two runs at 3b59fda are taken from their reports.

.. list-table:: Caught mutants
   :header-rows: 1

   * - Level
     - Draw
     - 3b59fda
     - 44ea86b
     - Bar
   * - ``port_agent``
     - All (30)
     - 30 (1 proved equivalent)
     - 30 (1 proved equivalent)
     - 26
   * - ``port_agent``
     - Control (20)
     - 19
     - 19
     - 14
   * - ``fulvetta_xbar``
     - All (30)
     - 30
     - 30
     - 26
   * - ``fulvetta_xbar``
     - Control (20)
     - 17
     - 18
     - 14

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 40 26 26

   * - Level
     - Place and change
     - 3b59fda
     - 44ea86b
   * - Agent
     - ``agent_request_queue.sv:84``, ``send`` inverted as the load of
       ``xbar_req_id`` (mutant 98)
     - Survived
     - Survived in the sign-off run, caught by ``tb/tb_port_agent.sv``,
       which the sign-off does not run yet
   * - Top
     - ``ordering_point.sv:414``, ``move[0]`` stuck at 0 as the load of
       ``wait_id`` (mutant 94)
     - Survived
     - Survived, reaches no pin
   * - Top
     - ``ordering_point.sv:414``, ``move[2]`` stuck at 1 as the load of
       ``wait_id`` (mutant 105)
     - Survived
     - Survived, reaches no pin
   * - Top
     - ``reset_sync.sv:22``, ``test_mode`` stuck at 1 in
       ``u_reset_sync_status`` (mutant 103)
     - Survived
     - Caught by ``test=reset_apb``

Mutant 103 is the synchronizer that releases ``status_rst_n`` from
``presetn``, not a partition's synchronizer. Its change names
``u_port0.u_reset_sync.test_mode`` only because every ``test_mode`` input is
one net after flattening. The mutated netlist selects ``presetn`` in that
multiplexer, and the logic it names, ``u_config_sync.u_copy_request_sync.rst_n``,
is ``status_rst_n``. A bypassed ``rst_n`` synchronizer would already fail the
check that every ``clk``-domain output stays low for the 2 cycles after
``rst_n`` rises.

New checks
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Run
     - Stimulus and check
     - Mutant
   * - every run
     - ``scan_en`` and ``test_mode`` are driven by the bench, and a change of
       either to anything but 0 fails the run at once (``BENCH FAIL scan_en
       left 0 in a functional run``). The test-mode releases below are the
       only exceptions, for ``test_mode`` alone, which rises and falls only
       while a reset pin is low
     - None, it guards the flow's three-period timing of both pins
   * - ``reset_clk``
     - ``rst_n`` is released from idle at half a period, once with
       ``test_mode`` low and once high. Every ``core<i>_req_ready`` and each
       target's first response credit must come exactly 2 edges earlier in
       test mode (edge 2 against edge 4 on the RTL)
     - None drawn. It shows that test mode passes the ``rst_n``
       synchronizers
   * - ``reset_apb``
     - While ``presetn`` is low, core 0 evicts a line whose four ``wdat``
       beats each carry a single error, and ``presetn`` is released 0 to 23
       cycles after the eviction. ``CORR_COUNT`` then tells how many of the
       beats, whose transfer cycles are recorded at the pin, were counted.
       Each sweep of 24 trials must fix the first counted beat to one
       offset from the release, and with ``test_mode`` high it must be
       exactly 2 cycles earlier
     - 103, whose counters start at the release in both sweeps
   * - ``tb/tb_port_agent.sv``
     - The partition alone, with a core and a center modelled from
       *Port agent partition interface*. 2,000 random reads and WriteBacks
       (opcodes 0 to 3, random IDs). Every request on ``xbar_req`` must carry
       the ID of a request that the core sent and that has not left yet,
       with that request's opcode and line, a slot of the right kind that
       the center does not hold, all four beats in for a WriteBack, and a
       request credit. Write beats, retires, responses, snoop credits and
       the error pulses are checked as well
     - 98, whose ID register holds the previous entry's ID

The reset sweep needs no latency from a pin to the counters. The first
counted beat lies at -1 cycles from the release with ``test_mode`` low and at
-3 with it high on the RTL:

.. code-block:: text

   [7378] test_mode 0: the first counted beat lies -1 to -1 cycles from the release
   [12951] test_mode 1: the first counted beat lies -3 to -3 cycles from the release

Each new check was seen to fail once, on builds under ``build/verif`` that
were not committed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Result
   * - Bench copy that forces ``scan_en`` high for one ``clk`` cycle at
       20 us (``test=workload``)
     - ``BENCH FAIL scan_en left 0 in a functional run (cycle 1600)``
   * - Copy of ``reset_sync`` that ignores ``test_mode`` (``test=reset_clk``)
     - ``BENCH FAIL reset_clk: core 0 req_ready opened at edge 4 in test
       mode, not 2 edges before 4 (cycle 4164)``
   * - The same copy (``test=reset_apb``)
     - ``BENCH FAIL reset_apb: with test_mode high the first counted beat is
       at -1, not 2 cycles before -1 (cycle 12951)``
   * - Mutant 103 on the mutants level's netlist (``test=reset_apb``)
     - ``BENCH FAIL reset_apb: with test_mode high the first counted beat is
       at -3, not 2 cycles before -3 (cycle 12564)``. Mutants 94 and 105
       and the unmutated netlist pass
   * - Mutant 98 on the partition's mutant netlist
       (``tb/tb_port_agent.sv``, seeds 1 to 3)
     - ``BENCH FAIL the request with ID 157 left on xbar_req a second time
       (cycle 19)``, and for seed 3 ``xbar_req carries ID 0, which no
       outstanding request has``. The unmutated netlist and the RTL pass

Alone, the partition's bench catches 29 of the 50 mutants drawn at that level.

Survivors
^^^^^^^^^

The sign-off's rules for a bench (``signoff help function``, section
"design") say that it does not reach inside ``dut``. A monitor on
``tb_fulvetta_xbar.dut.u_port<p>.xbar_*`` and a read of the tag SRAM model's
array by hierarchical reference would both break that rule, so neither was
written.

``agent_request_queue.sv:84`` (mutant 98)
   The partition's own bench sees ``xbar_req_id`` at the partition's pins and
   catches it. The sign-off runs that bench only once it is listed as an
   ``[[extra_bench]]`` of ``signoff/port_agent.toml``, with ``top =
   "tb_port_agent"``, the files ``tb/tb_fulvetta_pkg.sv`` and
   ``tb/tb_port_agent.sv`` and the plusargs ``+seed=1`` to ``+seed=3``. That
   file was not changed here, so the partition's sign-off still lists the
   mutant as a survivor. An extra bench does not count at a release.

``ordering_point.sv:414`` (mutants 94 and 105)
   The specification defines the stored ID (bits 36:29 of the tag entry, the
   core's request ID from ``xbar_req_id``), so a definition is not what is
   missing. The field is written into the tag SRAMs and read back only into
   the entry check, whose check byte covers the same wrong ID, and no pin
   shows it. Neither the top's bench nor an extra bench of the top may look
   inside ``dut``, so these two stay as survivors within the bar.

Coverage and bench figures
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - 3b59fda
     - 44ea86b
     - Required
   * - ``port_agent`` lines
     - 100% (491 of 491)
     - 100% (491 of 491)
     - 90%
   * - ``port_agent`` branches
     - 98.97% (193 of 195)
     - 99.49% (194 of 195)
     - 90%
   * - ``fulvetta_xbar`` lines
     - 100% (1,316 of 1,316)
     - 100% (1,316 of 1,316)
     - 90%
   * - ``fulvetta_xbar`` branches
     - 98.81% (500 of 506)
     - 99.01% (501 of 506)
     - 90%
   * - Sustained beats per 1,000 cycles
     - 1,996
     - 1,996
     - 1,995 or more
   * - Snoop latency, cycles
     - 8
     - 8
     - 10 or less
   * - Return latency, cycles
     - 8
     - 8
     - 10 or less
   * - ``rtl_simulation_s`` (``port_agent``, ``fulvetta_xbar``)
     - 2.8, 3.0
     - 3.1, 2.2
     - under 40

The branch that the test-mode releases add is the ``test_mode`` arm of
``reset_sync.sv:22``.

Not run
^^^^^^^

Gate simulation was not run. It repeats every run on the netlists, so the
test-mode releases will also drive ``test_mode`` into the scan-inserted
netlist there. CI was not run. The partition's bench was run by hand with
Verilator, not by the sign-off, as described above.

The partition's own bench in the sign-off
-----------------------------------------

``signoff/port_agent.toml`` now lists ``tb/tb_port_agent.sv`` as an
``[[extra_bench]]`` with seeds 1 to 3, so the partition's sign-off runs it
beside the top's bench::

   signoff run signoff/port_agent.toml --only design,bench,coverage,mutants -j 4 --out build/verif/extra_pa_mut

.. list-table::
   :header-rows: 1

   * - Run (``runs.csv``)
     - Commit
     - Mutants, all
     - Mutants, control
     - Lines, branches
   * - ``port_agent_mutants_h``
     - 895720c
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 100%, 99.49%

``agent_request_queue.sv:84`` is caught there. The sign-off also reports the
figures of the top's bench alone, which are what bind at a release: 100% of
all mutants and 95% of the control mutants, with the same survivor. The two
``ordering_point.sv:414`` mutants at the top remain, as argued above.

The configuration copy repair
-----------------------------

The repair of the configuration copy (a47105a and 6109307) changed
``config_sync.sv``, ``apb_regs.sv`` and the top, and the bench gained the
``reset_clk`` and ``reset_apb`` checks of the new reset rules. The top was run
with its own output folders::

   signoff run signoff/fulvetta_xbar.toml --only lock,design,bench,mutants --out build/s_mut4
   signoff run signoff/fulvetta_xbar.toml --only lock,design,bench,coverage -j 4 --out build/s_cov

.. list-table::
   :header-rows: 1

   * - Run (``runs.csv``)
     - Commit
     - Mutants, all
     - Mutants, control
     - Lines, branches
   * - ``fulvetta_xbar_mutants_copy_a``
     - 6109307, bench of 0c639fa
     - 28 of 30
     - 18 of 20
     - not run
   * - ``fulvetta_xbar_mutants_copy_b``
     - 6109307, bench of f5530e4 (cherry-picked)
     - 29 of 30
     - 18 of 20
     - 100%, 99.03% (bench of 0c639fa)
   * - ``fulvetta_xbar_mutants_copy_e``
     - 215909d, bench of 8862db1
     - 29 of 30
     - 18 of 20
     - 100%, 99.03%

Two new survivors came from the repair in the first run.

* ``reset_sync.sv:22``, ``test_mode`` stuck at 1 in ``u_reset_sync_copy``.
  The copy's ``pclk`` end then leaves reset two ``pclk`` edges early. The
  ``reset_clk`` run now bounds the grant of a read sent after ``rst_n`` from
  below as well, from the stages that the specification gives, and catches
  it (the design's grants come 62.5 ns after that bound at all eight phases).
* ``config_sync.sv:119``, the mask ``!copy_reset`` on the arm in the held
  word stuck at 1, survives. A send that the mask acts on happens at the edge
  after ``u_copy_reset_sync`` shows the reset, and its launch reaches
  ``u_launch_sync`` at the fourth ``pclk`` edge after ``rst_n`` falls at the
  latest, while the copy's ``pclk`` end is held in reset for six edges after
  ``rst_n`` rises. So the arm that the mask drops is dropped by the reset as
  well, and no run at the pins can tell the mutant from the design. The mask
  is kept as a second guard on the arm. The ``ordering_point.sv:414``
  survivors are those argued above.

The partition's sign-off on the new bench left one survivor,
``agent_response_send.sv:59`` with ``ahead[18]`` (``ahead[2][4]``) stuck at 0:
after slot 3 is served with slots 2 and 4 ready, both are picked at once. The
random traffic that had reached that case before no longer did. The ``random``
run now ends with 30 trials a port in which a target holds read responses until
two of them become ready in the same cycle behind a response that has started,
and one round-robin order must explain every pair (run
``port_agent_mutants_copy_c``, 804c6b0): the partition's mutants are 30 of 30 and
20 of 20 again, and 29 of 30 and 19 of 20 by the top's bench alone. The top's
figures with that bench are 29 of 30 and 18 of 20, 100% of the lines and
99.03% of the branches (run ``fulvetta_xbar_mutants_copy_c``).

With 215909d the copy's reset no longer holds the sends, and the survivors
stay the same. The argument for ``config_sync.sv:119`` still holds, because
the register block clears its own arm in every cycle after one in which
``copy_reset`` is high, so the mask acts only in the cycle in which
``copy_reset`` rises, on a launch that the copy's ``pclk`` end drops.

Gate simulation of the top was not run for these changes; the top's sign-off
runs it.

Dirty data on the wrong lane
----------------------------

Of the one-line RTL faults found outside the mutants' draw, one passed every
run: ``rtl/ordering_point.sv`` line 494, ``snp_target[port] <=
grant_target;`` replaced by ``;``. The snoop then carries no target, and each
snooped port's Dirty data takes one fixed lane at the requester whatever the
target of its line. *Fulvetta-XBAR specification* ("Port agent", inbound
lanes) gives each port one inbound lane per target, which Dirty data of that
target's lines shares by round-robin.

With the fault the line still arrives whole in every run, so no data check
fails: when both lanes bring a beat of one slot in the same cycle, the return
buffer stores lane 0's, and with the fault that is always the Dirty beat. What changes is the lane that waits: a Dirty transfer of a line of
target 1 on lane 0 makes target 0's returns to that port wait, while target 1's
go on. No run had Dirty data of one target's line reach a port while the other
target streamed to the same port, and no run timed a target's returns there.

The ``latency`` run now ends with 8 trials, one for each snooped port and each
target of the Dirty line. Core *s* owns the line. The requester's four reads
of the other target are held in that target until core *s* takes its snoop
for the requester's read of the Dirty line, and are then returned as 16 beats.
The target model times each response credit against the beat that it returns
(credits come back in beat order). A trial fails if core *s* does not answer
Dirty, if the Dirty answer's beats at core *s*'s pins fall outside the
target's 16 beats, if the delays within the trial differ, or if they differ
from the first trial's. The check is written from the specification's lane
rule and the response buffer's credit loop ("Credit loops and tags"), not from
the RTL.

``make bench-faults`` (``scripts/bench_faults.py``) builds the bench with
Verilator on the RTL as it stands and once for each case of
``tests/cases/bench_faults.txt`` on a copy with that line changed, and CI runs
it. A case is caught only when its named run fails with its own message; a
build that stops, a pass, another failure or a time-out is a miss. ``make
bench-faults-fail`` gives the script a changed comment, which no run can see,
and must see it reported as a miss.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Result
   * - ``bench_faults_lane`` (``make bench-faults``, on the files of
       fa0c755 before that commit)
     - The ``latency`` run passes on the RTL: credit delay 5 cycles in all
       8 trials, the Dirty beats 2 to 5 cycles after the target's first
       beat. On the fault it fails in the second trial (Dirty line of target
       1 from core 0 to core 2): ``a return of target 0 to port 2 waited
       behind Dirty data of target 1's line (credit delay 5 to 9 cycles)``.
       2 min 41 s
   * - ``bench_faults_unseen`` (``make bench-faults-fail``)
     - The script reports the changed comment as a miss and exits with
       status 1, as it must. 2 min 20 s
   * - ``fulvetta_xbar_mutants_lane``
     - ``signoff run signoff/fulvetta_xbar.toml --only
       design,bench,coverage,mutants``: bench 16 of 16, lines 100%,
       branches 99.03%, mutants 29 of 30 and 18 of 20, with the same three
       survivors as before (``config_sync.sv:119`` and
       ``ordering_point.sv:414`` twice). The 12 runs take 6.8 s together
   * - ``port_agent_mutants_lane``
     - The same for ``port_agent``: bench 15 of 15, lines 100%, branches
       99.49%, mutants 30 of 30 and 20 of 20

Scratch Verilator builds outside the repository, with line 494 changed in
other ways, were also run. With the lane stuck at 1, or inverted, the
``latency`` run fails in its first trial on the data check (``data is not the
latest value``, the Dirty line of target 0 read by core 1): the target's beat
on lane 0 then wins over the Dirty beat on lane 1 when both reach one slot in
the same cycle. The fault above, run with ``+verilator+seed`` 1 to 5, failed
the same trial each time.

Not run: gate simulation of the new trials, which the top's sign-off runs on
the synthesized and final netlists.
