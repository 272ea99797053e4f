.. ===========================================================================
.. 03_first_route.rst : clock tree, routing and GDS, runs A to I
.. ===========================================================================

=====================================
Runs A to I: First Route to GDS
=====================================

1. Setup
========

The two-lane placement of run 4 was taken through scan stitching, the clock
tree, global and detailed routing, the ECO stage and the GDS merge
(``make gds``, about three minutes from an empty build folder on 8
threads). Every run gave the same figures when repeated at the same thread
count. The runs below each changed one cause found in the reports.

2. Congestion (runs A to C)
===========================

The first global route overflowed by 10,305 tracks, and the estimated setup
slack on the global routes was -11.9 ns, on an SRAM read bit detoured
through a 0.9 pF net. The macros block Metal1 to Metal4, so only Metal5
crosses the grid column. Two things loaded it: the westmost scan chain ran
up and down the grid column twenty times (75 mm of wire), and lane
multiplier logic filled the dead-end rows above the grid stack, which reach
the core only beside gain memory 0.

The chains were restitched east to west in sixteen south-to-north bands,
the layer adjustments were lowered to 0.3 on Metal2, 0.25 on Metal3 and 0.1
above, and the rows above the grid stack were blocked. The overflow figures
are given in the following table.

======================== ======= ======= =======
Figure                   Run A   Run B   Run C
======================== ======= ======= =======
Overflow, tracks         10,305  1,927   20
Die share above 100%     2.3%    1.7%    0.8%
Scan wire, mm            420     317     317
======================== ======= ======= =======

The 20 tracks left exceed only the adjusted capacity, at the mouths of the
two lowest grid channels, and detailed routing finished with no marker.

3. Sign-off findings (runs D to I)
==================================

Each run was judged with the sign-off's slack, electrical and clocks checks
and, from run E, its layout checks. The findings and fixes were:

- Run D: setup +0.017 ns at sign-off against +0.204 ns in the flow, because
  sign-off's slow corner uses maximum RC. Repairs now aim at a 0.15 ns setup
  margin. Setup repair had removed the buffers of ``scan_in[8]`` and
  ``scan_in[9]``, which failed the port-buffer rule, so those buffers are
  kept.
- Run E: the placement check read the channels' partial blockages as hard
  ones and failed 33,417 cells. The blockages are removed once placement is
  done.
- Run F: the tree builder had moved every coarse clock gate into its
  subtree, so the idle trunk crossed the die. The gates are now fixed beside
  the clock pin.
- Run H: where the backs of two grid pairs abutted, the kit's DRC found 774
  NW.b1 and 3,873 M2.b markers (macro N-wells 1.66 um apart against 1.8 um).
  The pairs now stand one row (3.78 um) apart. Weak gates in the multipliers
  ran 0.75 ns edges, so the flow repairs every net to 0.6 ns.
- Run I: synthesis tied all 12,986 unused flop resets to one tie cell, and
  placement built an inverter tree on that constant net whose slew (2.551 ns
  against 2.507 ns) failed the electrical check. Each tie load now gets its
  own tie cell before placement.

The sign-off figures of the runs are given in the following table, at the
slow corner for setup and the fast corner for hold.

===== ============ =========== ========== ======== ====== =========================
Run   Setup ns     Hold ns     Overflow   DRC      Cells  Result
===== ============ =========== ========== ======== ====== =========================
D     +0.017       +0.055      20         0        n/r    electrical failed
E     +0.187       +0.048      20         0        n/r    placement failed
H     +0.267       +0.063      30         0        n/r    electrical failed
I     +0.292       +0.077      8          0        131216 slack, electrical, clocks,
                                                          layout, DRC, LVS pass
===== ============ =========== ========== ======== ====== =========================

DRC in run I ran the kit's deck with the extra rules (2,947 s) and LVS took
675 s. The standard-cell area of run I is 1.977 mm2 at 67.0% utilization.

4. Worst Paths and Overflow of Run I
====================================

The path reports of run I were not kept, so commit 661e7b9 was laid out
again from a clean worktree and its ``slack`` check run alone. The rerun
gave the same slack to the picosecond (+0.292 ns setup, +0.077 ns hold).
The tables below are the output of ``scripts/layout_record.py --rst`` on
its reports. The five worst setup paths at the slow corner in ``func`` are
the following.

========= ================================================================= =======================================
Slack ns  Startpoint                                                        Endpoint
========= ================================================================= =======================================
+0.292    ``u_tracker.newton.reciprocal_unit.stage_quotient[3][1]$_DFF_P_`` ``u_tracker.newton.step_r[13]$_DFF_P_``
+0.295    ``u_tracker.newton.reciprocal_unit.stage_quotient[3][1]$_DFF_P_`` ``u_tracker.newton.step_r[12]$_DFF_P_``
+0.300    ``u_west_skid.output_data[17]$_DFFE_PP_``                         ``u_packet.configuration_open$_DFF_P_``
+0.308    ``u_tracker.newton.reciprocal_unit.stage_quotient[3][1]$_DFF_P_`` ``u_tracker.newton.step_r[11]$_DFF_P_``
+0.315    ``u_tracker.newton.reciprocal_unit.stage_quotient[3][1]$_DFF_P_`` ``u_tracker.newton.step_r[9]$_DFF_P_``
========= ================================================================= =======================================

The five worst hold paths at the fast corner in ``func`` are the following.

========= ================================================ ================================================================
Slack ns  Startpoint                                       Endpoint
========= ================================================ ================================================================
+0.077    ``u_error.error_register[12][18]$_DFFE_PP_``     ``u_controller.reference_fifo[10][15]$_DFFE_PP_``
+0.080    ``g_lane[1].u_lane.weights.u_cube[4]$_DFFE_PP_`` ``g_lane[0].u_lane.products[3].multiply.result_sum[48]$_DFF_P_``
+0.082    ``west_tdata[9]``                                ``u_west_skid.skid_data[9]$_DFFE_PP_``
+0.083    ``west_tdata[7]``                                ``u_west_skid.skid_data[7]$_DFFE_PP_``
+0.084    ``result_psi_zz[23]$_DFFE_PP_``                  ``g_lane[1].u_lane.sample[509]$_DFFE_PP_``
========= ================================================ ================================================================

The global route overflowed by 4 tracks before repair and 8 after, in
single tiles at the mouths of the gaps south and north of the grid column
(x 800 to 850 um, y 79 um and 1,390 um) and at the west edge beside grid
pair 0 (y about 300 um). The router finished with no DRC markers.

5. Not Checked
==============

Power, IR drop, equivalence of the routed netlist, structure and crossings
were not part of these runs. They are judged by the whole sign-off run
(record 04).
