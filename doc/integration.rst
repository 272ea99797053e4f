.. ===========================================================================
.. integration.rst : chip integration notes for Morecambe-ICE
.. ===========================================================================

=================================
Morecambe-ICE Integration Notes
=================================

1. Block
========

Morecambe-ICE is a hardened, flat block of the tokamak shape-control ASIC,
placed once per chip between the equilibrium-reconstruction block on its west
side and the coil-command block across the die to its east. It runs on one
160 MHz clock with a synchronous reset and contains eleven SRAM macros. Its
function, floorplan and budgets are defined in the Morecambe-ICE Block
Specification, and its ports, packets and ordering rules in the Morecambe-ICE
Interface Datasheet. The outline and pin positions below are those of the
routed layout (layout run I).

2. Views
========

Every view is built from the routed layout by ``make views`` into
``build/views/``, and each file is named after the top module
``morecambe_ice``. The views handed over are listed in the following table.

================================ ===============================================
View                             Content
================================ ===============================================
GDS (``.gds``)                   full layout with the SRAM macros merged in
abstract LEF (``.lef``)          outline, signal pins, the vertical TopMetal1
                                 supply straps as pins, and obstructions over
                                 the whole block on every routing layer in use
Liberty (``_slow.lib``,          timing model of the block at the slow, typical
``_typ.lib``, ``_fast.lib``)     and fast corners, one file a corner, in
                                 ``func``
netlist (``.v``)                 routed Verilog netlist with the scan chains
                                 stitched, fill cells left out
SPEF (``.spef``)                 parasitics of the routed layout
SDC (``.sdc``)                   block constraints for ``func`` and ``shift``
================================ ===============================================

The extraction rules hold one process corner, so the one SPEF serves every
corner. The SDC selects its mode from the Tcl or environment variable
``MODE`` (``func`` or ``shift``). The Liberty views are written without the
input drivers of the SDC, which the chip's own constraints give. The idle and
full-load power reports come from the ``idle-power`` check on the layout
netlist and are not part of ``build/views/``.

3. Outline, Pins and Layers
===========================

The die is 2,615.04 x 1,761.48 um and the core 2,574.72 x 1,716.12 um.
Signals route on Metal2 to Metal5 inside the block, the power grid uses Metal5
and TopMetal1, and TopMetal2 is left to the chip, which may route over the
block on TopMetal2 only. The pin sides and layers are given in the following
table.

========================= ====== ========= ====================================
Pins                      Edge   Layer     Position
========================= ====== ========= ====================================
``west_*``                west   Metal3    two groups, at the two middle grid
                                           channels
``east_*``                east   Metal3    centred at mid-height
``clk``                   south  Metal2    below the lanes, east of the
                                           control-point list
``rst_n``, ``scan_*``     south  Metal2    east of ``clk``
VDD, VSS                  core   TopMetal1 vertical straps over the full
                                           height
========================= ====== ========= ====================================

The west pins face the reconstruction block's output, so the west stream
wires can stay short. The east stream crosses the die, which its larger port
budget allows for.

4. Power
========

The supply pins are the block's vertical TopMetal1 straps, one VDD and one
VSS strap 2.2 um wide every 75.6 um over the full core height. The chip joins
them from horizontal TopMetal2 straps with TopVia2 at each crossing and
leaves them otherwise untouched. The block has one supply pair (VDD and
VSS), and the macros' VDDARRAY! is joined to VDD inside the block.

The block's static IR drop is signed off at 3% of the supply on each rail,
measured from its TopMetal1 pins. In the chip this drop adds to the chip's
own drop from the bumps to those pins, so the chip's IR-drop limit is shared
between the two levels. The chip's power grid must hold its share at every
TopMetal1 strap of the block so that the sum stays within the chip's limit.

5. Clock and Reset
==================

``clk`` is the block's only clock, 160 MHz in ``func`` and 25 MHz in
``shift``. The block's tree has an insertion delay of at most 3.0 ns at the
slow corner (2.67 ns measured on layout run I), and the Liberty view gives
the latency that the chip's tree must allow for. The block has no clock
divider, multiplexer or crossing.

``rst_n`` is synchronous to ``clk`` and active low. It must be asserted for at
least 8 consecutive rising edges, and its assertion and release must meet the
south input budget like any other input. The chip must synchronise its reset
release to ``clk`` before the block pin, because the block has no reset
synchronizer. While ``rst_n`` is low the block accepts no west beat and offers
no east beat.

6. Stream Partners
==================

The upstream source sends a one-beat NOP header with ``west_tlast`` as its
first packet after its own reset and after every reset of this block. After a
reset the block discards west beats up to the first ``west_tlast``, and the
NOP ends that discard in place of a real packet. A reset of the block alone
between two packets would otherwise lose the next packet without a flag. A
source that is reset alone in the middle of a configuration write leaves that
write partly done, with its NOP written as a data word and LENGTH_ERROR set,
so the configuration must then be written again. A frame cut the same way is
dropped with FRAME_ERROR.

Flux frames have exactly 1,024 beats and may follow each other back to back.
The specification's limit for a result packet is 900 cycles after its frame's
last beat, with ``east_tready`` held high, and back-to-back frames are not
stalled. A configuration packet is held while frames committed before it are
still being evaluated, which the source sees as ``west_tready`` low.

The coil-command block applies the requests of a result packet only after
``east_tlast`` on beat 14 of a packet whose first beat carries the header code
and kind 0, and only when the frame flags UPPER_CONVERGED and LOWER_CONVERGED
that it requires are set. A packet cut by a reset ends without ``east_tlast``
and is followed by the one-beat reset notice, so the receiver discards it. The
sequence number in each result header shows a lost or repeated result.

7. Port Timing
==============

Port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin, so the block's insertion delay cancels. The block keeps
its port registers within 300 ps of that mean. The external share of each
port's period, the input driver and the output loads are given in the
Interface Datasheet, section 9, and the chip's paths to and from the block's
pins must fit in that share in both modes.

8. Test
=======

Every flop is on one of 16 scan chains, from ``scan_in[n]`` to
``scan_out[n]``, with ``scan_en`` high for shift. Shift runs at up to 25 MHz
on ``clk``. The clock gates pass the clock while ``scan_en`` is high, and no
memory is written in shift. ``scan_en`` must be low in functional operation.

9. Not Provided
===============

The block does not provide the following:

- clock generation, division or a second clock,
- a reset synchronizer,
- memory built-in self-test (the macros' BIST ports are tied off) or memory
  repair,
- parity or error correction on the memories, which are not initialised by
  reset,
- power switching or state retention,
- pads, I/O cells or any TopMetal2 wiring,
- AXI4-Stream sideband signals other than ``tlast`` and ``tuser``,
- an interrupt or a time-out on a stalled stream,
- a check of the flux values in a frame beyond its length.
