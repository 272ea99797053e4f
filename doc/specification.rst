.. ===========================================================================
.. specification.rst : block specification of Morecambe-ICE
.. ===========================================================================

====================================
Morecambe-ICE Block Specification
====================================

1. Design
=========

Morecambe-ICE is the isoflux control-point evaluator of the tokamak
shape-control ASIC. For each flux map from the equilibrium-reconstruction
block it finds the upper and lower X-points by a Newton search on the
interpolated flux, evaluates the flux at 60 control points, and multiplies the
64 resulting shape errors by a 24 x 64 gain matrix into requests for 24
poloidal-field coils. The chip holds one instance. The block is one flat level
in IHP SG13G2 with eleven single-port SRAM macros and a single clock.

Data flows from west to east. Flux frames and configuration packets arrive on
the west stream from the reconstruction block, are stored in the grid buffer
and interpolated by the lanes, and the results leave on the east stream
towards the coil-command block. Clock, reset and scan enter on the south edge.
The main figures of the block are given in the following table.

==================== ==========================================================
Item                 Value
==================== ==========================================================
Process              IHP SG13G2, slow corner 1.08 V and 125 C
Clock                160 MHz, scan shift at 25 MHz
Flux grid            32 radial x 64 vertical points, 32-bit, two copies
Interpolation        separable Catmull-Rom bicubic in ``LANES`` = 2 lanes (the
                     RTL accepts 1 to 4)
X-point search       upper and lower Newton search, at most 8 iterations each
Shape errors         60 control-point flux errors and 4 position errors, 24-bit
Coil requests        24, each 24-bit
Memories             ten 256x64 and one 64x64 single-port SRAM
Size                 106,149 cells at the first synthesis (run 1), 129,850
                     placed cells without fill (layout run K), 160 more and
                     16 fewer after the release 1.1 ECO
==================== ==========================================================

2. Interfaces
=============

The block has a 64-bit AXI4-Stream input on the west edge, a 64-bit
AXI4-Stream output on the east edge, and clock, reset and scan ports on the
south edge. Every port is synchronous to ``clk`` and registered at the block
edge. The port groups are listed in the following table.

========== ====== ============================================================
Group      Edge   Ports
========== ====== ============================================================
West       west   ``west_tdata[63:0]``, ``west_tvalid``, ``west_tready``,
                  ``west_tlast``, ``west_tuser``
East       east   ``east_tdata[63:0]``, ``east_tvalid``, ``east_tready``,
                  ``east_tlast``, ``east_tuser``
South      south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``,
                  ``scan_out[15:0]``
========== ====== ============================================================

Port directions, packet formats, registers, status flags, ordering rules and
port timing are defined in the Morecambe-ICE Interface Datasheet. The four
rules below shape the packet and output units.

2.1 Configuration against frames
--------------------------------

A configuration header is held with ``west_tready`` low while an evaluation
runs, while a committed frame waits, and while an east packet is open
(Interface Datasheet, section 8.3). It is taken only after every frame
committed before it has been evaluated and its result packet has left. A held
header is not an open packet, so it cannot stop the evaluation that it waits
for. A configuration therefore applies to the frames whose last beat follows
its own, whatever the timing of ``east_tready``.

2.2 Frame flags
---------------

Each result header carries frame flags that describe that evaluation alone,
among them the non-sticky UPPER_CONVERGED and LOWER_CONVERGED (Interface
Datasheet, section 4.2). The sticky STATUS flags are copied into the same
header for diagnosis only.

2.3 Reset notice
----------------

After every reset the first east packet is a one-beat reset notice with
``east_tuser`` = 1 and ``east_tlast`` = 1 (Interface Datasheet, section 4.4).
A result packet cut by the reset ends without ``east_tlast``. A receiver
applies the requests of a result packet only after ``east_tlast`` on beat 14
of a packet that began with the header code and kind 0, so a cut packet is
never applied.

2.4 Input flush after reset
---------------------------

After every reset the packet unit discards west beats up to and including the
first beat with ``west_tlast`` (Interface Datasheet, section 8.6), so the tail
of a cut packet is never decoded, even where a data beat carries the header
code. A source sends a one-beat NOP header with ``west_tlast`` as its first
packet after its own reset and after every reset of this block, and the
discard takes that beat in place of a real packet. Without the flush, a reset
of this block alone between two packets would discard the next packet whole
and set no flag. A NOP that arrives when no discard is pending has no effect.

3. Units and Pipeline
=====================

The units follow the data flow: packet unit, grid buffer, stencil delivery,
interpolation lanes, X-point tracker, error and gain unit, and output unit.
An evaluation controller sequences them.

3.1 Packet unit
---------------

The packet unit parses the west stream behind the west skid buffer. Flux
beats are written to the grid buffer, one word a beat. Configuration writes go
to the gain memories, the control-point list and the register file, and a
READ is passed to the output unit as a read-back packet. Header and length
errors are handled as the Interface Datasheet, section 3.4, states.

3.2 Grid buffer
---------------

The grid buffer holds two copies of the grid (A and B), each in four 256x64
banks. A frame fills a free copy, and its last beat commits the copy. Copies
are evaluated in commit order and are free again when their evaluation ends.
Filling and evaluation use different copies, so no bank is read and written in
one cycle. The place of sample (r, z) and of frame beat b is given in the
following table.

============== ================================================================
Quantity       Value
============== ================================================================
bank           z mod 4
word address   (z / 4) x 16 + r / 2
word bits      psi(r, z) in 31:0 and psi(r + 1, z) in 63:32, for even r
frame beat b   row z = b / 16, bank (b / 16) mod 4, address
               (b / 64) x 16 + b mod 16
============== ================================================================

3.3 Stencil delivery
--------------------

The stencil scheduler turns a point (R, Z) into a stencil as section 4.2
defines. The four rows lie in four different banks and are read in parallel.
At the lower and upper grid edges two or three row slots hold the same row,
and one read of its bank serves them. A row's four columns span two or three
words, so the scheduler reads a window of three words, one per bank cycle,
moved inward at the grid edge. Each cycle puts the four row words on the
256-bit stencil bus (row slot a in bits 64a + 63 to 64a), after the copy
select. The lane that owns the point loads the three beats with t, u, the
column selects and an 8-bit tag naming the point. A stencil starts at most
once in three cycles, and Newton points have priority.

3.4 Interpolation lanes
-----------------------

Each of the ``LANES`` lanes generates its weights from t and u (section 4.3)
and forms both passes of section 4.4 with six 32 x 18 radix-4 Booth
multipliers. A multiplier takes two pipeline stages, and the 56-bit sum with
its rounding and saturation a third. Pass 1 needs 48 products (8 cycles) and
pass 2 needs 24 (4 cycles), so a lane accepts a new point every 12 cycles. The
results appear 18 cycles after the first stencil beat (lane unit test).
Stencils are at least three cycles apart and all lanes have the same latency,
so lane results never collide. The two lanes built take one point every six
cycles, half the delivery rate.

3.5 X-point tracker
-------------------

The tracker runs the upper and lower searches side by side (section 4.7). An
iteration sends the committed estimate as a Newton point, forms the
determinant, numerators, reciprocal and step from the lane results (section
4.5), and commits the clamped update (section 4.6). The reciprocal is a
restoring division in four pipeline stages of three quotient bits each. The
update register closes its loop in one cycle through an 18-bit
parallel-prefix subtractor, the window compare and the select (section 8.2).
The seeds are held in the tracker and cleared by reset.

3.6 Error and gain unit
-----------------------

When both searches have ended, the flux at both final estimates is evaluated,
then the 60 control points. The error unit forms e_0 to e_59 as the results
arrive, in any order, and e_60 to e_63 from the final estimates (section 4.8),
and holds all 64 in 24-bit flops. Eight multiply-accumulate units then form the
requests (section 4.9). Unit u serves coils u + 8p in passes p = 0 to 2, and
each cycle both gain memories are read at word p x 64 + k (Interface
Datasheet, section 5.1), 192 cycles in all. The 24 x 16 product, its rounding
and the accumulation are separate stages, so the accumulator loop holds one
40-bit parallel-prefix adder and the saturation select.

3.7 Output unit and evaluation control
--------------------------------------

The output unit sends result packets, read-back packets and the reset notice,
never interleaved and in the order of their requests. ``east_tready`` drives
the load enables of the east output and skid registers directly, because a
refused beat must be held in the same cycle. The evaluation controller starts
an evaluation under the conditions of the Interface Datasheet, section 8.2,
and runs the phases of section 5. An evaluation ends, and frees its copy, when
its result packet is ready to send, and the next one starts only after that
packet's last beat has been accepted.

3.8 Memory wrappers
-------------------

Each macro sits in a wrapper that ties its unused pins and captures its read
data. The pin connections are given in the following table.

=============== ===============================================================
Macro pin       Connection
=============== ===============================================================
A_MEN           wrapper enable, forced low while ``scan_en`` is high
A_WEN, A_REN    wrapper enable with the write or the read request
A_BM            all ones, for whole-word writes
A_DLY           high
A_BIST_*        low, the built-in test port is not used
A_DOUT          capture flop in the wrapper, with no logic in between
=============== ===============================================================

Read data leaves the wrapper two cycles after the enable.

3.9 Internal contracts
----------------------

The units keep the contracts in the following table with each other. No
port shows them directly, so the contract bench binds a checker into each
unit (``tests/contracts``, run by ``make contracts``). A cycle is one edge of
the clock of the unit named, and an edge of the internal reset is one at
which the reset register's output is sampled low (edge 2 onwards in section
6.2).

===== ====================== ==================================================
Name  Unit                   Contract
===== ====================== ==================================================
K1    stencil scheduler      An accepted point goes to exactly one lane, and
                             only to a lane that has taken no point in the 11
                             cycles before.
K2    stencil scheduler      That lane is the first free one in order from the
                             lane after the last one served. After reset the
                             order starts at lane 0.
K3    interpolation lane     Each stencil gives exactly one result, from the
                             lane that loaded it and with its tag, 18 cycles
                             after its first beat.
K4    evaluation controller  The count of reference fluxes held equals the
                             control points issued less the control-point
                             results returned since the evaluation started, and
                             it never exceeds 16, the depth of the reference
                             queue.
K5    multiply-accumulate    A unit gives one request pulse per coil, three
      unit                   cycles after the 64th and last term of that coil
                             enters it, and no pulse at any other time.
K6    packet unit, grid      After every edge of the internal reset, the frame
      buffer, stencil        start, grid write, commit, abort, memory enable
      scheduler, evaluation  and write, register write, read-back and
      controller             configuration-open strobes, the grid and scheduler
                             read stages, the lane assignments and lane counts,
                             the phase pulses and the memory ownership are 0.
K7    evaluation controller  After a cycle with no evaluation, no grid copy
                             filling or committed, no configuration packet or
                             read-back open within the three cycles before, no
                             east packet or reset notice pending and no point
                             in a lane, the gates of the lanes, the tracker,
                             the error and gain unit, the output unit, the grid
                             copies' read paths, the gain memories and the
                             control-point list are closed. Only the write path
                             of the copy that the next frame will take stays
                             clocked.
===== ====================== ==================================================

With two lanes the count of K4 reached 4 at most in every run of the
testbench and of the contract bench, so the reference queue never fills.

4. Arithmetic
=============

This section defines every result bit for bit. The reference model
(``model/morecambe_ice_model_pkg.sv``) implements these definitions, and the
RTL must match it exactly.

4.1 Rounding and saturation
---------------------------

Two operators are used throughout. rnd(v, k) divides the integer v by 2^k
and rounds to nearest with ties away from zero:
rnd(v, k) = (v + 2^(k-1)) >> k for v >= 0, and -((-v + 2^(k-1)) >> k) for
v < 0. satN(v) limits v to the N-bit two's complement range
[-2^(N-1), 2^(N-1) - 1]. Every intermediate value is exact; no other
truncation occurs unless stated.

4.2 Grid points and stencils
----------------------------

A point (R, Z) is given in unsigned 6.10 grid units. If R > 31744 (31.0) it
is replaced by 31744, and if Z > 64512 (63.0) it is replaced by 64512. Either
replacement sets the frame flag CLAMPED. The replacement serves the stencil
alone. The estimate, the X-point beats of the result packet and the position
errors (section 4.8) keep R and Z as given. The stencil is formed from
j = R >> 10, u = R & 1023, i = Z >> 10 and t = Z & 1023. Stencil sample
s[a][b] (a, b = 0 to 3) is psi(r, z) with r = clip(j - 1 + b, 0, 31) and
z = clip(i - 1 + a, 0, 63), so edge samples repeat.

4.3 Weights
-----------

For a 10-bit fraction f (t or u) each lane forms three sets of four 18-bit
weights. The value weights hold the Catmull-Rom basis at 16 fraction bits:

- Wv0 = rnd(-f^3 + 2048 f^2 - 1048576 f, 15)
- Wv1 = rnd(3 f^3 - 5120 f^2 + 2^31, 15)
- Wv2 = rnd(-3 f^3 + 4096 f^2 + 1048576 f, 15)
- Wv3 = 65536 - Wv0 - Wv1 - Wv2

The first-derivative weights hold the basis derivative at 16 fraction bits:

- Wd0 = rnd(-3 f^2 + 4096 f - 1048576, 5)
- Wd1 = rnd(9 f^2 - 10240 f, 5)
- Wd2 = rnd(-9 f^2 + 8192 f + 1048576, 5)
- Wd3 = -(Wd0 + Wd1 + Wd2)

The fourth weight of each set is formed from the other three after rounding,
so that a flat map gives exactly its value and a zero gradient. The
second-derivative weights reach -5, so they are held as w''/8 at 16 fraction
bits, which equals w'' at 13 fraction bits and is exact:

- Ws0 = 16384 - 24 f
- Ws1 = 72 f - 40960
- Ws2 = 32768 - 72 f
- Ws3 = 24 f - 8192

4.4 Lane passes
---------------

Each product is a 32-bit sample times an 18-bit weight, kept whole, and each
sum of four products is formed exactly in 56 bits. Pass 1 runs along Z for
each column b = 0 to 3, with the weights of t indexed by the row a:

- V[b] = sat32(rnd(sum over a of Wv[a] s[a][b], 16))
- D[b] = sat32(rnd(sum over a of Wd[a] s[a][b], 16))
- S[b] = sat32(rnd(sum over a of Ws[a] s[a][b], 13))

Pass 2 runs along R with the weights of u indexed by the column b, and gives
the six lane results:

- psi    = sat32(rnd(sum over b of Wv[b] V[b], 16))
- psiR   = sat32(rnd(sum over b of Wd[b] V[b], 16))
- psiZ   = sat32(rnd(sum over b of Wv[b] D[b], 16))
- psiRR  = sat32(rnd(sum over b of Ws[b] V[b], 13))
- psiRZ  = sat32(rnd(sum over b of Wd[b] D[b], 16))
- psiZZ  = sat32(rnd(sum over b of Wv[b] S[b], 16))

Derivatives are per grid unit.

4.5 Newton step and reciprocal
------------------------------

At the committed estimate x = (xR, xZ) the tracker takes the six lane
results and forms, exactly:

- det = psiRR psiZZ - psiRZ^2
- nR = psiZZ psiR - psiRZ psiZ
- nZ = psiRR psiZ - psiRZ psiR

The search ends at x when det >= 0 or when \|det\| < 2^F, with F the
determinant floor exponent of TOLERANCE. Otherwise, with p the position of
the leading one of \|det\|, the 12-bit mantissa is
m = \|det\| >> (p - 11) for p >= 11 and m = \|det\| << (11 - p) otherwise, so
that 2048 <= m <= 4095. The reciprocal is q = floor((2^24 - 1) / m), a
13-bit value from 4097 to 8191. Each numerator is scaled to the
determinant, a = sat18(n >>> (p - 9)) for p >= 9 (arithmetic shift) and
a = sat18(n << (9 - p)) otherwise. The step component, in 6.10 grid units,
is d = sat17(-rnd(a q, 12)), which approximates n / det x 1024.

Each lane result is a 32-bit value, so each product is at most 2^62 in
magnitude, and det and both numerators fit 64-bit two's complement. The
search goes on only for a negative det, whose magnitude is then below 2^63,
so p is at most 62.

4.6 Position update
-------------------

Each component of the next estimate is formed in 18-bit two's complement as
y = x - d, with x zero-extended. If y < min, the component becomes min;
otherwise, if y > max, it becomes max; otherwise it becomes y. min and max
are the window's bounds for that component. The new estimate is committed in
one cycle.

4.7 Search control
------------------

Each search starts from its seed. After reset, or after a search that did
not converge, the seed is the window centre, ((min + max) >> 1) per
component, computed in 17 bits. After a search that converged, the seed is
its final estimate, clamped to the window (as in section 4.6, in 16 bits) at
the start of the next search. The window is read at the start of each
search.

An iteration evaluates the six lane results at x and either ends the search
(section 4.5) or commits the update. After an update the search ends with
CONVERGED set when \|dR\| <= tol and \|dZ\| <= tol, with tol the step tolerance.
It also ends after its eighth update, with CONVERGED only when that update
met the tolerance. The iteration count is the number of committed updates. A
search that ends on the determinant sets its DET flag.

4.8 Errors
----------

When both searches have ended, the flux psi is evaluated at each final
estimate. psi_X is that of the upper X-point when CONTROL bit 0 is 0 and of
the lower one otherwise. For i = 0 to 59, with psi_i the flux at control
point i and psi_ref,i its reference flux,
e_i = sat24(psi_i - psi_ref,i - psi_X), and ERROR_SATURATED is set when any
of them saturates. The position errors are, sign-extended to 24 bits:

- e60 = upper R - target upper R
- e61 = upper Z - target upper Z
- e62 = lower R - target lower R
- e63 = lower Z - target lower Z

4.9 Coil requests
-----------------

For each coil c = 0 to 23 the accumulator starts at 0, and for k = 0 to 63
in that order the unit forms the 40-bit product P = e_k G[c][k], rounds it
to h = rnd(P, 8), and adds h into the accumulator, A = sat40(A + h). The
request is sat24(rnd(A, 7)). REQUEST_SATURATED is set when any add or any
request saturates.

Note that the accumulator cannot saturate. An error is at most 2^23 and a
Q1.15 gain at most 2^15 in magnitude, so \|h\| is at most 2^30, and 64 terms
sum to at most 2^36, well inside 40 bits. The saturating add is kept as
specified and the model matches it, but it never acts. The request can still
saturate, since rnd(A, 7) reaches 2^29.

5. Evaluation Schedule
======================

An evaluation runs in five phases. The cycle counts for eight iterations in
both searches, the worst case, are given in the following table for the
``LANES`` = 2 that was built. They assume ``east_tready`` high and no
configuration packet between frames. The Newton and gain phases are counted
from the built pipeline, and the flux and control-point phases keep the
plan's 20 cycles of delivery and lane latency, so the total is an estimate.

============================================ =======
Phase                                        Cycles
============================================ =======
Newton search, 8 x 34 + 3 cycles             275
flux at both final estimates                 20
60 control points and lane latency           380
gain passes, 192 cycles and pipeline         199
result packet, 15 beats                      15
total                                        889
============================================ =======

Control points are issued every 12 / ``LANES`` cycles. The limit is 900
cycles from the acceptance of a frame's last beat to the acceptance of the
last beat of its result packet, so the skid buffers, the commit and the east
registers must fit in the 11 cycles left. The workload run
(``+test=workload``) measured ``eval_latency_cycles`` at 719 and
``west_stall_cycles`` at 0, because its searches converge in fewer than eight
iterations. The same schedule gives about 769 cycles for three lanes and 709
for four, but ``LANES`` follows the sizing rule of section 12. One lane is
accepted by the RTL but needs about 1,250 cycles. An evaluation frees its
copy when its result packet is ready, at most 874 cycles after it starts,
which is before the next frame's 1,024 beats are complete, so back-to-back
frames are never stalled.

The iteration of one search, from one committed estimate to the next, must
take at most 40 cycles. The budget as built is given in the following table.

=============================================== ======
Step                                            Cycles
=============================================== ======
stencil address from the committed estimate     1
three bank reads and their capture              3
copy select and delivery to the lane            2
lane, both passes                               18
determinant and numerators                      3
reciprocal                                      4
step, clamp and commit                          3
total                                           34
=============================================== ======

The lower search's first stencil follows the upper one's by three cycles,
because both need the banks, so its first iteration takes 37 cycles. The
searches then keep that offset and do not wait again. The Newton iteration
check (``newton-bound``) measured 34 cycles for the upper search and 37 for
the lower one at most, over ten searches of eight iterations.

6. Clocking, Reset and Test
===========================

6.1 Clock and gating
--------------------

``clk`` is the only clock. It enters on the south edge below the lanes, and
registers and macros use its rising edge. The insertion delay from the ``clk``
pin to every sink, macro clock pins and clock gates included, is at most 3.0
ns at the slow corner. The clock-insertion check measured 2.27 ns over 14,667
sinks on layout run K. The macro clock pins are tapped ahead of the logic to
give the read path its skew (section 7).

Clock gating has two levels. Coarse gates (``sg13g2_slgcp_1`` in a wrapper)
are placed together in two rows just above the ``clk`` pin, one for each lane,
the tracker, the error and gain unit, the output unit, each grid copy's write
path and each memory group, and each drives the subtree of its unit. The
gates are fixed once they are legalized, because the tree builder otherwise
moves each gate to its subtree and the idle trunk then reaches across the die
(layout run F). Synthesis adds fine gates of the same cell on register
groups with an enable. All gates have their test enable on ``scan_en``, so
all gated clocks run in shift.

The reset is synchronous, so a unit behind a closed gate would never see it.
The reset therefore sets the enables of all coarse gates, and the fine gates
include the reset term in their enable.

In idle only the trunk up to the coarse gates, the west skid buffer, the
packet unit, the evaluation controller and top-level control, the grid read
staging, the stencil scheduler's control and the write path of the grid
copy that the next frame will take are clocked (307 registers on layout
run K). Idle standard-cell power
is at most 15% of that under the sustained workload. Both figures are the
block's power less that of the macros, over the idle stretch and over the
back-to-back frames of the workload run. On layout run K the idle-power
check measured 7.37 mW idle against 58.29 mW busy at the typical corner
(12.6%), of which the clock network took 6.29 mW.

6.2 Reset
---------

``rst_n`` is synchronous and active low, and it reaches control state only.
Datapath registers have no reset, and the memories keep their contents. The
effects of a reset are defined in the Interface Datasheet, section 8.6. The
port-side flops of both skid buffers take ``rst_n`` directly, and ``rst_n``
also opens the output unit's gate, so ``west_tready`` and ``east_tvalid`` fall
at the first edge at which ``rst_n`` is sampled low. All other control takes
the internal reset, which the reset register delays by one cycle.

The minimum reset length is 8 cycles of ``clk``. The sequence that it covers
is given in the following table.

====== ========================================================================
Edge   Event
====== ========================================================================
1      ``rst_n`` is sampled low, ``west_tready`` and ``east_tvalid`` fall, and
       the reset register takes the reset
2      the internal reset clears the ungated control and sets every coarse
       gate's enable, so the gate latches open while ``clk`` is low
3      the first edge passes all coarse gates and clears the gated control
4 to 8 control stages that are cleared by a reset predecessor settle
====== ========================================================================

A control stage that is cleared through its predecessor in place of a reset
of its own must lie at most five stages behind a reset flop. The four-state
reset check holds the design to this rule.

6.3 Scan
--------

Every flop is a scan flop of the ``sg13g2_sdfrbp_1`` family on one of 16
chains, from ``scan_in[n]`` to ``scan_out[n]``. The layout flow stitches the
chains after placement. The core is cut from south to north into 16 bands of
equal flop count, one a chain, and each chain runs east and west along an
even number of 40 um stripes of its band, so that both ends lie on the east
side near the scan pins. Chains that ran north and south crossed the grid
column, where only Metal5 is free over the macros (layout run A). The
scan-shift check on layout run K shifted 12,973 flops through chains of 810
or 811 flops. ``scan_en`` reaches the flops through a dedicated buffer tree.
With one clock and one edge no lockup latch is needed. Shift runs at 25 MHz,
and hold in shift is repaired at the fast corner as in functional mode. The
memory wrappers hold A_MEN low while ``scan_en`` is high, so no memory is
written in shift.

7. Memories
===========

The block holds eleven single-port SRAM macros of the PDK, listed in the
following table.

========================== ================================ ===== =============================
Use                        Macro                            Count Contents
========================== ================================ ===== =============================
grid copy A, banks 0 to 3  RM_IHPSG13_1P_256x64_c2_bm_bist  4     rows z with z mod 4 = bank
grid copy B, banks 0 to 3  RM_IHPSG13_1P_256x64_c2_bm_bist  4     the same for the other copy
gain memories 0 and 1      RM_IHPSG13_1P_256x64_c2_bm_bist  2     four Q1.15 gains a word,
                                                                  words 0 to 191 used
control-point list         RM_IHPSG13_1P_64x64_c2_bm_bist   1     R, Z and reference flux,
                                                                  entries 0 to 59 used
========================== ================================ ===== =============================

The macros' clock-to-output is 5.2 ns at the slow corner in the PDK's Liberty
view, and 5.5 ns with the 5% derate, which leaves about 0.56 ns of the period.
Read data therefore enters a capture flop in the wrapper with no logic in
between, placed within a few tens of micrometres of the macro's pins. The
macro inputs have over 4 ns of slack (estimate), so the macro clock pins may
be tapped up to 1 ns ahead of the capture flops. The flow asks for a lead of
0.8 ns, and the built tree leads the mean register arrival of 1.981 ns by
0.61 to 0.79 ns at the eleven macro clock pins at the slow corner, and that
of 0.880 ns by 0.30 to 0.34 ns at the fast corner (layout run K, the flow's
clock report of the final stage). This read
path is the tightest single path of the block and decides the macro
placement.

8. Timing Budget
================

8.1 Register paths
------------------

The clock period is 6.25 ns, with 190 ps of setup uncertainty, 50 ps of hold
uncertainty, and 5% OCV derates early and late on cells and nets. Timing is
closed in ``func`` and in ``shift`` at the slow corner (1.08 V, 125 C), which
sets setup, and at the fast corner, which sets hold. About 5.75 ns per cycle
remain for the flops, logic and wire (section 12). No path passes through a
macro and then logic. A 32 x 18 multiplier takes two stages, and a 56-bit sum
with its rounding takes a third.

8.2 Single-cycle loops
----------------------

Two loops must close in one cycle, back to back, with no multicycle
exception: the 40-bit saturating accumulator of each multiply-accumulate unit,
and the clamped position update of each search, which the Newton budget
counts as one stage. Each register feeds back into itself, so retiming cannot
shorten them.

Both loops use a parallel-prefix adder. In "Design and Comparative Analysis of
High Speed and Low Power ALU Using RCA and Sklansky Adders for High-Performance
Systems" (sections III and VI), the ripple-carry version of a 32-bit ALU in a
130 nm library kept its critical path in the carry chain and stayed above
2 ns, while the Sklansky version met 1.0 ns for about 40% more area.
"8-bit Carry Look-Ahead Adder" (section "How it works") explains why a
look-ahead or prefix tree grows with the logarithm of the width, where a
ripple chain grows linearly. Scaled to 40 bits at the slow corner and followed
by the overflow test and the saturation select, a ripple carry would leave
little or no margin (estimate). Elsewhere the adder structure is left to
synthesis.

8.3 Port budgets
----------------

Port budgets are counted from the mean clock arrival at the block's
registers, so the insertion delay cancels. Registers on port paths are placed
within 300 ps of that mean at every corner. The external delays are given in
the Interface Datasheet, section 9, and the internal share in section 12. The
tightest port path is ``east_tready``, which drives the load enables of the
east output and skid registers.

8.4 Exceptions
--------------

No multicycle or false path is used. The modes ``func`` and ``shift`` are
timed separately, each with a fixed value of ``scan_en``.

8.5 Layout margins
------------------

The layout flow repairs to the tighter settings in the following table,
because its own extraction and its electrical limits are looser than those
of sign-off.

============================ ========= =========================================
Setting                      Value     Reason
============================ ========= =========================================
setup margin                 0.15 ns   sign-off's slow corner with maximum RC
                                       read setup about 0.19 ns worse than the
                                       flow's extraction (layout run D)
hold margin                  0.05 ns   on every register path
SRAM hold uncertainty        0.15 ns   the 0.05 ns of section 8.1 and 0.1 ns
                                       more at the macro clock pins, in the
                                       flow only, since the macro inputs have
                                       setup slack to spare
maximum slew                 0.6 ns    the library allows 2.5 ns, which left
                                       weak gates driving the lane multipliers
                                       with 0.75 ns edges (layout run H)
============================ ========= =========================================

With these margins, sign-off on layout run K gave +0.483 ns of setup slack in
``func`` at the slow corner and +0.085 ns of hold slack at the fast corner.
The release 1.1 ECO on it gave +0.482 ns and +0.068 ns, the hold figure on
the new path from the pending flag to result flag 7 (section 14).

9. Floorplan
============

9.1 Outline
-----------

The block outline is the die, which chip integration places. It is a
rectangle of 1.5 : 1, wider than tall. The core inside it, less fixed margins,
is sized for 62% starting utilization with cells and macros counted
together, and flops are counted at the size of the scan flops that replace
them. The margins are whole sites (0.48 um) and whole rows (3.78 um), so the
core is slightly wider than 1.5 : 1. The die height is rounded to whole rows
and the width to whole sites, which keeps the die within one row of 1.5 : 1.
The following table derives the outline from the macro sizes in the PDK's LEF
views and the first synthesis with ``LANES`` = 2 (run 1).

=================================== ===========================================
Quantity                            Value
=================================== ===========================================
256x64 macro                        784.48 x 118.78 um, 0.0932 mm2
64x64 macro                         784.48 x 64.36 um, 0.0505 mm2
eleven macros                       0.982 mm2
standard cells with scan flops      1.758 mm2
core area at 62%                    (1.758 + 0.982) / 0.62 = 4.420 mm2
margins                             20.16 um east and west, 22.68 um north
                                    and south
die at 1.5 : 1                      2,630.88 x 1,753.92 um, 4.614 mm2
core                                2,590.56 x 1,708.56 um, 4.426 mm2,
                                    61.9% utilization
=================================== ===========================================

The die area is held to at most 4,650,000 um2 by the sign-off's limits.
Repair and clock buffers raise the cell area after placement. Layout run K
ends with 1.970 mm2 of cells, or 66.7% utilization.

9.2 Regions
-----------

The regions follow the data flow from west to east, as the following table
shows.

==================== ============================= ===========================================
Region               Place                         Contents
==================== ============================= ===========================================
grid column          west edge, 795 um wide,       eight grid banks in four facing pairs with
                     full height                   their channels, west skid buffer and packet
                                                   unit in the two middle channels
gain band            north edge, east of the       gain memories 0 and 1 side by side, with the
                     grid column                   eight multiply-accumulate units and the error
                                                   registers below them
control-point list   south edge, beside the grid   the 64x64 macro with the stencil scheduler
                     column                        above it
lanes                centre                        the lanes side by side along the stencil bus,
                                                   which leaves the grid channels eastward
east strip           east edge, full height        tracker, output unit and east skid buffer
==================== ============================= ===========================================

The coarse clock gates and the reset register sit near the ``clk`` pin
(section 6.1).

9.3 Macros, channels and keep-outs
----------------------------------

Every macro keeps orientation R0 or MX, never a 90-degree turn, so that its
Metal4 supply stripes stay vertical under the horizontal Metal5 straps. Its
signal pins, all on one long edge, face the logic that they serve. The
placement is given in the following table.

==================== =========== ==============================================
Macro                Orientation Place
==================== =========== ==============================================
grid A bank k        MX          grid column, below channel k, pins up
grid B bank k        R0          grid column, above channel k, pins down
gain memory 0 and 1  R0          north edge, side by side, pins down
control-point list   MX          south edge, east of the grid column, pins up
==================== =========== ==============================================

Bank pair k (k = 0 to 3 from south to north) is 387.56 um tall. Neighbouring
pairs stand one row (3.78 um) apart. With their backs abutted, the N-wells of
the two macros came 1.66 um apart, under the 1.8 um that rule NW.b1 asks
between wells on different nets, and DRC found 774 NW.b1 and 3,873 M2.b
markers on the three seams (layout run G). The router sees only the LEF views,
which hide both shapes. The stack is therefore 1,561.58 um tall. It is
centred in the column, which leaves about 77 um of rows above and below it.

The rows above and below the stack are blocked for cells. The rows above
reach the rest of the core only through the gap beside gain memory 0, and
lane logic placed there made that gap the most congested area of the die
(layout run A). The rows below reach it only through the gap beside the
control-point list, where the global route overflowed by 79 tracks once the
die became 1.5 : 1 (layout run J). The channel and keep-out sizes are given in the following table.

============================== ========= ======================================
Item                           Size      Use
============================== ========= ======================================
grid pair channel              150 um    read capture flops of both banks,
                                         copy select and write path
grid pair gap                  3.78 um   one row between neighbouring pairs
macro gap                      40 um     between the grid column and the
                                         macros east of it, and between the
                                         gain memories
macro halo                     5 um      no cells, around each macro
channel blockage               25%       partial placement blockage over the
                                         grid channels and the macro gaps
rows above and below the       100%      hard placement blockage
grid stack
============================== ========= ======================================

The partial blockages guide global placement only and are removed once
placement is done, because sign-off's placement check reads a partial
blockage as a hard one and fails every cell under it (layout run E). At a
channel density of 50%, lane logic spread into the channels and four lanes
missed the clock by 3.07 ns at placement (runs 2 to 4).

9.4 Pins and layers
-------------------

Signals route on Metal2 to Metal5, and Metal1 holds the cell pins and rails.
Metal5 and TopMetal1 carry the power grid, and TopMetal2 is left to the chip.
The pin placement is given in the following table.

============================ ====== ========= =================================
Pins                         Edge   Layer     Position
============================ ====== ========= =================================
``west_*``                   west   Metal3    mouths of the two middle grid
                                              channels
``east_*``                   east   Metal3    centred at mid-height
``clk``                      south  Metal2    below the lanes' centroid, east
                                              of the control-point list
``rst_n``, ``scan_*``        south  Metal2    east of ``clk``
VDD, VSS                     core   TopMetal1 vertical straps over the full
                                              height (section 10)
============================ ====== ========= =================================

9.5 Floorplan rules
-------------------

The floorplan check (``floorplan-check``) holds the placed design and the
flow's settings to the following rules:

- the die aspect ratio is 1.5 : 1 within one row height, the core lies at
  least 20 um inside the die, and utilization is between 61% and 72%,
- every macro is fixed inside the core in orientation R0 or MX, with the
  grid pairs, channels and pair gaps of section 9.3,
- no cell lies in a macro halo, and every grid channel carries its partial
  blockage in the placed DEF,
- every pin is on the edge of section 9.4 and on Metal2 to Metal5,
- no signal wire lies above Metal5, and the supply pins are on TopMetal1,
- there are 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
  whose lengths differ by at most one flop.

10. Power Grid
==============

The PDK's Metal5 runs horizontally and TopMetal1 vertically. The grid layers
are given in the following table.

============ ========== =======================================================
Layer        Direction  Use
============ ========== =======================================================
Metal1       horizontal standard-cell rails along the rows
Metal4       vertical   supply stripes VDD!, VDDARRAY! and VSS! inside each
                        macro
Metal5       horizontal straps over each macro, crossing its Metal4 stripes
                        and joined to the TopMetal1 straps above
TopMetal1    vertical   core straps over the full height, joined to the
                        Metal1 rails by via stacks, and the block's supply pins
TopMetal2    horizontal not used, left to the chip
============ ========== =======================================================

VDDARRAY! is joined to VDD, and the chip's horizontal TopMetal2 crosses and
feeds the TopMetal1 pins. Static IR drop is at most 3% of the supply on VDD
and on VSS, fed from the TopMetal1 pins at the workload's power. The core
has one VDD and one VSS strap, 2.2 um wide, every 75.6 um (20 rows), and the
macros have Metal5 straps 1.8 um wide every 20 um. A Metal1 rail segment
between two straps of one net then serves about 290 um2 of cells. At an
assumed 40 mW per mm2 (estimate) it carries about 10 uA and drops less than
0.1 mV, so the drop inside the block is expected far below the limit. The
sign-off's ir check on layout run K, fed over the full length of the
TopMetal1 straps, gave 0.08% on VDD and 0.17% on VSS. That feed stands for
the chip's TopMetal2 crossings, so the figure is the block's own share of
the drop.

11. Verification Plan
=====================

The reference model (``morecambe_ice_model_pkg``) implements section 4 and
the result packet, and the tests check against it. The self-checking
testbench drives the ports only and is written from this specification and
the Interface Datasheet. Its runs are listed in the following table.

====================== ========================================================
Run                    Content
====================== ========================================================
``+test=workload``     back-to-back frames and an idle stretch, with the
                       figures ``eval_latency_cycles`` and
                       ``west_stall_cycles`` and the activity for power
``+test=config``       writes and read-backs of every target, reset values,
                       STATUS clear, configuration behind committed frames
``+test=bad_packets``  frame length errors and every header and length error
``+test=backpressure`` random ``east_tready``, and a long read-back held by
                       ``east_tready`` while frames arrive
``+test=reset``        minimum-length resets in mid-frame, mid-packet and
                       mid-result from a random start state, resets one edge
                       before, at and after a frame's first beat, the reset
                       notice, the NOP flush, and an access in the first cycle
                       after reset
``+test=edges``        stencils at the grid edges and points beyond the grid
``+test=newton``       steps past each window edge, a frame without a saddle
                       and then one with a saddle, a window rewrite, and frame
                       flags against sticky flags
``+test=maps``         flat and linear maps at every fraction, and saddle maps
``+test=precision``    gains of -1.0 that expose single counts of every error,
                       points where one sample's lowest bit changes the flux
                       in every stencil position, a rounding tie in a
                       second-derivative sum, and a Newton step at the
                       tolerance boundary
``+test=random``       random packet mixes, gaps and ready patterns
====================== ========================================================

The other tests and checks are listed in the following table. The last seven
are the project's scripts, run by the make target named, for targets that the
sign-off command does not measure.

================================ ==============================================
Item                             Content
================================ ==============================================
model tests                      directed tests of the reference model in
                                 ``tests/model/model_tb.sv``
unit tests                       unit testbenches in ``tests/units/``
sign-off                         ``signoff run`` in ``func`` and ``shift``
``floorplan-check``              the rules of section 9.5, in CI
``clock-insertion``              clock arrival at every sink, slow corner,
                                 at most 3.0 ns
``idle-power``                   idle power ratio at most 15%, from the
                                 workload run on the layout netlist
``newton-bound``                 longest interval between two commits of one
                                 search, at most 40 cycles
``scan-shift``                   a pattern through every chain of the final
                                 netlist at 25 MHz
``contracts``                    the contracts of section 3.9, checked inside
                                 the units while minimum resets are swept
                                 around accumulations, frames and
                                 configuration accesses from random starts
``four-state``                   after 8 cycles of reset from an unknown
                                 state, ``west_tready`` and ``east_tvalid``
                                 are known, and ``east_tlast`` and
                                 ``east_tuser`` whenever ``east_tvalid`` is
                                 high
================================ ==============================================

12. Main Sizes and Margins
==========================

The main sizes and margins are derived in the following table for the
``LANES`` = 2 that was built. Cycle counts come from section 5.

================================ ================================= ============
Quantity                         Derivation                        Value
================================ ================================= ============
evaluation, worst case           900 - 889 cycles                  11 cycles
evaluation, workload run         900 - 719 cycles                  181 cycles
copy turnaround                  1,024 - 874 cycles                150 cycles
Newton iteration, lower search   40 - 37 cycles                    3 cycles
logic per cycle                  (6.25 - 0.19) / 1.05 ns           5.77 ns
SRAM read path                   6.25 - 0.19 - 5.5 ns              0.56 ns
west and south input share       6.25 - 0.19 - 2.8 ns              3.26 ns
east input and output share      6.25 - 0.19 - 3.1 ns              2.96 ns
shift port share                 40 - 0.19 - 10 ns                 29.81 ns
minimum reset                    8 - 3 edges                       5 edges
IR drop                          3% of 1.2 V                       36 mV
================================ ================================= ============

``LANES`` is set to the value whose first synthesis comes nearest 105,000
cells. Two lanes gave 106,149 cells, three 133,649 and four 163,173 (run 1),
so ``LANES`` = 2. The plan's estimate of 100,000 to 135,000 cells for four
lanes was low, because a lane alone came to about 26,000 cells.

13. RTL Freeze
==============

The RTL is frozen at commit 0441e41, the last change to ``rtl/``, after the
first full pass to GDS and the whole sign-off run called for no RTL change.
A later RTL change needs a reason from a report, a review or a failing test,
and is made as an ECO with its own sign-off configuration.

14. Release 1.1 ECO
===================

Release 1.1 adds result frame flag NEW_CONFIGURATION (Interface Datasheet,
section 8.7) as a functional ECO on the routed database of release 1.0. The
1.0 sources and layout scripts stay as they are, so that ``make`` still
rebuilds the 1.0 database. The RTL, model, testbench and design description
of 1.1 are patches in ``eco/``, which ``make`` applies to a copy in
``build/eco/source``. The copy is synthesized with the same script.

The RTL change adds three registers. A pending flag in the evaluation
controller is set by reset and by every configuration word but a STATUS
write, and is cleared when an evaluation finishes. Result flag 7 takes it at
that point, and the output unit's header register takes result flag 7 in
place of a constant 0. Because a configuration header is held until no frame
is filling, committed or evaluated (Interface Datasheet, section 8.3), the
next evaluation to finish is always the first whose frame followed the write,
and one flag serves. An assertion holds that rule.

The ECO script finds the new registers and the registers that read them
through logic (bit 7 of the east skid buffer), copies their fan-in cones from
the 1.1 netlist, removes the 1.0 logic that then drives nothing, and places
the new cells next to their loads with every 1.0 cell held in place. The new
scan flops join the nearest chain, and their clocks the nearest leaf of the
same gated clock, so no clock tree cell is added or moved. Only the new logic
is repaired, and only the touched nets are routed again. A chain may
therefore hold up to one flop more than the even split for each flop that the
ECO puts on it, and the floorplan check allows that spread. The sign-off
configuration ``signoff/morecambe_ice_eco.toml`` holds the result to the 1.0
pins, pin order, outline, placement and clock tree, with the removed cells and
the new clock sinks excepted by name.

15. Speed Grade 180 MHz
=======================

15.1 Scope
----------

Release 1.2 is the function of release 1.1 closed at a 5.555 ns clock. Its
RTL, testbench and ``LANES`` = 2 are those of 1.1 (the patched copy of
section 14), and it replaces the 1.1 block on the chip with the same outline
(2630.88 x 1753.92 um), rows, pins, pin order and supply pins. Only the
constraints, the synthesis result and the layout differ. The make variable
``GRADE`` (160 by default, or 180) selects the ``func`` period in
``constraints/morecambe_ice.sdc`` and the grade's layout settings in
``flow/settings.tcl``. The 160 MHz values are unchanged, so ``make gds`` and
``make eco-layout`` still rebuild layout run K and the 1.1 ECO (runs record
10, section 5). The grade is built in ``build/grade180`` by the ``grade-*``
targets and judged by ``signoff/morecambe_ice_180.toml``, whose design
description has ``clk`` at 5.555 ns, so that the testbench, power and IR
drop run at the grade's clock.

The floorplan script takes the die, rows and pins from the 1.1 layout instead
of sizing the die from the cell area. The grade's synthesis gives 1.79 mm2 of
cells with their scan twins, against 1.76 mm2 for 1.1. Sized at 62%
starting utilization, that cell area would give a die above the 4.65 mm2
limit and move every pin. In the 1.1 outline it starts at 62.7%.

15.2 Budgets
------------

The following table derives the grade's budgets and gives the figure that
closed each one, with its run (``runs/runs.rst``). Run 18 is layout N, the
grade as released. Slack figures are sign-off's unless marked as the flow's
own extraction.

================================ ======================================== ================================
Quantity                         Derivation                               Result
================================ ======================================== ================================
logic per cycle                  (5.555 - 0.19) / 1.05                    5.11 ns (5.77 ns at 160 MHz)
lane multiplier path             6.25 - 0.482 = 5.768 ns at 160 MHz,      +0.159 ns, the worst path of
                                 0.21 ns over 5.555                       run 18 (-0.001 ns in run 16)
SRAM read path before lead       5.555 - 0.19 - 5.57 - 0.33               -0.535 ns
macro clock lead                 request 1.3 ns, since a 1.0 ns request   macros 0.98 to 1.19 ns, flops
                                 gave 0.73 ns on the worst read path      2.28 to 2.59 ns (slow corner,
                                 (run 16)                                 run 18); read path +0.243 ns
                                                                          (flow)
read capture hold                data from the macro against the late     more than 0.5 ns at the fast
                                 capture clock                            corner (flow, run 18)
macro input setup                1.1 slack less the added 0.5 ns of lead  more than 0.5 ns (flow, run 18)
west and south input share       5.555 - 0.19 - 2.8                       2.565 ns; worst input path
                                                                          +0.395 ns at global route
east input and output share      5.555 - 0.19 - 3.1                       2.265 ns; ``east_tready``
                                                                          paths above +0.5 ns (flow)
accumulator loop                 one cycle, no multicycle                 +0.343 ns (flow, run 18)
position update loop             one cycle, no multicycle                 +0.284 ns (flow), +0.214 ns
                                                                          sign-off, run 18
clock insertion                  limit 3.0 ns                             2.59 ns over 14,670 sinks
mean clock arrival               slow, typical, fast                      2.422, 1.548, 1.047 ns (run 18)
Newton iteration                 limit 40 cycles                          37 cycles
evaluation latency               limit 900 cycles                         719 cycles workload, 889 worst
starting utilization             (1.79 + 0.98) / 4.43 mm2                 62.7%
final utilization                with tree, repair and scan               68.8% (2.06 mm2 of cells)
================================ ======================================== ================================

15.3 Layout settings
--------------------

The grade selects the following settings beside the 160 MHz ones. Every
other setting is shared.

========================= ========== ========== ==================================================
Setting                   160 MHz    180 MHz    Reason
========================= ========== ========== ==================================================
die, rows and pins        derived    from 1.1   drop-in replacement (Design Review, G1)
macro clock lead request  0.8 ns     1.3 ns     the tree builds about 0.3 ns less than it is
                                                asked for (run 16), and the read path needs
                                                about 1.0 ns (G2)
setup margin              0.15 ns    0.2 ns     sign-off read the lane paths of run 16
                                                0.127 ns worse than the flow's extraction
port buffers              kept       kept       repair took the ``rst_n`` buffer out in run 16,
                                                so the grade holds every port buffer
setup repair effort       default    higher     the fixed outline leaves room for cells; the
                                                repair stopped short of the margin in run 16
========================= ========== ========== ==================================================

The layout tool's own options for the last two rows are listed in
``tools/README.rst``. Before the clock tree, ``scripts/path_groups.tcl``
judges the read paths with the lead as latency on the macro clock pins, and
``scan_en`` paths in ``shift`` only (Design Review, G3). Its reports by path
group at each stage are the gate for detailed routing.

16. Release 1.3 Idle Clock Gating
=================================

16.1 Scope
----------

Release 1.3 is the function of release 1.1 at 160 MHz with less clock power
in idle. Its testbench, model, design description and ``LANES`` = 2 are those
of 1.1, and it replaces the 1.1 block on the chip with the same outline, rows,
pins, pin order and supply pins. The RTL is the patched 1.1 copy of section 14
with one more patch, ``eco/idle_clock_gating_rtl.patch``, which changes clock
gating only. It is built in ``build/lp`` by the ``lp-*`` targets and judged by
``signoff/morecambe_ice_lp.toml``, whose limits equal those of 1.1.

In release 1.1 the trunk of the tree runs in idle to every sink that no coarse
gate covers. These are the registers of the packet unit, the evaluation
controller, the stencil scheduler, the grid read pipeline and the top level,
and the fine gates of their register groups, about 800 sinks spread over the
die. Release 1.3 puts the part of these units that holds still in idle behind
five new coarse gates at the root, and lets only the registers that must see
the next beat, packet or reset stay on the running trunk.

16.2 Gates and enables
----------------------

The new gates are ``ice_clock_gate`` instances beside the other coarse gates
above the ``clk`` pin, with ``scan_en`` as test enable. Their enables are
registers at the top level, given in the following table with the registers
behind each gate in the synthesized netlist (fine gates are counted with the
registers that they clock).

===================== ================== =========================== ========= ===========================================
Gate                  Gated clock        Enable                      Registers Registers behind the gate
===================== ================== =========================== ========= ===========================================
``u_controller_gate`` ``controller_clk`` ``evaluation_clock_enable`` 742       controller issue, list, reference, result,
                                                                               flag, event, ownership and lane counters
``u_scheduler_gate``  ``scheduler_clk``  ``evaluation_clock_enable`` 194       the whole stencil scheduler
``u_read_gate``       ``read_clk``       ``evaluation_clock_enable`` 541       grid read pipeline (stages, bank words,
                                                                               stencil bus)
``u_result_gate``     ``result_clk``     ``evaluation_clock_enable`` 201       top-level lane result merge
``u_packet_gate``     ``packet_clk``     ``packet_clock_enable``     502       packet unit frame path, configuration
                                                                               access, read-back path, configuration
                                                                               registers, ``config_read_target``
===================== ================== =========================== ========= ===========================================

``evaluation_clock_enable`` loads the controller's request, which is high when
the next phase is not idle or a grid copy will be committed in the next
cycle. ``packet_clock_enable`` loads the packet unit's request, which is high
when a beat enters the west skid buffer, a beat is at the parser or was in
either of the two cycles before, or a read-back is open or has words in its
pipeline. Both enables are set while ``rst_n`` or the internal reset is low.

Only the following registers keep a running clock in idle.

===================== ==================================================================
Unit                  Registers
===================== ==================================================================
west skid buffer      ``input_ready``, ``output_valid``, ``skid_valid``
packet unit           parser state, discard flag, frame and memory strobes,
                      ``configuration_open``, read-back credits, status flags, beat history
controller            copy states, fill and oldest copy, read copy, phase, configuration
                      tail, notice flag, NEW_CONFIGURATION flag, every coarse enable
top level             reset register, ``evaluation_clock_enable``,
                      ``packet_clock_enable``
grid buffer           ``write_pending`` of the copy that the next frame takes, behind its
                      write gate
===================== ==================================================================

16.3 Opening and closing
------------------------

An enable set at one edge opens its gate for the next edge. The cycle at which
each gate opens is given in the following table, with edges numbered from the
event named.

============ ======================================================= =========================================
Event        Evaluation gates                                        Packet gate
============ ======================================================= =========================================
reset        ``rst_n`` sampled low at edge 1 sets both enables, so   as the evaluation gates
             the gates pass edge 2 and every register behind them
             takes the internal reset there, as on the running
             clock of 1.1. They stay open up to the first edge at
             which the internal reset is sampled high.
frame        ``frame_commit`` at edge c commits the copy at edge     the first beat entering the skid buffer at
             c + 1, and the enable is set at the same edge, so the   edge b sets the enable at b, so the gate
             gates pass edge c + 2, the first at which the start     passes edge b + 1, the first at which the
             can be sampled                                          parser can take the beat
packet       not opened (configuration waits for idle)               as for a frame, from the header's beat
read-back    not opened                                              opened by the READ header's beat and held
                                                                     until the last word has left the packet
                                                                     unit
============ ======================================================= =========================================

The evaluation gates close after the edge at which the controller returns to
idle with no committed copy, by which time the scheduler, the grid read
pipeline and the result merge have been still for the whole gain phase. The
packet gate closes three edges after the last beat has left the parser, when
the memory access strobes and ``config_read_target`` have settled, unless a
read-back is still open. No transfer waits for a gate, so the west stall and
the evaluation latency are those of 1.1.

16.4 West skid buffer
---------------------

The upstream block may drive ``west_tdata`` while ``west_tvalid`` is low, so
in release 1.1 the west skid buffer's 132 data registers changed in idle. In
1.3 the output register loads when it loads a beat (``output_load`` and
``skid_valid`` or ``input_fire``), which includes the beat that drains from
the skid slot, and the skid register loads when a beat goes into the slot
(``input_fire`` and not ``output_load``). Synthesis puts both groups behind
fine gates, whose enables come from ``west_tvalid`` within the west input
budget. The east skid buffer keeps the 1.1 loads, so ``east_tdata`` is
unchanged at the pins.

16.5 Idle power
---------------

The idle figure of release 1.1 is 7.374 mW of standard-cell power at the
typical corner (``eco-idle-power``, run 14), of which the clock network takes
6.288 mW. The running trunk from ``clk`` to the coarse gates and to about 800
sinks gave 4.376 mW of it, with 188 buffers. The goal of 1.3 is at most
5.0 mW in idle and at most 60.0 mW under the workload at the typical corner,
and at most 52.0 mW for the sign-off's ``power_mw``.

Moving the sinks behind the new gates was expected to leave the trunk only
the 16 coarse gates at the root and about 60 running registers. The figures
by part that followed are given in the following table, at the typical
corner over the idle window of the workload run, from the 1.1 layout (run
14), the clock-tree trial (run 22) and the routed 1.3 layout (run 23, layout
P), each with its extracted parasitics.

==================== =========== =========== =========== ===========
Part                 1.1, mW     Run 22, mW  Run 23, mW  Cells, 1.3
==================== =========== =========== =========== ===========
trunk                4.376       1.093       1.093       73
gates                1.265       0.148       0.148       59
buffers behind gates 0.646       0.255       0.255       12
registers            1.062       0.209       0.209       61
clock network        7.349       1.705       1.705       205
standard cells       7.374       1.731       1.731
==================== =========== =========== =========== ===========

The clock network of this table counts the cells that the clock reaches in
idle, so it differs from the clock column of the power reports (1.499 mW in
run 23), which counts clock nets and clock cells only. Run 23 is the
release's own build from the trial's sources and settings, and its figures
equal those of run 22 in every part (``scripts/idle_clock_parts.py`` on the
cell power table of ``make lp-views``). The remaining 1.73 mW is the
trunk to the root gates (1.09 mW) and the running registers with their
fine gates.

16.6 Gate checks
----------------

``make gate-checks`` checks the five idle-off gates of release 1.3 against
their rule: while a gate is closed, every register behind it keeps its value,
or is one of the registers named with the valid bit that keeps it unread
until it loads again, and every register with a reset takes its reset value
at edge 2 of a reset. Each gate gets a formal proof of that rule, and the
patched sources run in lockstep with the 1.1 sources in a comparison
testbench. Both checks run once more on two mutants of each gate, its enable
stuck at 0 and its enable one cycle late, and each must fail on every mutant.
The target takes ``lp-source`` and ``eco-source``, writes only under
``build/gates``, prints one row for each check, gate and design, and exits
non-zero on a failed, undecided or unreadable check or on a missing tool.
The sources are in ``tests/gates``.

The proofs run on a flattened model of the RTL in which each coarse gate is
the load enable of the registers that it clocks, which is what a latched
gate with a registered enable does. The model is built with yosys, and sby
proves it with Yices or ABC. ``scan_en`` is held at 0, every reset lasts at
least the minimum of 8 cycles from power-up on, and every other input is
free, so the stream handshakes are not assumed to follow their protocol.
Datapath registers (lane products and weights, grid and stencil words, flux
values, memory read words) are free values in every cycle. A free register
behind the gate under proof keeps its check, which then holds only if the
register does not load at all while the gate is closed. The registers named
with a valid bit are the packet unit's read-back stages and
``config_read_target`` (valid ``stage_valid``), the scheduler's delivery
beats (valid ``delivery_load``) and the grid read stages (valid
``stage_valid``).

The evaluation gates close only when the controller is idle with no copy
committed, so their proofs need the stencil pipeline to be empty then. The
model records the age, lane and tag of each point accepted by the scheduler
in the last 24 cycles, and 88 invariants tie every stage of the scheduler,
the grid read pipeline, both lanes, the result merge, the tracker searches
and the controller's counters to that record. The invariants are proved
together with each gate's rule by k-induction of depth 3. They are written
for ``LANES`` = 2 and the present stage latencies. The packet gate's rule is
proved by PDR without invariants. The results are given in the following
table, with times at 4 threads.

===================== ========== ========== =============================== ======= ========
Gate                  Registers  Assertions Method                          Result  Seconds
===================== ========== ========== =============================== ======= ========
``u_packet_gate``     32 (502)   44         PDR                             proved  15
``u_controller_gate`` 50 (742)   76         k-induction 3, 88 invariants    proved  27
``u_scheduler_gate``  30 (194)   41         k-induction 3, 88 invariants    proved  19
``u_read_gate``       10 (541)   12         k-induction 3, 88 invariants    proved  21
``u_result_gate``     8 (201)    9          k-induction 3, 88 invariants    proved  17
===================== ========== ========== =============================== ======= ========

The comparison testbench runs release 1.3 and a copy of the 1.1 sources with
renamed modules side by side, with the flattened model of 1.3 beside them
carrying the same rule and invariants as run-time checks. It compares
``west_tready``, ``east_tvalid`` and ``scan_out`` in every cycle and the east
data, last and user bits while either design's ``east_tvalid`` is high. It
compares each register behind the new gates in every cycle from edge 2 of
the first reset, the valid-qualified registers and the west skid buffer's
data registers while their valid bit is set in either design. The west
source drives random data while ``west_tvalid`` is low. A survey pass runs
ten episodes from a reset: one frame, register writes, gain writes,
read-backs under east back-pressure, a NOP, a header held behind an
evaluation, a result under back-pressure, four back-to-back frames, bad
packets and a read-back followed by a frame. It records 39 gate closings, 21
of ``packet_clock_enable`` and 18 of ``evaluation_clock_enable``, including
those that follow each reset. The injection pass then repeats each episode
once for each closing, each offset of 0 to 8 cycles from the first edge that
the gate holds back, and each of five injections: a minimum reset followed by
a NOP and a read-back, or the first beat of a frame, a register write, a
read-back or a NOP. Eight further runs start release 1.3 from random
two-state values with every reset register behind the new gates away from its
reset value, as at power-up, and compare it with 1.1 from there.

============================== ==========================================
Figure                         Value
============================== ==========================================
trials, injection pass         1,755 (3.24 million cycles)
injections made                1,611
injections skipped             144 packet starts at closings where a packet
                               of the episode was still on the port (the
                               held header, and frames arriving during an
                               evaluation); every offset and kind is
                               covered at other closings of the same enable
mismatches against 1.1         0
rule and invariant violations  0
west stall, back-to-back       0 cycles over four frames
random power-up starts         8, no mismatch
============================== ==========================================

The mutants are copies of the patched sources in ``build/gates/mutants``.
Every check failed on every mutant, as the following table shows. A late
enable differs from release 1.3 in normal operation only where a register
behind the gate must load in the first cycle after the gate opens. That is
the case for the packet unit at a first beat and for the controller at the
start of an evaluation. The scheduler, the grid read pipeline and the result
merge have nothing to load then, so their late mutants show only at a reset
from a state in which the late enable is low, when their registers take the
reset at edge 3 in place of edge 2.

=============== ======== ============================================== =================================================
Gate            Enable   Proof                                          Comparison
=============== ======== ============================================== =================================================
packet          stuck 0  counterexample at power-up                     register mismatch after the first reset
packet          late     counterexample at power-up                     ``frame_beat`` misses the first beat of a frame
controller      stuck 0  counterexample at power-up                     register mismatch after the first reset
controller      late     counterexample at power-up                     ``tracker_start`` missed at the evaluation start
scheduler       stuck 0  counterexample at power-up                     register mismatch after the first reset
scheduler       late     counterexample at power-up                     ``beat`` not reset at edge 2 of a trial reset,
                                                                        and in 3 of 8 power-up starts
read            stuck 0  counterexample at power-up                     register mismatch after the first reset
read            late     counterexample at power-up                     ``stage_valid`` in 3 of 8 power-up starts only
result          stuck 0  counterexample at power-up                     register mismatch after the first reset
result          late     counterexample at power-up                     ``result_valid`` in 2 of 8 power-up starts only
=============== ======== ============================================== =================================================

The whole target took 213 s at 4 threads (``GATES_THREADS=4``) and 448 s at
its default of 2 threads, which CI uses. Each proof took 15 to 27 s and each
mutant proof 10 to 16 s, the comparison of release 1.3 42 s and that of a
mutant 8 to 35 s.

The checks leave some things open. The clock gate cell itself is not in the
model, and scan shift is not checked. The valid bits are named from the RTL,
so the proofs do not show that a register is unread while its valid bit is
low; the comparison shows it only for its own stimulus. The late mutants of
the read and result gates are seen by the comparison only from random
power-up starts, in the seeds given. The west skid buffer's new load rule is
compared with 1.1 while its valid bits are set, and is not proved.

17. Release 1.4 Spare Cells
===========================

17.1 Scope
----------

Release 1.4 is release 1.3 laid out again with groups of spare cells over
the standard-cell area, so that a later change can be made in the metal
layers alone. Its function, RTL, testbench, model, design description,
limits and ``LANES`` = 2 are those of 1.3 (section 16), with ``func`` at
6.25 ns. It replaces the 1.3 block on the chip with the 1.1 outline
(2630.88 x 1753.92 um), rows, pins, pin order and supply pins, which the
floorplan takes from the 1.1 final DEF. The 1.3 sources in
``build/lp/source`` are synthesized again in ``build/spare`` by the
``spare-*`` targets, and the release is judged by
``signoff/morecambe_ice_spare.toml``, whose limits equal the 160 MHz limits.

The layout adds two things to the 1.3 recipe. The stage ``flow/spares.tcl``
inserts the groups after global placement and before the scan chains are
stitched, so that the chains, the clock tree, repair and routing treat the
spare flops as they treat every other flop. Every repair of 1.4 holds a
signal net to 7 loads (``flow/spare_options.tcl``), one below the kit's
limit of 8, so that a metal-only change can tap any net. The builds of
releases 1.0 to 1.3 take neither. The figures of this section come from
layout run T, the final DEF ``build/spare/flow/6_final.def`` with its
reports, unless another source is named.

17.2 Mix and count
------------------

The mix of a group follows from the changes that the block has taken and
the one that is planned. Release 1.1 (section 14) added a pending flag with
set, clear and priority, a configuration write decode and a header bit
select. Its cone list (``build/eco/flow/eco_cones.txt``) holds 172 gates,
of which 37 form the new flag's input, and its first layout put seven held
nets over the fanout limit, which took 27 repair buffers (runs record 08,
section 2). The cones also hold the 1.0 logic of east bit 7, which the ECO
copied again, so they overstate the new logic. Release 1.5 adds the sticky
STATUS flag WEST_STALL, which needs a set event at the west end, a flag
with set, clear and priority, a read path, a header copy near the east end
and repeaters between them (section 17.7). The gates that the two changes
use are given in the following table.

====================================================== ===================== ================
Kind                                                   1.1 cones             1.5 trial (17.7)
====================================================== ===================== ================
inverters                                              38                    2
NAND2 (with NAND2B)                                    19                    3
NOR2 (with NOR2B)                                      30                    3
AND-OR-invert (A21OI, A22OI, A221OI)                   14                    2
wider gates (NAND3, NAND4, NOR3, NOR4, AND, OR, A21O)  26                    0
buffers                                                45, and 27 repair     10 BUF_4
                                                       buffers on held nets
multiplexers                                           0 (selects as A22OI)  2
flops                                                  3                     3
====================================================== ===================== ================

A group therefore holds the cells in the following table, as
``spare_mix`` in ``flow/spares.tcl`` lists them. The gates are of
drive 1 except the second inverter and the buffers, and the flop is the
scan flop with reset that the design uses. One group holds a whole sticky
flag (two NAND2, two NOR2, one A21OI and the flop), as group 95 does in
section 17.7.

======================== ==================== ===== ==================================
Kind                     Master               Count Use
======================== ==================== ===== ==================================
``flop``                 ``sg13g2_sdfrbpq_1`` 1     a register at one end of a change
``buf4``                 ``sg13g2_buf_4``     1     one repeater a pitch on a long
                                                    new net (section 17.3)
``buf2``                 ``sg13g2_buf_2``     1     moves loads off a net that holds
                                                    7, since no buffer can be added
``mux2``                 ``sg13g2_mux2_1``    1     a register load enable or a read
                                                    select
``xor2``                 ``sg13g2_xor2_1``    1     a compare or a parity bit, which
                                                    would take four NAND2 otherwise
                                                    and which neither change used
``inv_a``, ``inv_b``     ``sg13g2_inv_1``,    2     polarity, the most frequent kind
                         ``sg13g2_inv_2``           in the 1.1 cones
``nand2_a``, ``nand2_b`` ``sg13g2_nand2_1``   2     set and clear terms of a flag and
                                                    the bulk of the 1.1 cones
``nor2_a``, ``nor2_b``   ``sg13g2_nor2_1``    2     set qualifier and reset of a flag
``aoi21``                ``sg13g2_a21oi_1``   1     hold and set of a sticky flag
``oai21``                ``sg13g2_o21ai_1``   1     the same flag in the other
                                                    polarity
``diode_a``, ``diode_b`` ``sg13g2_antennanp`` 2     an antenna diode on a new gate
                                                    input (section 17.3)
``tielo_0`` to 3         ``sg13g2_tielo``     4     the 25 gate inputs, at most 7 to
                                                    a tie cell
``tielo_flop``           ``sg13g2_tielo``     1     the flop's D
``tiehi_flop``           ``sg13g2_tiehi``     1     the flop's RESET_B
======================== ==================== ===== ==================================

A group holds 21 cells with 234.06 um2 of cell area in two rows, 35.52 x
7.56 um. The count and area are given in the following table.

=================================== ============================== ============================
Quantity                            Value                          Source
=================================== ============================== ============================
grid                                18 x 12 points, step 143.9 x   ``reports/3_1_spares.txt``
                                    142.4 um over the core
points without a group              42, 25 in the grid column      ``reports/3_1_spares.txt``
                                    under its macros and blocked
                                    rows, 17 along the north edge
groups added for reach              2 (section 17.3)               ``reports/3_1_spares.txt``
groups                              176                            ``reports/3_1_spares.txt``
cells and area at insertion         3,696 (176 x 21), 41,194 um2   ``reports/3_1_spares.txt``
own cells and area, final DEF       3,546, 40,105.5 um2            census, section 17.6
final cell area                     2,028,441 um2                  ``reports/6_final_summary.txt``
share of the final cell area        2.03% at insertion, 1.98% in   derived
                                    the final DEF
=================================== ============================== ============================

The final DEF holds 150 fewer cells of the groups' own than the insertion,
because the placement repair puts 150 of the flops' tie pins on design tie
cells (section 17.4). Detailed placement moves 1,941 of the 2,464 spare
gates by at most 19.0 um between ``3_1_spares.def`` and the final DEF, so a
group's cells spread over a few rows around their places. The listing of
every group with its place and clock is the Spare Cell Groups table
(``doc/spare_table.rst``, written from the 1.5 layout by ``make
metal-table``, which marks the spares that release 1.5 uses).

17.3 Pitch from reach
---------------------

A new net of a metal-only change runs on Metal2 and Metal3 and takes the
spare BUF_4 of each group that it passes as a repeater, so its legs are one
grid step long. Its last leg runs from a drive-1 gate of the nearest group
to the register that it feeds, and no repeater can serve it. The pitch is
derived from the delay of the repeated legs and from the reach of the last
leg. The inputs are given in the following table, at the slow corner,
from the platform's ``setRC.tcl`` for the wires and the Liberty view
``sg13g2_stdcell_slow_1p08V_125C.lib`` for the cells.

=================================== ====================================== ==============
Quantity                            Conditions                             Value
=================================== ====================================== ==============
Metal2 wire                         per um                                 2.535 ohm,
                                                                           0.169 fF
Metal3 wire                         per um                                 1.543 ohm,
                                                                           0.183 fF
BUF_4 input capacitance             pin A                                  3.46 fF
BUF_4 delay, 150 um leg             Metal2 / Metal3, input slew 0.07 ns    0.176 / 0.180
                                                                           ns
flop clock to Q                     clock slew 0.3 ns, one BUF_4 and       0.425 ns
                                    10 um of wire
flop setup                          data slew 0.2 ns, clock slew 0.02 ns   0.403 ns
clock period less uncertainty       6.25 - 0.19                            6.06 ns
=================================== ====================================== ==============

A stage is the BUF_4's table delay at the leg's capacitance and the next
BUF_4's input, plus the Elmore delay of the leg, R (C / 2 + C_in). The
delays that follow are given in the following table.

=================================== ====================================== ==============
Quantity                            Derivation                             Value
=================================== ====================================== ==============
one stage of 150 um, Metal2         0.176 + 380 ohm x (12.7 + 3.5) fF      0.182 ns
one stage of 150 um, Metal3         0.180 + 232 ohm x (13.7 + 3.5) fF      0.184 ns
budget for wire and logic           6.06 - 0.425 - 0.403                   5.23 ns
new net of 2.4 mm                   16 stages on Metal3 (2.92 ns on        2.94 ns
                                    Metal2)
logic at the flag's end             NAND2, NOR2, A21OI and NOR2 of a       0.46 ns
                                    sticky flag
margin                              5.23 - 2.94 - 0.46                     1.83 ns
margin after the whole clock skew   1.83 - 1.149 (func, slow, rise,        0.68 ns
                                    ``reports/6_final_clock.txt``)
=================================== ====================================== ==============

Timing does not bind the pitch. With legs of 300 um the same net takes
2.02 to 2.04 ns, and a BUF_4 reaches the flow's slew limit of 0.6 ns
(``max_slew`` in ``flow/settings.tcl``) only after 1,035 um of Metal2. The
last leg binds it. Its drive-1 gate must hold its far-end slew within the
limit, and the gate that it reaches must hold the antenna ratio while the
leg is joined to no diffusion. The reach of each kind by slew is given in
the following table.

==================== ======================== ========================
Driver               0.6 ns slew, Metal2      0.6 ns slew, Metal3
==================== ======================== ========================
``sg13g2_a21oi_1``   250 um                   230 um
``sg13g2_nor2_1``    250 um                   235 um
``sg13g2_nand2_1``   360 um                   335 um
flop Q               520 um                   490 um
``sg13g2_inv_1``     530 um                   500 um
``sg13g2_buf_4``     1,035 um                 1,220 um
==================== ======================== ========================

The kit's rules (``sg13g2_tech.lef``) allow a cumulative metal area of 200
times the gate area on each of Metal1 to Metal5 while no diffusion is
joined to the gate, checked at each layer step (Design Review, S4). A
joined diffusion raises the ratio along the kit's curve, to about 40,000
for the spare diode's 2.0154 um2 of diffusion. The gate areas come from the
``ANTENNAGATEAREA`` of the cell LEF, and the lengths are taken at the
minimum width of Metal2 and Metal3, 0.20 um each, as the following table
gives.

====================================================== ========== ========== ================
Input                                                  Gate area  Metal area Metal2 or Metal3
====================================================== ========== ========== ================
``sg13g2_buf_2`` A                                     0.2132 um2 42.6 um2   213 um
flop D and SCD, ``sg13g2_mux2_1`` A0 and A1            0.2262 um2 45.2 um2   226 um
drive-1 INV, NAND2, NOR2, A21OI inputs and flop CLK    0.2418 um2 48.4 um2   242 um
``sg13g2_o21ai_1`` inputs                              0.279 um2  55.8 um2   279 um
``sg13g2_buf_4`` A                                     0.3146 um2 62.9 um2   315 um
====================================================== ========== ========== ================

A new net on Metal1 to Metal3 is joined to its driver's diffusion at the
Metal3 step, so only the Metal2 step can fail. There the Metal1 and Metal2
joined to a gate count together and must stay under the length of the
table, which the router meets by going up to Metal3 within that length of
the gate. A tap on an existing net whose driver is reached only through
Metal4 or Metal5 is joined to no diffusion at the Metal2 and Metal3 steps.
Its new branch then counts with the net's lower pieces against every gate
on them, and one of the nearest group's two diodes goes on the net where
the antenna check of the change finds the ratio exceeded. A jump to
Metal4 is not available, because a metal-only change keeps Metal4 and
above.

A grid point is at most half a step in x and half a step in y from any
point of its grid cell, 72.0 + 71.2 = 143.2 um, so a pitch of 150 um keeps
the last leg a third below the shortest limit above (213 um). That third
covers detours and groups placed off their points. Between groups a leg is
one step, 142.4 to 143.9 um, inside the BUF_4's antenna length of 315 um,
so a repeated net needs no diode. The grid alone leaves the narrow rows
beside gain memory 0 and between the gain memories more than a pitch from
every group, because a group does not fit between their halos. The
insertion therefore adds a group at the nearest legal place of the
farthest row point beyond 140 um, until no such point is left. Run Q
needed two, groups 173 and 174. The farthest row point is 134.9 um in a
straight line from the centre of the nearest group (figure
``spare_farthest_row_point_um`` of the census, row points every 5 um). It
lies at (20.2, 353.4) um, at the west end of the channel of grid pair 0,
and its nearest group is 13. Measured along x and y to that group's cells
it is 165.8 um, from the final DEF of run T.

17.4 Connection
---------------

Every gate input of a group is tied low through the group's four tie-low
cells, at most 7 pins to a cell. The flop's D has a tie-low cell and its
RESET_B a tie-high cell of its own. The flow's own tie repair
(``flow/placement.tcl``) runs before the spares exist, so
``repair_tie_fanout`` is run again right after insertion. It gives each
flop pin a tie cell of its own, named after the flop, and leaves the gates'
shared ties, which hold no more than 7 pins. The placement repair that
follows (``3_place``) puts 150 of the 352 flop tie pins of run T (144
RESET_B and 6 D) on design tie cells, which then hold at most 7 loads. In
the final DEF every spare input is on one of 1,056 tie nets with no buffer
between, and every one of the 2,112 spare gate outputs is open (census).

Each flop gets its Q net ``spare_<group>_flop_q`` at insertion, with its
own Q as scan data and ``scan_en`` on SCE until the chains are stitched
(Design Review, S5). The chain stitching then links the Q net to the next
scan input as for every flop. In run T all 176 spare flops are in the 16
chains, and each Q reaches the next scan input only, 27 of them through one
repair buffer, 26 for hold and one for slew (census). Spare gates are
``dont_touch`` from insertion. Spare flops are free until the clock tree is
built, so that the tree builder can take them, and ``flow/clock.tcl`` makes
them ``dont_touch`` after it, so that later repairs cannot resize them.

Instances are named ``spare_<group>_<kind>`` with the kinds of
section 17.2, and the gate tie nets ``spare_<group>_low_<n>``. Groups are numbered
by the lower left corner of their place, south to north, then west to
east. ``build/spare/flow/spares.txt`` lists for each group its number, its
place in um, the clock planned for its flop and its cell count.

A spare flop idles with the unit whose registers stand around it. Each
register's clock is traced back through the fine gates of synthesis to a
coarse gate's output or to ``clk``. A group takes the running clock
``clk`` where a register clocked by ``clk`` with no gate between lies
within 75 um of its centre. Any other group takes the coarse gate output
that most of its 16 nearest registers in a unit trace to. Registers behind
a fine gate on the running clock join no unit. The groups of run T by clock
are given in the following table, with the gate instance that drives each
clock net in the final DEF. Ten groups are on the running clock, and their
flops count in the idle figure.

====================================== ============ ======
Driver                                 Clock net    Groups
====================================== ============ ======
``g_lane_gate[0].u_gate.u_cell``       ``_000712_`` 37
``u_error_gain_gate.u_cell``           ``_000708_`` 34
``g_lane_gate[1].u_gate.u_cell``       ``_000711_`` 29
``g_copy_gate[0].u_grid_gate.u_cell``  ``_000715_`` 20
``u_tracker_gate.u_cell``              ``_000706_`` 13
port ``clk`` (running)                 ``clk``      10
``g_copy_gate[1].u_grid_gate.u_cell``  ``_000718_`` 10
``u_controller_gate.u_cell``           ``_000707_`` 6
``u_read_gate.u_cell``                 ``_000720_`` 5
``u_output_gate.u_cell``               ``_000705_`` 4
``u_result_gate.u_cell``               ``_000709_`` 3
``g_copy_gate[0].u_write_gate.u_cell`` ``_000716_`` 3
``u_scheduler_gate.u_cell``            ``_000717_`` 1
``u_packet_gate.u_cell``               ``_000710_`` 1
====================================== ============ ======

A metal-only change cannot add a buffer, so every repair of 1.4 stops at 7
loads (``set_max_fanout 7`` in ``flow/spare_options.tcl``, Design Review,
S1), and a change can tap any signal net once within the kit's limit of 8.
The setting is read by the 1.4 build alone. The loads of the signal nets
of 1.3 and 1.4 are given in the following table. Signal nets are those
that are neither supply nor clock nets, as the census counts them.

=================================== ========================= =========================
Figure                              1.3, layout P             1.4, layout run T
=================================== ========================= =========================
signal nets                         123,380                   127,696
nets at 8 loads                     5,390                     0
nets at 7 loads                     2,079                     7,718
nets above 8 loads                  0                         0
buffers and inverters               26,936                    29,909
=================================== ========================= =========================

The 1.3 figures come from ``build/lp/flow/6_final.def``, and buffers and
inverters exclude the clock tree and the spare cells. The repair to 7 loads
and the other differences of the layout add 1,302 buffers and 1,671
inverters, 15,054 um2. The constraint's limit does not bind the layout
tool's setup repair, which left a ``scan_en`` net at 9 loads in layout run
S, so the tool's own option holds it to 7 as well
(``tools/layout_options_spare.tcl``, listed in ``tools/README.rst``).

17.5 Goals
----------

The goals of release 1.4 are given in the following table. The figures
measured on the closing run are given in section 17.8.

============================================== ========================== ==============================================
Figure                                         Goal                       Set in
============================================== ========================== ==============================================
idle standard-cell power, typical              at most 2.0 mW             ``SPARE_IDLE_MAX_MW`` in ``Makefile``
full-load standard-cell power, typical         at most 60.0 mW            ``SPARE_FULL_MAX_MW`` in ``Makefile``
idle against full load                         at most 15%                ``SPARE_RATIO_PCT`` in ``Makefile``
sign-off ``power_mw``                          at most 52.0               ``signoff/morecambe_ice_spare.toml``
clock insertion, every sink                    at most 3.0 ns             ``insertion_limit`` in ``flow/settings.tcl``
setup, hold, scan shift, IR drop, Newton bound the 160 MHz limits         ``signoff/morecambe_ice_spare.limits.toml``
spare cells                                    the rules of section 17.6  ``make spare-census``
============================================== ========================== ==============================================

The spare flops on ``clk`` and the gates' leakage count in the idle and
full-load figures.

17.6 Census
-----------

``make spare-census`` runs ``scripts/check_spare_census.py`` on the final
DEF and the netlist written from it (``6_final.v``), with ``spares.txt``,
``scan_chains.txt``, the mix and tie limit of ``flow/spares.tcl`` and the
clock gate names of ``flow/settings.tcl``. It prints each figure and one
line for each rule, and exits non-zero on a failed rule or on an
unreadable or incomplete input. The rules are given in the following table.

==================== ==========================================================
Rule                 Holds when
==================== ==========================================================
``spare_groups``     every group of ``spares.txt`` has each cell of the mix and
                     its four gate ties, and no group is in the layout alone
``spare_masters``    every named spare cell is on its planned master
``spare_inputs``     every spare gate input is on a net driven by one tie cell
                     with no buffer between, the flop's D by a tie-low and its
                     RESET_B by a tie-high, each tie net at most 8 loads
``spare_outputs``    no spare gate output has a load
``spare_flop_scan``  every spare flop is in a chain, its Q reaches only the
                     next scan input (through single-load buffers at most), its
                     scan data comes from the flop before, its SCE from
                     ``scan_en``
``spare_flop_clock`` every spare flop traces through the tree to the clock
                     planned in ``spares.txt``, behind no fine gate and no odd
                     count of inverters
``signal_fanout``    every signal net has at most 7 loads
``spare_reach``      every row point outside the hard blockages, sampled every
                     5 um, is within the pitch of a group's centre
``spare_netlist``    every spare instance has the same master and pins in the
                     netlist as in the DEF
==================== ==========================================================

The DEF does not carry ``dont_touch``, so the census checks the masters
and connections that ``dont_touch`` protects instead. The sign-off
configuration plants two faults in the final DEF, and the census must fail
on each. Fault ``spare_loaded_output``
(``tests/cases/spare_loaded_output.py``) moves a design input onto the
output of ``spare_40_nand2_a``, and fault ``spare_group_removed``
(``tests/cases/spare_group_removed.py``) deletes group 40 with its own
nets and keeps its chain whole. Run by hand on copies of the final DEF of
run T with each fault planted, the census failed with ``FAIL
spare_outputs: spare_40_nand2_a Y drives 1 load(s)`` and with ``FAIL
spare_groups: group 40 of the table has no cells in the layout``. Both
copies also failed ``spare_netlist``, because the netlist beside them is
not changed, and the second failed ``spare_flop_scan``, because the chain
list still holds the removed flop. On run T itself every rule holds.

17.7 Trial mapping of the 1.5 change
------------------------------------

This section maps the 1.5 change onto the spare cells of layout run T as a
trial. The 1.5 RTL patch is not written, so the mapping shows that the
spares, nets and free loads are there, and does not fix the function. The
flag is set at an edge at which ``west_tvalid`` is 1 and ``west_tready`` is
0 while the block is out of reset, for held beats of flux frames only
(Design Review, S2). It is sticky, cleared by a STATUS write with data bit
10 set, with an event in the same cycle winning, read in STATUS bit 10 and
copied into header bit 26 of every result at the point where the other
flags are taken.

The sources and loads of the change in run T are given in the following
table. Places are cell centres in um.

======================== ================================================ ================
Item                     Cells and nets                                   Place
======================== ================================================ ================
``west_tvalid``          port at the west edge, buffered by               (0.4, 693.8),
                         ``rebuffer38104`` onto ``net38104``              (846, 701)
``west_tready``          ``u_west_skid.input_ready``, Q net ``net15484``  (892, 841)
parser state             ``u_packet.parse_state[1:0]``                    (1709 to 1725,
                                                                          970)
reset                    ``u_reset.reset_n``, inverted by                 (1794, 883),
                         ``rebuffer29465`` onto ``net29465``              (1810, 875)
STATUS flags             ``u_packet.register_file.status_flags[9:0]``     x 1739 to 1948
STATUS write strobe      ``_011972_`` (``register_write`` and address 5)  (1801, 951)
write data bit 10        ``net22127``, from                               (1747, 1079)
                         ``u_packet.config_memory_write_data[10]``
STATUS read path         ``u_packet.readback_data[10]``, D net            (1991, 750),
                         ``net26246``, STATUS select ``_026605_``,        (1852, 750),
                         register source ``_026558_``                     (1845, 958)
result header            ``u_output.header_status[9:0]``, clock from      x 2030 to 2123
                         ``u_output_gate`` through a fine gate
result request           ``u_controller.result_request``                  (1984, 641)
beat 0 header select     ``_034817_`` (``send_state`` RESULT and          (2310, 656)
                         ``result_beat`` 0)
header bit 26            ``_052886_`` into ``rebuffer27189`` and          (2048, 765),
                         ``rebuffer27190``, then ``net27190`` to the      (2199, 803),
                         east skid buffer's ``skid_data[26]`` and         (2520, 822)
                         ``output_data[26]``
======================== ================================================ ================

The register file and its read path lie at x 1,700 to 1,990 um and the
result header at x 2,030 to 2,120 um, not in the east strip. The change
therefore needs one long new net, about 1.15 mm from the west skid buffer
to the register file, and a shorter one of about 0.6 mm on to the header.
The nearest groups at each end are given in the following table, with
their clocks and Manhattan distances from the end.

============================== =========================================================
End                            Nearest groups
============================== =========================================================
``west_tready`` register       75 (``clk``, 95 um), 76 (``clk``, 96 um), 88
                               (``_000716_``, 175 um)
STATUS write strobe            95 (``clk``, 20 um), 94 (``clk``, 127 um), 82 (``clk``,
                               160 um)
``readback_data[10]``          83 (``_000706_``, 87 um), 70 (``clk``, 109 um)
``header_status[9]``           71 (``_000705_``, 51 um), 70 (``clk``, 143 um), 53
                               (``_000705_``, 145 um)
east ``skid_data[26]``         87 (``_000705_``, 32 um)
============================== =========================================================

The trial uses three spare flops. W at the west end registers the event
``west_tvalid`` and not ``west_tready``. F near the register file is the
sticky flag, set when W is 1 and the parser is in a frame
(``parse_state`` = FRAME), cleared by the STATUS write with bit 10, and
reset by the block reset, with the set winning. H near the header takes F
when ``result_request`` is 1. F drives the STATUS read select, and H the
beat 0 word of the result through an A21OI into the existing inverter
``rebuffer27190``. W and F run on ``clk`` as the STATUS flags do, and H on
the output unit's clock as the header registers do. The spares that the
trial uses are given in the following table.

============ ============ =================================== ======================================
Groups       Clock        Cells                               Function
============ ============ =================================== ======================================
75           ``clk``      ``flop`` (W), ``inv_a``,            W = ``west_tvalid`` and not
                          ``nor2_a``                          ``west_tready``
76 to 81, 94 any          ``buf4``                            repeaters from W to group 95
95           ``clk``      ``flop`` (F), ``nand2_a``,          set = W and ``parse_state`` = FRAME,
                          ``nand2_b``, ``nor2_a``,            F = reset_n and (set or (F and not
                          ``nor2_b``, ``aoi21``               clear))
82 to 84     any          ``buf4``                            repeaters from F to group 71
83           ``_000706_`` ``nand2_a``, ``inv_a``, ``mux2``    ``readback_data[10]`` takes F when
                                                              STATUS is read from the register file
71           ``_000705_`` ``flop`` (H), ``mux2``              H takes F at ``result_request``
84           ``_000705_`` ``aoi21``                           bit 26 = old bit 26 or (H and beat 0
                                                              header select)
============ ============ =================================== ======================================

The trial takes 25 cells: 3 flops, 10 BUF_4, 3 NAND2, 3 NOR2, 2 A21OI, 2
INV and 2 MUX2. No BUF_2 is needed, because every net that it taps has a
free load. The new nets are given in the following table, with the
Manhattan distance from the driver to its farthest load between cell
centres in the final DEF.

============================ =================== ================================== =========
New net                      Driver              Loads                              um
============================ =================== ================================== =========
``west_stall_valid_n``       ``spare_75_inv_a``  ``spare_75_nor2_a`` A              16
``west_stall_event``         ``spare_75_nor2_a`` ``spare_75_flop`` D                11
``spare_75_flop_q``          ``spare_75_flop``   ``spare_76_buf4`` (and its scan    137
                                                 load)
W legs 2 to 7                ``buf4`` of 76 to   ``buf4`` of 77 to 81 and 94        144 to 148
                             81
W leg 8                      ``spare_94_buf4``   ``spare_95_nand2_b`` A             143
five flag nets               gates of group 95   the next gate, the flop's D        6 to 15
``spare_95_flop_q``          ``spare_95_flop``   ``spare_95_aoi21`` A2,             154
                                                 ``spare_82_buf4`` (and its scan
                                                 load)
F legs 2 to 4                ``buf4`` of 82 to   ``spare_83_mux2`` A1, ``buf4`` of  139 to 152
                             84                  83 and 84, ``spare_71_mux2`` A1
two select nets              gates of group 83   the next gate, the MUX2's S        19, 32
``read_data_10``             ``spare_83_mux2``   ``u_packet.readback_data[10]`` D   73
``header_next``              ``spare_71_mux2``   ``spare_71_flop`` D                16
``spare_71_flop_q``          ``spare_71_flop``   ``spare_71_mux2`` A0,              152
                                                 ``spare_84_aoi21`` A1 (and its
                                                 scan load)
``beat_26_n``                ``spare_84_aoi21``  ``rebuffer27190`` A                102
============================ =================== ================================== =========

The five flag nets are ``west_stall_set_n``, ``west_stall_set``,
``west_stall_keep_n``, ``west_stall_hold_n`` and ``west_stall_next``, and
the two select nets ``status_read_n`` and ``status_read``.

The nets that the trial taps are given in the following table, with their
loads in the final DEF of run T, the length of the new branch from the
nearest pin of the net, and whether the net's route uses Metal4 or Metal5
(section 17.3).

=============================== ============================= ===== ====== ====== ========
Net                             Function                      Loads After  Branch M4/M5
                                                                           um
=============================== ============================= ===== ====== ====== ========
``net38104``                    ``west_tvalid``, buffered     1     2      107    yes
``net15484``                    ``west_tready`` register Q    2     3      104    no
``u_packet.parse_state[1]``     parser state                  4     5      90     yes
``u_packet.parse_state[0]``     parser state                  6     7      105    yes
``_011972_``                    STATUS write strobe           4     5      13     yes
``net22127``                    write data bit 10             2     3      17     yes
``net29465``                    block reset, active high      3     4      85     yes
``_026605_``                    STATUS select                 3     4      157    no
``_026558_``                    register source               3     4      136    yes
``u_controller.result_request`` result request                2     3      141    no
``_034817_``                    beat 0 header select          3     4      165    yes
``_052886_``                    header bit 26 word            1     2      79     no
=============================== ============================= ===== ====== ====== ========

Two design pins move. ``u_packet.readback_data[10]`` D leaves
``net26246`` for the MUX2 output, and ``net26246`` feeds the MUX2's A0
instead. ``rebuffer27190`` A leaves ``net27189`` for the A21OI output, and
``rebuffer27189`` is left without a load. Every tapped net holds at most 7
loads after the tap, within the kit's limit. With the model of
section 17.3, the path from W to F takes 2.73 ns (clock to Q, eight legs, four
gates and setup) and the path from F to H 1.77 ns, against 6.06 ns.

The following points are open in the trial:

- The frame qualifier is the trial's reading of Design Review, S2. It takes
  the parser state at the edge after the held beat, so a held beat in the
  last beats of a frame or the first beat of a frame held at an idle parser
  may be judged other than the RTL patch will judge it.
- Register W sets the flag one edge after the held beat. The RTL patch must
  hold the same register for the equivalence check to pass.
- Eight of the twelve tapped nets route in part on Metal4 or Metal5, so
  their branches may need a spare diode (section 17.3). Only the antenna
  check of the change can tell.
- Clock skew between W on the west running clock and F, and hold on the new
  paths, were not computed.

17.8 Layout results
-------------------

The figures of layout run T against the goals are given in the following
table, from the own checks, the census and the whole sign-off (run 33).
The runs that led to it are recorded in ``runs/15_release_1_4.rst``.

====================================== ==================== ======================
Figure                                 Goal or limit        Layout run T
====================================== ==================== ======================
setup slack, slow corner               at least 0 ns        +0.407 ns
hold slack, fast corner                at least 0 ns        +0.081 ns
idle standard-cell power, typical      at most 2.0 mW       1.935 mW (1.616 slow)
full-load standard-cell power, typical at most 60.0 mW      58.228 mW (46.893 slow)
idle against full load                 at most 15%          3.32% typical, 3.45%
                                                            slow
sign-off ``power_mw``                  at most 52.0         48.64
clock insertion, every sink            at most 3.0 ns       2.052 ns
static IR drop                         at most 3%           0.19%
spare groups and cells                 section 17.6         176 groups, 3,546 cells
farthest row point from a group        at most 150 um       134.9 um
most loads on a signal net             at most 7            7
final utilization                      n/a                  68.0%
====================================== ==================== ======================

18. Release 1.5 Metal-Only ECO
==============================

18.1 Scope
----------

Release 1.5 adds the sticky flag WEST_STALL in STATUS bit 10 and result
header bit 26 (Interface Datasheet, section 7.1) to the routed 1.4 block by
a change of Metal1, Via1, Metal2, Via2 and Metal3 alone. Every cell of 1.4
keeps its master and place, the masks from Via3 up are those of 1.4, and the
outline, pins, limits and ``func`` period are those of 1.4 (section 17). The
sources are the 1.3 sources with ``eco/west_stall_rtl.patch`` and its model
and bench patches, copied to ``build/metal/source`` by ``make metal-source``.
The layout is built in ``build/metal/flow`` by the ``metal-*`` targets, from
``build/spare/flow/6_final.odb``, and judged by
``signoff/morecambe_ice_metal.toml``. The figures of this section come from
ECO run W, the final DEF ``build/metal/flow/6_final.def`` with its reports.
Release 1.5 is made on the 1.4 layout, so it keeps the evaluation order of
1.4 that releases 1.4.1 and 1.2.1 mend (section 19). It is not released, and
its targets are left out of CI and ``make signoff``.

18.2 Registers of the change
----------------------------

The RTL patch holds one register for each spare flop that the layout uses,
so that each register of the layout has its twin in the RTL. The registers
are given in the following table.

===== ====================================== ============ ==========================================
Name  RTL register                           Clock        Next state
===== ====================================== ============ ==========================================
W     ``west_stall_held``                    ``clk``      ``west_tvalid`` and not ``west_tready``
                                                          with the west skid slot full
F     ``u_packet.register_file.west_stall``  ``clk``      0 in reset, else (F and not a STATUS
                                                          write with data bit 10) or (W and parser
                                                          state FRAME)
H     ``u_output.header_status[10]``         output unit  F when ``result_request`` is 1, else H
===== ====================================== ============ ==========================================

W takes no reset, because F is reset and its set term needs the parser in
FRAME, which the reset leaves. Out of reset ``west_tready`` is low only while
the skid slot is full, so the slot term changes nothing at the ports. It is
there because the gate input that the layout takes next to the skid buffer,
``_011966_``, is the slot or the west handshake. STATUS bit 10 reads F, and
header bit 26 reads H. The output nets of the three spare flops take the
names of these registers (``west_stall_held``,
``u_packet.register_file.west_stall`` and ``u_output.header_status[10]``),
so that sign-off pairs them with the RTL, and the flops keep their spare
names.

18.3 Mapping onto spares
------------------------

The change takes 20 spare cells in 9 groups of layout run T, as the tables
``new_nets`` and ``taps`` of ``flow/metal_eco.tcl`` give them. The cells are
given in the following table.

========= ===================================================== =============================
Group     Cells                                                 Function
========= ===================================================== =============================
75        ``flop`` (W), ``buf4``, ``nand2_a``, ``nor2_a``       held beat, with
                                                                ``west_tvalid``
                                                                buffered
77, 79,   ``buf4``                                              repeaters from W to group 95,
81                                                              legs of about 290 um
95        ``flop`` (F), ``nand2_a``, ``nand2_b``, ``nor2_a``,   the flag
          ``nor2_b``, ``aoi21``
109       ``buf4``                                              write data bit 10 from its
                                                                register to group 95
82        ``mux2``                                              STATUS read data bit 10
83        ``buf4``                                              repeater from F to group 71
71        ``flop`` (H), ``mux2``, ``aoi21``, ``inv_a``          header copy and bit 26
========= ===================================================== =============================

The new nets are given in the following table, with their routed length.

============================ ==================== ======================== =======
New net                      Driver               Loads                    um
============================ ==================== ======================== =======
``west_stall_valid``         ``spare_75_buf4``    ``spare_75_nand2_a`` A   20.0
``west_beat_offered_n``      ``spare_75_nand2_a`` ``spare_75_nor2_a`` A    16.4
``west_beat_held``           ``spare_75_nor2_a``  ``spare_75_flop`` D      3.9
``west_stall_held_1`` to     ``buf4`` of 77, 79,  ``buf4`` of 79, 81,      318.3,
``_3``                       81                   ``spare_95_nand2_b`` A   292.1,
                                                                           294.2
``west_stall_write_data``    ``spare_109_buf4``   ``spare_95_nand2_a`` B   713.3
``west_stall_frame_n``,      gates of group 95    the next gate, the       3.9 to
``west_stall_set``,                               flop's D                 25.6
``west_stall_clear_n``,
``west_stall_hold_n``,
``west_stall_next``
``west_stall_read_data``     ``spare_82_mux2``    ``rebuffer26246`` A      150.3
``west_stall_flag_1``        ``spare_83_buf4``    ``spare_71_mux2`` A1     296.5
``west_stall_header_next``   ``spare_71_mux2``    ``spare_71_flop`` D      24.4
``header_bit_26_n``          ``spare_71_aoi21``   ``spare_71_inv_a`` A     12.2
``header_bit_26``            ``spare_71_inv_a``   ``rebuffer27189`` A      117.2
============================ ==================== ======================== =======

The existing nets that the change taps are given in the following table,
with their loads in 1.4 and 1.5. A net whose wire lies on Metal1 to Metal3
alone is routed anew. A net with wire on Metal4 or above keeps all its wire,
and a branch to the new load is added on Metal2 and Metal3 (section 18.4).

========================================== ================================ ====== ====== ======
Net                                        Function                         1.4    1.5    Route
========================================== ================================ ====== ====== ======
``west_tvalid``                            port to its first buffer         1      2      branch
``_011966_``                               skid slot or west handshake      3      4      anew
``net15484``                               ``west_tready`` register         2      3      anew
``west_stall_held``                        W, was ``spare_75_flop_q``       1      2      branch
``net15538``, ``net15535``                 parser state bits 1 and 0        4, 2   5, 3   anew
``_011972_``                               STATUS write strobe              4      5      branch
``u_packet.config_memory_write_data[10]``  write data bit 10, register      2      3      anew
``net62810``                               block reset, active high         4      5      anew
``u_packet.register_file.west_stall``      F, was ``spare_95_flop_q``       1      4      anew
``_026637_``                               STATUS read select with source   4      5      branch
``_056957_``                               read data bit 10 before          1      1      anew
``u_controller.result_request``            result request                   2      3      anew
``u_output.header_status[10]``             H, was ``spare_71_flop_q``       1      3      anew
``net26066``                               beat 0 header select             6      7      anew
``_052886_``                               header bit 26 word before        1      1      anew
========================================== ================================ ====== ====== ======

Two design pins move. ``rebuffer26246`` A leaves ``_056957_`` for the MUX2
output, and ``rebuffer27189`` A leaves ``_052886_`` for the inverter that
follows the A21OI. Every signal net holds at most 7 loads after the change,
one under the kit's limit of 8.

The mapping differs from the trial of section 17.7 where the trial's net
could not be kept. Every copy of write data bit 10 near group 95 and the
trial's reset net have wire on Metal4, and rerouting them on Metal1 to
Metal3 would change Metal4. The write data are therefore taken at their
register through the repeater of group 109, and the reset from
``net62810``. ``net27189`` has wire on Metal4 too, so header bit 26 enters
ahead of ``rebuffer27189`` with an A21OI and an inverter instead of ahead of
``rebuffer27190``. The read path uses the STATUS read select ``_026637_``,
which carries the register source already, where the trial built it from
two nets. Legs of about 290 um need four repeaters where the trial had ten.
Every net that carries ``west_tvalid`` has wire on Metal4 and Metal5, so W
takes it from the port net by a branch (section 18.4), through the group's
BUF_4, since a port must meet a buffer before any logic.

18.4 Route with held masks
--------------------------

The router moves neighbouring wires when it routes a net, so the changed
nets are routed in a session of their own in which every other net is held.
The stages are given in the following table.

============================= ================================================== ==============================
Stage                         Work                                               Output
============================= ================================================== ==============================
``6_1_eco``                   the mapping on the routed 1.4 database, with       ``6_1_eco.def``,
(``flow/metal_eco.tcl``)      fanout, load and slew of every net touched         ``reports/6_1_eco_nets.txt``
``6_2_scratch``               every untouched net as a special net whose         ``6_2_scratch.def``,
(``scripts/held_masks.py``)   shapes are its wires; the changed nets without     ``6_2_plan.txt``
                              wire, save the branched nets, which keep theirs
``6_3_route``                 global and detailed route of the 47 changed nets   ``6_3_routed.def``
(``flow/metal_route.tcl``)    that keep a wire, on Metal2 and Metal3
``6_final`` splice            the routed wires into ``6_1_eco.def``; a           ``6_final.def``
(``scripts/held_masks.py``)   branched net must keep every old wire, and no
                              new wire or via may lie above Metal3
``6_final``                   the database rebuilt from the spliced DEF, rule    ``6_final.odb``, ``.v``,
(``flow/metal_final.tcl``)    check, wiring check, antennas, extraction and      ``.spef``, reports
                              timing
============================= ================================================== ==============================

The 50 nets of the plan are the 17 new nets, the 16 tapped or rewired
nets, the 14 spare tie nets that lose a load and the 3 tie nets of the used
flops' D pins, which lose their only load and their wire. With the old
names of the three renamed flop outputs they make the ``nets_rerouted``
goal of 53. The router redraws the metal patches of the nets
that keep their wire, also on Metal4; the splice puts the old patches above
Metal3 back and drops the new ones, and any other change above Metal3 stops
the build. The rule check of the whole block found no
violation, the wiring check no open or overlap, and ``check_antennas`` no
violation, so no spare diode is used (Design Review, S4).

18.5 Timing of the change
-------------------------

The new paths at the slow corner for setup and the fast corner for hold,
from ``reports/6_final_west_stall.txt`` of ECO run W, are given in the
following table.

======================================== ================ ===============
Path                                     Setup slack (ns) Hold slack (ns)
======================================== ================ ===============
``west_tvalid`` to W                     +1.529           +0.200
W to F                                   +3.522           n/a
F to F                                   n/a              +0.374
F to H                                   +4.279           n/a
H to H                                   n/a              +0.271
STATUS read data bit 10                  +2.489           +0.442
header bit 26, ``skid_data[26]``         +1.543           +0.437
header bit 26, ``output_data[26]``       +1.197           +0.273
======================================== ================ ===============

The clock tree is that of 1.4: the used spare flops were sinks of it
already, and the insertion delay is 2.052 ns as in 1.4.

18.6 Equivalence
----------------

The routed netlist is proved equal to the patched sources in two steps.
``scripts/eco_golden.py`` writes the change into the 1.3 synthesis in that
netlist's own names (``build/metal/flow/1_synth_eco.v``), and
``scripts/eco_middles.py`` writes it into the inner netlists of the 1.3
synthesis that guide the checker. ``make metal-equivalence`` proves the
patched sources equal to that netlist, and ``make metal-equivalence-layout``
proves it equal to the routed netlist. The same netlist is the synthesized
netlist of the sign-off configuration. The runs and their times are given in
``runs/17_release_1_5.rst``, section 6.

19. Releases 1.4.1 and 1.2.1 Commit Order
=========================================

19.1 Scope
----------

Releases 1.4.1 and 1.2.1 evaluate committed grid copies in commit order in
every case (section 3.2, Interface Datasheet, sections 8.1 and 8.4).
Release 1.4.1 replaces 1.4 as the 160 MHz block and release 1.2.1 replaces
1.2 as the 180 MHz grade. Each keeps the function, outline, pins, pin order,
limits and clock of the release that it replaces, and each is a new layout
run of that release's flow on sources with ``eco/commit_order_rtl.patch``.
The copies and configurations are given in the following table.

=============== ==================== ===================== ===================================
Release         Sources              Layout                Sign-off configuration
=============== ==================== ===================== ===================================
1.4.1, 160 MHz  1.3 sources and the  ``build/order/flow``, ``signoff/morecambe_ice_order.toml``
                order patches,       flow of 1.4 with      with the limits of 1.4
                ``build/order/``     spare cells,          (``morecambe_ice_spare.limits.toml``)
                ``source``           layout run X
1.2.1, 180 MHz  1.1 sources and the  ``build/order180/``   ``signoff/morecambe_ice_order180.toml``
                order patches,       ``flow``, flow of the with the limits of the grade
                ``build/order180/``  grade, layout run Y   (``morecambe_ice_180.limits.toml``)
                ``source``
=============== ==================== ===================== ===================================

19.2 Oldest copy
----------------

The controller names the copy that starts when both copies are committed
in the register ``oldest_copy``. A commit writes it with the committed copy
when the other copy holds no committed frame, and the start of an
evaluation writes it with the other copy. The second write is needed
because a copy that starts can be freed, filled and committed again while
the other copy still waits for ``east_tready``. This happens when the
receiver holds a result for longer than the next frame takes to arrive,
about 1,030 cycles. The starting copy's commit then finds the other copy
committed and leaves ``oldest_copy`` alone, so without the start write the
refilled copy would be evaluated first. Releases 1.0 to 1.5 lack the start
write.

19.3 Test
---------

The bench test ``commit_order`` (``eco/commit_order_tb.patch``) sends eight
frames back to back from distinct maps with ``east_tready`` low. The
receiver takes one result at a time, and only once the two frames behind
it have committed and the next frame is held, so that each frame from the
third on commits while the other copy holds an older committed frame. Every
result is compared beat by beat with the model's result for its own frame,
and the test requires five such releases. The backpressure run repeats the
eight frames after its own, because the bench list holds twelve runs, the
most that sign-off takes. ``make order-bench-test`` and ``make
order180-bench-test`` run the test on each copy and on the same copy
without the RTL patch, where it must fail at the result with sequence 2.

19.4 Layout results
-------------------

Synthesis of the patched sources gives 106,165 cells for 1.4.1 against
105,614 for 1.4, and 109,287 for 1.2.1 against 108,695 for 1.2. The
difference is the synthesis of the whole block again, not the size of the
change, which adds one multiplexed input to one register. The figures of
layout runs X and Y against their goals and limits are given in the
following table, from the own checks and the sign-off runs of
``runs/18_releases_1_4_1_and_1_2_1.rst``.

========================================= ==================== =============== ===============
Figure                                    Goal or limit        Run X (1.4.1)   Run Y (1.2.1)
========================================= ==================== =============== ===============
setup slack, slow corner                  at least 0 ns        +0.407 ns       +0.240 ns
hold slack, fast corner                   at least 0 ns        +0.067 ns       +0.081 ns
idle standard-cell power, typical         1.4.1: at most       1.875 mW        8.210 mW
                                          2.0 mW
full-load standard-cell power, typical    1.4.1: at most       57.366 mW       67.946 mW
                                          60.0 mW
idle against full load, typical           at most 15%          3.27%           12.08%
sign-off ``power_mw``                     1.4.1: at most 52.0  48.04           58.35
clock insertion, every sink               at most 3.0 ns       2.391 ns        2.535 ns
static IR drop                            at most 3%           0.11%           0.14%
spare groups and cells                    section 17.6         176 groups,     none
                                                               3,556 cells
farthest row point from a group           at most 150 um       136.0 um        n/a
final utilization                         n/a                  67.8%           69.3%
========================================= ==================== =============== ===============

Layout run X keeps the spare groups of 1.4 at their places, so a later
metal-only change can be made on 1.4.1 by the rules of section 17. Its
clock tree drives every sink through its root buffer, so its insertion
delay is 0.34 ns longer than that of 1.4 (Integration Datasheet, section 16.1).
