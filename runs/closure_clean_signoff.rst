Both levels from one make signoff
=================================

This record gives the ``make signoff`` run from an empty build folder that
the sign-off of both levels and release 1.0 rest on: runs
``port_agent_clean_db0cf1a`` and ``fulvetta_xbar_clean_db0cf1a``.

The run
-------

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
--------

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
--------------------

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

* The sign-off verdicts come from runs on the build folder of this
  ``make signoff``, not from the sign-off steps inside it, which stopped in
  LVS for the reason above. A ``make signoff`` at f2a16b6 or later, from an
  empty build folder, was not run.
* The H-tree is still 29% on met1 to met3 after the detailed route (run
  record *Top H-tree: layers of the routed tree*).
