.. ===========================================================================
.. 11_release_1_2.rst : runs 19 to 21, CI and sign-off of release 1.2
.. ===========================================================================

==========================================
Runs 19 to 21: Release 1.2 Sign-off and CI
==========================================

1. CI
=====

CI runs the steps of ``.ci/steps`` side by side with ``scripts/ci_run.py``,
which starts each step once the steps it names have passed and its cores fit
within the budget, and writes each step's log and time to ``build/ci``. The
critical path is the 1.0 layout (212 s), the ECO (52 s), the grade's
placement and routing (362 s) and its equivalence check (107 s), while the
function sign-off of 1.0 and 1.1 (mutants included) fills other cores from
the start. Simulations were pinned to two threads each (``SIM_THREADS``),
since an unpinned run took every core.

A clean clone of commit c89dd8c ran ``make ci CI_CORES=14`` with an empty
``HOME`` and ``build/`` a fresh link in 21 min 14 s, with 33 steps passed
and none failed. The sum of the step times was 2,984 s, and at most 14
threads were in use. The fifteenth core held a single-threaded DRC process
of run 19 throughout. The step times are in ``runs/excerpts/ci_times.txt``.
A first clean clone at commit 8df9cee with ``CI_CORES=9``, beside run 19,
took 28 min 53 s with 33 steps passed.

2. Run 19, Whole Sign-off on the Working Tree
=============================================

A whole sign-off of the grade on layout run N in the working tree (commit
507ae33 with the records of runs 16 to 18) passed every check that it
finished: ``lock``, ``design``, ``size``, ``bench`` (15 runs at 5.555 ns),
``placement``, ``structure``, ``grid``, ``antenna``, ``crossings``,
``macros``, ``parasitics``, ``electrical``, ``corners``, ``slack``,
``equiv``, ``mutants``, ``coverage``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``frozen``, ``gatesim``, ``power``, ``routing``,
``ir``, ``lvs`` and ``rtl``. Its DRC had run five of its six rule decks with
no violation when the kernel ended the run for want of memory (below). The
run gave no verdict, and its figures are not used.

3. First Attempt of make signoff
================================

The first ``make signoff`` on a clean clone of commit fa587e7 ran the whole
runs two at a time. When the grade's and the 1.0 runs both reached DRC and
LVS, with run 19's DRC still going, the 47 GB of the machine ran out, and
the kernel ended the sign-off processes of run 19 and of the 1.0 run (about
13 and 10 GB each, besides about 15 GB of DRC and LVS processes for each
run). The attempt was stopped, and ``signoff/steps`` now runs one whole run
at a time, with the own checks beside the first. The own checks of all
three layouts had passed in that attempt.

The second attempt, on a clean clone of commit 88b39c3, ran the whole runs
one at a time. The own checks of all three layouts passed again (1.0, ECO
and grade, 217 to 245 s each). The grade's whole run passed every check up
to ``rtl`` at 1,245 s, and its DRC had finished five of its six rule decks
with no violation, when the runner's default time-out of one hour ended the
step at 3,602 s, in the deck that had started at 11 minutes. The ECO's whole
run then started and was stopped by hand. ``make signoff`` now gives each
whole run four hours (``SIGNOFF_TIMEOUT_S``).

Run one at a time, the three whole runs take about four hours, because the
first extra DRC deck alone takes about an hour on each layout (50 minutes in
run 14). That is more than the session had left, so ``make signoff`` was not
completed in one invocation for release 1.2. The grade's half was run on
its own, as below, and the 1.0 and ECO halves rest on runs 12 and 14, whose
layouts ``make gds`` and ``make eco-layout`` rebuild byte for byte at the
release commit (runs record 10, section 5).

Correction: runs record 10, section 5, gives the sums at commits 997b5e1 and
507ae33, the last before the grade and the grade's layout commit, not at
the release commit 564cac3. Run 20 built both layouts on a clean clone of
564cac3 without recording their sums. The sums at later commits are those
of ``make release-digests`` (``signoff/release_digests.txt``).

4. Runs 20 and 21, Sign-off of the Grade
========================================

A clean clone of commit 564cac3, with ``build/`` a fresh link, built the
1.0 layout, the ECO and the grade (``make grade-gds``), then ran
``make signoff-all-grade SIGNOFF_FLAGS=--record`` (run 20) with
``make grade-own-checks`` beside it, and then ``make signoff-release-grade``
(run 21) in the same checkout. The grade's DEF and netlist were those of run
18 to the byte.

Run 20 took 67 minutes, 4,008 s of them in DRC, and ended ``SIGNOFF PASS``
with 30 checks passed (``runs/excerpts/signoff_grade_run20.txt``). Its main
figures are +0.159 ns of setup and +0.091 ns of hold slack, DRC 0, LVS clean,
IR drop 0.10%, 58.2 mW of power in sign-off's own estimate, mutants 26 of 30
and 17 of 20, and coverage 99.8% of lines and 98.9% of branches. Every own
check of the grade passed. Run 21 took 20 minutes and ended ``SIGNOFF PASS``
with 31 checks passed, ``lock`` and ``record`` among them
(``runs/excerpts/release_grade_signoff.txt``).

5. Not Run or Open
==================

- ``make signoff`` over the three layouts in one invocation (section 3).
- Run 19 gave no verdict.
- The grade's whole run has no ``[[fault]]`` entries of its own; its own
  checks are the 1.0 scripts, whose faults the 1.0 configuration plants.
