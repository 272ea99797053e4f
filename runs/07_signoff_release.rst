.. ===========================================================================
.. 07_signoff_release.rst : whole sign-off and release 1.0 on run K
.. ===========================================================================

==============================================
Runs 10 and 11: Whole Sign-off and Release 1.0
==============================================

1. Setup
========

Both runs judge layout run K (``runs/06_die_outline.rst``). Run 10 is
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit bfd7298
with ``build/`` a fresh link to an empty folder. It rebuilt everything from
the RTL (synthesis to GDS in about three minutes), ran the whole sign-off
with ``--record``, which wrote ``runs/signoff.csv``, and then every own
check. It took 78 minutes, 59 of them in DRC with the kit's extra rules.
The clone lay outside the project's usual home, so the ``lock`` item read
N/A there. Its check lines are kept in ``runs/excerpts/closure_signoff.txt``.

Run 11 is the release run. A second clean clone, of commit 396cb6b and then
of 30350fb, which adds the record of run 10, built the layout and the
hand-off views (``make gds views``, 11 minutes, the view check passing) and then ran ``make
signoff-release`` (``signoff run signoff/morecambe_ice.toml --release``).
The design's inputs are the same in both commits, and every stage of the
second clone reproduced the first one's files. Its check lines are kept in
``runs/excerpts/release_signoff.txt``.

2. Results of Run 10
====================

The verdict was ``SIGNOFF OPEN``: 28 checks passed, ``mutants`` was open on
its pending row, and ``lock``, ``frozen``, ``rebuilt``, ``levels`` and
``record`` had nothing to judge. The main figures are given in the
following table.

=============================== ======================== ====================
Figure                          Value                    Limit
=============================== ======================== ====================
Setup slack, func, slow         +0.483 ns                >= 0
Hold slack, func, fast          +0.085 ns                >= 0
Setup and hold slack, shift     +27.333 ns, +0.085 ns    >= 0
Mean clock arrival, slow        2.113 ns                 none (own: 3.0 ns)
Port skew, slow                 0.077 ns                 0.5 ns
Clock slew, typical             68 ps                    150 ps
Power, workload, typical        50.47 mW                 none
IR drop, VDD / VSS              0.081% / 0.169%          3%
DRC markers                     0                        0
Die                             2630.88 x 1753.92 um     4.65 mm2
Placed cells, utilization       129,850, 66.7%           none
Mutants, all / control          25 of 30 / 18 of 20      26 / 14
Coverage, lines / branches      99.8% / 98.9%            90%
=============================== ======================== ====================

The own checks gave the following figures.

======================= ======================================== ===========
Check                   Result                                   Limit
======================= ======================================== ===========
``floorplan-check``     die aspect 1.5000, utilization 65.3%     rules 9.5
``newton-bound``        37 cycles over 10 searches               40
``four-state``          0 unknown outputs over 3,628 cycles      0
``clock-insertion``     2.2697 ns over 14,667 sinks              3.0 ns
``scan-shift``          16 chains, 12,973 flops shift at 40 ns   every chain
``idle-power``          12.64% at typical                        15%
======================= ======================================== ===========

The faults check planted the six faults of the own checks, and each own
check failed on its fault with its message (723 s).

3. Results of Run 11
====================

The verdict was ``SIGNOFF FAIL``: 30 checks passed, ``lock`` and ``record``
among them (every recorded figure equal to run 10's), and ``mutants``
failed, because a release admits no pending row: 25 of 30 caught against a
bar of 26, with the same five survivors. ``frozen``, ``rebuilt`` and
``levels`` had nothing to judge. The run took 32 minutes, DRC 20 of them,
and the six faults of the own checks were caught again (658 s). The figures
equal those of run 10 in every digit: setup +0.48251 ns, hold +0.08536 ns,
50.475 mW, 4.6144 mm2 of die.

Release 1.0 is therefore not signed off. Its only failing item is the
mutant bar, and no allowed change of the bench closes it.

4. Open Items
=============

- ``mutants``: 25 of 30 caught (bar 26). The survivors 5, 6, 9, 12 and 30
  change no port in any run the specification allows, for the reasons in
  ``signoff/pending`` and ``runs/05_mutant_survivors.rst``. Only a change
  of the frozen RTL or of the draw could close it.
- The ``rtl`` check compared 604 of 42,089 points on 20,000 random cycles
  and not by proof in run 10. The count depends on the time that the check
  gives its proof, so it varies from run to run of the same netlist: run 12
  on the same layout left 761 (``08_eco_release_1_1.rst``).
- The ``equiv`` and ``rtl`` checks compare with ``scan_en`` at 0 and leave
  the scan outputs out. The scan path is covered by ``scan-shift``.
- DRC density was not checked, and DRC and LVS treat the SRAMs as the kit's
  black boxes.
- The IR figure feeds each rail over the full length of its TopMetal1
  straps, so it excludes the chip's drop through TopMetal2.
- Power comes from activity without cell delays, so glitch power is left
  out.
