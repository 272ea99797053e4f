.. ===========================================================================
.. 17_release_1_5.rst : runs 37 to 45, the metal-only ECO of release 1.5
.. ===========================================================================

=================================================
Runs 37 to 45: Release 1.5 Metal-Only ECO
=================================================

1. Mapping
==========

The ECO stage (``flow/metal_eco.tcl``) runs on the routed 1.4 database of
layout run T. It finds every spare and net by name, takes 32 spare inputs
and two design pins off their nets, joins them to 17 new nets and 16
existing ones, gives the output nets of the three spare flops the names of
the RTL's registers, and reports the nets that it touched before routing
(``build/metal/flow/reports/6_1_eco_nets.txt``). The lines of the nets with
the longest new wires and of the busiest nets touched in ECO run W are
given below.

::

    net                              fanout   load_ff   slew_ns driver
    u_packet.register_file.west_stall      4     67.05     0.433 spare_95_flop/Q
    west_stall_held                        2     58.66     0.382 spare_75_flop/Q
    west_stall_write_data                  1    124.07     0.256 spare_109_buf4/X
    west_stall_held_1                      1     54.58     0.123 spare_77_buf4/X
    west_stall_read_data                   1     28.03     0.193 spare_82_mux2/X

No net touched is over the kit's fanout limit of 8, and the highest
estimated slew is 0.433 ns against the flow's 0.6 ns. Three ECO runs were
built. Run U (run 37) took the held beat from ``_011966_`` and
``west_tready`` alone. Run V (run 40) takes ``west_tvalid`` as well and
renames the flop outputs, after sign-off run 39 failed on both points. Run
W (run 43) puts the group's BUF_4 between the port and the NAND2, after
run 42 failed the port buffer rule on run V (section 5).

2. Route with Held Masks
========================

The changed nets are routed in a scratch session in which every other net
is a special net made of its wires (``scripts/held_masks.py``,
``flow/metal_route.tcl``), and the result is spliced into the patched DEF.
The attempts are given in the following table.

======= ===================================================== =========================================
Attempt Change                                                Result
======= ===================================================== =========================================
1       special wire widths taken from the route patches      the DEF reader refused a wire 5 units
                                                              wide: special widths must be even
2       patches held one unit wider                           no access point for ``spare_75_inv_a``
                                                              Y and for the branch pin ``_116714_`` B
3       ``spare_75_inv_b`` in place of ``spare_75_inv_a``;    routed with no violation, but the
        a branched net's own wires within a micron of its     wiring check found same-net overlaps,
        pin left out of the held shapes                       and extraction stopped on
                                                              ``west_stall_held_3`` touching
                                                              ``_011972_`` where the left-out wire was
4       branched nets keep their loaded wire in the route     the splice refused it: ``net22127`` got
        session, held to Metal2 and Metal3 by the router's    a new Via3 onto its Metal4 wire
        net setting
5       write data bit 10 taken at its register through       ECO run U, spliced with no rule, wiring
        ``spare_109_buf4`` instead of ``net22127``            or antenna violation
6       W takes ``net38104``, the buffered ``west_tvalid``    the route moved a Via3 and a Metal4
                                                              wire of ``net38104``; refused
7       W takes the port net ``west_tvalid``                  the route redrew 16 Metal4 patches of
                                                              the net and nothing else above Metal3;
                                                              refused
8       the branch from a named old pin, with the net's       no access point on the named pin
        whole wire held under another name (three pins        (``rebuffer38104`` A and X,
        tried)                                                ``_102889_`` A): the held via blocks it
9       as 7, with the old patches above Metal3 put back      ECO run V, spliced with no rule, wiring
        and the router's new ones there dropped               or antenna violation
10      the port into ``spare_75_buf2``, and that into the    no access point for ``spare_75_buf2`` X
        NAND2
11      ``spare_75_buf4`` in place of ``spare_75_buf2``       ECO run W, spliced with no rule, wiring
                                                              or antenna violation
======= ===================================================== =========================================

Attempts 3 and 8 showed that the router treats the held wires of other nets
as fixed but can join a branch only to the wire of the net that it routes.
Attempts 4, 6 and 7 showed that it treats a loaded net's wire as its own:
its layer setting for a net is a preference, and it redraws metal patches
on every layer. The splice therefore refuses any new wire or via above
Metal3 and any lost one, save the patches of attempt 9, which go back as
they were, since no wire near them changed.

3. Checks of ECO Run W
======================

The final stage (``flow/metal_final.tcl``) rebuilds the database from the
spliced DEF and checks it. Its summary, ``reports/6_final_summary.txt``,
reads as follows.

::

    func_slow_setup         0.535 ns      0.000 ns
    func_fast_hold          0.112 ns      0.000 ns
    router_drc_markers   0
    unrouted_nets        0
    antennas             0
    wiring_faults        0

The rule check ran over the whole block, because the route session saw the
held wires only as special shapes. ``check_antennas`` found no violation,
so no spare diode is used (Design Review, S4). The longest new nets are
``west_stall_write_data`` (713 um, 568 um on Metal3), the three W legs (292
to 318 um) and ``west_stall_flag_1`` (297 um). The cells and places of run
W equal those of run T. ``make metal-own-checks`` results on run W are
given in section 5.

A second build of run V from the same inputs in another folder gave the
same DEF and netlist, and the same GDS with its dates cleared.

4. Timing
=========

The five worst setup paths of the block at the slow corner are those of
run T, with the same slack, from ``reports/6_final_paths.txt``:

========================================================== ==================================================== ========
Start                                                      End                                                  Slack ns
========================================================== ==================================================== ========
``u_tracker.upper_search.state[2]``                        ``u_tracker.point_z[11]``                            +0.535
``g_lane[1].u_lane.weights.u_select``                      ``g_lane[1].u_lane.weights.weight_derivative[17]``   +0.545
``u_gain.term_gain[3][1]``                                 ``u_gain.g_unit[3].accumulate.product[33]``          +0.547
``u_gain.term_gain[3][1]``                                 ``u_gain.g_unit[3].accumulate.product[38]``          +0.552
``u_tracker.newton.reciprocal_unit.stage_quotient[3][1]``  ``u_tracker.newton.step_r[15]``                      +0.558
========================================================== ==================================================== ========

The worst hold path at the fast corner is ``spare_68_flop`` to
``result_psi_z[12]``, +0.112 ns, as in run T. The new paths of run W, read
by name in ``reports/6_final_west_stall.txt``, are given in the Block
Specification, section 18.5. The least setup slack among them is +1.197 ns
(header bit 26 into ``output_data[26]``) and the least hold slack +0.200 ns
(``west_tvalid`` into W at the fast corner; +0.151 ns in run V, without
the buffer).

Sign-off reads its own extraction. Its worst setup path in run 38 (run U)
is ``u_west_skid.output_data[8]`` to ``u_packet.configuration_open``,
+0.400 ns against +0.407 ns on the same path in run 34 of 1.4. The parser
state nets that the flag taps feed that path, and their wire grew from 30
and 20 um to 130 and 106 um.

5. Sign-off Runs
================

The sign-off runs of release 1.5 are given in the following table.

==== ========== ========== ================================================== ==========================================
Run  Commit     Layout     Checks                                             Result
==== ========== ========== ================================================== ==========================================
38   (draft)    U          ``make signoff-layout-metal``: frozen, placement   12 passed; ``nets_rerouted`` 47
                           to exceptions, without DRC and LVS
39   7460da7    U          whole run                                          stopped in DRC after ``gatesim`` and
                                                                              ``rtl`` failed; 24 other checks passed
41   409bf5c    V          frozen, equiv, gatesim, rtl                        4 passed; ``nets_rerouted`` 51
42   409bf5c    V          every check but DRC and the function checks        stopped after ``electrical`` failed
                                                                              ``port_buffers``
44   786d759    W          every check but DRC and the function checks        23 passed; ``goals`` and ``faults``
                                                                              failed (below)
45   6044d18    W          faults                                             9 of 9 faults caught
==== ========== ========== ================================================== ==========================================

Run 39 found the two faults that run V mends. ``gatesim`` failed the
backpressure run on both netlists, the synthesized one with the change and
the final one:

::

    FAIL  gatesim      22 of 24 items passed, 1120 s
        fail final/test=backpressure: ... ERROR at 202128.125 ns, cycle 32341:
        east beat 0 of result packet 27: WEST_STALL 1, expected 0

That is the directed case of a frame whose first beat waits while its
source pauses. In run U, W took ``_011966_`` (the skid slot, or
``west_tready`` and ``west_tvalid`` together) with ``west_tready``, which
is the slot and not ready, without ``west_tvalid``; the trial of
specification section 17.7 had the same gap. ``rtl`` failed because it
pairs registers by instance or output net name, and the spare flops had
neither name of the RTL:

::

    FAIL  rtl          5 of 6 items passed, 2071 s
        fail registers: 3 of 12984 registers' next states differ from the RTL:
        u_output.east_skid_buffer.output_data[26], ..., u_packet.readback_data[10]
        note: 3 registers of the final netlist have no partner: spare_71_flop,
        spare_75_flop, spare_95_flop

Run 39 was stopped in its DRC decks, since its verdict was decided. On run
V, ``gatesim`` passed all 24 items and ``rtl`` all 7, with 763 of 42,119
compare points left to 20,000 random cycles as in the 1.4 runs. Its
``frozen`` check reads 51 rerouted nets: the 48 of the plan and the old
names of the three renamed flop outputs, which is the goal in
``signoff/morecambe_ice_metal.toml`` for run V. Run 42 then failed the port
buffer rule, which holds that a port meets a buffer before any logic:

::

    FAIL  electrical   18 of 19 items passed, 391 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: west_tvalid

Run W takes the port into the group's BUF_4. Its plan holds 50 nets (17
new), so the goal became 53.

Run 44 on run W passed 23 checks, among them ``electrical``, ``slack``
(setup +0.400 ns at the slow corner, hold +0.081 ns at the fast one),
``frozen`` (no cell added, removed, moved or resized, 53 nets rerouted,
every held mask unchanged), ``equiv``, ``rtl``, ``gatesim``, ``power``
(48.58 mW against the goal of 52.0), ``ir`` (0.19%) and ``lvs``. ``goals``
failed only on the two bench figures, which a run without the bench check
does not measure; run 39 measured them on the same sources and bench
(latency 719 cycles, west stall 0). ``faults`` failed on
``moved_east_pin``: in the fault's copy of the project the floorplan check
tried to rebuild the ECO stages, whose large inputs a copy lacks. The own
checks now give the ECO stages' rules another folder in their own make, and
run 45 repeats ``faults`` alone.

Run 45 repeated ``faults`` on run W with that change: all nine planted
faults were caught, the three of the census, the idle power goal, the
moved pin, the delayed clock root, the unstitched flop, the slow
reciprocal and the sequence without reset.

6. Equivalence
==============

The equivalence of the 1.5 layout with the patched sources is proved in
two steps through the 1.3 synthesis with the change written into it in its
own net names (``scripts/eco_golden.py``, ``build/metal/flow/1_synth_eco.v``).
The runs are given in the following table, all with 4 threads.

================================================ ========================================= ====================
Job                                              Hints                                     Verdict and time
================================================ ========================================= ====================
patched sources against a fresh synthesis of     that synthesis                            EQUIVALENT, 45 s
them
fresh synthesis against the run U netlist        none                                      stopped at 10 min,
                                                                                           undecided
patched sources against the 1.3 synthesis with   1.3 synthesis                             INCONCLUSIVE, about
the change (run U)                                                                         900 s: no relation
                                                                                           between registers
the same                                         fresh synthesis                           INCONCLUSIVE, 900 s
the same, with the reset named                   1.3 or fresh synthesis                    INCONCLUSIVE at
                                                                                           1,500 s
the same                                         1.3 synthesis with the change in its      INCONCLUSIVE, runs
                                                 inner netlists                            made paired registers
                                                                                           differ
step 1 on run V (``make metal-equivalence``)     1.3 synthesis with the change in its      EQUIVALENT, 68 s
                                                 inner netlists (``eco_middles.py``)
step 2 on run V (``metal-equivalence-layout``)   none                                      EQUIVALENT, 8 s
step 1 on run W                                  as for run V                              EQUIVALENT, 64 s
step 2 on run W                                  none                                      EQUIVALENT, 6 s
================================================ ========================================= ====================

The fresh synthesis of the patched sources differs from the 1.3 synthesis
in most of its cells, so it cannot stand in the middle. The hints of the
1.3 synthesis lead to the 1.3 netlist, and without the change in them the
checker related no registers. With the change in both the hints and the
netlist, the runs on run U still found paired registers that differ, which
was the fault that ``gatesim`` found; on runs V and W both steps pass. The direct
check of the routed netlist against the sources was not run for 1.5; for
1.3 and 1.4 it ended INCONCLUSIVE at 3,600 s.

7. CI
=====

CI adds the 1.5 steps to those of 1.4 and the grade: the source copy, the
ECO stages on the routed 1.4 database up to the GDS, both equivalence
steps, the floorplan check, the census, the register file unit test and
the function checks of the 1.5 sources in place of those of 1.4. Run alone
on a clean clone of 409bf5c with an empty HOME, ``.ci/run`` passed its 39
steps in 1,932 s (32 min 12 s) on 15 cores. The times of the 1.5 steps are
given in the following table, from ``runs/excerpts/ci_times_1_5.txt``.

============================ ======= ========== ============
Step                         Threads Start s    Duration s
============================ ======= ========== ============
``metal-gds``                8       1,041      152
``metal-equivalence``        4       967        73
``metal-equivalence-layout`` 4       1,193      12
``metal-floorplan-check``    2       1,193      83
``metal-census``             1       1,193      18
``metal-unit-tests``         2       511        1
``signoff-function-metal``   4       520        361
============================ ======= ========== ============

On a clean clone of 12f0bbc, with ECO run W and the own checks' fix, the
same 39 steps passed in 1,621 s (27 min 1 s), also alone.

The longest chain is that of the 1.0, 1.1 and 1.4 layouts (952 s) before
the ECO, and the grade's layout (519 s) ends the run. CI leaves to ``make
signoff`` the whole sign-off of 1.5, its own checks other than the
floorplan check and the census, and its views.

8. Not Run and Open
===================

- No DRC deck ran to its end on a 1.5 layout: run 39 was stopped in them
  and run 42 leaves them out. The rule check of the router over the whole
  block passed on both ECO runs, but it skips some of the LEF's enclosure
  rules, and the Metal4 patches of ``west_tvalid`` that the splice puts
  back have been seen by that check alone.
- The whole sign-off of 1.5, its ``make signoff`` and its release run are
  still to come.
- ``rtl`` rests 763 of 42,119 compare points on random cycles, as in 1.4.
- The least hold slack of the new paths is +0.151 ns, ``west_tvalid`` into
  W at the fast corner, in the flow's timing; the port's minimum input
  delay is 0.
- A spare pin can be shut in by the held wires: ``spare_75_inv_a`` Y and
  every pin of ``net38104`` tried as a branch start had no way in. The spare
  table does not mark such pins.
- The unit test ``ice_packet_tb`` leaves the new packet unit input
  unconnected and fails on the 1.5 sources; it runs on the 1.0 sources
  alone (``make unit-tests``), as before.
- Two mutants of the new logic survive the bench by construction: dropping
  ``!input_ready`` or tying ``skid_valid`` to 1 in the held-beat term
  changes nothing at the ports out of reset. Taking header bit 26 from the
  live STATUS at send time also survives; the ordering rules make it equal
  at the ports, which was reasoned and not proved.
- The tie cells of the three used flops' D pins stay in place without a
  load, and the census counts them among the spare cells.
