.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

================================
Morecambe-ICE Design Review
================================

1. Findings
===========

The plan was reviewed against the requirements before design work by working
concrete cases through it: area and pins against the floorplan, budgets
across ports and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R11 and N1 came from the first review, and cases (a)
to (d) from a second review of the plan after its fixes. Rows L1 to L3 are
the three changes to the floorplan that the layout runs forced, each with the
run that showed the fault. Rows E1 to E4 come from a review of release 1.1's
change, frame flag NEW_CONFIGURATION (Interface Datasheet, section 8.7),
against its RTL patch. Rows G1 to G4 come from a review of the 180 MHz
grade's plan against the release 1.1 records (Block Specification, section
15). Rows P1 to P5 come from a review of release 1.3's idle power plan
against the run K power views and the RTL of the units that run in idle
(Block Specification, section 16). Rows S1 to S5 come from a review of the
spare cell plan of release 1.4 and the metal-only change of release 1.5
against the clocking, floorplan, idle gating and status sections, the
register file and output unit RTL and the chain stitching (Block
Specification, section 17). Row O1 is a fault of the evaluation order
that a directed case at the ports of release 1.4 showed (Block
Specification, section 19). Each finding is listed in the following table with
its failing case, its severity, the fix or the reason for none, and the test
or run that covers it.

+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| ID     | Failing case                               | Severity   | Fix or reason for none                 | Covered by                     |
+========+============================================+============+========================================+================================+
| R1     | A coarse gate that is closed or unknown at | high       | Every coarse gate's enable is set by   | ``four-state`` check,          |
|        | power-up hides the synchronous reset from  |            | the reset, and the 8-cycle minimum     | ``+test=reset`` from a random  |
|        | its unit, and ``east_tvalid`` keeps its    |            | reset counts the gate's latency.       | start state                    |
|        | power-up value through the reset.          |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R2     | At the window Z 48 to 62 with x = 60.0 and | high       | d is saturated to 17 bits, and the     | ``+test=newton``, model test   |
|        | d = -5.0, x - d wraps in 17 bits and the   |            | subtraction and compare use 18 signed  | of the position update         |
|        | clamp moves Z to 48 in place of 62.        |            | bits in the RTL and the model.         |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R3     | A search that ends on a non-negative       | high       | The seed comes only from a search that | ``+test=newton``, model test   |
|        | determinant leaves its end point as the    |            | converged at a saddle, else the window | of the seed rule               |
|        | next seed, so every later frame fails at   |            | centre, and is clamped to the window   |                                |
|        | once from that point. A rewritten window   |            | at every start.                        |                                |
|        | does not move the seed.                    |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R4     | Vertical Metal5 straps run parallel to the | high       | Horizontal Metal5 straps over the      | sign-off grid and macros       |
|        | macros' Metal4 stripes and never cross     |            | macros, vertical TopMetal1 straps as   | checks (pass, layout run I),   |
|        | them, and horizontal TopMetal1 pins run    |            | the block's pins, via stacks to the    | ir check (pass, layout run I)  |
|        | parallel to the chip's TopMetal2.          |            | Metal1 rails.                          |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R5     | The lanes' 980 um centre region runs near  | high       | Gain memories side by side at the      | runs 2 to 4 (first placement), |
|        | 75% density while the grid column's rows   |            | north edge, control-point list at the  | ``floorplan-check``            |
|        | are 9% used, and the east column is 784 um |            | south edge, lanes in the centre near   |                                |
|        | wide for 784.48 um macros.                 |            | 65%.                                   |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R6     | A read-back of gain memory 0 held by       | medium     | An evaluation starts only when no      | ``+test=backpressure``         |
|        | ``east_tready`` resumes while an           |            | configuration packet or read-back is   |                                |
|        | evaluation reads the same memory, and a    |            | open, and a configuration applies to   |                                |
|        | gain write taken while a frame waits       |            | evaluations that start after its last  |                                |
|        | splits that evaluation between old and new |            | beat.                                  |                                |
|        | gains.                                     |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R7     | After a reset of the block alone at beat   | medium     | Fixed header code, range check of      | ``+test=reset``,               |
|        | 100 of a gain write, beat 101 is decoded   |            | start and count, discard up to         | ``+test=bad_packets``          |
|        | as a header and can write the control-     |            | ``west_tlast`` with a sticky flag, and |                                |
|        | point list, which survives every reset.    |            | the header code on east packets.       |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R8     | Weights rounded one by one sum to 65535 at | medium     | The fourth weight of each set is       | ``+test=maps``, model tests of |
|        | 298 fractions, so a flat map at 2^30 gives |            | formed from the other three after      | the weights and the flat map,  |
|        | d/dZ = -16384 at Z = k + 4/1024.           |            | rounding.                              | lane unit test                 |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R9     | A registered ``east_tready`` learns of a   | medium     | ``east_tready`` drives the load        | ``+test=backpressure``, sign-  |
|        | refused beat one cycle late, after the     |            | enables of the east registers          | off slack (pass, layout run I) |
|        | beat has been replaced, or halves the      |            | directly, within the east budget.      |                                |
|        | output rate.                               |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R10    | Without a full-adder cell a 32 x 18        | medium     | Radix-4 Booth multipliers, ``LANES``   | run 1 (first synthesis)        |
|        | multiplier costs about 1,700 cells, and    |            | set at the first synthesis, outline    |                                |
|        | the block 100,000 to 135,000 cells before  |            | sized from the synthesized area.       |                                |
|        | buffers.                                   |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| R11    | The control-point list at the centre of    | medium     | ``clk`` moves east of the macro, below | ``floorplan-check``            |
|        | the south edge covers the place planned    |            | the lanes' centroid.                   |                                |
|        | for ``clk`` and the clock root.            |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| L1     | DRC of layout run G found 774 NW.b1 and    | high       | Neighbouring grid pairs stand one row  | DRC of layout run I (0         |
|        | 3,873 M2.b markers on the three seams      |            | (3.78 um) apart. The stack grows by 11 | markers), ``floorplan-check``  |
|        | where the backs of two grid pairs abut.    |            | um and still fits the same outline.    | pair gap rule                  |
|        | The macros' N-wells stand 1.66 um apart    |            |                                        |                                |
|        | where 1.8 um is required, and their Metal2 |            |                                        |                                |
|        | shapes 0.05 um apart. The router and the   |            |                                        |                                |
|        | routing check see only the LEF views,      |            |                                        |                                |
|        | which hide both.                           |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| L2     | In layout run A the global route           | high       | A hard blockage covers the rows above  | layout runs B and C (overflow  |
|        | overflowed by 10,305 tracks, 143% of       |            | the stack, and the scan chains run     | 1,927 and 20 tracks), layout   |
|        | capacity beside gain memory 0, and setup   |            | east and west in 16 bands from south   | run I (8 tracks, no router     |
|        | missed by 11.9 ns before repair            |            | to north.                              | DRC)                           |
|        | (estimate). Lane logic filled the rows     |            |                                        |                                |
|        | above the grid stack, which reach the core |            |                                        |                                |
|        | only through that gap, and the westmost    |            |                                        |                                |
|        | scan chain ran 20 times up and down the    |            |                                        |                                |
|        | grid column.                               |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| L3     | Once the die became 1.5 : 1 (layout run J) | medium     | A hard blockage also covers the rows   | layout run K (overflow 3       |
|        | the global route overflowed by 79 tracks,  |            | below the stack. The placed            | tracks, setup +0.483 ns, no    |
|        | 57 of them in the 40 um gap between the    |            | utilization fell from 65.8% to 65.3%,  | router DRC)                    |
|        | grid column and the control-point list.    |            | since placement then needed fewer      |                                |
|        | Cells in the rows below the grid stack     |            | repair buffers.                        |                                |
|        | reach the core only through that gap.      |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| N1     | The full 3.0 ns insertion delay counted    | none       | Not accepted. Budgets count from the   | sign-off sdc and clocks checks |
|        | into the 3.1 ns east output budget gives a |            | mean clock arrival, so the insertion   | (clocks pass with 0.126 ns of  |
|        | 0.7 ns miss.                               |            | cancels, and an early tap would break  | port skew, layout run I)       |
|        |                                            |            | the 300 ps rule for port registers.    |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| \(a)   | A gain write that arrives while one frame  | high       | The header is held until every frame   | ``+test=config``               |
|        | is evaluated and a second waits is         |            | committed before it has been           |                                |
|        | released when the first ends and then      |            | evaluated, and a held header is not an |                                |
|        | applies to the second, committed before    |            | open packet.                           |                                |
|        | it. Counted as open while held, it would   |            |                                        |                                |
|        | stop the second frame for ever.            |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| \(b)   | With only sticky status in the result      | high       | Each result header carries non-sticky  | ``+test=newton``               |
|        | header, one failed search marks every      |            | CONVERGED frame flags, and the sticky  |                                |
|        | later frame as failed until STATUS is      |            | flags stay for diagnosis.              |                                |
|        | cleared, and the receiver cannot tell      |            |                                        |                                |
|        | whether this frame converged.              |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| \(c)   | A reset in the middle of a result packet   | high       | The first east packet after every      | ``+test=reset``                |
|        | leaves the receiver holding its first      |            | reset is a one-beat reset notice with  |                                |
|        | beats, which it can join to the next       |            | ``east_tlast``, and a receiver applies |                                |
|        | packet and apply.                          |            | requests only after ``east_tlast`` on  |                                |
|        |                                            |            | a packet of the correct length.        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| \(d)   | After a reset of the block alone mid-      | high       | West beats are discarded through the   | ``+test=reset``                |
|        | packet, a data beat that carries the       |            | first ``west_tlast`` after reset, and  |                                |
|        | header code (a gain of 0xA5C3) passes the  |            | the source sends a one-beat NOP flush  |                                |
|        | header check and starts a false write.     |            | first.                                 |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| E1     | A reset while a WRITE header and its first | medium     | Behaviour of 1.0, kept. Section 8.6    | ``+test=reset`` (release 1.1   |
|        | data beat are held in the input register   |            | now says a WRITE cut by a reset may    | bench)                         |
|        | (section 8.3) discards both, although both |            | have written any leading part of its   |                                |
|        | were transferred, where section 8.6 spoke  |            | data, none included, and the source    |                                |
|        | only of the remaining beats. A source that |            | writes it again in full.               |                                |
|        | reads back the cut packet finds the first  |            |                                        |                                |
|        | word unwritten.                            |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| E2     | The flag table of section 4.2 said the     | low        | The table refers to section 8.7 alone. | ``+test=new_configuration``,   |
|        | first result whose frame followed a        |            |                                        | STATUS case                    |
|        | configuration write, which includes a      |            |                                        |                                |
|        | STATUS write that section 8.7 excludes.    |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| E3     | Section 8.7 opened with the first result   | low        | Section 8.7 states that every written  | ``+test=new_configuration``,   |
|        | that used new values, but a written word   |            | word counts.                           | unused gain word and unchanged |
|        | sets the flag when no evaluation reads it  |            |                                        | TOLERANCE                      |
|        | or its value is unchanged.                 |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| E4     | One pending flag is correct only while no  | low        | An assertion in the evaluation         | every bench run on the release |
|        | word is written during a filling,          |            | controller, seen to fail on a copy     | 1.1 RTL                        |
|        | committed or evaluated frame, which the    |            | that lets a header pass during an      |                                |
|        | hold rules of section 8.3 give but nothing |            | evaluation.                            |                                |
|        | checked.                                   |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| G1     | The floorplan script sizes the die from    | high       | The grade takes the die, rows, pins    | ``frozen`` (pins, pin order,   |
|        | the cell area at 62%. The 1.1 die only     |            | and pin order from the 1.1 layout and  | outline) and the floorplan     |
|        | returns for 1.756 to 1.768 mm2 of cells,   |            | keeps them as frozen; starting         | check's ``outline_match`` rule |
|        | so any upsizing moves every pin, and from  |            | utilization is reported (62.7%).       | on runs 18 to 21               |
|        | 1.780 mm2 the die leaves the 4.65 mm2      |            |                                        |                                |
|        | limit. The grade has 1.793 mm2.            |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| G2     | The SRAM read path needs 0.7 to 0.8 ns of  | high       | The lead request is 1.3 ns. Run 18     | sign-off ``slack`` and         |
|        | clock lead at 5.555 ns, and the 1.1 tree   |            | built 0.98 to 1.19 ns of macro arrival | ``clocks``, ``clock-insertion``|
|        | gave 0.61 ns at worst for a 0.8 ns         |            | against 2.28 to 2.59 ns at the flops;  | check, path groups of runs 16  |
|        | request. Read-capture hold must hold at    |            | read-capture hold has over 0.5 ns.     | and 18                         |
|        | the fast corner.                           |            |                                        |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| G3     | Before the tree the read paths have no     | medium     | ``scripts/path_groups.tcl`` reads them | path group reports of runs 16  |
|        | lead and ``scan_en`` is timed in           |            | with the lead as latency and           | and 18 (runs record 9 and 10)  |
|        | ``func``, so both read about 0.7 ns short  |            | ``scan_en`` in ``shift`` only; routing |                                |
|        | and the gate for detailed routing cannot   |            | starts once every group has the        |                                |
|        | pass as written.                           |            | flow's setup margin at global route.   |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| G4     | The bench and the power check take the     | medium     | The grade's design description has     | sign-off ``bench``, ``power``  |
|        | clock from the design description, which   |            | ``clk`` at 5.555 ns, and the own       | and ``ir``, ``idle-power``     |
|        | would run them at 6.25 ns against the      |            | power checks pass its period to the    | check of the grade             |
|        | grade's 5.555 ns.                          |            | bench.                                 |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| P1     | Downsizing for busy power down to the 0.15 | high       | No downsizing was needed: full load is | sign-off ``slack`` of runs 24  |
|        | ns flow margin reads about -0.04 ns at     |            | below the 1.1 figure without it. Any   | and 25; no cell downsized      |
|        | sign-off, since sign-off read paths up to  |            | recovery stops at 0.2 ns of flow slack | (runs record 13)               |
|        | 0.19 ns worse than the flow (run D).       |            | and leaves the two loops and port      |                                |
|        |                                            |            | paths alone.                           |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| P2     | Busy goals with no margin fail on layout   | high       | Goals at 1.1 plus 3%: full load at     | ``goals`` of the release's     |
|        | spread alone (about 3% between runs I and  |            | most 60.0 mW typical, ``power_mw`` at  | configuration, the             |
|        | K), and the gating adds busy load.         |            | most 52.0.                             | ``lp-idle-power`` check        |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| P3     | A load rule of ``west_tvalid`` and a free  | high       | The output register loads on           | ``+test=config`` and           |
|        | slot leaves a held header in the output    |            | ``output_load`` and (``skid_valid`` or | ``+test=bad_packets`` on the   |
|        | register when it drains, so a one-word     |            | ``input_fire``), the skid register on  | patched sources, and the       |
|        | WRITE writes the header as its data.       |            | ``input_fire`` and not                 | lockstep comparison of         |
|        |                                            |            | ``output_load``.                       | ``gate-checks`` (not proved)   |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| P4     | A register-level lockstep against 1.1      | high       | Per gate, a property from reset that   | ``gate-checks`` in CI          |
|        | cannot tell a wrong enable from registers  |            | every register behind a closed gate    |                                |
|        | without a load enable, the skid data and   |            | keeps its value or is unread by its    |                                |
|        | the reset at edge 2.                       |            | valid bit, reset values at edge 2      |                                |
|        |                                            |            | required, and a port and               |                                |
|        |                                            |            | valid-qualified comparison with 1.1;   |                                |
|        |                                            |            | both seen to fail on an enable stuck   |                                |
|        |                                            |            | at 0 and one a cycle late.             |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| P5     | The 3.5 mW idle estimate ignores the       | low        | A clock-tree trial before closure; the | run 22 (1.73 mW idle), the     |
|        | running sinks in the west grid column, 2   |            | grid read pipeline went behind its own | ``lp-idle-power`` check        |
|        | mm from the ``clk`` pin.                   |            | gate, so the column keeps only the     |                                |
|        |                                            |            | write stage of the next copy.          |                                |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| S1     | The metal-only change of 1.5 must tap      | high       | Every repair of 1.4 holds signal nets  | ``spare-census``, 127,696      |
|        | ``result_beat``, ``send_state``, a reset   |            | to 7 loads, one below the kit's limit; |                                |
|        | leaf, ``write_data[10]`` and an address    |            | each group has a BUF_2 to move loads;  | signal nets of at most 7 loads |
|        | bit, nets that repair filled to the kit's  |            | the ECO script of 1.5 reports fanout,  | in layout run T; the 1.5       |
|        | fanout limit of 8, and a metal-only change |            | slew and load of each net that it      | report ``6_1_eco_nets.txt``    |
|        | can add no buffer (the 1.1 ECO put seven   |            | touches before routing.                | (16 nets tapped, none over 7   |
|        | nets over it).                             |            |                                        | loads), ``metal-census`` and   |
|        |                                            |            |                                        | sign-off ``electrical`` in     |
|        |                                            |            |                                        | runs 38, 39 and 44             |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| S2     | A flag set on every held beat is set in    | high       | The flag reports held beats of flux    | ``+test=workload`` (flag 0 in  |
|        | every workload run, since the first        |            | frames; the workload clears STATUS     | every header and in STATUS),   |
|        | configuration beat after reset waits       |            | after configuration and checks the     | ``+test=backpressure`` and     |
|        | behind the reset notice and fills the skid |            | flag over every frame; a directed case | ``+test=reset`` (directed      |
|        | slot.                                      |            | sets it with east backpressure.        | cases), the unit test          |
|        |                                            |            |                                        | ``ice_register_file_tb``; the  |
|        |                                            |            |                                        | flag set on every held beat    |
|        |                                            |            |                                        | fails 11 of the 12 runs        |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| S3     | One tie cell for a group's 25 inputs       | high       | At most 7 gate inputs to a tie cell,   | ``spare-census``, 1,056 spare  |
|        | breaks the fanout limit, and repair then   |            | ties of its own for the flop, and the  | tie nets of at most 7 pins     |
|        | hangs spare inputs on buffers that are not |            | tie repair run on the spare ties right | with no buffer in run T; the   |
|        | ``dont_touch``.                            |            | after insertion.                       | sign-off's ``electrical``      |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| S4     | The plan's antenna length for a new wire   | low        | Block Specification, section 17.3,     | ``check_antennas`` on ECO runs |
|        | is about four times too long (about 200 um |            | gives the length per layer step; each  | U and V (no violation, no      |
|        | of Metal2 for a drive-1 input).            |            | group has two antenna diodes.          | diode used), ``antenna`` in    |
|        |                                            |            |                                        | runs 38, 39 and 44; ``drc``    |
|        |                                            |            |                                        | not yet run to its end on 1.5  |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| S5     | A spare flop with an open output cuts its  | low        | Each spare flop gets an output net at  | ``spare-scan-shift`` (13,156   |
|        | scan chain, and a stitched output breaks a |            | insertion; the census allows only the  | flops) and ``spare-census``    |
|        | rule of no loaded spare output.            |            | next scan input as its load.           | in run T                       |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+
| O1     | The receiver holds a result longer than a  | high       | The start of an evaluation writes      | ``+test=commit_order`` and the |
|        | frame period, so the older committed copy  |            | ``oldest_copy`` with the other copy    | backpressure run on 1.4.1 and  |
|        | starts, is refilled and commits again      |            | (Block Specification, section 19.2),   | 1.2.1, which fail on the       |
|        | while the other copy waits. The refilled   |            | in releases 1.4.1 and 1.2.1.           | sources of 1.0 to 1.5;         |
|        | copy is then evaluated first, and results  |            |                                        | ``order-bench-test``,          |
|        | leave out of frame order.                  |            |                                        | ``order180-bench-test``        |
+--------+--------------------------------------------+------------+----------------------------------------+--------------------------------+

The tests named ``+test=NAME`` are runs of the self-checking testbench. The
model tests are the directed tests in ``tests/model/model_tb.sv``, and the
unit tests stand in ``tests/units/``. Names in the form ``four-state`` are the
project's own checks, run by the make target of that name. Runs 1 to 4 are
listed in the Morecambe-ICE Runs table, and layout runs A to I are the layout
runs at ``LANES`` = 2. Sign-off checks are named as the sign-off command names
them.

The plan also said that two lanes exceed the 900-cycle limit. The same
schedule gives about 876 cycles, with too little margin to plan on. The
sizing rule then chose two lanes (run 1), and with the lane latency and gain
pipeline as built the worst case is 889 cycles (Block Specification,
section 5).
