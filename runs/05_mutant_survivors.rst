.. ===========================================================================
.. 05_mutant_survivors.rst : mutant survivors and the contract bench
.. ===========================================================================

=====================================
Run 7: Mutant Survivors and Contracts
=====================================

1. Setup
========

The sign-off's ``mutants`` check draws 30 mutants over all modules (bar 26)
and 20 in control logic (bar 14). With the testbench of commit e01b3be it
caught 25 and 18, and each survivor below was worked through against its
exact change. Three attempts were made on each: the testbench itself, a
contract bench that sweeps minimum-length resets from a random start state
at the ports, and checks of internal contracts bound into the units, with a
proof or an enumeration where a survivor rests on one.

The contract bench (``tests/contracts/contracts_tb.sv``) drives the ports
only. It starts from the simulator's random state (Verilator
``+verilator+rand+reset+2``, the simulator's ``--two-state=random``), writes
the gains and the control-point list once and leaves the registers at their
reset values, so that every evaluation after a reset is the same and its
result packets are known from the reference model. Each cut runs one
evaluation, sends a second frame and applies an 8-edge reset at a chosen
edge. The edges swept are given in the following table.

================= ========================================================== ====
Run               Reset first sampled low at                                 Cuts
================= ========================================================== ====
``+test=gain``    each edge from 6 before to 6 after the edge at which the   39
                  multiply-accumulate units take the last term of each of
                  the three gain passes
``+test=frames``  each edge from 3 before to 3 after the second frame's      26
                  first beat, from 4 before to 6 after its last beat (the
                  commit), and in a configuration write and a read-back of
                  gain words 192 to 255
================= ========================================================== ====

After every cut the next reset must give the reset notice and then exactly
the model's first result, and a read-back at the end must return the
register reset values and the unchanged memories. The last-term edge is
placed from the measured result latency (637 edges after the frame's last
beat) less the 7 pipeline edges from the last term to the first result beat.

The checkers of ``tests/contracts/contract_checks.sv`` bind into the unit
modules and check the contracts K1 to K7 of specification
section 3.9. ``make contracts`` runs the bench on the RTL in the simulator
from an unknown start and from two random starts, and applies
``CONTRACTS_PATCH`` to a copy of the RTL when it is given.

The trial configuration ``build/contracts/morecambe_ice.toml`` is
``signoff/morecambe_ice.toml`` with the contract bench as its
``[[extra_bench]]``. The sign-off takes a configuration outside ``signoff/``,
because its paths are relative to the project's root. It was run with
``--only lock,design,bench,coverage,mutants`` on four cores, from the working
tree at commit ae3179e.

2. Results
==========

The extra bench caught no further mutant. The counts are given in the
following table, both from the same run and the same draw.

============== ================ ==================== ====
Draw           Testbench alone  With contract bench  Bar
============== ================ ==================== ====
all modules    25 of 30         25 of 30             26
control logic  18 of 20         18 of 20             14
============== ================ ==================== ====

The check reported the following lines (path shortened).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 561 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
         equivalent, 1 set aside); see .../mutants/mutants.csv
         pass control: 90 % (at least 70), 18 of 20 caught (0 others proved
         equivalent, 1 set aside)
         note: all: 83.3% by the design's own bench alone, which is what
         binds at a release

The same survivors remained: 5, 6, 9, 12 and 30 in the full draw, and 92
and 107 in the control draw, with 109 set aside by rule. Mutants that the
testbench catches also fail the contract bench, for example 2, 7, 10, 14,
24, 97, 103 and 108 (a missing or wrong result packet, or the watchdog).

Coverage with the extra bench could not be judged, because its frames run
failed on the RTL (section 5). With that run at Verilator seed 11 in place
of 12, which was run for the figure only, branches rose from 559 to 560 of
565 (98.94% to 99.12%) and lines stayed at 1,336 of 1,339.

3. Survivors
============

Each survivor, its change and the reason that no allowed run shows it at
the ports are given in the following table.

==== ================================ ============================== ============================================================
No.  Place                            Change                         Reason
==== ================================ ============================== ============================================================
5    ice_multiply_accumulate.sv:111,  ``term_rounded_valid`` stuck   ``rounded_last`` is set only with ``term_rounded_valid``
     unit 4                           at 1 in its AND with           after any reset of 6 or more edges of the unit's clock. The
                                      ``rounded_last``               8-edge reset gives the gated gain unit at least 7, so the
                                                                     two expressions never differ (proved by k-induction).
6    ice_evaluation_controller.sv:359 ``reference_count[3]``         The stored count toggles bit 3 every cycle, so the count
                                      inverted at the flop output    reads c and c + 8 alternately for a true count c. Its one
                                                                     use, the stall at 16, needs c >= 8, and two lanes never hold
                                                                     more than 4 control points outstanding (K4).
9    ice_packet_unit.sv:288           lost reset of ``frame_start``  The flop takes 0 from the second edge of the internal reset,
                                                                     because the parser is in its discard state from the first.
                                                                     It differs at most in the first internal reset cycle, while
                                                                     its users in the controller are in reset and
                                                                     ``grid_write_valid`` is 0.
12   ice_weight_generator.sv:169,     bit 1 of the sum of the cube,  The change moves the numerator by 2. For all 1,024 fractions
     lane 1                           double cube and square rows    and the three weights, its bits 14:0 stay at least 11 away
                                      inverted                       from a carry into or a borrow from bit 15, so bits 32:15
                                                                     never change (enumeration).
30   ice_stencil_scheduler.sv:83      the lane search condition      The pointer stays at lane 0, so a point that finds both
                                      stuck at 1 for                 lanes free goes to lane 0 in place of lane 1. The lanes are
                                      ``lane_choice_index`` only     identical, keep no state between points and share one
                                                                     latency, so no result and no cycle changes.
92   ice_packet_unit.sv:329           lost reset of                  As 9. The enable is 0 from the second internal reset edge.
                                      ``config_memory_enable``       The one extra cycle reads a memory with write low, and no
                                                                     unit takes that data.
107  ice_evaluation_controller.sv:538 ``phase_next == PHASE_SEND``   The output unit's gate opens in idle and misses the one edge
                                      inverted in                    after the report phase, so every result packet starts one
                                      ``output_clock_enable``        cycle later (638 in place of 637 edges). The datasheet
                                                                     bounds the latency only by 900 cycles, and idle clocking is
                                                                     not seen at a port.
==== ================================ ============================== ============================================================

4. Attempts
===========

The three attempts on each survivor and their results are given in the
following table. Runs on the exact mutant used the sign-off's own mutated
netlist with ``+signoff_mutant=N``. Runs on a patched RTL copy used the
patches in ``tests/contracts/faults``, which make the same change in the
source (mutant 5 in all eight units).

==== ================== ================================== ==============================================
No.  1: testbench, 11   2: contract bench at the ports     3: internal contracts, proof or enumeration
     runs
==== ================== ================================== ==============================================
5    survived           survived in the sign-off, and in 6 K5 silent in all 6 runs of ``make contracts``
                        runs on the mutated netlist (3     on the patched RTL. The proof passes with 7
                        random starts, 39 and 26 cuts)     and 6 reset edges and fails with 5.
6    survived           survived in the sign-off and in 6  K4 fails in all 6 runs ("reference count 8,
                        runs                               but 0 control points are outstanding")
9    survived           survived in the sign-off and in 6  K6 fails in 4 of 6 runs (packet unit strobes
                        runs                               after an internal reset edge)
12   survived           survived in the sign-off and in 6  the enumeration passes for bit 1 and fails for
                        runs                               3,072 weights with bit 15
30   survived           survived in the sign-off and in 6  K2 fails in all 6 runs ("lane 0 took the
                        runs                               point, round robin from lane 1 gives lane 1")
92   survived           survived in the sign-off and in 6  K6 fails in 5 of 6 runs
                        runs
107  survived           survived in the sign-off and in 6  K7 fails in all 6 runs (output gate open in
                        runs                               idle)
109  set aside by rule  6 runs pass                        K6 fails in all 6 runs (grid read stages after
                                                           an internal reset edge)
==== ================== ================================== ==============================================

The contracts catch 6, 9, 30, 92, 107 and 109 on the RTL, but they cannot
count in the sign-off. Its mutants check simulates one flat netlist of the
top, written by Yosys with generated names. A bench that names
``u_tb.dut.u_controller.reference_count`` does not build there ("Can't find
definition of 'u_controller' in dotted scope", probe in
``build/contracts/probe``), and the RTL's own assertions are removed before
the mutants are made. The checkers therefore bind to the unit modules, which
the flat netlist does not instantiate, so they drop out there and the bench
still builds. A bind to the top module would find the flat top and fail to
build.

The proof is ``tests/contracts/accumulation_final_proof.sby``, run from
``tests/contracts`` as ``sby -f -d ../../build/contracts/proof/TASK
accumulation_final_proof.sby TASK``. Its task ``prove`` assumes 7 reset
edges and passes by k-induction at depth 12 in under a second, ``exact``
passes with 6, and ``short`` gives a counterexample at step 5 with 5. The
enumeration is ``python3 tests/contracts/value_weight_enumeration.py``,
which first checks that the RTL's rows give the specified weights, and
exits 1 with ``--bit 15``. ``make survivor-proofs`` runs the enumeration
both ways and the three proof tasks, and expects each verdict given here.

5. Weaknesses and Open Points
=============================

- From a random start, the RTL's own concurrent assertions in
  ``ice_xpoint_search.sv`` (line 163) and ``ice_stencil_scheduler.sv``
  (``lane_takes_stencil``) fail at the first edge in Verilator, before the
  registered reset that disables them has loaded. Seeds 7, 9, 10 and 12 of
  20 fail, and the contract bench's frames run (seed 12) fails the coverage
  check for this reason. The simulator's random starts pass. The run stays
  in and is reported as a miss, and the RTL is frozen.
- The contract checks run only in ``make contracts`` and in the coverage
  check. The sign-off's ``bench`` check runs the main testbench alone.
- The gain sweep is placed by a pipeline constant of 7 edges, taken from an
  RTL probe run. It does not follow the data, but a change of the gain or
  output pipeline would move the sweep without a failure.
- K7 follows the RTL in keeping the write path of the next copy clocked in
  idle. Section 6.1 of the specification listed the trunk, the west skid
  buffer, the packet unit and the top control only, and now includes that
  write path.
- The patches emulate the mutants in the source. Only the port-level
  attempt used the sign-off's own mutated netlist.
- ``make contracts`` does not pin the simulator's threads, since its
  options stand in ``tools/``.
