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
to (d) from a second review of the plan after its fixes. Each finding is
listed in the following table with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it.

+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| ID   | Failing case                             | Severity | Fix or reason for none               | Covered by               |
+======+==========================================+==========+======================================+==========================+
| R1   | A coarse gate that is closed or unknown  | high     | Every coarse gate's enable is set by | four-state reset check,  |
|      | at power-up hides the synchronous reset  |          | the reset, and the 8-cycle minimum   | ``+test=reset`` from a   |
|      | from its unit, and ``east_tvalid`` keeps |          | reset counts the gate's latency.     | random start state       |
|      | its power-up value through the reset.    |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R2   | At the window Z 48 to 62 with x = 60.0   | high     | d is saturated to 17 bits, and the   | ``+test=newton``, model  |
|      | and d = -5.0, x - d wraps in 17 bits and |          | subtraction and compare use 18       | test of the position     |
|      | the clamp moves Z to 48 in place of 62.  |          | signed bits in the RTL and the       | update                   |
|      |                                          |          | model.                               |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R3   | A search that ends on a non-negative     | high     | The seed comes only from a search    | ``+test=newton``, model  |
|      | determinant leaves its end point as the  |          | that converged at a saddle, else the | test of the seed rule    |
|      | next seed, so every later frame fails at |          | window centre, and is clamped to the |                          |
|      | once from that point. A rewritten window |          | window at every start.               |                          |
|      | does not move the seed.                  |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R4   | Vertical Metal5 straps run parallel to   | high     | Horizontal Metal5 straps over the    | sign-off grid, macros    |
|      | the macros' Metal4 stripes and never     |          | macros, vertical TopMetal1 straps as | and ir                   |
|      | cross them, and horizontal TopMetal1     |          | the block's pins, via stacks to the  |                          |
|      | pins run parallel to the chip's          |          | Metal1 rails.                        |                          |
|      | TopMetal2.                               |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R5   | The lanes' 980 um centre region runs     | high     | Gain memories side by side at the    | first placement record   |
|      | near 75% density while the grid column's |          | north edge, control-point list at    | in runs/, floorplan      |
|      | rows are 9% used, and the east column is |          | the south edge, lanes in the centre  | check script             |
|      | 784 um wide for 784.48 um macros.        |          | near 65%.                            |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R6   | A read-back of gain memory 0 held by     | medium   | An evaluation starts only when no    | ``+test=backpressure``   |
|      | ``east_tready`` resumes while an         |          | configuration packet or read-back is |                          |
|      | evaluation reads the same memory, and a  |          | open, and a configuration applies to |                          |
|      | gain write taken while a frame waits     |          | evaluations that start after its     |                          |
|      | splits that evaluation between old and   |          | last beat.                           |                          |
|      | new gains.                               |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R7   | After a reset of the block alone at beat | medium   | Fixed header code, range check of    | ``+test=reset``,         |
|      | 100 of a gain write, beat 101 is decoded |          | start and count, discard up to       | ``+test=bad_packets``    |
|      | as a header and can write the            |          | ``west_tlast`` with a sticky flag,   |                          |
|      | control-point list, which survives every |          | and the header code on east packets. |                          |
|      | reset.                                   |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R8   | Weights rounded one by one sum to 65535  | medium   | The fourth weight of each set is     | ``+test=maps``, model    |
|      | at 298 fractions, so a flat map at 2^30  |          | formed from the other three after    | tests of the weights and |
|      | gives d/dZ = -16384 at Z = k + 4/1024.   |          | rounding.                            | the flat map, lane unit  |
|      |                                          |          |                                      | test                     |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R9   | A registered ``east_tready`` learns of a | medium   | ``east_tready`` drives the load      | ``+test=backpressure``,  |
|      | refused beat one cycle late, after the   |          | enables of the east registers        | sign-off slack           |
|      | beat has been replaced, or halves the    |          | directly, within the east budget.    |                          |
|      | output rate.                             |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R10  | Without a full-adder cell a 32 x 18      | medium   | Radix-4 Booth multipliers, ``LANES`` | first synthesis record   |
|      | multiplier costs about 1,700 cells, and  |          | set at the first synthesis, outline  | in runs/                 |
|      | the block 100,000 to 135,000 cells       |          | sized from the synthesized area.     |                          |
|      | before buffers.                          |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| R11  | The control-point list at the centre of  | medium   | ``clk`` moves east of the macro,     | floorplan check script   |
|      | the south edge covers the place planned  |          | below the lanes' centroid.           |                          |
|      | for ``clk`` and the clock root.          |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| N1   | The full 3.0 ns insertion delay counted  | none     | Not accepted. Budgets count from the | sign-off sdc and clocks  |
|      | into the 3.1 ns east output budget gives |          | mean clock arrival, so the insertion |                          |
|      | a 0.7 ns miss.                           |          | cancels, and an early tap would      |                          |
|      |                                          |          | break the 300 ps rule for port       |                          |
|      |                                          |          | registers.                           |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| \(a) | A gain write that arrives while one      | high     | The header is held until every frame | ``+test=config``         |
|      | frame is evaluated and a second waits is |          | committed before it has been         |                          |
|      | released when the first ends and then    |          | evaluated, and a held header is not  |                          |
|      | applies to the second, committed before  |          | an open packet.                      |                          |
|      | it. Counted as open while held, it would |          |                                      |                          |
|      | stop the second frame for ever.          |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| \(b) | With only sticky status in the result    | high     | Each result header carries           | ``+test=newton``         |
|      | header, one failed search marks every    |          | non-sticky CONVERGED frame flags,    |                          |
|      | later frame as failed until STATUS is    |          | and the sticky flags stay for        |                          |
|      | cleared, and the receiver cannot tell    |          | diagnosis.                           |                          |
|      | whether this frame converged.            |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| \(c) | A reset in the middle of a result packet | high     | The first east packet after every    | ``+test=reset``          |
|      | leaves the receiver holding its first    |          | reset is a one-beat reset notice     |                          |
|      | beats, which it can join to the next     |          | with ``east_tlast``, and a receiver  |                          |
|      | packet and apply.                        |          | applies requests only after          |                          |
|      |                                          |          | ``east_tlast`` on a packet of the    |                          |
|      |                                          |          | correct length.                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+
| \(d) | After a reset of the block alone         | high     | West beats are discarded through the | ``+test=reset``          |
|      | mid-packet, a data beat that carries the |          | first ``west_tlast`` after reset,    |                          |
|      | header code (a gain of 0xA5C3) passes    |          | and the source sends a one-beat NOP  |                          |
|      | the header check and starts a false      |          | flush first.                         |                          |
|      | write.                                   |          |                                      |                          |
+------+------------------------------------------+----------+--------------------------------------+--------------------------+

The tests named ``+test=NAME`` are runs of the self-checking testbench. The
model tests are the directed tests in ``tests/model/model_tb.sv``, and the
unit tests stand in ``tests/units/``. Sign-off checks are named as the
sign-off command names them.

The plan also said that two lanes exceed the 900-cycle limit. The same
schedule gives about 876 cycles, with too little margin to plan on, and the
specification now says so.
