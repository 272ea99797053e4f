.. ===========================================================================
.. 18_releases_1_4_1_and_1_2_1.rst : runs 46 to 54, commit order releases
.. ===========================================================================

=====================================================
Runs 46 to 54: Releases 1.4.1 and 1.2.1, Commit Order
=====================================================

1. Fault and Mend
=================

A directed case at the ports of release 1.4 returned the third result with
the evaluation of frame 4's map and the fourth with that of frame 3. Frames
1 to 4 were offered back to back with ``east_tready`` low, and the receiver
took result 1 only after frame 3 had committed into copy A beside frame 2
in copy B. Copy B (frame 2) was then evaluated, freed and filled with frame
4, while copy A still held frame 3, and copy B was evaluated again first.

The cause is in ``rtl/ice_evaluation_controller.sv`` of the 1.0 sources,
unchanged in every later release. ``oldest_copy`` was written only at a
commit while the other copy held no committed frame, and nothing wrote it
when an evaluation started. When the older copy started and was refilled
and committed while the other copy waited, ``oldest_copy`` still named the
refilled copy, and ``start_copy`` picked it. The mend,
``eco/commit_order_rtl.patch``, writes ``oldest_copy`` with the other copy
at every start, after the commit update in the same register process
(Block Specification, section 19.2). It applies to the 1.1 sources of the
grade and to the 1.3 sources of the 160 MHz block alike.

2. Test Before and After
========================

The bench test ``commit_order`` (``eco/commit_order_tb.patch``) offers
eight frames from distinct maps back to back and releases each result only
once the two frames behind it have committed and the next frame is held
(Block Specification, section 19.3). The backpressure run repeats its
frames, since the bench list holds twelve runs, the most that sign-off
takes. The runs in the simulator with ``LANES`` = 2 and seed 1 are given in
the following table. The copies of the 1.1 and 1.3 sources take the test
patch alone, and the mended copies take the RTL patch as well.

======================== ============ ====== ============================================
Sources                  Run          Exit   Last lines
======================== ============ ====== ============================================
1.3 (release 1.4)        commit_order 1      ``east beat 1 of result packet 3 (sequence
                                             2): expected 0099d29ebf4640c3 ..., got
                                             009a6dfbbeab4003``, ``BENCH FAIL``
1.3 with the mend        commit_order 0      8 frames, 13,996 cycles, ``BENCH PASS``
1.1 (release 1.2)        commit_order 1      the same error at sequence 2
1.1 with the mend        commit_order 0      ``BENCH PASS``
1.3 (release 1.4)        backpressure 1      error at result sequence 14 (cycle 28,146)
1.3 with the mend        backpressure 0      20 frames, 34,983 cycles, ``BENCH PASS``
1.1 (release 1.2)        backpressure 1      error at result sequence 14
1.1 with the mend        backpressure 0      ``BENCH PASS``
======================== ============ ====== ============================================

On the unmended sources the frames came back in the order 1 2 4 5 6 7 8 3,
with frame 3 overtaken by every later frame, when the error limit was
raised in a scratch copy. The other eleven runs of the bench pass on both
copies with and without the mend, so only the new frames catch the fault.
With ``LANES`` set to 4, 3 and 1 in scratch copies of the top level, the
test fails at sequence 2 without the mend and passes with it. In
Verilator, ``commit_order`` gave the same results on both copies, before
the backpressure run took its frames. ``make order-bench-test`` and
``make order180-bench-test`` repeat the first four rows on every landing:
each runs ``commit_order`` on the release's copy, which must pass, and on
the copy with the RTL patch taken back out, which must fail at sequence 2.
On the 1.5 sources, with the WEST_STALL patches, the test fails in the
same way.

3. Layout Runs X and Y
======================

Release 1.4.1 is layout run X (run 46), the flow of release 1.4 on the
patched 1.3 sources, and release 1.2.1 is layout run Y (run 47), the flow
of the grade on the patched 1.1 sources. Both were built from the layout
inputs of commit 719df03, in the working tree and again byte for byte in
clean clones of that commit and of f2f1b1a. The
figures of the flow against the layouts that they replace are given in the
following table. Slack and router markers come from
``reports/6_final_summary.txt`` of each run, and the overflow is that left
after global route.

=========================== ============= ============= ============= =============
Figure                      T (1.4)       X (1.4.1)     N (1.2)       Y (1.2.1)
=========================== ============= ============= ============= =============
synthesized cells           105,614       106,165       108,695       109,287
cells, final                n/a           135,407       n/a           140,792
standard-cell area          2.03 mm2      2.02 mm2      2.06 mm2      2.09 mm2
final utilization           68.0%         67.8%         n/a           69.3%
setup, ``func_slow``        n/a           +0.507 ns     n/a           +0.281 ns
hold, ``func_fast``         n/a           +0.054 ns     n/a           +0.067 ns
global route overflow       n/a           1 track       11 tracks     1 track
router DRC markers          0             0             0             0
unrouted nets               0             0             0             0
=========================== ============= ============= ============= =============

Each layout took about four minutes at eight threads. The routed check
(``make order-routed-check``, ``make order180-routed-check``) passed on
both. The two-step equivalence of run X (``make order-equivalence``, then
``make order-equivalence-layout``) passed in 28 s and 10 s, and the direct
equivalence of run Y with the patched 1.1 sources (``make
order180-equivalence-routed``) passed in 125 s.

Run 48 and run 49 are the layout checks of sign-off on runs X and Y
(``make signoff-layout-order``, ``make signoff-layout-order180``, without
DRC and LVS). Each passed its 12 checks, ``frozen`` among them. Run X reads
+0.407 ns of setup at the slow corner and +0.067 ns of hold at the fast
corner, against +0.407 and +0.081 ns for run T. Run Y reads +0.240 and
+0.081 ns, against +0.159 and +0.091 ns for run N.

4. Run 50, Whole Sign-off of 1.4.1
==================================

``make signoff-all-order SIGNOFF_FLAGS=--record`` ran on a clean clone of
719df03 beside the lock folder, with an empty ``HOME`` and ``build/`` a
fresh link, after ``make order-gds order-lists`` had built the 1.0, 1.1
and 1.4.1 layouts there in 13 min 33 s. It started at 03:26:54, took
4,505 s and ended as follows.

::

    PASS  rtl          7 of 7 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 3990 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 496 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS morecambe_ice_order: 31 passed; not applicable: rebuilt, levels, record

Its figures are setup +0.407 ns at the slow corner, hold +0.067 ns at the
fast corner, 48.04 mW of ``power_mw`` against the goal of 52.0, IR drop
0.05% on VDD and 0.11% on VSS, mutants 27 of 30 and 18 of 20 (survivors 7,
12 and 30 of all modules and 92 and 109 of control, as in 1.4, with one
more proved equal in each draw), coverage 99.8% of lines and 99.1% of
branches, 106,165 synthesized cells and 56,467 timed endpoints. The bench
check ran the twelve runs, the backpressure run with the commit order
frames among them. Each of the ten ``[[fault]]`` entries made its own check
fail, the two of the routed check among them. The ``rtl`` check rested 764
of 42,110 compare points on 20,000 random cycles. The run wrote the 18
figures of the 1.4.1 row of ``runs/signoff.csv``, committed in 927c3fb,
the release commit of 1.4.1.

5. Run 52, Release Run of 1.4.1
===============================

The release bars of 1.4.1 were run on a clean clone checked out at
927c3fb beside the lock folder, with ``build/`` linked to the build folder
of run 50's clone, whose 1.4.1 layout it read (``make
signoff-release-order``). It started at 05:25:50, took 1,937 s and ended as
follows.

::

    PASS  lvs          11 of 11 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  rtl          7 of 7 items passed, 1263 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 647 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS morecambe_ice_order: 32 passed; not applicable: rebuilt, levels

Its figures are those of run 50, and ``record`` found the figures that run
50 wrote. As for every release run, the release bars leave out the kit's
extra rules, which run 50 ran and passed. Release 1.4.1 is therefore signed
off, and its release commit is 927c3fb. The result lines of both runs are
in ``runs/excerpts/signoff_order_run50_52.txt``.

6. Runs 51 and 53, Whole Sign-off of 1.2.1
==========================================

Run 51, ``make signoff-all-order180 SIGNOFF_FLAGS=--record`` on a clean
clone of f2f1b1a beside the lock folder with ``build/`` a fresh link, was
started at 04:36:10 beside the last DRC deck of run 50, with an OOM score
of 1000 and a watchdog that would end it below 2 GB of available memory.
It had passed every check up to ``rtl``, LVS among them, when run 52 was
started beside its DRC decks at 05:25:50. Memory used reached 42.9 GB, and
at 05:38:03, with 1.5 GB available, the watchdog ended run 51. It gave no
verdict, and its figures are not used.

Run 53 is the same command in the same clone, started at 05:51:04 during
the ``faults`` check of run 52. It took 4,864 s and ended as follows.

::

    PASS  rtl          7 of 7 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 4178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 662 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS morecambe_ice_order180: 31 passed; not applicable: rebuilt, levels, record

Its figures are setup +0.240 ns at the slow corner and hold +0.081 ns at
the fast corner at 5.555 ns, against +0.159 and +0.091 ns for 1.2, 58.35
mW of ``power_mw`` against 58.21 mW, IR drop 0.09% on VDD and 0.14% on
VSS, mutants 26 of 30 and 17 of 20, as for 1.2, coverage 99.8% of lines and
99.1% of branches, and 109,287 synthesized cells. Each of its eight
``[[fault]]`` entries made its own check fail. The ``rtl`` check rested 762
of 42,098 compare points on random cycles. The run wrote the 18 figures of
the 1.2.1 row of ``runs/signoff.csv``, committed in 77ae672, the release
commit of 1.2.1.

Run 54 is the release run of 1.2.1, ``make signoff-release-order180`` on a
clean clone checked out at 77ae672 beside the lock folder, with ``build/``
linked to the build folder of run 53's clone. It started at 07:14:40,
took 1,787 s and ended as follows.

::

    PASS  lvs          11 of 11 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  rtl          7 of 7 items passed, 1257 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 511 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS morecambe_ice_order180: 32 passed; not applicable: rebuilt, levels

Its figures are those of run 53, and ``record`` found the figures that run
53 wrote. Release 1.2.1 is therefore signed off, and its release commit is
77ae672. The result lines of runs 53 and 54 are in
``runs/excerpts/signoff_order180_run53_54.txt``.

7. Routed Check in CI
=====================

Every layout that CI routes now ends in a routed check, which reads the
final summary of the layout flow (``reports/6_final_summary.txt``) with
``scripts/check_routed_layout.py``. It fails on a router DRC marker, an
unrouted signal net, negative setup or hold slack in any of the eight
scenes, a missing figure or a line that it cannot read, unless
``signoff/pending`` lists the key ``NAME-routing`` (none is listed). A
missing figure or an unread line fails even then. Each new configuration
holds two faults that plant a router marker and a hold miss of -0.012 ns in
the summary, and both were caught in runs 50, 52, 53 and 54 (``faults``). By
hand, the check also failed on the global route summary, which has no
router figures, and on a summary with a line appended that it could not
read.

``make ci`` on a clean clone of f2f1b1a with an empty ``HOME`` and
``build/`` a fresh link passed its 40 steps in 1,241 s (20 min 41 s),
beside the DRC decks of the 1.4.1 whole run. The steps that route a layout
and their routed checks are given in the following table, with the step
times of that run.

============================ ======= ======================== ======================== =========
Layout                       Threads Routing steps (s)        Routed check step        Check (s)
============================ ======= ======================== ======================== =========
1.0, layout run K            8       ``gds`` 251              ``routed-check``         0
1.1, ECO on run K            8       ``eco-layout`` 64        ``eco-routed-check``     0
1.4.1, layout run X          8       ``order-place`` 21,      ``order-routed-check``   0
                                     ``order-gds`` 148
1.2.1, layout run Y          8       ``order180-place`` 43,   ``order180-routed-``     0
                                     ``order180-gds`` 201     ``check``
============================ ======= ======================== ======================== =========

The same check passed on every released layout in the working tree: 1.0,
1.1, 1.2, 1.3, 1.4, 1.4.1 and 1.2.1 (``make signoff`` runs it on each).
The first clean run, on 719df03 before the commit order test steps, passed
its 38 steps in 1,477 s.

8. Time and Memory
==================

Memory was sampled every 20 s with ``free -m``. The layout builds used at
most 4.4 GB each. Run 50 reached at most 36.1 GB in use at 04:05, with a CI
run and own checks beside it. Its main process held 11.9 GB throughout,
and in its last half hour only one extra-rule deck ran beside it, at
16.8 GB in all. Run 50 took 75 minutes against 162 for run 34 of 1.4, and
its DRC check 3,990 s against 8,811 s. Runs 51 and 52 side by side reached
42.9 GB at 05:37:47, when run 51 was ended (section 6). Run 53 reached
at most 36.4 GB at 05:56, beside the ``faults`` check of run 52, and took
81 minutes against 197 for run 35 of 1.2.

9. Not Run and Open
===================

- No ``make signoff`` ran in this session. The whole runs of 1.4.1 and
  1.2.1 ran one after the other in clean clones. The own checks of 1.4.1
  and 1.2.1, the two-step equivalence of 1.3 and 1.4 and the routed check
  of every released layout passed in the working tree, whose layouts
  rebuilt byte for byte (``make release-digests``). The own checks of 1.0
  to 1.4 were not run again.
- The direct equivalence of the routed 1.4.1 netlist with its sources
  (``make order-equivalence-routed``) was not run, as for 1.3 and 1.4,
  whose direct checks ended INCONCLUSIVE. The two steps passed.
- ``commit_order`` ran at ``LANES`` = 4, 3 and 1 in scratch copies of the
  top level alone, since the bench takes the RTL default.
- The bench sets ``east_tready`` from a process at the falling edge, the
  same edge at which the test changes the receiver's mode, so a change of
  mode can take effect one cycle later. No result can be offered in the
  cycle after one has left, so the test does not depend on it, and the
  simulator and Verilator gave the same cycle counts.
- Before this release the backpressure run and the 1.5 ``west_stall`` run
  released the east stream before a third frame committed, so neither could
  see the fault. The backpressure run now repeats the commit order frames.
- The clock tree of 1.4.1 drives the two grid copy gates through its root
  buffer, and every sink sees the clock about 0.38 ns later than in 1.4.
  The tree builder chose it, and no run tried to keep the 1.4 arrival.
- Release 1.5 was not made again on the 1.4.1 layout.
