.. ===========================================================================
.. 14_one_signoff.rst : runs 26 to 28, one make signoff and a release run
.. ===========================================================================

===================================================
Runs 26 to 28: One make signoff over Four Layouts
===================================================

1. Invocation
=============

``make signoff SIGNOFF_FLAGS=--record`` was started at 19:37 on 2026-12-24,
in the first three minutes of a session, on a clean clone of commit 8b6bbb8
(the release 1.3 layout inputs of commit 032915a, with CI, the gate checks
and documents after it), with an empty ``HOME`` and ``build/`` a fresh link
to an empty folder. Nothing else ran on the machine beside it. It runs the
steps of ``signoff/steps``: the whole sign-off of 1.3, the grade, the ECO
and 1.0, one at a time at 16 cores each, with the own checks of the four
layouts beside the first. The clone has no lock folder beside it, so the
``lock`` check of each whole run was not applicable there; the release run
of section 5 compares the lock.

The invocation completed the builds, the four own-check steps and the whole
runs of 1.3 (run 26) and the grade (run 27), all passed. It was then ended
by hand at 00:18 on 2026-12-25, four seconds into the ECO's whole run,
because on this machine a whole run took over two hours (section 4): the
ECO and 1.0 runs would have ended at about 04:40, after the end of the
session. The step runner reported the ECO's step as interrupted and the 1.0
step as not run, and ``make`` ended with exit 130. ``runs/signoff.csv`` was
written by both whole runs and is unchanged against the commit.

2. Layouts Rebuilt
==================

The builds took 20 min 11 s (19:37:26 to 19:57:37) and gave the following
files, equal to the byte to those of the release runs (GDS compared with
the dates of its library and structure records cleared by
``scripts/gds_digest.py``).

=========== ========================== ========== ========== ==========
Release     Folder                     DEF md5    Netlist    GDS digest
=========== ========================== ========== ========== ==========
1.0         ``build/flow``             c615a69d   2798a583   8a185bb3
1.1         ``build/eco/flow``         b30945e8   aa3b5f3d   a6c398a0
1.2         ``build/grade180/flow``    727acf46   23b2877f   1316c117
1.3         ``build/lp/flow``          5d94ad51   627072cb   5590ad3a
=========== ========================== ========== ========== ==========

3. Steps
========

The steps ended as given in the following table, with the step runner's
times from its start at 19:57:37 (``build/signoff/steps/times.txt``).

======================= ========= ======== ======================================================
Step                    Start s   Time s   Result
======================= ========= ======== ======================================================
``lp-own-checks``       0         483      pass, 0 of 6 own checks failed
``grade-own-checks``    0         515      pass, 0 of 6 own checks failed
``eco-own-checks``      483       446      pass, 0 of 6 own checks failed
``own-checks``          515       391      pass, 0 of 6 own checks failed
``signoff-all-lp``      0         7,693    run 26, ``SIGNOFF PASS``, 30 passed
``signoff-all-grade``   7,693     7,954    run 27, ``SIGNOFF PASS``, 30 passed
``signoff-all-eco``     15,647    4        interrupted when the invocation was ended
``signoff-all``         n/a       n/a      not run
======================= ========= ======== ======================================================

The own checks gave the figures of the release records: idle power at the
typical corner 1.731 mW for 1.3 (3.05% of 56.796 mW, 1.453 mW and 3.17% at
the slow corner), 8.450 mW for the grade (12.50%), 7.374 mW for the ECO
(12.65%) and 7.367 mW for 1.0 (12.64%); clock insertion 2.0461 ns over
14,679 sinks for 1.3, 2.5944 ns over 14,670 for the grade and 2.2697 ns
for the ECO and 1.0; and every scan chain shifting, the Newton bound, the
four-state check and the floorplan rules passing on each layout.

Run 26, the whole sign-off of 1.3, ended as follows.

::

    PASS  lvs          11 of 11 items passed, 2097 s
    PASS  drc          3 of 3 items passed, 7006 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 664 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS morecambe_ice_lp: 30 passed; not applicable: lock, rebuilt, levels, record

Its figures are those of run 24: setup +0.388 ns at the slow corner, hold
+0.049 ns at the fast corner, 47.41 mW of ``power_mw``, 0.10% IR drop,
mutants 26 of 30 and 18 of 20, coverage 99.8% of lines and 99.0% of
branches. Its mutant draw left survivors 7, 12, 23 and 30 of all modules
and 92 and 109 of control.

Run 27, the whole sign-off of the grade, ended as follows.

::

    PASS  lvs          11 of 11 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 7192 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 740 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS morecambe_ice_180: 30 passed; not applicable: lock, rebuilt, levels, record

Its figures are those of run 20: setup +0.159 ns at the slow corner, hold
+0.091 ns at the fast corner, shift setup +27.600 ns, 58.21 mW of
``power_mw``, 0.10% IR drop, mutants 26 of 30 and 17 of 20, coverage 99.8%
of lines and 98.9% of branches, 108,695 synthesized cells. It is the first
whole run of the grade with the grade's own six ``[[fault]]`` entries
(``moved_east_pin``, ``coarse_gates_test_enabled``, ``delayed_clock_root``,
``unstitched_scan_flop``, ``slow_reciprocal`` and
``sequence_without_reset``), and each made its own check fail as the
configuration expects. The excerpt of both runs is in
``runs/excerpts/make_signoff_run26_27.txt``.

4. Time and Memory
==================

Memory was sampled every 20 s with ``free -m``. The builds used at most
5.1 GB. Run 26 with the four own checks beside it used at most 27.3 GB, at
20:28 while the DRC decks and LVS ran. From 21:27 only the first of the
kit's extra-rule decks ran, on one core, at 15.9 GB, until 21:54. Run 27
alone used at most 33.9 GB, at 22:31.

Run 26 took 7,693 s, 7,006 s of it to the end of DRC, against 72 minutes
for the same layout in run 24 on the machine of that session. The grade
took 7,954 s against 67 minutes in run 20, and the own checks 391 to 515 s
against 217 to 245 s in the second attempt at release 1.2. At these times the four whole runs one at
a time take about eight and a half hours, where those of runs 20 and 24
give about five, and a session lasts eight. In both whole runs the last
hour and more was the single-core extra-rule deck. Two whole runs side by
side overlap DRC and LVS, which ``signoff/steps`` does not allow, and in an
earlier session a release run beside a whole run reached 45.3 of the 47 GB
and the kernel ended it.

5. Run 28, Release Run of 1.3
=============================

After the invocation was ended, the release bars of 1.3 were run at 00:19
in a clean checkout of the same commit 8b6bbb8, beside the lock folder,
with ``build/`` linked to the invocation's build folder, whose 1.3 layout
it read: ``signoff run signoff/morecambe_ice_lp.toml --release --out
build/signoff/release_lp``, the recipe of ``make signoff-release-lp``. It
ran alone on the machine for 45 minutes (2,701 s) and ended as follows.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          11 of 11 items passed, 1860 s
    PASS  drc          3 of 3 items passed, 2008 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 669 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS morecambe_ice_lp: 32 passed; not applicable: rebuilt, levels

Its figures are those of runs 24 to 26 (setup +0.388 ns, hold +0.049 ns,
47.41 mW), and ``record`` found the figures that run 26 wrote. As in run 25,
the release bars leave out the kit's extra rules, which run 26 ran and
passed. The excerpt is at the end of
``runs/excerpts/make_signoff_run26_27.txt``.

6. Not Run
==========

- The whole runs of the ECO and 1.0 in this invocation. Their last whole
  runs are runs 14 and 12, whose DEF, netlist and GDS are those rebuilt here
  (section 2), and their own checks passed in this invocation.
- Density rules, in every run.
