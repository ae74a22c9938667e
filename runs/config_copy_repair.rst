Configuration copy repair
=========================

The configuration copy from ``pclk`` to ``clk`` had its ``clk`` end (the
request synchronizer and ``copy_seen``) reset by ``presetn``, while the flops
that it loads are reset by ``rst_n``. An ``ERR_INJECT`` arm written just before
``rst_n`` therefore landed after the release and armed the injection again,
and the next read of that target lost its tag entry and was never answered. A
``presetn`` edge in the cycle of ``copy_land`` could load part of a copy, and
``rst_n`` at the edge of a snapshot could hand the register block
``cfg_valid`` 1 with part of the window already cleared.

Each of the three handshakes now has both ends in one reset domain (*Fulvetta-XBAR
specification*, section "Configuration and status crossings"): the
configuration copy in the ``rst_n`` domain, with its ``pclk`` end held for six
``pclk`` edges after ``rst_n`` rises, and the status clear copy and the
snapshot in the ``presetn`` domain. The RTL changes are a47105a and 6109307,
and the design review of the changed plan is D1 to D11 in
``doc/design_review.rst``.

Bench
-----

Every figure below is from ``signoff run signoff/fulvetta_xbar.toml --only
design,bench`` (twelve runs, 16 of 16 items), on the RTL of 8b1f8b0 with the
bench of bfe1861.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - RTL of ce5e681
     - RTL of 8b1f8b0
   * - ``ERR_INJECT`` 0x5 or 0x7, ``rst_n`` 3 ``clk`` cycles long, 0 to
       80 ns after the write (``reset_clk``, 18 phases)
     - 6 phases fail (0, 3 and 8 ns): the arm survives and the read is
       never answered
     - all pass, each read answered in 36 cycles
   * - The same with pulses of 26 and 33 ns, and with the arm behind a copy
       (``reset_clk``, 44 cases)
     - not run
     - all pass
   * - Grant of a read sent in the first cycle after ``rst_n``
       (``reset_clk``, 8 phases)
     - not measured
     - 558.75 to 608.75 ns after the rise, at most 15.22 ``pclk`` cycles,
       and 62.5 ns after the lower bound that the copy's stages give
   * - ``ERR_STATUS`` clear 0 to 40 ns before ``rst_n`` (``reset_clk``)
     - not run
     - the bit stays clear at all 4 phases
   * - ``WIN_MATCH`` write, ``presetn`` 1 to 400 ns later (``reset_apb``)
     - not run
     - the old match at 1 and 40 ns and the new one from 80 ns, never another
   * - ``presetn`` released while ``rst_n`` stays low for over 200 ``pclk``
       cycles, the block configured over APB, then ``rst_n`` released
       (``reset_clk``)
     - not run (with the ``config_sync.sv`` of 6109307 the first access
       never completes)
     - the reload's access waits 5 cycles, every later one none; bit 0 of
       ``CONFIG_STATUS`` reads 1 24.5 ``pclk`` cycles after the release and
       the written window is in use; an arm written during the hold is
       dropped
   * - Sustained read throughput, snoop and return latency
     - 1,996 beats per 1000 cycles, 8, 8
     - 1,996, 8, 8

The top's mutants on the repaired RTL are 29 of 30 and 18 of 20 in control
(run ``fulvetta_xbar_mutants_copy_c``), and its bench covers 100% of the lines
and 99.03% of the branches; ``runs/mutants.rst`` gives the survivors. The
four-state simulation of the RTL passes with 30 of 30 control outputs known by
the fourth cycle. ``make ci`` passed 12 of 12 steps on a clean clone of 94a536a.

The partition's sign-off runs the top's bench on the partition's netlists from
random start states. Inside run ``fulvetta_xbar_copy_a`` it failed gate
simulation in ``reset_apb`` from one seed: the sweep that finds the first
error beat counted after ``presetn`` left one cycle undecided, because the core
model holds each WriteBack a random 0 to 10 cycles and the beat offsets of that
seed skipped it. The design's boundary was the expected one. The sweep now aims
up to 16 further trials at an undecided cycle (94a536a); 300 of 300 seeds then
pass on both partition netlists, against 291 of 297 before.

Layout
------

The RTL change rebuilds the top from synthesis. The partition's RTL did not
change, and its layout repeats that of release 1.0.

Run ``fulvetta_xbar_copy_a`` (``make signoff`` in a clone of 0c639fa, empty
build folder) stopped at the global route's gate, which stops a run whose
setup at ss is below -0.60 ns::

    after global route, slow: setup -1.094 ns, hold 0.378 ns
    after global route, fast: setup 4.052 ns, hold 0.069 ns
    Error: global_route.tcl, 343 timing too far off for detailed routing (setup -1.094 ns, hold 0.069 ns)

Every failing path ran from ``u_ordering_point/busy[224]`` to another bit of
the busy vector through 31 ``clkbuf_1`` in a row, ``wire30059`` to
``wire29318``, on a two-pin net of about 40 um behind an ``a2111oi_4``. That
gate's output slew at ss is 0.44 ns with one small load (ss Liberty, 0.1 ns
input slew, 7 fF), over the 0.35 ns that ``repair_design`` aims for with its
30% margin, so no buffer at the driver could mend it and the repair put
another each time. The top held 2,150 wire buffers, in chains of up to 31, 23,
14 and 10, all behind ``a2111oi_4``, ``o41ai_4``, ``nor4_4`` and
``a311oi_4``.

Two fixes were tried on copies of that run's build, from the stage that each
changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Fix
     - Setup at ss, hold at ff after global route
     - Antenna nets
     - Longest wire-buffer chain
   * - ``fulvetta_xbar_copy_a``
     - none
     - -1.094 ns, +0.069 ns
     - 0
     - 31
   * - ``fulvetta_xbar_copy_c``
     - the repairs at global route held off the nets of those gates
     - -0.380 ns, +0.066 ns
     - 1
     - not counted
   * - ``fulvetta_xbar_copy_b``
     - synthesis and the repairs leave out the families whose largest size
       exceeds 0.35 ns in that measure (3ed50dd)
     - -0.371 ns, +0.067 ns
     - 0
     - 4

The second keeps the gates out of every stage at once, where the first would
need the same hold in both ECO stages, whose ``repair_design`` aims at 0.4 ns.
With it the synthesized top has 37,216 cells against 37,462, placement ends at
+0.54 ns and the tree's repair at +0.167 ns of setup at ss, and the worst path
after global route runs from ``cfg_slot_table`` to the ordering point's snoop
address, the path class that limited release 1.0.

Run ``fulvetta_xbar_copy_b`` carried on with ``make signoff`` in a clone of
3ed50dd on the build of ``fulvetta_xbar_copy_a``, whose partition stamps were
rewritten for the clone's path so that the partition was not rebuilt. Inside
it the partition's sign-off gave ``SIGNOFF PASS port_agent: 28 passed``, with
the figures of release 1.0 but for power (17.492 mW against 17.521 mW, from the
new bench's activity). Its detailed route ended with 0 violations and 5
antenna nets for the ECO stage in 5,473 s, and the ECO stage's timing of the
routed wires before repair read::

    corner slow: setup -0.465 ns (TNS -7.110 ns), hold 0.303 ns (TNS 0.000 ns)
    corner fast: setup 4.022 ns (TNS 0.000 ns), hold 0.027 ns (TNS 0.000 ns)

The run was stopped in the ECO stage, because the RTL changed again (design
review D12): with the copy's reset counted as busy for the snapshots, the
reload after ``presetn`` could not end while ``rst_n`` was held, so no APB
access completed. 8b1f8b0 holds only the sends. Run ``fulvetta_xbar_copy_d``
is the ``make signoff`` of 8b1f8b0 in the same clone, from synthesis.

Run ``fulvetta_xbar_copy_d`` (8b1f8b0) repeated the synthesis without the
slow gates (37,214 cells) and reached::

    after the tree and repair, slow: setup 0.157 ns, hold 0.417 ns
    after global route, slow: setup -0.359 ns, hold 0.354 ns
    after global route, fast: setup 4.051 ns, hold 0.068 ns

with 1 antenna net left for the detailed route, which started at 16:53 and
reached 0 violations at about 17:50. The run was stopped in the detailed
route's antenna rounds, before its routed database was written, and the RTL
then changed again (next section).

Status path through rst_n
-------------------------

In 8b1f8b0 the copy's reset held every send (``copy_ready``), and
``send_pending`` stayed high through the reset, so the register block applied
no snapshot and sent no status clear while ``rst_n`` held the copy's ``pclk``
end. Status recorded just before ``rst_n`` read back only after it, and a
clear written during ``rst_n`` landed after the release and erased the events
recorded since. 215909d lets the copy's reset hold no send: a send during the
reset launches the status clear copy, ``u_launch_sync`` drops the
configuration launch, and the register block raises ``send_pending`` when
``u_copy_reset_sync`` falls (``copy_reset_seen``) instead of while it is high.
The review of the changed plan is D13 to D17 in the design review.

The bench of 8862db1 adds three tasks to ``reset_clk``. Each figure below is
from ``signoff run signoff/fulvetta_xbar.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 8b1f8b0
     - RTL of 215909d
   * - Four corrected beats, ``rst_n`` 1 to 12 ``clk`` cycles after the
       last, reads 24 ``pclk`` cycles into the reset and 60 after it
       (``status_during_reset``)
     - 7 of 12 trials fail, for example at 2 cycles: ``CORR_COUNT`` 0
       during the reset and 3 after it, ``ERR_STATUS`` 0x0 and 0x1
     - all agree (count 2 at 1 cycle, 3 at 2, 4 from 3 on); the final
       count read at most 8.87 ``pclk`` cycles after the fall
   * - Clear 20 ``pclk`` cycles into a 100-cycle ``rst_n``, four corrected
       beats after the release (``clear_during_reset``)
     - ``CORR_COUNT`` 0 and ``ERR_STATUS`` 0x0
     - 4 and 0x1
   * - ``SLOT_TABLE`` write, or a status clear pair, 6 to 445 ns before the
       rise, grant of a read sent at the release
       (``copy_after_late_writes``)
     - latest grant 615.95 ns
     - single write 612.95 ns; the pair 41 to 57 ns before the rise
       693.45 ns (17.34 ``pclk`` cycles with the 8-cycle request path),
       within the check of 16.25 cycles plus that path
   * - Bench items (runs ``status_old_1`` and ``status_new_1``)
     - 15 of 16, ``reset_clk`` fails
     - 16 of 16

The pair's delay is design review D14: its second send falls at the fourth or
fifth ``pclk`` edge after the rise, the copy's ``pclk`` end drops it, and its
busy cycles hold the configuration send from edge 10 to edge 12. The port
document gives 18 ``pclk`` cycles for writes in that window. Each new check
that the old RTL passes was seen to fail on a scratch copy of the bench with
a tightened bound, with the error status reset by ``rst_n``, or without the
immediate clear of ``CORR_COUNT``.

With the bench of 8862db1 the top's mutants are 29 of 30 and 18 of 20 in
control (run ``fulvetta_xbar_mutants_copy_e``), with the survivors of 8b1f8b0:
the arm mask at ``config_sync.sv:119``, which masks only the cycle in which
``copy_reset`` rises and so only a launch that the copy's ``pclk`` end drops,
and the two at ``ordering_point.sv:414``. Line and branch coverage stay at 100%
and 99.03%. The partition's sign-off with this bench on the partition build of
these runs (``port_agent_8862``) passes 28 checks, with 30 of 30 and 20 of 20
mutants and 17.49995 mW.

Run ``fulvetta_xbar_copy_e`` is the ``make signoff`` of 215909d in the clone
of run ``fulvetta_xbar_copy_b``, from synthesis, on the same partition build.
Its partition sign-off inside ``make signoff`` passed 28 checks (run
``port_agent_copy_e``), and the top reached::

    placement: worst slack max 0.51
    after the tree and repair, slow: setup 0.100 ns, hold 0.429 ns
    after global route, slow: setup -0.380 ns, hold 0.415 ns
    after global route, fast: setup 3.982 ns, hold 0.056 ns

with 4 antenna nets left for the detailed route (placement 501 s, global
route 887 s). The detailed route ended with 0 violations and 3 antenna nets
for the ECO stage in 4,460 s, and the ECO stage's timing of the routed wires
before repair read::

    routed, before repair, slow: setup -0.244 ns, hold 0.279 ns
    routed, before repair, fast: setup 3.995 ns, hold 0.009 ns

The ECO stage split 111 long nets by 114 buffers, resized 365 cells, added 226
cells in all and took the wires off 1,311 nets around them. Its incremental route started at
22,796 violations and fell slowly, mostly met1 shorts: 11,868, 10,369, 7,794,
6,496, 5,705, 5,113, 4,826, 4,544, 4,238, then 2,960, 1,216 and 1,193 after
the 12th iteration, 14 after the 30th and 11 from the 31st to the 38th,
where it stood about five hours into the stage, at 8 threads but with the processor time barely above the
elapsed time in the later iterations (15:27 against 13:48 in the 8th), since
the violations lie in few regions. The ECO stage of release 1.0's clean run
took 6,218 s in all.

The ECO's changes before its route were written in a scratch session (a copy of
``eco.tcl`` cut before the route, on this run's routed database and SPEF), and
a scratch detailed route of them repeated the stage's counts, 11,868 and 10,369
after two iterations. In that second iteration's report 8,799 of the 10,369
violations lie in the 400 x 400 um at x = 1,000 to 1,400 um and y = 600 to
1,000 um, south of the die's center in the data crossbar, and 6,454 are met1
shorts. That box holds 46 of the new ``buf_8`` split buffers, 1,039 of the
2,170 nets without wires, and 78,699 um2 of cells (49% of its area). The nets
that meet most violations are the crossbar's repair nets
(``u_data_crossbar/net22320`` and its neighbours). The split buffers that the
ECO puts halfway to far loads of the crossbar's lanes land in the most crowded
part of the die, and every net that they cut has to be routed again there.
Neither scratch session counts for the run. The run was stopped at that
point by the end of a session, before the ECO stage wrote its database.

ECO slew margin
---------------

The ECO's changes were repeated in scratch sessions on this run's routed
database and SPEF, with one setting changed at a time: a copy of ``eco.tcl``
cut before its route, then two iterations of a detailed route at 4 threads,
each with its report. The square is x = 1,100 to 1,300 um, y = 700 to 900 um.

.. list-table::
   :header-rows: 1

   * - Split from (ns at ss)
     - Slew margin of ``repair_design``
     - Nets split
     - Slew violations read by ``repair_design``
     - Cells resized, buffers added by it
     - Nets routed again
     - Violations after iterations 0 and 1
     - In the square after iteration 1
   * - 0.45 (the stage)
     - 20%
     - 111
     - 487
     - 338, 57
     - 1,311
     - 22,796, 11,868
     - 7,828
   * - no split
     - 20%
     - 0
     - 534
     - 353, 65
     - 1,184
     - 15,451, 5,970
     - 3,416
   * - 0.50
     - 20%
     - 39
     - 515
     - 350, 62
     - 1,235
     - 20,202 (stopped)
     - not reached
   * - 0.50
     - 10%
     - 39
     - 92
     - 56, 4
     - 380
     - 5,432, 2,263
     - 1,590
   * - 0.45
     - 10%
     - 111
     - 29
     - 22, 0
     - 432
     - 7,128, 2,844 (the stage of run ``fulvetta_xbar_copy_f``)
     - not written

Without the split, ``repair_design`` buffered the same long nets itself, and
the route began almost as far off; the split buffers were not the cause. At
20% the repair takes up every net between 0.40 and 0.45 ns at ss, most of
them in the data crossbar, and each net that it resizes or buffers has its
wires taken off and routed again in the crowded square. At 10% its limit is
0.45 ns, where the split begins, so the two no longer overlap. Every net that
the repair judges has extracted wires, and the second round (``eco2.tcl``)
judges the nets that the ECO made on their own extracted wires, so it takes
the same margin (ec87b9e); with 20% it would take up the nets that the ECO
left on purpose.

Run ``fulvetta_xbar_copy_f`` is the ``make signoff`` of ec87b9e in the same
clone, which started again from the ECO stage on the routed database of run
``fulvetta_xbar_copy_e``. Its ECO stage (5,230 s) split the same 111 nets by
114 buffers, resized 22 cells for slew, and routed 432 nets around 222 cells:
7,128, 2,844, 2,511 and 1,382 violations after the first four iterations, 0
after the 21st, then three antenna rounds (27 nets, then 7, then 2) to 0
violations and 0 antenna nets, and 0 conflicts with the H-tree's wires. Its
extracted wires read::

    ECO routed, before the second round, slow: setup 0.090 ns, hold 0.348 ns
    ECO routed, before the second round, fast: setup 3.999 ns, hold 0.043 ns

The second round (8,548 s) split 23 clock leaves and 20 long nets (24
buffers), resized 3 cells and added 2 buffers for 8 slew violations, and
routed 119 nets around 55 cells: 6,751 violations after the first iteration,
0 after the 19th, then two antenna rounds (11 nets, then 4) to 0 violations,
0 antenna nets, 0 open nets and 0 conflicts with the H-tree's wires. The
third round read on those wires::

    second round routed, before the third, slow: setup 0.090 ns, hold 0.351 ns
    second round routed, before the third, fast: setup 4.011 ns, hold 0.051 ns

It found 12 nets with a pin above 0.45 ns at ss, sized up 2 drivers, put 15
repeaters on 9 nets (one of them the H-tree's ``htree_branch_east``, and two
``buf_8`` in or beside the crowded square of the crossbar), and read +0.001
ns of setup at ss with the repeaters' nets on placement estimates. Its route
of 32 nets around 17 cells began at 5,337 violations and fell slowly: 3,216,
2,943, 2,469, 2,123, 2,095, 2,038, 1,712 and 1,601 after the 8th iteration,
about five minutes each, with the processor time close to the elapsed time,
then faster: 487 after the 10th, 27 after the 13th and 0 after the 21st. The
stage was in its antenna rounds when the run stopped, before the stage wrote
its database.
The release's third round routed 15 nets in a stage of 780 s. A scratch
session (``eco3.tcl`` cut before its route on this run's second-round
database, then two iterations with a report each) repeated the counts, 5,337
and 3,216, and in the second report 2,219 of the 3,216 violations lie in x =
1,150 to 1,250 um, y = 750 to 850 um (2,329 of all are on met1), on the
crossbar's repair nets (``u_data_crossbar/net22320``, ``net21698``, ``net22354``) and on
``u_data_crossbar/net19854``, whose new repeater stands at (1,259.9, 797.6)
um. It is the same spot as in the ECO stage's route: a route that takes a
net apart there is slow whatever the stage. The cause is likely the
placement of the crossbar's center, which the repair stages, with every
other cell locked, do not change; the next section gives the crowding
measured there.

Clean run of c48682c
--------------------

Run ``fulvetta_xbar_copy_f`` stopped in its third round's antenna rounds, and
its build folder, with the databases of both copy runs, is no longer on the
machine. Runs ``port_agent_clean_c48682c`` and ``fulvetta_xbar_clean_c48682c``
are one ``make signoff`` in a clean clone of c48682c, with an empty build
folder. The stage inputs of c48682c are those of ec87b9e, and up to the
detailed route those of 215909d.

The partition was rebuilt from synthesis (18,686 cells) to its views in about
1,840 s, detailed route 1,319 s. Its sign-off inside the ``make signoff``
gave::

    SIGNOFF PASS port_agent: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

at +1.2607 ns of setup at ss, +0.0989 ns of hold at ff and 17.5 mW, the
figures of release 1.0 but for power (the lock check reads N/A in a clone).

The top printed, stage by stage, the figures of runs ``fulvetta_xbar_copy_e``
and ``_copy_f``::

    after the tree and repair, slow: setup 0.100 ns, hold 0.429 ns
    after global route, slow: setup -0.380 ns, hold 0.415 ns
    after global route, fast: setup 3.982 ns, hold 0.056 ns
    routed, before repair, slow: setup -0.244 ns, hold 0.279 ns
    routed, before repair, fast: setup 3.995 ns, hold 0.009 ns
    ECO routed, before the second round, slow: setup 0.090 ns, hold 0.348 ns
    ECO routed, before the second round, fast: setup 3.999 ns, hold 0.043 ns

Placement took 521 s, global route 942 s (4 antenna nets left), the
detailed route 5,054 s (0 violations, 3 antenna nets) and the ECO stage
5,647 s. The ECO's route went through the same counts as that of run
``fulvetta_xbar_copy_f`` (7,128, 2,844, 2,511 and 1,382 after the first four
iterations, 0 after the 21st), then three antenna rounds (51, 10 and 2
antenna violations found) to 0 violations, 0 antenna nets and 0 conflicts
with the H-tree's wires.
The second round, which began at 18:05, split the same 23 clock leaves and 20
long nets (24 buffers) and routed 119 nets around 55 cells, with the counts of
run ``fulvetta_xbar_copy_f``: 6,751, 3,348, 2,955 and 2,351 violations after
the first four iterations and 0 after the 19th, at about 19:20. It was in its
first antenna round (22 antenna violations found) at 19:25. The run stopped
in those antenna rounds, before the round wrote its database, and its build
folder is no longer on the machine. The third round, fill, the top's sign-off, the hand-off views and
the project's own checks had not run. On the stage times of this run and of
run ``fulvetta_xbar_copy_f``, the whole ``make signoff`` of the repaired top
takes about eight hours, against 6.0 for release 1.0; the repair rounds'
routes through the crowded spot below make the difference.

The crowded spot of the repair rounds' routes was measured on this run's
global route database in a scratch session outside the repository (cell
area and pins per 50 um bin from the database, and nets per bin and layer
from the global route guides). The bins of x = 1,150 to 1,250 um, y = 750 to
850 um hold 0.50 to 0.56 of their area in cells, not the most of the die
(up to 0.78 elsewhere), but 480 to 573 pins per 1,000 um2 against a median
of 309 over the bins that are more than a fifth full, and 350 to 391 nets
per bin on met1, 139 to 149 on met3 and 59 to 65 on met4 against the die's
99th percentiles of 374, 129 and 59. The square is short of tracks on every
layer at once: the crossbar's small cells with many pins, and the lanes
that cross it above them. A net that a repair round takes apart there is
routed again through both.

Clean run of 29978a2
--------------------

Runs ``port_agent_clean_29978a2`` and ``fulvetta_xbar_clean_29978a2`` are
one ``make signoff`` in a clean clone of 29978a2, the head of the main
branch, with an empty build folder and HOME set to a folder of its own. It
began at 00:26:30. Since c48682c only the bench, the bench's fault script,
CI, the specification's text, the README and the records changed, so every
stage input of both levels equals that of run
``fulvetta_xbar_clean_c48682c``. The partition's sign-off ran the new bench
(with the Dirty-lane trials of the ``latency`` run) on its final netlist.

The partition was rebuilt from synthesis (18,686 cells) to its views in
3,141 s (detailed route 2,248 s), and its sign-off inside the ``make
signoff`` gave::

    SIGNOFF PASS port_agent: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

with bench 15 of 15, gate simulation 24 of 24, LVS 9 of 9 and DRC 3 of 3
items, at +1.2607 ns of setup at ss, +0.098862 ns of hold at ff and 17.5
mW, the figures of run ``port_agent_clean_c48682c``.

The top printed, stage by stage, the figures of run
``fulvetta_xbar_clean_c48682c``::

    after the tree and repair, slow: setup 0.100 ns, hold 0.429 ns
    after the tree and repair, fast: setup 3.981 ns, hold 0.085 ns
    after global route, slow: setup -0.380 ns, hold 0.415 ns
    after global route, fast: setup 3.982 ns, hold 0.056 ns
    routed, before repair, slow: setup -0.244 ns, hold 0.279 ns
    routed, before repair, fast: setup 3.995 ns, hold 0.009 ns

with 4 antenna nets left after global route and 3 after the detailed
route, which ended with 0 violations. The ECO stage split the same long
nets, placed 3 diodes and rerouted 432 nets around 222 cells. Its route
went through the counts of the earlier run (7,128, 2,844, 2,511 and 1,382
after the first four iterations) to 0 after the 21st iteration, and its
first antenna round found 51 antenna violations, as before, and its route
reached 0 violations. The second antenna round found 10, as before, and
its route stood at 80 violations after its 4th iteration at 06:12.

Every stage took about 1.5 times as long as in run
``fulvetta_xbar_clean_c48682c``, on a machine whose processor reads 2.0
GHz:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run (s)
     - ``_clean_c48682c`` (s)
   * - Partition, synthesis to views
     - 3,141
     - about 1,840
   * - Partition detailed route
     - 2,248
     - 1,319
   * - Top placement
     - 778
     - 521
   * - Top global route
     - 1,566
     - 942
   * - Top detailed route
     - 7,512
     - 5,054
   * - ECO
     - over 7,200, not finished
     - 5,647

The run was last read at 06:12, about 7,200 s into the ECO stage, and was
stopped soon after by the end of the session, in that second antenna
round, before the stage wrote its database.
At that pace the three repair rounds, fill, the top's sign-off, the views
and the checks take about seven hours, more than one session. The build
folder of this run keeps every database up to the detailed route
(``5_2_route.odb``), and a second ``make signoff`` in the same clone starts
again at the ECO stage, since no earlier stamp changes. Nothing of this run
counts as a sign-off of the top until that ``make signoff`` has ended.

Not done
--------

* The top has not been signed off on the RTL of 215909d. Run
  ``fulvetta_xbar_clean_c48682c`` stopped in the antenna rounds of its
  second repair round, and its build folder is no longer on the machine.
  Run ``fulvetta_xbar_clean_29978a2`` stopped in the ECO stage, the first of
  the three repair rounds. The three repair rounds, fill, the top's
  sign-off, the views and the project's own checks have not run on the
  repaired RTL.
* The ECO's slow route in the crossbar was met by the repair's slew margin
  alone. Keeping the split buffers out of that square was not tried; the
  scratch session without the split shows that they were not the main cause.
  Nothing was changed for the crowded spot at x = 1,150 to 1,250 um, y =
  750 to 850 um itself: the third round's route meets it again, and
  neither a placement density or padding limit there nor keeping the
  third round's repeaters out of it was tried.
* The crossings check was run on the global route database of
  ``fulvetta_xbar_copy_b`` with a scratch copy of the sign-off configuration
  that named that database (7 of 7 items pass, the reset pins listed as
  "other" in ``shift``), and gate simulation (24 of 24) on the synthesized and
  globally routed netlists of that run in the same way. The crossings check
  passed 7 of 7 again in the same way on the routed database of
  ``fulvetta_xbar_copy_e`` (RTL of 215909d). None of these counts until the
  top's own sign-off runs them on the final layout.
* D2, D3 and C11 in the design review stay open until then. D4 rests on the
  stage count in the specification for a synchronizer that settles a cycle
  late, which no zero-delay bench can show.
* The bench's APB driver changes its inputs on the ``pclk`` edge itself, so
  in simulation every access it makes shows one wait state; the ``reset_clk``
  check of APB accesses while ``rst_n`` is held drives its own accesses 5 ns
  after the edge. The older checks were left as they are.
