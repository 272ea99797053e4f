.. ===========================================================================
.. 09_grade_first_placement.rst : run 16, the first layout at 180 MHz
.. ===========================================================================

==========================================
Run 16: First Layout of the 180 MHz Grade
==========================================

1. Setup
========

Run 16 (layout L) is the first layout of the 180 MHz grade (Block
Specification, section 15). The patched 1.1 sources were synthesized with the
locked script at 5.555 ns, and the layout took the die, rows and pins of the
1.1 ECO layout. The flow was that of commit 507ae33 with the 160 MHz repair
settings, a macro clock lead request of 1.0 ns and no option of the layout
tool beyond those of 1.1. The run went to GDS in about five minutes.

The grade's synthesis is compared with that of release 1.1 in the following
table.

==================== ============ ============ ======
Figure               1.1          180 MHz      Change
==================== ============ ============ ======
cells                105,900      108,695      +2.6%
logic cells          103,561      103,997      +0.4%
flops                12,976       12,976       0
clock gates          1,683        1,683        0
cell area            1.563 mm2    1.604 mm2    +2.6%
worst slack          -1.07 ns     -2.23 ns
==================== ============ ============ ======

Synthesis times with ideal clocks and no macro lead, so its worst slack is
an SRAM read path in both. With scan twins the grade starts at 1.79 mm2 of
cells and 62.7% utilization in the 1.1 core, against 61.9% for 1.1.

2. Placement
============

After placement and design repair the flow's own report gave -0.872 ns of
setup slack (TNS -528.6 ns) on the read path of grid bank 1, copy 0, with
ideal clocks and ``scan_en`` free. The path group report
(``make grade-path-groups PATH_STAGE=3_place``) holds ``scan_en`` at 0 in
``func`` and gives the macro clock pins the 1.0 ns lead as latency. Its
``func`` setup rows are given in the following table. Placement repairs only
slew, capacitance and fanout, so the register paths are still unrepaired
here.

================ ========= ============== =========
Group            Worst ns  Under 0.15 ns  Failing
================ ========= ============== =========
sram_read        +0.128    1              0
lane             -0.561    940            662
accumulator      -0.488    178            134
position_update  -0.573    173            122
output_port      +0.129    1              0
other            +0.048    11             0
================ ========= ============== =========

Every other group had more than 0.5 ns, and every hold group more than
0.107 ns at the fast corner. The paths from ``scan_en`` had more than
0.5 ns in ``shift``.

3. Clock Tree, Routing and Sign-off
===================================

The tree and its repair brought setup to +0.069 ns, global routing to
+0.063 ns and the routed layout to +0.039 ns in the flow's extraction, short
of the 0.15 ns margin. The repair log said that further steps gained less
than they cost in area (RSZ-9933) and that it could not repair every
violation (RSZ-0062). The worst path was the read of grid bank 1, copy 0:
its macro clock arrived at 1.141 ns and the capture flop's at 1.872 ns, a
lead of 0.73 ns for the 1.0 ns requested. The router left no DRC marker.

``signoff run --only slack,electrical,clocks,frozen`` on the layout gave the
following (``runs/excerpts/grade_run16.txt``).

- ``frozen`` passed: pins, pin order and outline equal those of the 1.1
  layout.
- ``slack`` failed by 0.0007 ns on one lane multiplier path,
  ``g_lane[0].u_lane.high_select`` to ``products[5].multiply.product_sum[31]``.
  The flow read +0.126 ns on the same path, 0.127 ns better than sign-off.
  Hold was +0.088 ns.
- ``electrical`` failed on ``port_buffers``: setup repair had rebuilt the
  logic behind ``rst_n`` and left a NAND2 on the port net next to the buffer.
- ``clocks`` passed.

4. Diagnosis
============

Three causes were read from the reports, and each got its fix in the next
run.

- The tree builds less lead than requested, as in 1.1, so the read path
  kept 0.04 ns in the flow. The request goes to 1.3 ns.
- Sign-off read the lane paths about 0.13 ns worse than the flow, so the
  0.15 ns margin leaves almost nothing there. The grade's setup margin goes to
  0.2 ns, and setup repair may spend more area per unit of period, since the
  fixed outline has room (the layout tool's option, ``tools/README.rst``).
- The repair is allowed to take out port buffers. The grade keeps every port
  buffer through the repairs.
