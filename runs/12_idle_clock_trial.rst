.. ===========================================================================
.. 12_idle_clock_trial.rst : run 22, clock-tree trial of release 1.3
.. ===========================================================================

=======================================
Run 22: Clock-Tree Trial of Release 1.3
=======================================

1. Setup
========

Run 22 (layout O) is the clock-tree trial of release 1.3 (Block
Specification, section 16). The 1.1 sources with the idle clock gating patch
of commit 21df6aa were synthesized with the locked script at 6.25 ns and laid
out with the 160 MHz settings of commit bb183ef in the die, rows and pins of
the 1.1 layout, with the 1.1 macro clock lead request of 0.8 ns and the port
register skew rule of the 160 MHz flow. The run was made in a scratch folder
outside the checkout and went on to GDS in about three minutes at 8 threads.
Its idle power was measured by the idle-power check twice, after the tree
with estimated parasitics and on the routed layout with its SPEF, and split
into parts by ``scripts/idle_clock_parts.py`` from the cell power table of
``scripts/power_instances.tcl`` at the typical corner.

2. Sinks on the running trunk
=============================

The running sinks were counted from the idle window of the workload run, as
the clock pins that toggle in it. The 1.1 figures come from the idle view of
the 1.1 layout (the cell power table of ``make views``), the 1.3 figures from
the routed layout of this run. They are given by unit in the following table.

==================== ============= ============= ========================================
Unit                 1.1 registers 1.3 registers Registers that keep a running clock
==================== ============= ============= ========================================
west skid buffer     135           3             handshake flops
packet unit          50            27            parser, strobes, credits, status flags,
                                                 beat history
controller           63            27            copy states, phase, flags, coarse enables
grid buffer          30            1             write stage of the next copy
stencil scheduler    24            0
top level and reset  6             3             reset register, two new enables
total registers      308           61
clock gates          485           59            16 coarse gates and 43 fine gates
==================== ============= ============= ========================================

In 1.1, 474 fine gates and the 11 coarse gates had a running clock pin. In
1.3 the fine gates of the gated units hang below the new coarse gates, and
the 43 that still see the clock belong to the running registers' groups and
to the write stage of the next copy.

3. Idle power by part
=====================

The idle power of the clock network by part is compared with that of 1.1 in
the following table, at the typical corner over the idle window of the
workload run.

==================== ========== ========== ========== ========= =========
Part                 1.1 cells  1.1 mW     1.3 cells  1.3 mW    1.3 mW
                                extracted             estimated extracted
==================== ========== ========== ========== ========= =========
trunk                188        4.376      73         1.157     1.093
gates                485        1.265      59         0.148     0.148
buffers behind gates 111        0.646      12         0.270     0.255
registers            308        1.062      61         0.208     0.209
clock network        1,092      7.349      205        1.784     1.705
==================== ========== ========== ========== ========= =========

The trunk now reaches 16 coarse gates above the ``clk`` pin and 61
registers, most of them in the controller and packet unit. The west grid
column keeps only the write stage of the next copy behind its own gate, so
no running sink is left 2 mm from the pin. The estimate of the plan (about
4 mW, Design Review, P5) assumed that the grid read pipeline stayed on the
running trunk.

The idle-power check gave the following figures, against 7.37 and 58.30 mW
for 1.1 (run 14).

==================== ============ ============ ========
Figure               After tree   Routed       Goal
==================== ============ ============ ========
idle, typical        1.809 mW     1.731 mW     5.0 mW
idle, slow           1.514 mW     1.453 mW
full load, typical   57.963 mW    56.796 mW    60.0 mW
full load, slow      46.699 mW    45.770 mW
idle ratio           3.24%        3.17%        15%
==================== ============ ============ ========

The figures after the tree rest on estimated parasitics. The trial read well
below the 5.0 mW goal, so the gating groups were kept as they are.

4. Timing
=========

The flow's own figures are given in the following table against layout run
K of release 1.0 (same RTL but the gating, same settings).

==================== ============ ============
Figure               Run K        Run 22
==================== ============ ============
setup after tree     +0.465 ns    +0.565 ns
setup, routed        +0.540 ns    +0.433 ns
hold, routed (fast)  +0.106 ns    +0.062 ns
router DRC markers   0            0
cells                129,850      129,391
cell area            1.970 mm2    1.970 mm2
==================== ============ ============

After the tree the latest register was clocked at 2.11 ns at the slow corner
and the earliest macro pin at 1.04 ns. The new gates stand at the root with
the others, and their enables are launched by registers at about 2.1 ns and
captured by gates at about 0.03 ns, so those paths lose the insertion delay
from their budget (section 5 of the plan); they were read by name at the
closing run (``runs/13_release_1_3.rst``).

5. Not run
==========

The trial was not signed off and its own checks other than idle power were
not run. The layout was rebuilt through the release's own targets afterwards
(``runs/13_release_1_3.rst``).
