.. ===========================================================================
.. 10_grade_closure.rst : runs 17 and 18, closure of the 180 MHz grade
.. ===========================================================================

============================================
Runs 17 and 18: Closure of the 180 MHz Grade
============================================

1. Run 17, Sign-off Aim
=======================

Run 17 (layout M) tried the layout tool's own forecast of sign-off timing
(``set_signoff_aim``) on top of run 16's settings, so that every repair would
aim at sign-off's reading instead of a fixed margin. After the clock tree
the repair ended at -1.270 ns and 3,471 failing endpoints by that forecast,
against +0.069 ns for run 16 by the flow's. Without a factor given, the
forecast reads late data 15% slower on a design with clock gates, where
sign-off read run 16's lane paths only about 2% slower than the flow. The run
was stopped after the tree, and the forecast is not used.

2. Run 18, Changes
==================

Run 18 (layout N, commit 507ae33) takes the three fixes of run 16's
diagnosis together (runs record 9, section 4).

=========================== ============ ============ ==========================================
Setting                     Run 16       Run 18       Reason
=========================== ============ ============ ==========================================
macro clock lead request    1.0 ns       1.3 ns       0.73 ns built for 1.0 ns on the worst read
setup margin                0.15 ns      0.2 ns       sign-off read lanes 0.127 ns worse
port buffers                removable    kept         ``rst_n`` lost its buffer
setup repair area price     default      higher       repair stopped short of the margin
=========================== ============ ============ ==========================================

3. Run 18, Results
==================

The worst setup slack in ``func`` at the slow corner and the hold slack at
the fast corner are given for each stage in the following table, from the
flow's reports.

================== ========= ========== ======== ============
Stage              Setup ns  Hold ns    Cells    Utilization
================== ========= ========== ======== ============
placement          -0.774    n/a        128,781  66.1%
clock tree         +0.219    +0.058     137,639  68.2%
global route       +0.277    +0.082     138,587  68.7%
detailed route     +0.243    +0.046     138,587  68.7%
ECO stage          +0.243    +0.103     139,043  68.8%
================== ========= ========== ======== ============

The placement row has ideal clocks, no lead and unrepaired register paths,
as in run 16. At global route every path group had at least the 0.2 ns
margin (lane +0.313 ns, accumulator +0.313 ns, position update +0.246 ns,
read path +0.336 ns, inputs +0.395 ns), and every hold group at least
+0.082 ns, so detailed routing started. The global route left 11 gcell edges
one track over, against 3 in run K. Eight lie in the die margin west of grid
bank 2 (x 14 to 22 um, y 360 to 418 um), where write data for the grid
macros passes, and three at the corners of the gaps beside the grid column.
The router resolved them with no DRC marker. Detailed routing left four hold
endpoints under the 0.05 ns margin (+0.046 ns), which the scripted ECO stage
repaired on the routed database with an incremental route.

``signoff run --only slack,electrical,clocks,frozen`` on run 18 passed all
four checks, with +0.159 ns of setup slack on a lane multiplier path
(``g_lane[1].u_lane.weights.weight_derivative[10]`` to
``products[4].multiply.product_sum[17]``) and +0.091 ns of hold at the fast
corner. The position update loop's worst path had +0.214 ns. The mean clock
arrival was 2.422, 1.548 and 1.047 ns at the slow, typical and fast corners,
and the port skew 0.122 ns. The flow read the lane path at +0.249 ns, 0.090
ns better than sign-off.

The grade's own checks on run 18 (``make grade-own-checks``) all passed:
floorplan rules with the 1.1 outline (62.7% starting and 68.8% final
utilization, 16 chains of 811 flops), Newton bound 37 cycles, no unknown
output after reset, clock insertion 2.59 ns over 14,670 sinks, every chain
shifting at 40 ns, and idle power 12.50% of full load with the bench at
5.555 ns. The floorplan check's new ``outline_match`` rule compares the die
and every signal pin with the 1.1 DEF. Given a copy of that DEF with
``east_tdata[0]`` moved by 1.68 um, it failed with the pin's two boxes.

4. Before and After
===================

Run 18 is compared with the 1.1 ECO layout in the following table. Sign-off
figures of 1.1 are those of run 14, and those of run 18 come from the checks
named in section 3 and the grade's own checks.

============================== =============== ================
Figure                         1.1 (run 14)    180 MHz (run 18)
============================== =============== ================
``func`` period                6.25 ns         5.555 ns
setup slack, slow corner       +0.482 ns       +0.159 ns
hold slack, fast corner        +0.068 ns       +0.091 ns
cells in the layout            129,994         139,043
standard-cell area             1.972 mm2       2.062 mm2
utilization                    66.7%           68.8%
global route overflow          3 tracks        11 tracks
router DRC markers             0               0
clock insertion (own check)    2.27 ns         2.59 ns
scan chains                    810 to 812      811 each
idle power ratio, typical      12.65%          12.50%
full-load power, typical       58.30 mW        67.58 mW
Newton iteration               37 cycles       37 cycles
============================== =============== ================

Full-load power is that of the standard cells in the workload window of the
own idle-power check, at each layout's own clock. The grade's rises by 16%,
of which 12.5% is the clock and the rest the larger cells.

5. Rebuild of the 160 MHz Layouts
=================================

The grade's changes leave the 160 MHz values and steps as they were. A clean
clone of commit 997b5e1, the last before the grade, and the working tree of
commit 507ae33 each ran ``make gds eco-layout`` at the pinned thread counts.
The checksums of the final files are given in the following table. A GDS
holds the time at which it was written in its library and structure records,
so its raw checksum differs between any two runs. ``scripts/gds_digest.py``
gives the checksum with those dates cleared; it was seen to give another sum
for a GDS with one coordinate changed and to fail on a cut-off file.

=================================== ================================== ==================================
File                                997b5e1                            507ae33
=================================== ================================== ==================================
``build/flow/6_final.def``          c615a69dc865e66da31dc8513f71a6fb   c615a69dc865e66da31dc8513f71a6fb
``build/flow/6_final.v``            2798a583a9f8192cff01774e2170c709   2798a583a9f8192cff01774e2170c709
``build/flow/6_final.gds``          8a185bb3af9cea6c4359c221ddf4e927   8a185bb3af9cea6c4359c221ddf4e927
``build/eco/flow/6_final.def``      b30945e87e3007986208a42dc206e72b   b30945e87e3007986208a42dc206e72b
``build/eco/flow/6_final.v``        aa3b5f3d992a46656ff9ad6ba1aeda4a   aa3b5f3d992a46656ff9ad6ba1aeda4a
``build/eco/flow/6_final.gds``      a6c398a01ff812f85070720ddb888f5e   a6c398a01ff812f85070720ddb888f5e
=================================== ================================== ==================================

The GDS rows are the checksums of ``scripts/gds_digest.py``. The raw
checksums of the GDS files were 1f905111ea35691239a0cc43e576fa4f and
6a5e66ce44d2d26260ce736ef4ce0cda for 1.0, and
be8ee95d6c4b7a4f561d27ec311adc1d and c6b742000d3581c090547ec04fadc041 for
the ECO. Layout run K and the 1.1 ECO therefore rebuild byte for byte apart
from the GDS dates. The grade's own layout was also built twice, once in a
trial folder and once in ``build/grade180``, with identical DEF and netlist.

6. Not Run or Open
==================

- The global route of run 18 had 11 tracks of overflow when detailed routing
  started; the router cleared them, and no further run tried to remove them.
- Run 17's forecast was not tried with a smaller factor.
- Sign-off's per-group figures come only from its five worst paths; the
  other groups are the flow's figures.
