.. ===========================================================================
.. integration.rst : chip integration datasheet of Morecambe-ICE
.. ===========================================================================

====================================
Morecambe-ICE Integration Datasheet
====================================

1. Block
========

Morecambe-ICE is a hardened, flat block of the tokamak shape-control ASIC in
IHP SG13G2. It is placed once per chip, between the equilibrium-reconstruction
block on its west side and the coil-command block across the die to its east.
It runs on one 160 MHz clock with a synchronous reset and contains eleven SRAM
macros. Its function is defined in the Morecambe-ICE Block Specification, and
its ports, packets and ordering rules in the Morecambe-ICE Interface
Datasheet.

The block is 2,630.88 x 1,753.92 um. Signals route on Metal2 to Metal5 inside
it, its power grid uses Metal5 and TopMetal1, and TopMetal2 is left to the
chip. The chip may route over the block on TopMetal2 only.

This datasheet describes release 1.1, the functional ECO on layout run K
of release 1.0 (section 11). Every figure was measured on the ECO's routed
database ``build/eco/flow/6_final.odb``, whose md5 sum begins with fc51283f,
by the runs listed in section 9, unless a figure names layout run K. Positions and
figures of a later layout are those of its own views.

2. Pins
=======

Every port is registered at the block edge. Port budgets count from the mean
clock arrival at the block's registers and not from the ``clk`` pin, so the
block's insertion delay cancels out of them. A budget is the external share of
the period. For an input it is the latest arrival at the pin after a chip
register that is clocked at that mean arrival, and for an output it is the
time that the chip's path from the pin takes to its register. Every minimum
delay is 0 ns. An input must therefore not change before the mean arrival,
and an output does not change before it. The block keeps its port registers
within 300 ps of the mean.

The pins, their place and their budgets are given in the following table.
Positions are in um along the edge, from the south-west corner.

=========================== === ====== ======= ================== ========== ========== =========
Pins                        Dir Edge   Layer   Position           func in    func out   shift
=========================== === ====== ======= ================== ========== ========== =========
``west_tvalid``,            in  west   Metal3  y 693.8 to 749.3   2.8 ns                10.0 ns
``west_tdata[31:0]``
``west_tready``             out west   Metal3  y 695.5                       2.8 ns     10.0 ns
``west_tuser``,             in  west   Metal3  y 1,085.3 to       2.8 ns                10.0 ns
``west_tlast``,                                1,140.7
``west_tdata[63:32]``
``east_tready``             in  east   Metal3  y 848.4            3.1 ns                10.0 ns
``east_tdata``,             out east   Metal3  y 833.3 to 945.8              3.1 ns     10.0 ns
``east_tvalid``,
``east_tlast``,
``east_tuser``
``clk``                     in  south  Metal2  x 1,647.8          clock
``scan_en``, ``rst_n``,     in  south  Metal2  x 1,664.6 to       2.8 ns                10.0 ns
``scan_in[15:0]``                              1,872.0
``scan_out[15:0]``          out south  Metal2  x 1,873.9 to                  3.1 ns     10.0 ns
                                               1,902.7
=========================== === ====== ======= ================== ========== ========== =========

The two west groups face the two middle channels of the grid column, where
the reconstruction block's output arrives. The east stream crosses the die,
which its larger budget allows for. Inputs are constrained with a driver
equal to ``sg13g2_buf_4``. Outputs are constrained with 10 fF on the west and
south edges and 20 fF on the east edge.

3. Clock
========

``clk`` is the block's only clock, 160 MHz in ``func`` and 25 MHz in
``shift``, and it enters on the south edge below the lanes. The block has no
clock divider, multiplexer or crossing. Its tree taps the macro clock pins
and the coarse clock gates ahead of the registers, so the earliest sinks are
these and not registers.

The clock arrival from the ``clk`` pin is given in the following table. The
first three columns are measured with the 5% derates on the routed database
and its SPEF, each register counted midway between its early and late
arrival. The last two are the clock tree arcs of the Liberty views.

======== ============== ============== ============ ============ ============
Corner   Mean register  Earliest sink  Latest sink  Liberty min  Liberty max
======== ============== ============== ============ ============ ============
slow     1.981 ns       1.081 ns       2.270 ns     0.980 ns     2.004 ns
typical  1.282 ns       0.711 ns       1.463 ns     0.651 ns     1.296 ns
fast     0.880 ns       0.493 ns       1.017 ns     0.462 ns     0.912 ns
======== ============== ============== ============ ============ ============

The insertion delay to every sink is at most 2.270 ns at the slow corner,
within the block's limit of 3.0 ns. The chip's tree must take the mean
register arrival as the insertion delay of the block's ``clk`` pin, and so
deliver ``clk`` to the pin that much ahead of the chip's own registers. The
port budgets of section 2 then hold as stated. The Liberty views give the
same figure to a tree builder that reads clock tree arcs, within 32 ps at
every corner. The Liberty figures are those at the smallest input slew of the
arcs' tables.

4. Reset and Stream Partners
============================

``rst_n`` is synchronous to ``clk`` and active low. It must be low for at
least 8 consecutive rising edges of ``clk``, and its assertion and release
meet the south input budget like any other input. The chip synchronises the
release to ``clk`` before the block pin, because the block has no reset
synchroniser. From the first edge at which ``rst_n`` is sampled low up to the
first edge at which it is sampled high, ``west_tready`` and ``east_tvalid``
are low.

After every reset the first east packet is a one-beat reset notice with
``east_tuser`` = 1 and ``east_tlast`` = 1. Its data are 0xA5C3 in bits 63:48,
kind 2 in bits 47:44 and zero elsewhere. A result packet cut by the reset ends
without ``east_tlast``, and the coil-command block discards a packet that the
notice interrupts. It applies the requests of a result packet only after
``east_tlast`` on beat 14 of a packet whose first beat carries the header code
and kind 0.

After every reset the block discards west beats up to and including the first
beat with ``west_tlast``. The upstream source therefore sends one flush packet
as its first packet after its own reset and after every reset of this block.
The flush packet is a single NOP header (0xA5C3 in bits 63:48, operation 0 in
bits 47:44) with ``west_tuser`` = 1 and ``west_tlast`` = 1, and the discard
takes it in place of a real packet. A NOP that arrives with no discard pending
has no effect. A source that is inside a packet when the block is reset
finishes that packet first.

5. Test
=======

Every flop is a scan flop on one of 16 chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and ``scan_en`` high selects shift. Shift
runs at up to 25 MHz on ``clk``. The clock gates pass the clock while
``scan_en`` is high, and no memory is written in shift. ``scan_en`` must be
low in functional operation.

The chains of release 1.1 are given in the following table, from the ECO's
chain list.

================================ ===================== ==========
Chains                           Ports                 Flops each
================================ ===================== ==========
0 and 5                          ``scan_in[n]`` to     810
                                 ``scan_out[n]``
1 to 4, 6 to 8 and 11 to 15      ``scan_in[n]`` to     811
                                 ``scan_out[n]``
9 and 10                         ``scan_in[n]`` to     812
                                 ``scan_out[n]``
================================ ===================== ==========

The 16 chains hold 12,976 flops. Every chain starts and ends on a flop
clocked by the rising edge of ``clk``.

6. Supplies and IR Drop
=======================

The block has one supply pair, VDD and VSS, and the macros' VDDARRAY! is
joined to VDD inside it. The supply pins are vertical TopMetal1 straps over
the full core height. Each net has 34 straps 2.2 um wide at a pitch of
75.6 um, and the two nets alternate. The LEF also carries four short VSS
pieces on TopMetal1 near the macros, which the block's grid already joins to
the rest of VSS, so the chip need not reach them.

The chip straps the block with horizontal TopMetal2 across its whole width,
crossing every TopMetal1 strap of both nets and joined to it by TopVia2 at
each crossing. The straps run over the full height of the block at the pitch
that the chip's own drop analysis sets, and signal wires on TopMetal2 over the
block keep clear of them.

The block's static IR drop at the sign-off's workload power (50.5 mW, typical
corner) is 0.08% of the supply on VDD (0.97 mV) and 0.17% on VSS (2.03 mV).
It is measured with each net fed along the full length of its TopMetal1
straps, which stands for a dense TopMetal2 crossing, so it is the block's own
share of the drop. The block's limit is 3% on each rail. In the chip the two
drops add, so the chip's grid from its bumps to the block's TopMetal1 pins may
take up to 2.92% on VDD and 2.83% on VSS where the chip's limit is also 3%.
Any drop along the TopMetal1 straps between sparser TopMetal2 crossings counts
in the chip's share.

The drop inside each macro's own supply stripes is not modelled, because
the kit's LEF of the macro shows only its pins, and the macro's current is
placed on those pins. The macros' share of the power comes from the kit's
Liberty views. The figures in the following table therefore rest on the
SRAMs' abstract views and are estimates.

================================= ============================================
Figure                            Rests on
================================= ============================================
IR drop (this section)            the macros' LEF pins and Liberty power
Macro power (section 7)           the kit's Liberty power tables of the SRAMs
================================= ============================================

7. Power
========

The power reports come from the sustained workload of the testbench
(``+test=workload``, seven back-to-back frames and then 3,000 idle cycles)
run on the routed netlist, with the extracted parasitics of the same layout.
The full-load window spans the seven frames (7,852 cycles) and the idle
window the idle stretch. The power of each window is given in the following
table in mW.

=========== ========= ============== ========== ============== ======== ===============
Window      Corner    Clock network  Registers  Combinational  Macros   Standard cells
=========== ========= ============== ========== ============== ======== ===============
full load   typical   19.380         17.780     21.143         4.707    58.302
full load   slow      15.090         15.136     16.706         3.728    46.933
idle        typical   6.288          1.071      0.014          0.002    7.374
idle        slow      4.884          0.886      0.063          0.013    5.834
=========== ========= ============== ========== ============== ======== ===============

Idle standard-cell power is 12.6% of the full-load figure at the typical
corner and 12.4% at the slow corner, against a limit of 15%. The clock network
takes 6.29 of the 7.37 mW in idle at the typical corner. Of that, 4.37 mW is
the ungated tree from ``clk`` to the clock gates (188 buffers), 1.27 mW the
clock gates whose clock input runs (485 of 1,683, of which 29 are open), and
0.65 mW the buffers behind open gates. In idle 308 registers see a clock
(307 in release 1.0, the new pending flag being the one more), which are the
west skid buffer, the packet unit, the evaluation controller,
the grid buffer's read staging, the scheduler and the top-level control. The
open gates are the write gate of grid copy 0 and 28 fine gates. The reports
list the units and the cells and nets of highest power.

8. Hand-off Files
=================

``make views`` builds every view from the routed layout into ``build/views/``
and checks them, and each file is named after the top module
``morecambe_ice``. The files, their source and their limits are given in the
following table.

============================== ================================== ==================================
File                           Made from                          Limits
============================== ================================== ==================================
``.gds``                       the flow's GDS merge of the        none known
                               routed layout with the kit's
                               cell and SRAM layouts
``.lef``                       abstract of the routed layout      every layer from Metal1 to
                                                                  TopMetal1 is obstructed over
                                                                  the whole block
``.v``                         netlist of the routed layout       flat, scan stitched, no supply
                               without fill cells                 connections
``.spef``                      the flow's extraction of the       one extraction with nominal RC,
                               routed layout                      which serves every corner
``_func.sdc``, ``_shift.sdc``  the block's constraints read in    the budgets name a register
                               each mode on the routed layout     clock pin as their reference,
                               at all three corners, written      so they apply to the netlist
                               with every value resolved          with its SPEF
``_slow.lib``, ``_typ.lib``,   a timing model of the routed       ``func`` only, the nominal RC
``_fast.lib``                  layout, one corner a session,      at every corner, no power
                               from the ``func`` SDC without      data
                               its input drivers
``_power_full_load.rpt``,      the workload on the netlist with   glitches are not counted, the
``_power_idle.rpt``            the SPEF, at the typical and slow  SRAM power is the kit's
                               corners                            Liberty figure
============================== ================================== ==================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the SRAMs).

The Liberty views model ``func``, with ``scan_en`` held low, so ``scan_en``
has no timing arc in them. They carry the arcs of ``scan_in`` and
``scan_out``, which are the same in both modes. Shift mode relies instead on
``_shift.sdc`` with the netlist and its SPEF in the chip's flat timing, where
the 40 ns period leaves 10 ns budgets on every port, and on the block's own
sign-off of ``shift`` at the slow and fast corners. The chip times
``scan_en`` in the same way.

The SDC reference register was chosen nearest the mean clock arrival at all
three corners together.

Each Liberty view is written in a session of its own, which reads the
routed database, the SPEF and only that corner's cell and SRAM libraries.
With several corners loaded in one session a view can take another corner's
figures: the typical and fast views then carry the slow minimum period of
5.710 ns, and a fast view with slow clock-to-output delays would hide hold
misses at the chip. The check of ``make views`` therefore requires the first
entry of every delay and transition table (smallest input slew and load) to
fall from slow to typical to fast, and that of every setup and hold check to
differ at fast from slow. A port's check is the data delay less the clock
latency to the first register or gate, so it need not fall with the corner
(``east_tready`` of release 1.3 reads -0.113, -0.092 and -0.095 ns). The views in ``build/views/`` were written by ``make views``
on the ECO's routed database (``6_final.odb``, md5 ``fc51283f``) and pass
that check. Their early clock-to-output delay of ``east_tdata[0]`` is
2.409 ns at slow, 1.549 ns at typical and 1.061 ns at fast. The Liberty
views leave out the input drivers, which the chip's own constraints give,
because the timing model would otherwise count the driver into every arc.

9. Runs
=======

The runs behind the figures of this datasheet are listed in the following
table. Each read the ECO's routed database.

================================== ==============================================
Run                                Result
================================== ==============================================
``make views``                     every view written and checked, with the
                                   patched testbench's workload
``eco-idle-power`` check           idle 7.374 mW against 58.302 mW at typical,
                                   12.65%, pass
``make signoff-layout-eco``        slack +0.482 ns setup, +0.068 ns hold, clocks,
                                   electrical, routing and frozen layout, pass
sign-off ``ir``                    0.08% VDD, 0.17% VSS at 50.5 mW, pass, in
                                   the whole sign-off of the ECO (run 14)
================================== ==============================================

The following were not run on the views: flat timing of a chip with the
netlist and SPEF, a comparison of the Liberty views against flat timing, a
TopMetal2 grid at a chip joining the LEF's supply pins, DRC and LVS of the
merged GDS outside the sign-off, electromigration, and IR drop with the chip's own
bumps. The extraction has one RC corner, so the sign-off's own extraction at
the RC corners is not part of the hand-off.

10. Not Provided
================

The block does not provide the following:

- clock generation, division or a second clock,
- a reset synchroniser,
- memory built-in self-test (the macros' BIST ports are tied off) or memory
  repair,
- parity or error correction on the memories, which are not initialised by
  reset,
- power switching or state retention,
- pads, I/O cells or any TopMetal2 wiring,
- AXI4-Stream sideband signals other than ``tlast`` and ``tuser``,
- an interrupt or a time-out on a stalled stream,
- a check of the flux values in a frame beyond its length.

11. Changes from Release 1.0
============================

Release 1.1 changes the block at one bit. Result header bit 7, reserved and
0 in release 1.0, is frame flag NEW_CONFIGURATION (Interface Datasheet,
sections 4.2 and 8.7). A receiver of release 1.0 that ignores reserved bits
needs no change. No pin, pin position, outline, supply pin or clock tree
cell changed, and the sign-off's frozen check holds the 1.0 pins, pin order,
outline, placement and clock tree.

The ECO adds 160 cells, removes 16 and moves none. The east output register
of bit 7 is the same 1.0 cell with a new input cone, so the timing of every
port is that of release 1.0: the clock arrival table of section 3 is
unchanged to the picosecond, and the Liberty views' clock tree figures are
2.004, 1.296 and 0.912 ns as before. Three registers join scan chains 9 and
10 (section 5) and the idle clock (section 7). The smallest hold slack of
the block, +0.068 ns at the fast corner, is now on the path from the new
pending flag to result flag 7.

12. 180 MHz Speed Grade
=======================

Release 1.2 is the 180 MHz grade of release 1.1 (Block Specification,
section 15). It has the function, pins, pin places, pin order, outline and
TopMetal1 supply pins of release 1.1, so the same LEF footprint and the same
chip-level routing serve both. A receiver or source of 1.1 needs no change.
Its hand-off files come from ``make grade-views`` in ``build/grade180/views``
with the same names as those of section 8, written from the grade's routed
database and tested with the 1.1 bench at a 5.555 ns clock.

The ``func`` period is 5.555 ns. The port budgets keep the external delays
of section 2 (2.8 ns west and south, 3.1 ns east), so the internal share of
each port falls by 0.695 ns, to 2.565 ns and 2.265 ns. Scan shift stays at
40 ns. The clock arrival of the grade, measured as in section 3, is given in
the following table.

======== ============== ============== ============ ============
Corner   Mean register  Earliest sink  Latest sink  Liberty max
======== ============== ============== ============ ============
slow     2.295 ns       0.887 ns       2.594 ns     2.351 ns
typical  1.480 ns       0.571 ns       1.641 ns     1.489 ns
fast     1.004 ns       0.390 ns       1.129 ns     1.035 ns
======== ============== ============== ============ ============

The grade's tree is 0.31 ns longer at the slow corner than that of 1.1,
because the macro clock pins are tapped 1.3 ns ahead in place of 0.8 ns, and
the chip's tree must allow for the grade's own mean arrival. Insertion to
every sink is at most 2.59 ns against the limit of 3.0 ns.

The power of the grade's workload windows at its own clock is given in the
following table in mW. The full-load window is shorter than that of 1.1 in
time by the ratio of the periods and holds the same cycles.

=========== ========= ============== ========== ============== ======== ===============
Window      Corner    Clock network  Registers  Combinational  Macros   Standard cells
=========== ========= ============== ========== ============== ======== ===============
full load   typical   22.472         19.882     25.222         5.294    67.575
full load   slow      17.499         16.925     19.919         4.191    54.343
idle        typical   7.231          1.202      0.016          0.002    8.450
idle        slow      5.617          0.989      0.071          0.013    6.677
=========== ========= ============== ========== ============== ======== ===============

Standard-cell power at full load is 16% above that of 1.1 (58.30 mW): 12.5%
from the clock and the rest from the larger cells that repair used to close
the shorter period. Idle is 12.5% of full load at the typical corner,
against the limit of 15%. As in 1.1, 308 registers see a clock in idle and
the ungated tree from ``clk`` to the clock gates (229 buffers) takes
5.27 mW of the 7.23 mW of the idle clock network.

The grade's scan chains hold 811 flops each (810 to 812 in 1.1), and its
smallest hold slack at the fast corner is +0.091 ns. The IR drop and the
power of the sign-off check are those of the grade's whole sign-off run
(README, release table).

13. Release 1.3 Idle Clock Gating
=================================

Release 1.3 is release 1.1 with five more coarse clock gates that stop in
idle (Block Specification, section 16). It has the function, port timing
budgets, pins, pin places, pin order, outline and TopMetal1 supply pins of
release 1.1, so a chip built for 1.1 takes it with no change to routing,
constraints or stream partners. Its hand-off files come from ``make
lp-views`` in ``build/lp/views`` with the names and checks of section 8,
written from its routed database (layout run P) and tested with the 1.1
bench.

The clock arrival of release 1.3 against release 1.1 is given in the
following table, from the clock-insertion checks on each routed database
with its SPEF at the slow corner (one arrival for each sink, without
derates) and from the clock tree arcs of the Liberty views. It was measured
at the slow corner only.

========================== ============ ============ ===========
Figure                     Release 1.1  Release 1.3  Change
========================== ============ ============ ===========
registers, earliest        1.795 ns     1.824 ns     +0.029 ns
registers, mean            2.081 ns     1.930 ns     -0.151 ns
registers, latest          2.270 ns     2.046 ns     -0.224 ns
macro clock pins, mean     1.258 ns     1.084 ns     -0.174 ns
clock gates, earliest      0.329 ns     0.027 ns     -0.302 ns
Liberty max, slow          2.004 ns     1.891 ns     -0.113 ns
Liberty max, typical       1.296 ns     1.214 ns     -0.082 ns
Liberty max, fast          0.912 ns     0.831 ns     -0.081 ns
========================== ============ ============ ===========

The tree of 1.3 is about 0.15 ns shorter, because fewer sinks hang on the
running trunk and all 16 coarse gates stand at the root above the ``clk``
pin. The chip's tree must take the mean register arrival of 1.3 as the
insertion delay of the block's ``clk`` pin, and so deliver ``clk`` about
0.15 ns later than for 1.1. A chip balanced for 1.1 gains that much hold
margin on paths into the block and loses it on paths out of it.

The power of the workload windows is given in the following table in mW,
measured as in section 7.

=========== ========= ============== ========== ============== ======== ===============
Window      Corner    Clock network  Registers  Combinational  Macros   Standard cells
=========== ========= ============== ========== ============== ======== ===============
full load   typical   17.982         17.305     21.509         4.707    56.796
full load   slow      14.014         14.758     16.997         3.728    45.770
idle        typical   1.499          0.218      0.014          0.002    1.731
idle        slow      1.182          0.208      0.063          0.013    1.453
=========== ========= ============== ========== ============== ======== ===============

Idle standard-cell power falls from 7.374 to 1.731 mW at the typical
corner, and full load from 58.302 to 56.796 mW, of which the clock network
gives 1.398 mW. The cycles in which each new gate is closed within the
full-load window were not counted, so that share is not split by gate. Idle is 3.05% of full load at the
typical corner and 3.17% at the slow corner. In idle 61 registers see a
clock (308 in 1.1), and the trunk from ``clk`` to the coarse gates has 73
buffers (188 in 1.1).

The scan chains hold 811 or 812 flops each, 12,980 in all, since synthesis
of the patched RTL gave four more flops than 1.1, the two new enables among
them. The netlist therefore differs from 1.1 in cells, nets and scan order,
and the chip's test patterns must be generated from the 1.3 netlist.


14. Release 1.4 Spare Cells
===========================

Release 1.4 is release 1.3 laid out again with 176 groups of spare cells
over the standard-cell area (Block Specification, section 17), so that a
later logic change can be made in the metal layers alone. It has the
function, port timing budgets, pins, pin places, pin order, outline and
TopMetal1 supply pins of releases 1.1 and 1.3, so a chip built for either
takes it with no change to routing, constraints or stream partners. Its
hand-off files come from ``make spare-views`` in ``build/spare/views`` with
the names and checks of section 8, written from its routed database (layout
run T) and tested with the 1.3 bench.

14.1 Pins and Clock
-------------------

Sign-off's ``frozen`` check and the floorplan check's ``outline_match``
hold the pins, pin order and outline of run T to the 1.1 layout. The scan
chains hold 822 or 823 flops each, 13,156 in all, the 176 spare flops among
them, so the chip's test patterns must be generated from the 1.4 netlist.
The clock arrival of release 1.4 against release 1.3 is given in the
following table, measured as in section 13 at the slow corner.

========================== ============ ============ ===========
Figure                     Release 1.3  Release 1.4  Change
========================== ============ ============ ===========
registers, earliest        1.824 ns     1.743 ns     -0.081 ns
registers, mean            1.930 ns     1.863 ns     -0.067 ns
registers, latest          2.046 ns     2.052 ns     +0.006 ns
macro clock pins, mean     1.084 ns     1.053 ns     -0.031 ns
clock gates, earliest      0.027 ns     0.036 ns     +0.009 ns
Liberty max, slow          1.891 ns     1.883 ns     -0.008 ns
Liberty max, typical       1.214 ns     1.195 ns     -0.019 ns
Liberty max, fast          0.831 ns     0.833 ns     +0.002 ns
========================== ============ ============ ===========

The mean register arrival is 0.067 ns earlier than in 1.3, since the tree's
leaves drive at most 7 sinks. A chip balanced for 1.3 loses that much hold
margin on paths into the block and gains it on paths out of it.

14.2 Power
----------

The power of the workload windows of 1.4 against 1.3 is given in the
following table in mW, measured as in section 7. The last two lines are
parts of the standard-cell figure: the spare flops that see a clock in
idle, 10 on the running clock and 3 on the write gate of grid copy 0, and
the share of the leaf clock buffers that drive spare flops, by count of
loads.

=============================== ========= ========= ========= ========= ========= =========
Part                            1.3, full 1.4, full 1.3, idle 1.4, idle 1.4, full 1.4, idle
                                typical   typical   typical   typical   slow      slow
=============================== ========= ========= ========= ========= ========= =========
clock network                   17.982    19.182    1.499     1.658     14.961    1.307
registers                       17.305    17.573    0.218     0.262     14.959    0.244
combinational                   21.509    21.473    0.014     0.015     16.973    0.065
standard cells                  56.796    58.228    1.731     1.935     46.893    1.616
macros                          4.707     4.707     0.002     0.002     3.728     0.013
spare flops clocked             n/a       0.340     n/a       0.044     0.278     0.035
leaf buffers of spare flops     n/a       0.304     n/a       0.062     0.239     0.049
=============================== ========= ========= ========= ========= ========= =========

Idle standard-cell power rises from 1.731 to 1.935 mW at the typical
corner, within the 1.4 goal of 2.0 mW, and full load from 56.796 to 58.228
mW, within the goal of 60.0 mW. The spare flops that idle on a running
clock and their share of the leaves give 0.106 mW of the idle rise. The
rest comes from the longer running trunk that reaches them and from the
leaves of 7 sinks. Idle is 3.32% of full load at the typical corner and
3.45% at the slow corner. The slow figures of 1.3 are 45.770 mW at full
load and 1.453 mW in idle.

14.3 Spare Cells
----------------

Every group holds two inverters, two NAND2, two NOR2, one AOI21, one
OAI21, one MUX2, one XOR2, one BUF_4, one BUF_2, two antenna diodes and one
scan flop with reset, with its tie cells. The cells are named
``spare_<group>_<kind>``, and the groups are numbered from south to north
and then from west to east. The Spare Cell Groups table
(``doc/spare_table.rst``, written by ``make metal-table`` from the final
DEF of release 1.5, with the spares that 1.5 uses marked) gives the place,
clock and cells of each group; ``make spare-table`` writes the same table of
1.4 to ``build/spare``. The groups by clock
are given in the following table.

============================================ ======
Clock of the spare flop                      Groups
============================================ ======
running clock ``clk``                        10
lane 0 gate                                  37
lane 1 gate                                  29
coarse gates of the other units              100
============================================ ======

14.4 Later Metal-Only Changes
-----------------------------

A metal-only change on release 1.4 may reconnect the pins of spare cells
and add wiring and vias on Metal1 to Metal3, so that five masks change
(Metal1, Via1, Metal2, Via2 and Metal3). It adds, removes, moves and
resizes no cell, and leaves the wiring of Metal4, Metal5 and TopMetal1 and
their vias as they are. Every signal net of 1.4 has at most 7 loads, so a
change can tap any of them once within the kit's limit of 8, and each
group's BUF_2 can take loads off a net that needs more. A new wire longer
than about 200 um of Metal2 on a drive-1 input needs one of the group's
antenna diodes or a jump to Metal3 (Block Specification, section 17.3). A
spare flop takes a new reset by moving its ``RESET_B`` off its tie cell, and
stays in its scan chain.

15. Release 1.5 WEST_STALL
==========================

Release 1.5 is the routed 1.4 block with one metal-only change: STATUS bit
10 and result header bit 26 become the sticky flag WEST_STALL (Interface
Datasheet, section 7.1), built from spare cells (Block Specification,
section 18). Its hand-off files come from ``make metal-views`` in
``build/metal/views`` with the names and checks of section 8. Release 1.5 is
not released. It is made on the 1.4 layout and keeps the evaluation order
of 1.4 (section 16).

15.1 What Stays Equal
---------------------

The pins, pin places, pin order, outline, TopMetal1 supply pins, port
timing budgets and clock tree are those of release 1.4, so a chip built for
1.4 takes 1.5 with no change to routing, constraints, test patterns or
stream partners. Every cell of 1.4 stands with its master, place and
orientation, and the scan chains are those of 1.4. The masks Via3, Metal4,
Via4, Metal5, TopVia1 and TopMetal1 and every base layer are unchanged, and
five masks change: Metal1, Via1, Metal2, Via2 and Metal3. Sign-off's
``frozen`` check holds these against the 1.4 final DEF.

15.2 Changed Bits
-----------------

The changed register and header bits are given in the following table. A
receiver that treated the reserved bits as 0 sees WEST_STALL only after a
frame was held, which a source that never waits for a free grid copy does
not cause.

==================== ======== ================================================
Bit                  1.4      1.5
==================== ======== ================================================
STATUS bit 10        0        WEST_STALL, cleared by a STATUS write with data
                              bit 10 set, and by reset
result header bit 26 0        WEST_STALL as STATUS holds it when the result is
                              requested
==================== ======== ================================================

15.3 Spares Used and Left
-------------------------

The change takes 20 spare cells in 9 groups: 3 flops, 6 BUF_4, 2 MUX2, 3
NOR2, 3 NAND2, 2 A21OI and 1 inverter, in groups 71, 75, 77, 79, 81, 82,
83, 95 and 109. No antenna diode is used. The Spare Cell Groups table
(``doc/spare_table.rst``) marks them by group. The spares left for later
changes are given in the following table.

============== ====== ====== ======
Kind           In 1.4 Used   Left
============== ====== ====== ======
scan flop      176    3      173
BUF_4          176    6      170
BUF_2          176    0      176
MUX2           176    2      174
XOR2           176    0      176
inverter       352    1      351
NAND2          352    3      349
NOR2           352    3      349
A21OI          176    2      174
O21AI          176    0      176
antenna diode  352    0      352
============== ====== ====== ======

Every signal net of 1.5 still has at most 7 loads, so a later change can
tap any net once. The rules of section 14.4 hold for it, with the used
spares taken out.

15.4 Power
----------

The power of the hand-off windows is that of 1.4 within 0.01 mW: idle
standard-cell power 1.935 mW and full load 58.227 mW at the typical corner
(``make metal-idle-power`` on ECO run W), against 1.935 and 58.228 mW in
1.4. The new
logic switches only while a frame is held, and its three flops are on
clocks that already ran in those windows.

16. Releases 1.4.1 and 1.2.1 Commit Order
=========================================

Releases 1.4.1 and 1.2.1 keep results in frame order under any stall of
``east_tready`` (Interface Datasheet, sections 8.1 and 8.4). Releases 1.0
to 1.5 return a frame's result after those of later frames when the
receiver holds a result for longer than the next frame takes to arrive
(about 1,030 cycles) while both grid copies hold committed frames. The
results carry no frame number, so the coil requests of the overtaken frame
are applied as if they came from a later map. A chip that may hold
``east_tready`` low for a frame period or more must take 1.4.1 in place of
1.4, or 1.2.1 in place of 1.2 (Block Specification, section 19).

Release 1.4.1 replaces 1.4 and release 1.2.1 replaces 1.2. Each has the
function, port timing budgets, pins, pin places, pin order, outline and
TopMetal1 supply pins of the release that it replaces, so a chip built for
it needs no change to routing, constraints or stream partners. Each is a
new layout, so the netlist, the scan chains and the clock tree are new,
and the chip's test patterns must be generated from the new netlist. Their
hand-off files come from ``make order-views`` in ``build/order/views`` and
``make order180-views`` in ``build/order180/views``, with the names and
checks of section 8. The 1.5 change of section 15 was made on the 1.4
layout and is not part of either release.

16.1 Clock
----------

The clock arrival of each release against the release that it replaces is
given in the following table, measured as in section 14.1 at the slow
corner.

========================== ======== ======== ======== ========
Figure                     1.4      1.4.1    1.2      1.2.1
========================== ======== ======== ======== ========
registers, earliest        1.743 ns 2.131 ns 2.281 ns 2.247 ns
registers, mean            1.863 ns 2.241 ns 2.411 ns 2.334 ns
registers, latest          2.052 ns 2.391 ns 2.594 ns 2.535 ns
macro clock pins, mean     1.053 ns 1.394 ns 1.083 ns 1.048 ns
clock gates, earliest      0.036 ns 0.454 ns 0.067 ns 0.021 ns
Liberty max, slow          1.883 ns 2.209 ns 2.351 ns 2.369 ns
Liberty max, typical       1.195 ns 1.396 ns 1.489 ns 1.515 ns
Liberty max, fast          0.833 ns 0.963 ns 1.035 ns 1.069 ns
========================== ======== ======== ======== ========

The tree of 1.4.1 takes every sink, the two grid copy gates among them,
through its root buffer, where that of 1.4 drove the two gates from the
``clk`` pin, so every register sees the clock about 0.38 ns later than in
1.4. Insertion to every sink is at most 2.39 ns, within the limit of
3.0 ns. A chip balanced for 1.4 must take the mean arrival of 1.4.1 as the
insertion delay of the block's ``clk`` pin, as section 3 describes. The
tree of 1.2.1 is within 0.08 ns of that of 1.2.

16.2 Power
----------

The power of the hand-off windows of each release against the release that
it replaces is given in the following table in mW of standard-cell power,
from the own checks (``make order-idle-power``, ``make
order180-idle-power``).

===================== ======== ======== ======== ========
Window and corner     1.4      1.4.1    1.2      1.2.1
===================== ======== ======== ======== ========
full load, typical    58.228   57.366   67.575   67.946
full load, slow       46.893   46.205   54.343   54.638
idle, typical         1.935    1.875    8.450    8.210
idle, slow            1.616    1.568    6.677    6.493
===================== ======== ======== ======== ========

Release 1.4.1 meets the idle goal of 2.0 mW and the full-load goal of
60.0 mW of 1.4, with idle 3.27% of full load at the typical corner. The
idle figure of 1.2.1 is 12.08% of full load, against the limit of 15%.

16.3 Spare Cells
----------------

Release 1.4.1 holds 176 spare cell groups with the mix and names of
section 14.3, inserted by the same rules, so a later metal-only change can
be made on it as section 14.4 describes. The census finds 3,556 spare cells
of the groups' own (1.99% of the cell area), every signal net with at most
7 loads and every row point within 136.0 um of a group. The groups stand
where those of 1.4 stand, but their clocks and the cells around them
follow the new placement.
