.. ===========================================================================
.. 13_release_1_3.rst : runs 23 to 25, layout and sign-off of release 1.3
.. ===========================================================================

===================================================
Runs 23 to 25: Release 1.3 Layout, Sign-off and CI
===================================================

1. Released Layouts Rebuilt
===========================

Release 1.3 changes the Makefile, the flow settings and the view check, so
the three released layouts were rebuilt first. ``make gds eco-layout
grade-gds`` in a fresh ``build/`` at commit f7bcf06 gave the following
files, equal to the byte to those of the release runs (GDS compared with
the dates of its library and structure records cleared by
``scripts/gds_digest.py``).

=========== ========================== ========== ========== ==========
Release     Folder                     DEF md5    Netlist    GDS digest
=========== ========================== ========== ========== ==========
1.0         ``build/flow``             c615a69d   2798a583   8a185bb3
1.1         ``build/eco/flow``         b30945e8   aa3b5f3d   a6c398a0
1.2         ``build/grade180/flow``    727acf46   23b2877f   1316c117
=========== ========================== ========== ========== ==========

2. Run 23, Layout P
===================

``make lp-gds`` at commit f7bcf06 built release 1.3 in ``build/lp`` from the 1.1 sources, the
patches of ``eco/`` and ``eco/idle_clock_gating_rtl.patch``, with the 160
MHz settings and the die, rows and pins of the 1.1 layout. It was built
twice, the second time alone in an emptied ``build/lp/flow``, and both
builds gave DEF md5 ``5d94ad51``, netlist ``627072cb`` and GDS digest
``5590ad3a``. Synthesis gave 105,614 cells, 12,980 flops and 1,688 clock
gates. The flow's figures by stage are given in the following table, at the
slow corner in ``func`` for setup and the fast corner for hold.

=================== ========== ========== ========== ==========
Stage               Setup ns   Hold ns    Cells      Util.
=================== ========== ========== ========== ==========
placement           -0.406     n/a        124,759    65.4%
clock tree          +0.565     +0.053     127,826    66.4%
global route        +0.341     +0.050     128,872    66.6%
detailed route      +0.433     +0.048     128,872    66.6%
final               +0.433     +0.062     129,391    66.7%
=================== ========== ========== ========== ==========

The router left no DRC marker, no unrouted net and no antenna violation.
These are the figures of the trial (run 22) in every line, and the idle
power by part equals that of run 22 (Block Specification, section 16.5).
No cell was downsized for busy power, because full load came out below the
1.1 figure without it (Design Review, P1).

The enable paths of the new gates were read by name with ``make
lp-path-groups`` at placement, after the tree and on the final database.
Their worst slack is given in the following table, from the launching
enable register to the gate's enable pin.

===================== ============ ============ ============ ============
Gate                  Setup, place Hold, place  Setup, final Hold, final
===================== ============ ============ ============ ============
``u_controller_gate`` 5.185        0.241        3.713        0.798
``u_scheduler_gate``  5.185        0.242        3.713        0.798
``u_read_gate``       5.185        0.242        3.579        0.864
``u_result_gate``     5.185        0.241        3.874        0.761
``u_packet_gate``     5.525        0.105        3.668        0.839
===================== ============ ============ ============ ============

At placement the clock is ideal. Once the tree is built, each enable is
launched at about 2 ns and captured by a gate near the root, so its setup
slack falls by that much and its hold slack grows. The path group
``idle_units`` (paths from running registers into the gated units and back)
had a worst hold slack of +0.055 ns after the tree and +0.119 ns on the
final database at the fast corner, and no setup path within 0.5 ns.

3. Own Checks
=============

``make lp-own-checks`` ran every own check on layout P with the patched
bench, with the results in the following table.

=================== ===============================================================
Check               Result
=================== ===============================================================
floorplan           pass: die 2630.88 x 1753.92 um, 66.7%, ``outline_match`` on the
                    171 signal pins of the 1.1 DEF, 16 chains of 811 to 812 flops
Newton bound        pass: 37 cycles, limit 40
four-state          pass: no unknown control output over 3,628 cycles
clock insertion     pass: 2.046 ns over 14,679 sinks, limit 3.0 ns
scan shift          pass: 16 chains, 12,980 flops
idle power          pass: idle 1.731 mW typical (goal 5.0), 1.453 slow; full load
                    56.796 mW typical (goal 60.0), 45.770 slow; ratio 3.05% typical,
                    3.17% slow
=================== ===============================================================

4. Hand-off Views
=================

``make lp-views`` first failed its own check on the port checks of
``east_tready`` (-0.113, -0.092 and -0.095 ns at slow, typical and fast),
whose setup check is a data delay less a clock latency and need not shrink
with the corner. The check now requires delays and transitions to fall from
slow to typical to fast and checks to differ at fast from slow. It still
fails on the slow view renamed as fast (1,020 of 1,020 tables), and the
1.1, grade and 1.3 views pass it. The 1.3 views then passed every check of
``make lp-views`` (Integration Notes, section 13).

5. Run 24, Whole Sign-off
=========================

``make signoff-all-lp SIGNOFF_FLAGS=--record`` ran in the working tree at
commit f7bcf06, with only documents uncommitted and ``build/`` a fresh link,
after the layout of run 23. The layout inputs of that commit are those of
the release commit. It took
72 minutes, 3,640 s of them in DRC, and ended as follows.

::

    PASS  frozen       3 of 3 items passed, 427 s
    PASS  drc          3 of 3 items passed, 3640 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 567 s
    SIGNOFF PASS morecambe_ice_lp: 31 passed; not applicable: rebuilt, levels, record

Its main figures are given in the following table against the whole
sign-off of release 1.1 (run 14).

=============================== ============ ============
Figure                          Run 14       Run 24
=============================== ============ ============
setup, slow corner              +0.482 ns    +0.388 ns
hold, fast corner               +0.068 ns    +0.049 ns
power (``power_mw``)            50.49 mW     47.41 mW
IR drop, worst rail             0.17%        0.10%
mutants, all / control          26 / 17     26 / 18
coverage, lines / branches      99.8 / 98.9% 99.8 / 99.0%
synthesized cells               105,900      105,614
=============================== ============ ============

The worst setup path is the gain accumulator's product (``u_gain.term_gain``
to ``accumulate.product``), and the worst hold path is the west input
``west_tdata[4]`` to the skid register, both of which are also the worst in
1.1. The sign-off's setup figure is 0.045 ns below the flow's +0.433 ns,
within the 0.19 ns spread seen in run D (Design Review, P1). The six
``[[fault]]`` entries of the release's configuration each made their own
check fail with the message named. The excerpt is in
``runs/excerpts/signoff_lp_run24.txt``.

6. Equivalence of the Routed Netlist
====================================

The direct check of the 1.3 routed netlist against the patched RTL
(``make lp-equivalence-routed``, the job that passes on the 1.0, 1.1 and
grade netlists in 107 to 174 s in CI) ended as follows after its budget.

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 126 compare points are not
    decided: _42037_[10]@1, _42037_[11]@1, ... (g_lane[0].u_lane.weights.t_cube)
    no answer within the budget: open at _41903_[0]:data (u_tracker.newton.step_r)

Both open groups are multiplier products, the same kind of point that the
sign-off's ``rtl`` check leaves to random cycles (762 of 42,110 in run 24).
Two changes to the job were tried on a copy and stopped without a verdict:
the ``clock_gates`` key that synthesis's hint file asks for (900 s) and the
synthesized netlist as one more guide stage (540 s). The routed netlist was
then proved equal in two steps in the same mode: the synthesized netlist
against the RTL (``make lp-equivalence``, EQUIVALENT, 3,230 points, 32 s)
and the routed netlist against the synthesized one (``make
lp-equivalence-layout``, EQUIVALENT, 47,170 points, 6 s). The second job
ended INCONCLUSIVE (exit 2) on a routed netlist with one AND cell of a lane
multiplier changed to OR. CI runs the two steps, and the direct check stays
open in ``signoff/pending``. Why the direct search stalls on 1.3 alone was
not found.

7. Run 25, Release Run
======================

``make signoff-release-lp`` ran in the working tree at commit 032915a, in
which run 24 had recorded its figures in ``runs/signoff.csv``, with only
documents uncommitted. It took 38 minutes beside a CI trial and ended as
follows.

::

    PASS  drc          3 of 3 items passed, 1516 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       6 of 6 items passed, 584 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS morecambe_ice_lp: 32 passed; not applicable: rebuilt, levels

The release bars run DRC without the kit's extra rules, which run 24 ran
and passed. The excerpt is in ``runs/excerpts/release_lp_signoff.txt``.

8. Gate Checks
==============

``make gate-checks`` (Block Specification, section 16.6) passed 30 of 30
checks: the five gate proofs decided (PDR for the packet gate, k-induction
of depth 3 with 88 invariants for the four evaluation gates), the lockstep
comparison with 1.1 passed over 1,755 trials and 8 random power-up starts,
and every proof and the comparison failed on each gate's enable stuck at 0
and one a cycle late. It took 213 s at 4 threads and 448 s at 2, its
setting in CI. The late enables of the read and result gates show in the
comparison only from random power-up starts (3 and 2 of 8 seeds), and the
west skid buffer's load rule is compared, not proved.

9. CI
=====

CI gained the 1.3 steps: the copy and lists, placement and routing to GDS,
the two-step equivalence of the routed netlist, the early sign-off on its
placement, its floorplan check and the gate checks. A clean clone of commit
88c8be0, with an empty ``HOME`` and ``build/`` a fresh link, ran ``.ci/run``
alone on the machine in 26 min 33 s (1,593 s), with 42 steps passed and none
failed, against 21 min 14 s and 33 steps for release 1.2. The sum of the
step times was 3,927 s. The 1.3 steps took 790 s of it: its layout (21 s to
placement and 181 s to GDS), the two equivalence steps (44 s and 13 s), the
early sign-off (88 s), the floorplan check (42 s) and the gate checks
(407 s, from the start, at 2 threads). The critical path is the 1.0 layout,
the ECO, the grade's layout (302 s to GDS) and its equivalence check, and
the grade starts late because the 1.3 layout and the layout sign-off checks
take the cores first. The step times are in ``runs/excerpts/ci_times.txt``.
A first clean clone of commit 1d3cafb, without the gate checks and beside
run 25, passed 41 steps in 30 min 42 s.

10. Not Run
===========

The single ``make signoff`` over 1.0, the ECO, the grade and 1.3 was not
run in this session (about five hours). The grade's six ``[[fault]]``
entries have not yet run in a whole sign-off of the grade. The clock
arrival of section 13 of the Integration Notes was measured at the slow
corner only. Density rules were not checked by either sign-off run.
