.. ===========================================================================
.. 01_first_synthesis.rst : first synthesis and the lane count
.. ===========================================================================

=====================================
Run 1: First Synthesis and Lane Count
=====================================

1. Purpose
==========

The sizing rule of the specification sets ``LANES`` to the value whose first
synthesis comes nearest 105,000 cells. The full RTL was synthesized for two,
three and four lanes at the slow corner with the technology LEF, scan-ready
flop choice and fine clock gating (``make synth``, ``make lanes``; commit
5759df1 with the lane count given on the command line).

2. Results
==========

The cell counts are given in the following table. Logic cells leave out
buffers and tie cells.

====== ========= =========== ======= =========== ============
LANES  Cells     Logic cells Flops   Clock gates Area mm2
====== ========= =========== ======= =========== ============
2      106,149   103,228     12,973  1,683       1.569
3      133,649   130,206     n/r     n/r         n/r
4      163,173   157,783     n/r     n/r         n/r
====== ========= =========== ======= =========== ============

(n/r: not recorded for that run.)

3. Decision
===========

Two lanes come nearest 105,000 cells, so ``LANES`` = 2 became the RTL
default in commit 0441e41. The plan's estimate for four lanes (100,000 to
135,000 cells) was low. A lane came to about 26,000 cells alone, because a
32 x 18 multiplier with its carry-save accumulator maps to about 2,800
cells in this library against the plan's 1,700. The tracker (about 17,700
cells) and the gain unit (about 21,900 cells) were also larger than planned,
since their 32 x 32 and 24 x 16 products are built for single-stage speed.

With two lanes the schedule gives about 889 cycles for the worst case of
eight iterations in both searches, against the 900-cycle bound. The bench's
workload figure is the measured value (README).

4. Not Checked
==============

Timing of the three- and four-lane netlists was judged at placement only
(run 2 and 3 in the run table). Four lanes would also exceed the size at
which the sign-off fits this machine at 130 nm (about 150,000 cells).
