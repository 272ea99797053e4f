.. ===========================================================================
.. 16_make_signoff_1_4.rst : runs 34 to 36, one make signoff and release 1.4
.. ===========================================================================

==========================================================
Runs 34 to 36: One make signoff and the Release of 1.4
==========================================================

1. Invocation
=============

``make signoff SIGNOFF_FLAGS=--record`` was started at 07:05 on 2026-12-25,
in the first minute of a session, on a clean clone of commit e913ffe (the
release 1.4 layout inputs of commit 93b74ca with its records), with an
empty ``HOME`` and ``build/`` a fresh link to an empty folder. Nothing else
ran on the machine beside it. It follows the rule of the README: it
rebuilds every released layout, runs the own checks of each and
``make release-digests``, and runs the whole sign-off of the newest release
of each product, 1.4 for the 160 MHz block (run 34) and 1.2 for the 180 MHz
grade (run 35), one at a time at 16 cores each (``signoff/steps``). The
clone has no lock folder beside it, so the ``lock`` check of each whole run
was not applicable there; the release run of section 5 compares the lock.

The invocation ran to its end, the first ``make signoff`` over more than
one layout to do so (run 10 covered the 1.0 layout alone): every step passed, ``make`` ended with exit 0 at 13:40:45,
after 6 h 35 min (23,734 s), and ``runs/signoff.csv`` in the clone held the
new 1.4 row and the grade's row unchanged. The step runner's summary
follows.

::

    step               threads  status  start s  end s  duration s
    signoff-all-spare       16  pass          0   9734        9734
    signoff-all-grade       16  pass       9734  21554       11820
    release-digests          1  pass          0    130         130
    spare-own-checks         1  pass          0    530         530
    lp-own-checks            1  pass        130    632         502
    grade-own-checks         1  pass        530   1016         486
    eco-own-checks           1  pass        632   1066         435
    own-checks               1  pass       1016   1297         281

    wall time          21554 s
    8 passed, 0 failed

2. Layouts Rebuilt
==================

The builds took 36 min 21 s (07:05:11 to 07:41:32), at most 5.3 GB of
memory. ``make release-digests`` then found every released layout equal to
the sums recorded at its release in ``signoff/release_digests.txt`` (GDS
with the dates of its library and structure records cleared by
``scripts/gds_digest.py``), as given in the following table.

=========== ========================== ========== ========== ==========
Release     Folder                     DEF md5    Netlist    GDS digest
=========== ========================== ========== ========== ==========
1.0         ``build/flow``             c615a69d   2798a583   8a185bb3
1.1         ``build/eco/flow``         b30945e8   aa3b5f3d   a6c398a0
1.2         ``build/grade180/flow``    727acf46   23b2877f   1316c117
1.3         ``build/lp/flow``          5d94ad51   627072cb   5590ad3a
1.4         ``build/spare/flow``       8a086188   b287bdad   35afc4c1
=========== ========================== ========== ========== ==========

The layout of 1.4 is therefore that of layout run T and of runs 31 to 33.

3. Steps
========

The steps ended as given in the following table, with the step runner's
times from its start at 07:41:32.

======================= ========= ======== ======================================================
Step                    Start s   Time s   Result
======================= ========= ======== ======================================================
``release-digests``     0         130      pass, five released layouts equal to their sums
``spare-own-checks``    0         530      pass, 0 of 7 own checks failed, the spare census among
                                           them
``lp-own-checks``       130       502      pass, 0 of 6 own checks failed
``grade-own-checks``    530       486      pass, 0 of 6 own checks failed
``eco-own-checks``      632       435      pass, 0 of 6 own checks failed
``own-checks``          1,016     281      pass, 0 of 6 own checks failed
``signoff-all-spare``   0         9,734    run 34, ``SIGNOFF PASS``, 30 passed
``signoff-all-grade``   9,734     11,820   run 35, ``SIGNOFF PASS``, 30 passed
======================= ========= ======== ======================================================

The own checks gave the figures of the release records, given in the
following table at the typical corner (slow in brackets).

======= ================= ============ =============== =========================== ======================
Release Idle power mW     Full load mW Idle ratio %    Clock insertion             Scan
======= ================= ============ =============== =========================== ======================
1.4     1.935 (1.616)     58.228       3.32 (3.45)     2.0518 ns, 14,855 sinks     13,156 flops shift
1.3     1.731 (1.453)     56.796       3.05 (3.17)     2.0461 ns, 14,679 sinks     12,980 flops shift
1.2     8.450 (6.677)     67.575       12.50 (12.29)   2.5944 ns, 14,670 sinks     12,976 flops shift
1.1     7.374 (5.834)     58.302       12.65 (12.43)   2.2697 ns, 14,670 sinks     12,976 flops shift
1.0     7.367 (5.829)     58.291       12.64 (12.42)   2.2697 ns, 14,667 sinks     12,973 flops shift
======= ================= ============ =============== =========================== ======================

The Newton bound (37 cycles), the four-state check and the floorplan rules
passed on every layout. The spare census of 1.4 found 176 groups and 3,546
spare cells (1.98% of the cell area), every spare input on a tie net of at
most 7 loads, 2,112 spare gate outputs without a load, every spare flop in
its chain on its planned clock (10 on ``clk``), 127,696 signal nets of at
most 7 loads and the farthest row point 134.9 um from a group.

4. Whole Runs
=============

Run 34, the whole sign-off of 1.4, ended as follows.

::

    PASS  lvs          11 of 11 items passed, 2173 s
    PASS  drc          3 of 3 items passed, 8811 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 901 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS morecambe_ice_spare: 30 passed; not applicable: lock, rebuilt, levels, record

Its figures are those of run 33: setup +0.407 ns at the slow corner, hold
+0.081 ns at the fast corner, 48.64 mW of ``power_mw`` against the goal of
52.0, IR drop 0.19% on VDD and 0.14% on VSS, mutants 26 of 30 and 18 of
20, coverage 99.8% of lines and 99.0% of branches, 105,614 synthesized
cells and 56,467 timed endpoints. Its mutant draw left survivors 7, 12, 23
and 30 of all modules and 92 and 109 of control, as in run 26 of 1.3. Each
of its eight ``[[fault]]`` entries made its own check fail, the two of the
spare census (``spare_loaded_output``, ``spare_group_removed``) and the
idle power goal (``coarse_gates_test_enabled``) among them. The ``rtl``
check rested 763 of 42,110 compare points on 20,000 random cycles. The
run wrote the 18 figures of the 1.4 row of ``runs/signoff.csv``, committed
in b58ac91, which is the release commit of 1.4.

Against run 33, which passed 31 checks and failed ``record``, run 34 passed
30: ``lock`` and ``record`` were not applicable in the clone, where run 33
had compared the lock in the working tree. Every other check passed in
both.

Run 35, the whole sign-off of the grade, ended as follows.

::

    PASS  lvs          11 of 11 items passed, 3053 s
    PASS  drc          3 of 3 items passed, 10848 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 943 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS morecambe_ice_180: 30 passed; not applicable: lock, rebuilt, levels, record

Its figures are those of runs 20 and 27: setup +0.159 ns at the slow
corner, hold +0.091 ns at the fast corner, 58.21 mW of ``power_mw``, IR
drop 0.10%, mutants 26 of 30 and 17 of 20, coverage 99.8% of lines and
98.9% of branches, 108,695 synthesized cells. Its six ``[[fault]]`` entries
each made their own check fail. The excerpt of runs 34 to 36 is in
``runs/excerpts/make_signoff_run34_36.txt``.

5. Run 36, Release Run of 1.4
=============================

The release bars of 1.4 were run on a clean clone of commit b58ac91, which
adds the 1.4 row of run 34 to ``runs/signoff.csv``, beside the lock folder,
with ``build/`` linked to the invocation's build folder, whose 1.4 layout
it read: ``signoff run signoff/morecambe_ice_spare.toml --release --out
build/signoff/release_spare``, the recipe of ``make
signoff-release-spare``. It started at 13:13:35 beside the end of run 35
(section 6), took 3,492 s and ended as follows.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          11 of 11 items passed, 2366 s
    PASS  drc          3 of 3 items passed, 2564 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 909 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS morecambe_ice_spare: 32 passed; not applicable: rebuilt, levels

Its figures are those of runs 33 and 34 (setup +0.407 ns, hold +0.081 ns,
48.64 mW), and ``record`` found the figures that run 34 wrote. As in runs
25 and 28, the release bars leave out the kit's extra rules, which runs 33
and 34 ran and passed. Release 1.4 is therefore signed off, and its
release commit is b58ac91.

6. Time and Memory
==================

Memory was sampled every 20 s with ``free -m``. The builds used at most
5.3 GB. Run 34 with the own checks beside it used at most 32.2 GB, at
08:07 while the decks and LVS ran. Its DRC check ended at 8,811 s, the
last hour and more of it the kit's single-core extra-rule deck at about
16 GB. Run 35 alone used at most 33.2 GB, at 11:01. Its
kit's first extra-rule deck ran on one core from 10:53 to about 13:40, and
its DRC check ended at 10,848 s, against 7,192 s in run 27.

The release run of section 5 was started at 13:13:35, beside the last 27
minutes of run 35, when that run's extra-rule deck alone was left at about
17 GB, so that both would end within the session. It was given an OOM
score of 1000 and a watchdog that would end it below 2.5 GB of available
memory, so that run 35 could not be the one ended. Memory beside both
reached at most 40.3 GB, at 13:39, and neither was ended. The release run
shared the machine only with run 35's single-core deck, whose result does
not depend on the time it takes.

7. Not Run
==========

- The whole runs of 1.3, 1.1 and 1.0, which later releases replace. Their
  layouts rebuilt byte for byte here (section 2) and their own checks
  passed; their sign-off rests on their own release runs (25 and 28 for
  1.3, 15 for 1.1; 1.0 is not signed off).
- Density rules, in every run.
