Both levels from one make signoff
=================================

This record gives two ``make signoff`` runs from an empty build folder. The
sign-off of both levels and release 1.0 rest on the second, at the release
commit 240ee69: runs ``port_agent_clean_240ee69`` and
``fulvetta_xbar_clean_240ee69``, in which both levels' own sign-off steps
gave SIGNOFF PASS. The first, at db0cf1a (runs ``port_agent_clean_db0cf1a``
and ``fulvetta_xbar_clean_db0cf1a``), built the same databases, but its
sign-off steps stopped in LVS.

The run at 240ee69
------------------

A fresh clone of 240ee69 (tag ``v1.0``), with no ``build`` folder, ran
``make signoff`` once, from 00:12 to 06:11 (6.0 h), with HOME unset, alone
on the machine but for the record and release sign-off runs named below.
Every stage ran at its pinned thread count. Since db0cf1a only the Makefile
changed (f2a16b6: a home folder for magic when HOME is unset), so every
stage's input equals that of the first run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - First run (db0cf1a)
   * - Partition, synthesis to views
     - 1,622
     - 1,721
   * - Top placement
     - 428
     - 540
   * - Top global route
     - 806
     - 1,080
   * - Top detailed route
     - 4,076
     - 3,911
   * - ECO
     - 6,218
     - 7,497
   * - Second repair round
     - 4,800
     - 6,382
   * - Third repair round
     - 780
     - 899
   * - Top sign-off (inside ``make signoff``)
     - about 1,420
     - about 1,620

Every stage log of both levels equals the first run's line for line, but
for times, memory and the build folder's path (compared from global
placement to the final stage at the top). The pictures that ``make
signoff`` redrew are byte for byte those committed; the GDS files differ
by checksum, as in the first run.

Sign-off inside ``make signoff``, with HOME unset:

* ``port_agent``: ``SIGNOFF PASS port_agent: 28 passed; not applicable:
  lock, frozen, macros, rebuilt, levels, faults``, LVS among the passes;
* ``fulvetta_xbar``: ``SIGNOFF PASS fulvetta_xbar: 30 passed; not
  applicable: lock, frozen, rebuilt, faults``, with LVS (11 of 11 items) and
  DRC (3 of 3, 1,405 s) passing. Lock reads N/A in a clone, which has no
  locked files beside it.

The main figures are those of the first run and of ``runs/signoff.csv``:
setup +0.052696 ns at ss, hold +0.060117 ns at ff, 171.41 mW, cell area
6.4677e+05 um2 and wire 3.9398e+06 um at the top, as the figures line
prints them; setup +1.2607 ns, hold +0.098862 ns, 17.521 mW at the
partition.

``signoff run --record`` on the results, from the working checkout with
``build`` linked to this run's build folder and HOME set, each into its own
folder, beside the run:

* ``port_agent``: SIGNOFF PASS, 28 passed (lock passes; record N/A, the
  figures written); ``--release``: SIGNOFF PASS, 29 passed;
* ``fulvetta_xbar``: SIGNOFF PASS, 30 passed (lock passes; record N/A, the
  figures written), beside the top's sign-off inside ``make signoff``;
  ``--release`` after the run: ``SIGNOFF PASS fulvetta_xbar: 31 passed;
  not applicable: frozen, rebuilt, faults``, its record check passing.

Both record runs left ``runs/signoff.csv`` unchanged, since the figures
equal those there.

``make -k checks`` and ``make views`` inside this run passed, with the
figures of the first run::

    scan_shift_sim: PASS: 4 chains, 4006 flops
    scan_shift_sim: PASS: 20 chains, 24402 flops
    flat_timing: func slow: setup WNS 0.053 TNS 0.000 ns, hold WNS 0.365 TNS 0.000 ns
    flat_timing: func fast: hold into_partition worst slack 0.440 ns
    flat_timing: func fast: hold out_of_partition worst slack 0.127 ns
    flat_timing: PASS: setup and hold met flat in every mode and corner
    check_targets: PASS: 7 targets
    clock_report: slow: tap_spread_ns 0.032 against 0.100: ok
    clock_report: slow: skew_ns 0.516 against 0.700: ok
    clock_report: slow: insertion_ns 5.272 against 6.000: ok
    clock_report: slow: port_register_offset_ns 0.213 against 0.500: ok
    clock_report: slow: level_offset_ns 0.019 against 0.050: ok
    clock_report: fast: level_offset_ns 0.036 against 0.050: ok
    views: all 24 views present

and the four-state simulation passed at both levels. ``make signoff``
ended with exit status 0.

The first run, at db0cf1a
-------------------------

A fresh clone of db0cf1a, with a new and empty ``build`` folder, ran
``make signoff`` once, from 16:46 to 23:46 (7.0 h), with HOME unset, as
CI runs. Every stage ran at its pinned thread count (4, and 8 in the detailed
route and the three repair stages). The partition's sign-off ran beside the
top's stages, and the hand-off views beside the top's sign-off (db0cf1a).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Earlier run
   * - Partition, synthesis to views
     - 1,721
     - 1,658 (clean run at fc0a967)
   * - Top global route
     - 1,080
     - 836 (clean run at fc0a967)
   * - Top detailed route
     - 3,911
     - 3,947 (clean run at fc0a967)
   * - ECO
     - 7,497
     - 5,300 (clean run at fc0a967)
   * - Second repair round
     - 6,382
     - 5,888 (resumed at eeea608)
   * - Third repair round
     - 899
     - 858 (``fulvetta_xbar_r3b``)

Global route ran beside both of the partition's sign-off runs below and took
a quarter longer. The ECO stage ran beside scratch runs at 4 threads (*Top
H-tree: routing the tree alone and holding it*) and a CI run, and took 41%
longer; those runs were stopped at 20:43. The second round ran alone and
took 8% longer than at eeea608, for no cause that was found. The logs of the
detailed route, the ECO stage and the second round are those of the clean
run at fc0a967 line for line, but for times and memory, and the third
round's log is that of run ``fulvetta_xbar_r3b`` line for line.

Sign-off
~~~~~~~~

Both sign-off runs inside ``make signoff`` failed in LVS alone, where magic
stopped at its start::

    ERROR lvs          3 of 4 items passed, 183 s
            error run: magic exited with -11: Switching to BOX tool.; see build/signoff/port_agent/lvs/extract.log

Magic crashes when HOME is unset (the same segmentation fault on an empty
script, and none with HOME set). Every other check of both levels passed
there. ``make signoff`` now gives magic an empty home folder under
``build/`` when HOME is unset (f2a16b6), which is the only change to the
Makefile since db0cf1a; no stage's input changed.

Each level's sign-off was then run again on the same build folder with HOME
set, from the working checkout (whose design, constraints and flow are
those of db0cf1a): the partition's with ``--record`` and with
``--release``, both beside the top's stages, and the top's with
``--release`` beside the top's own sign-off in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Inside ``make signoff``
     - ``signoff run --record``
     - ``signoff run --release``
   * - ``port_agent``
     - 27 passed, LVS failed (magic)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``fulvetta_xbar``
     - 29 passed, LVS failed (magic)
     - not run
     - SIGNOFF PASS, 31 passed

The release run's record check compares the main figures with
``runs/signoff.csv``, which run ``fulvetta_xbar_r3c`` wrote, and the
partition's ``--record`` run left that file unchanged. The lock check read
the locked files from the working checkout (it reads N/A in a clone).

The top's release run read::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS fulvetta_xbar: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - ``fulvetta_xbar_r3b``
     - ``fulvetta_xbar_clean_db0cf1a``
   * - Setup at ss
     - +0.052696 ns
     - +0.052696 ns
   * - Hold at ff
     - +0.060117 ns
     - +0.060117 ns
   * - Power (workload, tt)
     - 171.41 mW
     - 171.41 mW
   * - Cell area
     - 646,767 um2
     - 646,767 um2
   * - Wire
     - 3,939,781 um
     - 3,939,781 um


Own checks and views
~~~~~~~~~~~~~~~~~~~~

``make -k checks`` inside the same ``make signoff`` passed every check,
with the figures of run ``fulvetta_xbar_r3b``::

    scan_shift_sim: PASS: 4 chains, 4006 flops
    scan_shift_sim: PASS: 20 chains, 24402 flops
    four_state_sim: PASS: fulvetta_xbar
    flat_timing: func slow: setup WNS 0.053 TNS 0.000 ns, hold WNS 0.365 TNS 0.000 ns
    flat_timing: func fast: hold into_partition worst slack 0.440 ns
    flat_timing: func fast: hold out_of_partition worst slack 0.127 ns
    flat_timing: PASS: setup and hold met flat in every mode and corner
    check_targets: PASS: 7 targets
    clock_report: slow: skew_ns 0.516 against 0.700: ok
    clock_report: slow: level_offset_ns 0.019 against 0.050: ok
    clock_report: fast: level_offset_ns 0.036 against 0.050: ok

``make views`` wrote all 24 views. ``make signoff`` ended with its error
line and exit status 2, on the two sign-off steps alone. The pictures that
it redrew (routed top, clock tree, placement density) and the partition's
routed picture, drawn from this build, are byte for byte those committed.

What is not done
----------------

* In the first run the sign-off verdicts came from runs on its build
  folder, not from the sign-off steps inside it, which stopped in LVS for
  the reason above. The run at 240ee69 gave them inside ``make signoff``.
* The H-tree is still 29% on met1 to met3 after the detailed route (run
  record *Top H-tree: layers of the routed tree*).
