.. ===========================================================================
.. release_history.rst : releases of Morecambe-ICE with their figures
.. ===========================================================================

=============================
Morecambe-ICE Release History
=============================

1. Releases
===========

Morecambe-ICE is the isoflux control-point evaluator of the tokamak
shape-control ASIC, one flat block in IHP SG13G2 (Block Specification,
section 1). It is released as two products in one outline with the same
pins. The 160 MHz block has had releases 1.0, 1.1, 1.3, 1.4 and 1.4.1, each
of which replaces the one before it on the chip. Releases 1.2 and 1.2.1 are
the 180 MHz speed grade. Release 1.5, a metal-only change of 1.4, is not
released. The releases are given in the following table with the commit
that names each, since the clone that CI takes holds no tags. Runs are
numbered as in ``runs/runs.rst``, whole runs are whole sign-off runs, and
release runs are sign-off runs at the release bars.

======= ======= ======= ================================== ========== ============ ================
Release Product Commit  Content                            Whole runs Release runs State
======= ======= ======= ================================== ========== ============ ================
1.0     160 MHz 30350fb layout run K                       10, 12     11           not signed off
                                                                                   (``mutants``)
1.1     160 MHz 656774f frame flag NEW_CONFIGURATION, ECO  14         15           signed off
                        on the routed 1.0 database
1.2     180 MHz 564cac3 speed grade of 1.1 in the 1.1      20, 27, 35 21           signed off
                        outline, layout run N
1.3     160 MHz 032915a idle-off coarse clock gates on 1.1 24, 26     25, 28       signed off
                        in the 1.1 outline, layout run P
1.4     160 MHz b58ac91 release 1.3 laid out again with    33, 34     36           signed off
                        spare cell groups in the 1.1
                        outline, layout run T
1.4.1   160 MHz 927c3fb release 1.4 with committed copies  50         52           signed off
                        evaluated in commit order, laid
                        out again, layout run X
1.2.1   180 MHz 77ae672 release 1.2 with committed copies  53         54           signed off
                        evaluated in commit order, laid
                        out again, layout run Y
======= ======= ======= ================================== ========== ============ ================

Release 1.1 keeps the pins, pin order, outline, placement and clock tree of
the 1.0 layout, with its removed cells and new clock sinks excepted. Releases 1.2, 1.3, 1.4, 1.4.1 and 1.2.1 are laid out anew in the
outline of release 1.1 with its pins and pin order, which the sign-off's
``frozen`` check holds. Each signed-off release has a whole run that ended ``SIGNOFF
PASS`` with every own check of its layout passing, and a release run after
it that compares the lock and the recorded figures.

2. Release 1.0
==============

Release 1.0 (commit 30350fb) is layout run K of the RTL frozen at commit
0441e41 (Block Specification, section 13). Its whole sign-off (run 10,
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit bfd7298)
ended ``SIGNOFF OPEN`` with 28 checks passed and only ``mutants`` open, and
every own check passed. Its release run (run 11, ``make signoff-release`` at
commit 30350fb) ended ``SIGNOFF FAIL`` with 30 checks passed, ``lock`` and
``record`` among them, because a release admits no pending row. Run 12, the
1.0 half of ``make signoff`` on a clean checkout of commit 5a9b386, whose
1.0 sources, scripts and configuration are those of 656774f, again ended
``SIGNOFF OPEN`` with only ``mutants`` open. Release 1.0 is therefore not
signed off. The figures of run 10 and the own checks are given in
``runs/07_signoff_release.rst``, section 2.

Release 1.0 stays open on ``mutants``, with 25 of 30 caught against 26 in
runs 10, 11 and 12. Its five survivors (5, 6, 9, 12, 30) change no port in
any run that the specification allows, for the reasons in
``signoff/pending`` and ``runs/05_mutant_survivors.rst``. The draw of the
patched RTL of 1.1 caught 26 of 30, with four of the same survivors, each
read in ``runs/08_eco_release_1_1.rst``.

The sign-off's ``rtl`` check rests part of its comparison on 20,000 random
cycles rather than a proof, for 604 of 42,089 compare points in run 10, 761
of 42,089 in run 12 and 761 of 42,098 in run 14. The count depends on the
time that the check gives its proof, so it varies between runs of the same
netlist. In release 1.0 the RTL's own assertions in the X-point search and
the stencil scheduler can fire at the first edge from a random start, before
the registered reset has loaded. Release 1.1 checks them one edge later, and
the same 20 Verilator seeds then run past the first edge.

The 40-bit accumulator saturation of the gain unit can never act with
24-bit errors and Q1.15 gains, so its logic is untestable from the ports.

3. Release 1.1
==============

3.1 Content
-----------

Release 1.1 (commit 656774f) adds result frame flag NEW_CONFIGURATION, which
marks the first result after a reset or a configuration write, as a
functional ECO on the routed 1.0 layout (Block Specification, section 14).
Its RTL is the frozen RTL with the patch in ``eco/``.

.. figure:: layout.png
   :alt: Floorplan of the routed block of release 1.1

   The routed block of release 1.1: the eight grid banks in facing pairs on
   the west edge, the gain memories on the north edge and the control-point
   list on the south edge, with the standard-cell area per 40 um bin and the
   pins by side. The lanes, tracker, error and gain units fill the centre.

3.2 Sign-off
------------

Release 1.1 is signed off. Its whole sign-off (run 14, ``make
signoff-all-eco`` with the ECO's own checks on a clean checkout of 656774f
with ``build/`` a fresh link) ended ``SIGNOFF PASS`` with 30 checks passed,
``frozen`` and the ECO's goals among them, and every own check of the ECO
layout passed. Its release run (run 15, ``make signoff-release-eco`` in the
same checkout after run 14 had recorded its figures) ended ``SIGNOFF PASS``
with 31 checks passed, ``lock`` and ``record`` among them. The runs are
recorded in ``runs/08_eco_release_1_1.rst``, with excerpts in
``runs/excerpts/``. The layout rebuilt byte for byte at commits 507ae33,
f7bcf06 and 8b6bbb8 (``runs/10_grade_closure.rst``, section 5,
``runs/13_release_1_3.rst``, section 1, and ``runs/14_one_signoff.rst``,
section 2).

3.3 Targets
-----------

The targets of the requirements against the measured results of release
1.1 are given in the following table. Figures from the sign-off come from
run 14, the whole sign-off of the ECO on a clean checkout of commit
656774f, and the own checks from the same run
(``runs/08_eco_release_1_1.rst``).

============================================================= ==================== ============================ =============================
Target                                                        Limit                Measured, release 1.1        Source
============================================================= ==================== ============================ =============================
Setup at the slow corner, 160 MHz, 5% OCV, 190 ps             >= 0 ns              +0.482 ns                    sign-off ``slack``
Hold at the fast corner, 50 ps                                >= 0 ns              +0.068 ns                    sign-off ``slack``
Scan shift at 25 MHz, both modes clean                        >= 0 ns              pass in run 14; figures of   sign-off ``slack`` (mode
                                                                                   mode shift not recorded      ``shift``)
                                                                                   (+27.333 / +0.085 ns on 1.0,
                                                                                   run 10)
Full scan                                                     every flop           12,976 flops on 16 chains of ``make eco-scan-shift``,
                                                                                   810 to 812                   ``make eco-floorplan-check``
Clock gating                                                  coarse and fine      1,683 gates: 11 coarse,      synthesis, power views
                                                                                   1,672 fine
Accumulators and position update in one cycle                 no multicycle        no multicycle exception in   sign-off ``exceptions``
                                                                                   the SDC
Newton iteration, committed estimate to next                  <= 40 cycles         37 cycles                    ``make eco-newton-bound``
Clock insertion delay, every sink                             <= 3.0 ns            2.27 ns over 14,670 sinks    ``make eco-clock-insertion``
Idle standard-cell power against the workload                 <= 15%               12.65% (7.37 of 58.30 mW,    ``make eco-idle-power``
                                                                                   typical)
Outline 1.5 : 1, starting utilization 62%                     1.5, 62%, die <=     die 2630.88 x 1753.92 um     ``make eco-floorplan-check``,
                                                              4.65 mm2             (1.5000), 4.614 mm2, 61.9%   sign-off ``goals``
                                                                                   (66.7% final)
Signals on Metal2 to Metal5, grid on Metal5 and TopMetal1     no TopMetal2         pass                         sign-off ``routing``,
                                                                                                                ``make eco-floorplan-check``
Static IR drop per rail                                       <= 3%                0.08% VDD, 0.17% VSS         sign-off ``ir``
Evaluation latency after a frame's last beat                  <= 900 cycles        719 (workload), about 889    bench figure,
                                                                                   worst case                   ``+test=newton``
West stall cycles, back-to-back frames                        0                    0                            bench figure
DRC and LVS                                                   clean                DRC 0, LVS clean             sign-off ``drc``, ``lvs``
Mutants, all modules / control                                26 of 30 / 14 of 20  26 of 30 / 17 of 20          sign-off ``mutants``
Coverage, lines / branches                                    90%                  99.8% / 98.9%                sign-off ``coverage``
ECO: 1.0 pins, pin order, outline, placement, clock tree kept frozen               pass, 16 removed and 3 new   sign-off ``frozen``
                                                                                   clock sinks excepted
ECO: cells added / removed / moved / resized                  220 / 135 / 0 / 0    160 / 16 / 0 / 0             sign-off ``goals``
ECO: nets rerouted                                            500                  320                          sign-off ``goals``
============================================================= ==================== ============================ =============================

The IR-drop figure feeds each rail over the whole length of its TopMetal1
straps, which is how the chip's TopMetal2 will reach them, so it shows the
drop inside the block only (``doc/integration.rst``). The ECO's goals were
set from its cone list before the layout run
(``runs/08_eco_release_1_1.rst``, section 3).

3.4 Notes
---------

- The ECO's chains 9 and 10 hold 812 flops against 811 for an even split,
  because its three flops joined the nearest chains. Shift takes one cycle
  more per pattern.
- The ECO's smallest hold slack, +0.068 ns at the fast corner, is on its
  new path from the pending flag to result flag 7.
- The 1.1 bench runs its new test at one seed, and its twelve runs are the
  most that the sign-off's bench check takes. Which leading part of a WRITE
  cut by a reset was written is left open by the datasheet and not checked.
- The ECO's cone script stops on an output port that a new register reaches
  through logic, and takes a clock-gate enable that one reaches like any
  other changed input. This change had neither, so neither was tried.

4. Release 1.2, 180 MHz Grade
=============================

4.1 Content
-----------

Release 1.2 (commit 564cac3, layout run N) is a 180 MHz speed grade of
release 1.1, with the same function, pins and outline, closed at a 5.555 ns
clock (Block Specification, section 15).

.. figure:: layout_180.png
   :alt: Floorplan of the 180 MHz grade

   The routed 180 MHz grade (release 1.2, layout run N): the same macros and
   pins in the same places, with denser cells around the clock gates above
   the ``clk`` pin and at the lanes' east end.

4.2 Sign-off
------------

Release 1.2 is signed off. Its whole sign-off (run 20, ``make
signoff-all-grade SIGNOFF_FLAGS=--record`` on a clean checkout of 564cac3
with ``build/`` a fresh link) ended ``SIGNOFF PASS`` with 30 checks passed,
``frozen`` (1.1 pins, pin order and outline) among them, and every own check
of the grade passed beside it. Its release run (run 21, ``make
signoff-release-grade`` in the same checkout) ended ``SIGNOFF PASS`` with 31
checks passed, ``lock`` and ``record`` among them
(``runs/11_release_1_2.rst``). Its whole run passed again in run 27, the
first with the grade's own six ``[[fault]]`` entries, each of which made its
check fail (``runs/14_one_signoff.rst``), and again in run 35, in the
first ``make signoff`` over several layouts that ran to its end
(``runs/16_make_signoff_1_4.rst``). ``make signoff`` over the three
layouts of that time was not completed in one invocation (section 7.1).

4.3 Targets
-----------

The targets of the requirements against release 1.2 are given in the
following table, from run 20 and the grade's own checks in the same
checkout. Every limit is that of 1.1 but the period.

========================================================== ================ ================================== ==============================
Target                                                     Limit            Measured, release 1.2 (180 MHz)    Source
========================================================== ================ ================================== ==============================
Setup at the slow corner, 5.555 ns, 5% OCV, 190 ps         >= 0 ns          +0.159 ns                          sign-off ``slack``
Hold at the fast corner, 50 ps                             >= 0 ns          +0.091 ns                          sign-off ``slack``
Scan shift at 25 MHz                                       >= 0 ns          +27.600 ns setup, +0.091 ns hold   sign-off ``slack`` (mode
                                                                                                               ``shift``)
Full scan                                                  every flop       12,976 flops on 16 chains of 811   ``make grade-scan-shift``,
                                                                                                               ``make grade-floorplan-check``
Newton iteration                                           <= 40 cycles     37 cycles                          ``make grade-newton-bound``
Clock insertion delay, every sink                          <= 3.0 ns        2.59 ns over 14,670 sinks          ``make grade-clock-insertion``
Idle standard-cell power against the workload, at 5.555 ns <= 15%           12.50% (8.45 of 67.58 mW, typical) ``make grade-idle-power``
Outline, pins and pin order of 1.1                         frozen           pass, die 4.614 mm2, 62.7%         sign-off ``frozen``,
                                                                            starting and 68.8% final           ``goals``,
                                                                            utilization                        ``make grade-floorplan-check``
Static IR drop per rail                                    <= 3%            0.10%                              sign-off ``ir``
Evaluation latency, west stall                             <= 900 cycles, 0 719 cycles, 0                      bench figures at 5.555 ns
DRC and LVS                                                clean            DRC 0, LVS clean                   sign-off ``drc``, ``lvs``
Mutants, all modules / control                             85% / 70%        86.7% (26 of 30) / 85% (17 of 20)  sign-off ``mutants``
Coverage, lines / branches                                 90%              99.8% / 98.9%                      sign-off ``coverage``
========================================================== ================ ================================== ==============================

The grade's before-and-after table against 1.1 is in
``runs/10_grade_closure.rst``, section 4, and its datasheet in
``doc/integration.rst``, section 12.

4.4 Notes
---------

- The grade's global route left 11 gcell edges one track over (3 in 1.1).
  The router cleared them with no DRC marker.
- The grade's full-load power is 16% above that of 1.1, and its clock tree
  0.31 ns longer at the slow corner. The chip's tree must allow for the
  grade's own mean arrival (``doc/integration.rst``, section 12).

5. Release 1.3
==============

5.1 Content
-----------

Release 1.3 (commit 032915a, layout run P) is release 1.1 at 160 MHz with
five more idle-off coarse clock gates, laid out anew in the 1.1 outline and
pins (Block Specification, section 16). It cuts idle standard-cell power
from 7.37 to 1.73 mW at the typical corner.

.. figure:: layout_lp.png
   :alt: Floorplan of release 1.3

   Release 1.3 (layout run P): the same macros and pins again, with the five
   new coarse gates at the root beside the others above the ``clk`` pin.

5.2 Sign-off
------------

Release 1.3 is signed off. Its whole sign-off (run 24, ``make
signoff-all-lp SIGNOFF_FLAGS=--record`` in the working tree at commit
f7bcf06 with only documents uncommitted, whose layout inputs are those of
the release commit) ended ``SIGNOFF PASS`` with 31 checks passed, ``frozen``
(1.1 pins, pin order and outline), its goals and its six ``[[fault]]``
entries among them, and every own check of 1.3 passed (``make
lp-own-checks``). Its release run (run 25, ``make signoff-release-lp`` after
run 24 had recorded its figures, in the working tree at commit 032915a with
only documents uncommitted) ended ``SIGNOFF PASS`` with 32 checks passed,
``lock`` and ``record`` among them. The gate checks (``make gate-checks``)
prove each new gate's hold property from reset and compare 1.3 with 1.1 in
lockstep, and each is seen to fail on an enable stuck at 0 and one a cycle
late. The runs are recorded in ``runs/13_release_1_3.rst``.

Its whole run passed again in one ``make signoff`` invocation on a clean
clone of commit 8b6bbb8 (run 26, with the figures of run 24), and its
release run again after it in a clean checkout of the same commit (run 28,
``SIGNOFF PASS`` with 32 checks passed, ``lock`` and ``record`` among them).
The commits from 032915a to 8b6bbb8 change CI, the equivalence jobs, the
gate checks and documents, and no layout input.

5.3 Targets
-----------

The targets of the requirements against release 1.3 are given in the
following table beside release 1.1, from run 24 and the own checks of 1.3
(``runs/13_release_1_3.rst``). Every limit is that of 1.1, and the goals are
those of the release's configuration.

================================================= ================ ==================== ============================ ===========================
Target                                            Limit or goal    Release 1.1 (run 14) Release 1.3 (runs 24 and 26) Source
================================================= ================ ==================== ============================ ===========================
Setup at the slow corner, 160 MHz, 5% OCV, 190 ps >= 0 ns          +0.482 ns            +0.388 ns                    sign-off ``slack``
Hold at the fast corner, 50 ps                    >= 0 ns          +0.068 ns            +0.049 ns                    sign-off ``slack``
Idle standard-cell power, typical                 goal <= 5.0 mW   7.374 mW             1.731 mW (1.453 slow)        ``make lp-idle-power``
Full-load standard-cell power, typical            goal <= 60.0 mW  58.302 mW            56.796 mW (45.770 slow)      ``make lp-idle-power``
Idle against the workload                         <= 15%           12.65%               3.05% typical, 3.17% slow    ``make lp-idle-power``
Sign-off power                                    goal <= 52.0 mW  50.49 mW             47.41 mW                     sign-off ``power``,
                                                                                                                     ``goals``
Clock insertion delay, every sink                 <= 3.0 ns        2.27 ns              2.05 ns over 14,679 sinks    ``make lp-clock-insertion``
Newton iteration                                  <= 40 cycles     37 cycles            37 cycles                    ``make lp-newton-bound``
Full scan                                         every flop       12,976 flops, 16     12,980 flops, 16 chains of   ``make lp-scan-shift``,
                                                                   chains               811 to 812                   ``make lp-floorplan-check``
Outline, pins and pin order of 1.1                frozen           n/a                  pass, 66.7% final            sign-off ``frozen``,
                                                                                        utilization                  ``make lp-floorplan-check``
Evaluation latency, west stall                    <= 900 cycles, 0 719, 0               719, 0                       bench figures
Static IR drop per rail                           <= 3%            0.17%                0.10%                        sign-off ``ir``
DRC and LVS                                       clean            clean                clean                        sign-off ``drc``, ``lvs``
Mutants, all / control                            85% / 70%        26 of 30 / 17 of 20  26 of 30 / 18 of 20          sign-off ``mutants``
Coverage, lines / branches                        90%              99.8% / 98.9%        99.8% / 99.0%                sign-off ``coverage``
================================================= ================ ==================== ============================ ===========================

5.4 Notes
---------

- The direct equivalence check of the 1.3 routed netlist against the RTL
  ended INCONCLUSIVE at its 3,600 s budget (126 multiplier points open),
  where 1.1 and the grade pass in about two minutes. CI proves the routed
  netlist equal in two steps instead (``signoff/pending``,
  ``runs/13_release_1_3.rst``, section 6).
- The coarse gates hold the trunk at 73 buffers in idle. The remaining
  1.73 mW is mostly that trunk and the 61 running registers.
- The scan order and chain lengths of 1.3 (811 or 812) differ from 1.1, so
  the chip's test patterns must be generated from the 1.3 netlist.
- CI was measured alone at 26 min 33 s on all 15 cores at commit 88c8be0,
  with the 1.3 layout, equivalence and gate checks added
  (``runs/13_release_1_3.rst``, section 9).

6. Release 1.4
==============

6.1 Content
-----------

Release 1.4 is release 1.3 laid out again with 176 groups of spare cells
over the standard-cell area, so that a later logic change can be made in
the metal layers alone (Block Specification, section 17). It takes the
sources of release 1.3 unchanged and keeps the outline, pins and pin order
of release 1.1. It is built in ``build/spare`` by the ``spare-*`` targets
from the layout inputs of commit 93b74ca (layout run T) and judged by
``signoff/morecambe_ice_spare.toml``. It replaces release 1.3 as the 160
MHz block on the chip.

.. figure:: layout_spare.png
   :alt: Floorplan of release 1.4

   Release 1.4 (layout run T): the macros and pins of 1.1 and 1.3, with the
   spare groups spread over the standard-cell area.

6.2 Sign-off
------------

Release 1.4 is signed off. Its first whole sign-off (run 33, ``make
signoff-all-spare`` in the working tree whose files were those of commit
93b74ca) passed 31 checks, ``frozen`` (1.1 pins, pin order and outline),
its goals and its eight ``[[fault]]`` entries among them, and failed
``record`` alone, because ``runs/signoff.csv`` held no row for the 1.4
configuration until a run with ``--record`` wrote one. Its whole run in
one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e913ffe
with ``build/`` a fresh link (run 34) ended ``SIGNOFF PASS`` with 30 checks
passed, ``lock`` and ``record`` not applicable in the clone, and wrote the
1.4 row, committed in b58ac91. Every own check of 1.4 passed in the same
invocation, the spare census among them. Its release run (run 36,
``signoff run signoff/morecambe_ice_spare.toml --release`` on a clean
checkout of b58ac91 beside the lock folder, reading the invocation's
layout) ended ``SIGNOFF PASS`` with 32 checks passed, ``lock``
and ``record`` among them. The runs are recorded in
``runs/15_release_1_4.rst`` and ``runs/16_make_signoff_1_4.rst``.

6.3 Targets
-----------

The targets against release 1.4 are given in the README, from run 34 and
the own checks of its invocation, beside release 1.1; runs 33 and 36 gave
the same figures. The runs are recorded in ``runs/15_release_1_4.rst`` and
``runs/16_make_signoff_1_4.rst``.

7. Whole Sign-off in One Invocation
===================================

7.1 Invocations
---------------

``make signoff`` rebuilds the released layouts from a clean checkout and
runs their whole sign-off and own checks. It was run for each release as
given in the following table.

======= ============================================ ========================================================
Release Invocation                                   Result
======= ============================================ ========================================================
1.0     run 10 on a clean clone of bfd7298, over the ``SIGNOFF OPEN`` with ``mutants`` open and every own
        1.0 layout alone                             check passed, in 78 minutes
1.1     run 12 (the 1.0 half, clean checkout of      ``SIGNOFF OPEN`` on ``mutants`` for 1.0,
        5a9b386) and run 14 (the ECO half, clean     ``SIGNOFF PASS`` for the ECO, every own check passed
        checkout of 656774f)
1.2     two attempts over three layouts, on clean    not completed, because the first ran out of memory with
        clones of fa587e7 and 88b39c3                two whole runs side by side and the second reached the
                                                     one-hour time-out of a step in the grade's DRC, after
                                                     which the grade was signed off alone (runs 20 and 21)
1.3     one invocation over four layouts on a clean  layouts rebuilt byte for byte, own checks of all four
        clone of 8b6bbb8 (runs 26 and 27)            passed, whole runs of 1.3 and the grade
                                                     ``SIGNOFF PASS``, ended before the ECO and 1.0
1.4     one invocation over five layouts on a clean  layouts rebuilt byte for byte, own checks of all five
        clone of e913ffe, by the rule of section 7.2 passed, whole runs of 1.4 and the grade ``SIGNOFF
        (runs 34 and 35)                             PASS``, in 6 h 35 min
======= ============================================ ========================================================

Two whole runs side by side ran out of the machine's 47 GB when both
reached DRC and LVS, so ``make signoff`` has run them one at a time with a
four-hour time-out each since release 1.2 (``runs/11_release_1_2.rst``).
The last invocation over four layouts was started on a clean clone of
commit 8b6bbb8 with an empty ``HOME`` and ``build/`` a fresh link
(``runs/14_one_signoff.rst``). It rebuilt the four
layouts byte for byte, passed the own checks of all four, and ran the whole
sign-off of 1.3 (run 26, ``SIGNOFF PASS``, 7,693 s) and of the grade (run
27, ``SIGNOFF PASS``, 7,954 s, its six ``[[fault]]`` entries caught), each
writing ``runs/signoff.csv`` unchanged. On that machine a whole run took over
two hours, against 72 minutes for 1.3 in run 24 and 67 minutes for the grade
in run 20, so the four whole runs one at a time need about eight and a half
hours. The invocation was ended by hand four seconds into the ECO's whole
run, and the whole runs of the ECO and 1.0 were not run in it. What that
invocation signed off is given in the following table.

======= ========================== ==================== ================================================
Release Whole sign-off in the      Own checks in the    Signed off by that invocation
        invocation                 invocation
======= ========================== ==================== ================================================
1.3     run 26, ``SIGNOFF PASS``   pass                 yes, with its release run after it (run 28)
1.2     run 27, ``SIGNOFF PASS``   pass                 yes for its whole run, with its release run in
                                                        run 21
1.1     not run                    pass                 no, signed off by runs 14 and 15
1.0     not run                    pass                 no, not signed off in any run (``mutants``)
======= ========================== ==================== ================================================

7.2 Present Rule
----------------

``make signoff``, run in a clean checkout, rebuilds every released layout
and runs the own checks and the routed check of each. It runs the whole
sign-off of the newest release of each product, release 1.4.1 for the
160 MHz block and release 1.2.1 for the 180 MHz grade, one at a time with a
four-hour time-out each. A
release that a later one replaces keeps the sign-off of its own release
runs, and every invocation shows that its layout still rebuilds byte for
byte. Release 1.0 stays not signed off. The whole run of every release
remains a target of its own (``signoff-all``, ``signoff-all-eco``,
``signoff-all-grade``, ``signoff-all-lp``, ``signoff-all-spare``,
``signoff-all-order`` and ``signoff-all-order180``). No ``make signoff``
has run since releases 1.4.1 and 1.2.1 took the place of 1.4 and 1.2 in it.

8. Releases 1.4.1 and 1.2.1
===========================

8.1 Content
-----------

Releases 1.4.1 and 1.2.1 evaluate committed grid copies in commit order
when the receiver holds a result for longer than a frame period (Block
Specification, section 19). Each takes ``eco/commit_order_rtl.patch`` and
the bench test of ``eco/commit_order_tb.patch`` on the sources of the
release that it replaces, and is laid out again by that release's flow in
the 1.1 outline with its pins and pin order: release 1.4.1 by the 1.4 flow
with spare cells in ``build/order`` (layout run X), judged by
``signoff/morecambe_ice_order.toml``, and release 1.2.1 by the grade's
flow in ``build/order180`` (layout run Y), judged by
``signoff/morecambe_ice_order180.toml``. Release 1.4.1 replaces 1.4 as the
160 MHz block and release 1.2.1 replaces 1.2 as the 180 MHz grade.

.. figure:: layout_order.png
   :alt: Floorplan of release 1.4.1

   Release 1.4.1 (layout run X): the macros and pins of 1.1, with the spare
   groups where those of 1.4 stand.

8.2 Sign-off
------------

Release 1.4.1 is signed off. Its whole sign-off (run 50, ``make
signoff-all-order SIGNOFF_FLAGS=--record`` on a clean clone of 719df03
beside the lock folder with ``build/`` a fresh link) ended ``SIGNOFF PASS``
with 31 checks passed, ``lock``, ``frozen``, its goals and its ten
``[[fault]]`` entries among them, in 75 minutes, and wrote the 1.4.1 row of
``runs/signoff.csv``, committed in 927c3fb, the release commit of 1.4.1.
Its release run (run 52, ``make signoff-release-order`` on a clean
checkout of 927c3fb beside the lock folder, reading the layout of run 50's
clone) ended ``SIGNOFF PASS`` with 32 checks passed, ``lock`` and
``record`` among them, in 32 minutes. Its own checks passed in the working
tree on the same layout, and ``make order-bench-test`` shows the mend at
the ports.

Release 1.2.1 is signed off. Its first whole run (run 51) was ended by its
memory watchdog in its DRC decks beside run 52, after every check up to
``rtl`` had passed. Its whole run again (run 53, ``make
signoff-all-order180 SIGNOFF_FLAGS=--record`` in the same clean clone of
f2f1b1a) ended ``SIGNOFF PASS`` with 31 checks passed, its eight
``[[fault]]`` entries among them, in 81 minutes, and wrote the 1.2.1 row,
committed in 77ae672, the release commit of 1.2.1. Its release run (run
54, ``make signoff-release-order180`` on a clean checkout of 77ae672 beside
the lock folder, reading the layout of run 53's clone) ended ``SIGNOFF
PASS`` with 32 checks passed, ``lock`` and ``record`` among them, in 30
minutes.

8.3 Targets
-----------

The targets of release 1.4.1 against 1.4 are given in the README, and those
of release 1.2.1 against 1.2 beside them. The runs are recorded in
``runs/18_releases_1_4_1_and_1_2_1.rst``.
