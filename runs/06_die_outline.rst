.. ===========================================================================
.. 06_die_outline.rst : layout runs J and K on the 1.5 : 1 die
.. ===========================================================================

==============================================
Runs 8 and 9: Layout Runs J and K, 1.5 : 1 Die
==============================================

1. Setup
========

The die of layout run I was 2,615.04 x 1,761.48 um (1.485 : 1), because the
margins had been added around a 1.5 : 1 core. From commit 31eff37 the die is
solved at 1.5 : 1 so that the core inside the fixed margins holds cells and
macros at 62% starting utilization, and is then snapped to whole rows and
sites: 2,630.88 x 1,753.92 um (4.614 mm2, limit 4.65 mm2), core 2,590.56 x
1,708.56 um at 61.9%. Layout run J laid this out with the flow unchanged
(``make gds``, about 3 minutes). Layout run K (commit dede353) adds a hard
placement blockage over the rows below the grid stack. Both were judged by
the sign-off's layout items (``--only placement,macros,grid,routing,
antenna,slack,electrical,clocks,constrained,sdc,exceptions,size``), which
all passed in both runs.

2. Run J
========

The global route overflowed by 66 tracks before repair and 79 after, where
run I had 4 and 8. Of the 79, 57 sat in the 100 um window at x 800 um and
y 0 um, the 40 um gap between the grid column and the control-point list,
and most of the rest along the west edge below grid pair 0. The cells in the
rows below the grid stack reach the core only through that gap. Centring
the stack one row higher (stack 3.78 um further north) still overflowed by
59 tracks, so the row count was not the cause. The router finished with no
DRC markers. The five worst setup paths at the slow corner in ``func`` were
the following.

========= ======================================================= ===================================================================
Slack ns  Startpoint                                              Endpoint
========= ======================================================= ===================================================================
+0.177    ``g_lane[0].u_lane.weights.weight_second[1]$_DFFE_PP_`` ``g_lane[0].u_lane.products[5].multiply.product_sum[25]$_DFF_P_``
+0.182    ``g_lane[0].u_lane.weights.weight_second[1]$_DFFE_PP_`` ``g_lane[0].u_lane.products[5].multiply.product_sum[26]$_DFF_P_``
+0.184    ``g_lane[0].u_lane.weights.weight_second[6]$_DFFE_PP_`` ``g_lane[0].u_lane.products[5].multiply.product_sum[27]$_DFF_P_``
+0.227    ``g_lane[0].u_lane.weights.weight_second[1]$_DFFE_PP_`` ``g_lane[0].u_lane.products[5].multiply.product_carry[26]$_DFF_P_``
+0.229    ``g_lane[0].u_lane.weights.weight_second[6]$_DFFE_PP_`` ``g_lane[0].u_lane.products[5].multiply.product_sum[28]$_DFF_P_``
========= ======================================================= ===================================================================

The five worst hold paths at the fast corner in ``func`` were the
following.

========= ========================================== ===================================================================
Slack ns  Startpoint                                 Endpoint
========= ========================================== ===================================================================
+0.074    ``u_packet.grid_write_data[21]$_DFFE_PP_`` ``u_grid.write_word[85]$_DFFE_PP_``
+0.080    ``u_packet.grid_write_data[20]$_DFFE_PP_`` ``u_grid.write_word[84]$_DFFE_PP_``
+0.083    ``result_psi[31]$_DFFE_PP_``               ``g_lane[1].u_lane.start_delay[1]$_DFF_P_``
+0.084    ``u_packet.grid_write_data[19]$_DFFE_PP_`` ``u_grid.write_word[83]$_DFFE_PP_``
+0.084    ``result_psi_rr[8]$_DFFE_PP_``             ``g_lane[1].u_lane.products[5].multiply.product_carry[16]$_DFF_P_``
========= ========================================== ===================================================================

3. Run K
========

With the rows below the stack blocked like those above it (review finding
L3), the global route overflowed by 1 track before repair and 3 after, in
single tiles at the corners of two grid channels' mouths on the column's
east side (x 800 to 850 um, y 749 um and 994 um). The five worst setup paths at the slow corner in
``func`` are the following. The lanes' weight registers and the first
multiplier stage lead, as in run J, with 0.3 ns more slack.

========= ======================================================= =================================================================
Slack ns  Startpoint                                              Endpoint
========= ======================================================= =================================================================
+0.482    ``g_lane[0].u_lane.high_select$_DFFE_PP_``              ``g_lane[0].u_lane.products[1].multiply.product_sum[20]$_DFF_P_``
+0.492    ``g_lane[0].u_lane.high_select$_DFFE_PP_``              ``g_lane[0].u_lane.products[0].multiply.product_sum[35]$_DFF_P_``
+0.513    ``g_lane[1].u_lane.weights.weight_second[9]$_DFFE_PP_`` ``g_lane[1].u_lane.products[2].multiply.product_sum[37]$_DFF_P_``
+0.519    ``u_west_skid.output_data[18]$_DFFE_PP_``               ``u_packet.configuration_open$_DFF_P_``
+0.519    ``g_lane[1].u_lane.high_select$_DFFE_PP_``              ``g_lane[1].u_lane.products[2].multiply.product_sum[35]$_DFF_P_``
========= ======================================================= =================================================================

The five worst hold paths at the fast corner in ``func`` are the following.

========= ================================================= ===========================================================
Slack ns  Startpoint                                        Endpoint
========= ================================================= ===========================================================
+0.085    ``scan_in[3]``                                    ``u_error.error_register[44][14]$_DFFE_PP_``
+0.086    ``g_lane[0].u_lane.weights.u_cube[25]$_DFFE_PP_`` ``u_gain.g_unit[4].accumulate.product[12]$_DFF_P_``
+0.088    ``u_grid.bank_word[13]$_DFFE_PP_``                ``u_grid.g_copy[1].g_bank[0].u_sram.read_data[50]$_DFF_P_``
+0.088    ``u_scheduler.accept_tag[4]$_DFFE_PP_``           ``u_scheduler.hold_tag[4]$_DFFE_PP_``
+0.090    ``u_gain_memory1.read_data[21]$_DFF_P_``          ``u_gain.g_unit[0].accumulate.product[12]$_DFF_P_``
========= ================================================= ===========================================================

4. Figures
==========

The sign-off's figures of the three layouts are given in the following
table.

=========================== ============ ============ ============
Figure                      Run I        Run J        Run K
=========================== ============ ============ ============
Die, um                     2615.04 x    2630.88 x    2630.88 x
                            1761.48      1753.92      1753.92
Setup slack, slow, ns       +0.292       +0.177       +0.483
Hold slack, fast, ns        +0.077       +0.074       +0.085
Global-route overflow       8            79           3
Router DRC markers          0            0            0
Cell area, mm2              1.977        1.967        1.970
Wire length, m              6.63         6.66         6.36
=========================== ============ ============ ============

5. Not Checked
==============

These runs did not include DRC, LVS, power, IR drop, equivalence or the
function checks. The whole sign-off of run K is recorded in
``runs/07_signoff_release.rst``.
