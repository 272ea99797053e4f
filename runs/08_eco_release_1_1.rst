.. ===========================================================================
.. 08_eco_release_1_1.rst : run 12 to 15, the release 1.1 ECO
.. ===========================================================================

==============================
Run 12 to 15: Release 1.1 ECO
==============================

1. Change
=========

Release 1.1 turns result header bit 7 into frame flag NEW_CONFIGURATION
(Interface Datasheet, section 8.7). The change is made as a functional ECO
on the routed database of release 1.0, layout run K, which ``make gds``
still rebuilds from the frozen sources. The patches in ``eco/`` add three
registers to the RTL (Block Specification, section 14), the flag to the
model, and the checks and twenty directed cases of ``+test=new_configuration``
to the testbench. The RTL patch also moves three assertions of the X-point
search and one of the stencil scheduler one edge later. From random starts
they fired at the first edge in Verilator (seeds 3 and 8 of 20 with
``+test=reset``), because ``reset_n`` is a register that still holds its
power-up value there. After the change the same 20 seeds run past the first
edge. The moved step assertion still fires on a copy that gives every Newton
step to both searches, and ``lane_takes_stencil`` on a copy whose lanes
never report ready (``+test=workload`` in the simulator).

A review of the rule against the RTL patch found no wrong flag, and four
findings that are rows E1 to E4 of the Design Review. The first led to a
clarified reset rule in section 8.6 and two more cases in ``+test=reset``.

2. ECO
======

``scripts/eco_cones.py`` compares the register names of the routed 1.0
netlist and the 1.1 synthesis. Registers found only in 1.1 are new, and the
registers that a new register reaches through logic alone have changed.
Those are the east skid buffer's ``output_data[7]`` and ``skid_data[7]``.
Their fan-in cones are taken from the 1.1 netlist back to registers, ports,
macro outputs and constants, which gives 172 gates, 60 leaves and one
constant. ``flow/functional_eco.tcl`` then does the following in the router.

- It creates the three registers as scan flops and copies the cone gates in
  under their 1.1 names. Each leaf is joined to the net of the 1.0 register,
  port or macro pin of the same name.
- It removes the 1.0 cells that no longer drive anything, which are 16 cells
  of the old bit 7 logic.
- It places the new cells at the centre of their pins, with every 1.0 cell
  fixed, and legalizes them into sites freed of fill.
- It joins each new flop to the nearest chain at the place that lengthens it
  least, and to the nearest leaf of its gated clock.
- It repairs and times only the new logic and the touched nets, routes them
  in one incremental session, and puts the 1.0 fill back where no new cell
  stands.

The layout run takes about one minute. Two runs gave byte-identical DEF,
netlist, SPEF and chain list.

The first try added the cone loads straight onto held 1.0 nets. Seven nets
then exceeded the fanout limit (``u_output.result_beat[2]`` reached 13 loads
against 8), and one went to a 0.84 ns slew against 0.6 ns. The touched 1.0
nets are now open to repair while every 1.0 cell and clock net stays held,
and repair added 27 buffers on them.

3. Targets
==========

The ECO's goals were set from the cone list before the sign-off runs. The cone
list holds 172 gates, 3 registers and 1 tie cell, and a quarter more covers
repair of the new logic, so at most 220 cells are added. Only the 135 cells
in the 1.0 cones of the two changed registers can fall dead, so at most 135
are removed. About 250 nets are touched, and the router may rip up one
neighbour for each, so at most 500 nets are rerouted. No 1.0 cell may move
or change size.

4. Before and After
===================

The figures of layout run K and of the ECO on it are given in the following
table. Slack, DRC, LVS, IR drop and the sign-off's power come from runs 12
and 14 (section 6), the rest from the flow's reports and the own checks of
the same runs.

=============================== ========================= =========================
Figure                          1.0, layout run K         1.1, ECO on run K
=============================== ========================= =========================
placed cells, fill excluded     129,850                   129,995 (flow's count)
cells added                     n/a                       160
cells removed                   n/a                       16
cells moved / resized           n/a                       0 / 0
nets rerouted (sign-off)        n/a                       320
setup slack, slow, ``func``     +0.483 ns                 +0.482 ns
hold slack, fast, ``func``      +0.085 ns                 +0.068 ns
global-route overflow           3 tracks                  no new marker
router DRC                      0                         0
sign-off DRC / LVS              0 / clean                 0 / clean
IR drop, VDD / VSS              0.08% / 0.17%             0.08% / 0.17%
sign-off power, workload        50.47 mW                  50.49 mW
full-load cell power, typical   58.29 mW                  58.30 mW
idle against full load          12.64%                    12.65%
scan chains                     16, of 810 or 811 flops   16, of 810 to 812 flops
clock insertion, every sink     2.27 ns, 14,667 sinks     2.27 ns, 14,670 sinks
=============================== ========================= =========================

The five worst setup and hold paths of the ECO, from the sign-off's timing
reports of ``make signoff-layout-eco``, are given in the following tables.
Only the hold paths changed, because the new flag register and the chain
link behind it are the shortest paths of the block.

.. code-block:: text

   Setup, slow corner, func
   +0.482  g_lane[0].u_lane.high_select -> g_lane[0].u_lane.products[1].multiply.product_sum[20]
   +0.492  g_lane[0].u_lane.high_select -> g_lane[0].u_lane.products[0].multiply.product_sum[35]
   +0.513  g_lane[1].u_lane.weights.weight_second[9] -> g_lane[1].u_lane.products[2].multiply.product_sum[37]
   +0.518  u_west_skid.output_data[18] -> u_packet.configuration_open
   +0.519  g_lane[1].u_lane.high_select -> g_lane[1].u_lane.products[2].multiply.product_sum[35]

   Hold, fast corner, func
   +0.068  u_controller.new_configuration -> u_controller.result_flags[7]
   +0.083  u_controller.new_configuration -> u_packet.stage_last[1] (scan link)
   +0.085  scan_in[3] -> u_error.error_register[44][14]
   +0.086  g_lane[0].u_lane.weights.u_cube[25] -> u_gain.g_unit[4].accumulate.product[12]
   +0.088  u_grid.bank_word[13] -> u_grid.g_copy[1].g_bank[0].u_sram.read_data[50]

The worst hold path runs from a register on an ungated leaf to one behind a
clock gate, whose later clock eats into the margin.

5. Mutants of the Patched RTL
=============================

The sign-off drew its mutants from the patched RTL as it fell, and nothing
in the patch was shaped for the draw. The bench caught 26 of 30 in all
modules (bar 26) and 17 of 20 in the control logic (bar 14), with one
mutant proved equivalent and one set aside by rule. Every survivor makes the
same change as a survivor of release 1.0, which ``05_mutant_survivors.rst``
reads with its reason, its attempts and its proof. The survivors and their
1.0 numbers are given in the following table.

==== ========= ===================================== ==================================
No.  1.0 No.   Place in the patched copy             Change
==== ========= ===================================== ==================================
6    5         ``ice_multiply_accumulate.sv:111``    ``term_rounded_valid`` stuck at 1
                                                     in its AND with ``rounded_last``
7    6         ``ice_evaluation_controller.sv:360``  ``reference_count[3]`` inverted at
                                                     the flop output
12   12        ``ice_weight_generator.sv:169``       bit 1 of the weight numerator sum
                                                     inverted
30   30        ``ice_stencil_scheduler.sv:83``       lane search condition stuck at 1
92   92        ``ice_packet_unit.sv:330``            lost reset of
                                                     ``config_memory_enable``
107  107       ``ice_evaluation_controller.sv:560``  ``phase_next == PHASE_SEND``
                                                     inverted in the output gate enable
109  109       ``ice_grid_buffer.sv:102``            lost reset of the read stage valid
                                                     bits
==== ========= ===================================== ==================================

Mutant 109 was set aside by rule in 1.0 and is counted as a survivor in 1.1.
Without its reset the three read stage valid bits still shift in
``read_valid``, which is 0 while the scheduler is in reset, and the grid
buffer's clock runs through every reset. After the three first edges of the
internal reset, which lasts at least 7 edges, the stages hold 0 as they would
with the reset, and their users are still in reset until then. The contract
bench's checker K6 catches it on the RTL (``05_mutant_survivors.rst``,
section 4). The 1.0 survivor 9 was not drawn in 1.1.

6. Sign-off Runs
================

``make signoff`` was run as two clean checkouts, each with ``build/`` a fresh
link and ``SIGNOFF_FLAGS=--record``. Run 12 took the release 1.0 half on
commit 5a9b386, whose 1.0 sources, scripts and configuration are those of
656774f. Run 14 took the 1.1 half, ``make signoff-all-eco`` and the ECO's own
checks, on commit 656774f. Run 15 then ran ``make signoff-release-eco`` in
the same checkout, after run 14 had written its figures to
``runs/signoff.csv``. The results are given in the following table.

==== ================================ ============================================= ========
Run  Configuration                    Verdict                                       Time
==== ================================ ============================================= ========
12   ``morecambe_ice``                SIGNOFF OPEN, 29 passed, ``mutants`` open     86 min
                                      (25 of 30), own checks all pass
14   ``morecambe_ice_eco``            SIGNOFF PASS, 30 passed, own checks all pass  70 min
15   ``morecambe_ice_eco`` release    SIGNOFF PASS, 31 passed, ``lock`` and         20 min
                                      ``record`` among them
==== ================================ ============================================= ========

Run 12 reproduced every recorded figure of run 10, and its ``rtl`` check
left 761 of 42,089 compare points on random cycles where run 10 left 604.
The count depends on the time that the check gives its proof. Run 14 ended
as follows (``runs/excerpts/signoff_eco_run14.txt``).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 659 s
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS morecambe_ice_eco: 30 passed; not applicable: rebuilt, levels,
   faults, record

Run 15 passed at the release bars with nothing open
(``runs/excerpts/release_eco_signoff.txt``), so release 1.1 is signed off.

The ECO configuration lists no fault of its own, since its own checks are
the same scripts whose faults the 1.0 configuration plants and catches
(six of six in run 12).

7. Failed or Unchecked
======================

- The first ECO layout broke the fanout and slew limits on seven held 1.0
  nets (section 2), which repair now fixes with 27 buffers on those nets.
- The floorplan check first failed on the ECO's routed layout, because a
  routed DEF holds no placement blockages and the chains were 810 to 812
  long. It now holds a routed layout's grid channels to the blockage density
  (seen to fail at 36.4% with cells moved into one) and allows one flop of
  spread for each flop that an ECO adds.
- The ECO script's guard against a moved 1.0 cell was seen to stop a copy
  that moves one, and the cone script stops when the changed netlist has no
  new register. A changed output port or clock-gate enable was not tried.
- The assertions of the patched RTL were checked at the first edge with 20
  Verilator seeds of ``+test=reset`` only.
- No fault entry tests the ECO's own checks on the ECO layout itself.
- CI passed all 25 steps on clean clones of commit 61879df in 39 minutes,
  while run 12 shared the machine, and of 656774f in 34 minutes, while run
  15 shared it for the first part. Both are over the aim of 30 minutes, and
  no run alone on the machine was made.
