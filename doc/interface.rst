.. ===========================================================================
.. interface.rst : ports, packets, registers and ordering rules
.. ===========================================================================

=================================
Morecambe-ICE Interface Datasheet
=================================

1. Overview
===========

Morecambe-ICE receives flux maps and configuration packets on a 64-bit
AXI4-Stream from the west and returns result and read-back packets on a
64-bit AXI4-Stream to the east. Both streams, the reset and the scan ports
are synchronous to the single clock ``clk``. This document defines every
port, packet field, register and status flag that can be observed, and the
outcome wherever two requests meet on one address or resource. The
arithmetic that produces the results is defined in the specification,
section 4.

2. Ports
========

Every port is registered at the block edge. Outputs are driven directly by a
flip-flop. Inputs reach a flip-flop's data or load enable through at most one
gate level and its buffering, except ``east_tready``, which drives the load
enable of the east output and skid registers directly.

The ports are listed in the following table.

============== ===== ======= ==================================================
Port           Dir   Width   Function
============== ===== ======= ==================================================
clk            in    1       Core clock, 160 MHz in ``func``, 25 MHz in shift
rst_n          in    1       Synchronous reset, active low
west_tdata     in    64      West stream data
west_tvalid    in    1       West stream valid
west_tready    out   1       West stream ready
west_tlast     in    1       Last beat of a west packet
west_tuser     in    1       Packet kind, taken from the first beat
east_tdata     out   64      East stream data
east_tvalid    out   1       East stream valid
east_tready    in    1       East stream ready
east_tlast     out   1       Last beat of an east packet
east_tuser     out   1       Packet kind (0 result, 1 read-back or notice)
scan_en        in    1       Scan shift enable, 0 in ``func``
scan_in        in    16      Scan chain inputs
scan_out       out   16      Scan chain outputs
============== ===== ======= ==================================================

A beat is transferred at a rising edge of ``clk`` at which both valid and
ready are high. The block never lowers ``east_tvalid`` or changes an east
beat's fields before the beat is transferred, except by a reset.

3. West Packets
===============

3.1 Packet kinds
----------------

A west packet starts with the first beat after reset or after a beat with
``west_tlast``. Its kind is taken from ``west_tuser`` of that first beat.
``west_tuser`` on later beats is ignored. A flux frame has
``west_tuser`` = 0 and a configuration packet has ``west_tuser`` = 1.

3.2 Flux frame
--------------

A flux frame has exactly 1024 beats, the last one with ``west_tlast``. Beat
b (0 to 1023) carries grid row z = b / 16 and the radial points
r = 2 (b mod 16) and r + 1. Each sample is 32-bit two's complement.

The beat layout is given in the following table.

=========== ==============================
Bits        Field
=========== ==============================
31:0        psi(r, z)
63:32       psi(r + 1, z)
=========== ==============================

A frame whose ``west_tlast`` arrives on a beat other than beat 1023 is
dropped and sets FRAME_ERROR. For a late ``west_tlast``, every beat up to
and including the one with ``west_tlast`` is discarded. The beat that drops
the frame is its beat with an early ``west_tlast``, or beat 1023 when that
beat arrives without ``west_tlast``. A dropped frame leaves its grid copy
free.

3.3 Configuration header
------------------------

A configuration packet starts with a header beat, followed for a write by
its data beats. The header fields are given in the following table.

=========== ================ ==================================================
Bits        Field            Values
=========== ================ ==================================================
63:48       code             0xA5C3
47:44       operation        0 NOP, 1 WRITE, 2 READ, others invalid
43:40       target           0 gain memory 0, 1 gain memory 1, 2 control-point
                             list, 3 registers, others invalid
39:32       reserved         ignored
31:16       start            first word address
15:0        count            number of words
=========== ================ ==================================================

The target depths are given in the following table. For WRITE and READ the
header is valid only when 1 <= count and start + count <= depth.

==================== ===== =====================================================
Target               Depth Word
==================== ===== =====================================================
gain memory 0        256   four Q1.15 gains (section 5.1)
gain memory 1        256   four Q1.15 gains (section 5.1)
control-point list   64    one control point (section 5.2)
registers            6     one register (section 6)
==================== ===== =====================================================

NOP ignores target, start and count. Its header must carry ``west_tlast``.
It is the flush packet that a source sends after its own reset (section 8).

3.4 Header and length errors
----------------------------

A header with a wrong code, an invalid operation or target, or a start and
count out of range sets HEADER_ERROR. The unit then discards every beat up to
and including the next beat with ``west_tlast``, starting with the header
itself.

A valid header whose length disagrees with ``west_tlast`` sets
LENGTH_ERROR. The outcome for each case is given in the following table.

=========================================== ===================================
Case                                        Outcome
=========================================== ===================================
WRITE with ``west_tlast`` on data beat n    data beats 1 to n are written
WRITE with ``west_tlast`` on the header     nothing is written
WRITE without ``west_tlast`` on beat count  beats 1 to count are written,
                                            LENGTH_ERROR is raised on beat
                                            count (section 7), and later beats
                                            are discarded up to ``west_tlast``
READ or NOP without ``west_tlast``          no read-back is sent, and beats are
                                            discarded up to ``west_tlast``
=========================================== ===================================

In the first case n is smaller than count.

4. East Packets
===============

4.1 Result packet
-----------------

Each evaluated frame produces one result packet of 15 beats with
``east_tuser`` = 0. ``east_tlast`` is set on beat 14. The beats are given in
the following table.

====== ===========================================================================
Beat   Contents
====== ===========================================================================
0      result header (section 4.2)
1      upper X-point: R in 15:0, Z in 31:16 (unsigned 6.10), flux in 63:32
2      lower X-point, same layout
3 + k  coil request 2k in 31:0 and 2k + 1 in 63:32, each sign-extended from 24
       bits, for k = 0 to 11
====== ===========================================================================

4.2 Result header
-----------------

The result header fields are given in the following table.

=========== ===================== ==============================================
Bits        Field                 Meaning
=========== ===================== ==============================================
63:48       code                  0xA5C3
47:44       kind                  0 (result)
43:32       sequence              result count since reset, first result 0,
                                  wraps at 4096
31:16       sticky status         STATUS register after this evaluation.
                                  FRAME_ERROR of a frame whose dropping beat
                                  (section 3.2) is transferred at least five
                                  edges before the first edge at which the
                                  header is valid is in it, and that of a
                                  later one is not. Bit 26 is WEST_STALL
                                  (section 7.1), and bits 31:27 are 0.
15:12       upper iterations      committed Newton updates, 0 to 8
11:8        lower iterations      committed Newton updates, 0 to 8
7:0         frame flags           flags of this evaluation alone (below)
=========== ===================== ==============================================

The frame flags in bits 7:0 describe this evaluation only and are listed in
the following table.

===== ===================== ====================================================
Bit   Name                  Set when
===== ===================== ====================================================
0     UPPER_CONVERGED       the upper search met the step tolerance at a saddle
1     LOWER_CONVERGED       the lower search met the step tolerance at a saddle
2     UPPER_DET             the upper search ended on a determinant that was
                            not negative or was below the floor
3     LOWER_DET             the same for the lower search
4     CLAMPED               a point of this evaluation lay beyond the grid
5     ERROR_SATURATED       a control-point error saturated at 24 bits
6     REQUEST_SATURATED     an accumulator add or a request saturated
7     NEW_CONFIGURATION     see section 8.7
===== ===================== ====================================================

A receiver applies the requests of a packet only after it has received
``east_tlast`` on beat 14 of a packet whose first beat carries the code and
kind 0, and only when both CONVERGED flags it requires are set.

4.3 Read-back packet
--------------------

A valid READ produces a read-back packet with ``east_tuser`` = 1. Beat 0 is
a header and beats 1 to count carry the words start to start + count - 1 of
the target, in address order. ``east_tlast`` is set on the last data beat.
The header fields are given in the following table.

=========== ================ ===================================
Bits        Field            Value
=========== ================ ===================================
63:48       code             0xA5C3
47:44       kind             1 (read-back)
43:40       target           as in the request
39:32       reserved         0
31:16       start            as in the request
15:0        count            as in the request
=========== ================ ===================================

A STATUS word may or may not hold FRAME_ERROR of a frame dropped after the
READ header.

4.4 Reset notice
----------------

After every reset the first east packet is a one-beat reset notice with
``east_tuser`` = 1 and ``east_tlast`` = 1. Its data are 0xA5C3 in bits
63:48, kind 2 in bits 47:44 and zero elsewhere. A receiver that was inside a
packet when the notice arrives discards that packet.

5. Memory Contents
==================

5.1 Gain memories
-----------------

Gain G[c][k] for coil c (0 to 23) and error k (0 to 63) is a Q1.15 two's
complement value. It is held in gain memory s = (c mod 8) / 4, word
p x 64 + k with p = c / 8, bits 16q + 15 to 16q with q = c mod 4. Words 192
to 255 of each gain memory are not used by an evaluation and can be written
and read back.

5.2 Control-point list
----------------------

Entry i of the control-point list holds one control point. Entries 0 to 59
are evaluated and entries 60 to 63 are only stored. The entry layout is
given in the following table.

=========== ================================================
Bits        Field
=========== ================================================
15:0        R, unsigned 6.10 grid units
31:16       Z, unsigned 6.10 grid units
63:32       reference flux psi_ref, 32-bit two's complement
=========== ================================================

The memories are not initialised by reset. Their contents after power-up
are unknown until written.

6. Registers
============

The registers are target 3 of a configuration packet. Reserved bits are
ignored on a write and read as 0. Every register except STATUS returns the
value last written. The register map is given in the following table.

====== ================ ============== ==========================================
Word   Name             Reset value    Fields
====== ================ ============== ==========================================
0      UPPER_WINDOW     see below      15:0 R min, 31:16 R max, 47:32 Z min,
                                       63:48 Z max (unsigned 6.10)
1      LOWER_WINDOW     see below      same layout
2      XPOINT_TARGET    see below      15:0 upper R, 31:16 upper Z, 47:32 lower
                                       R, 63:48 lower Z (unsigned 6.10)
3      TOLERANCE        0x0000_0002    15:0 step tolerance (unsigned 6.10),
                                       21:16 determinant floor exponent
4      CONTROL          0x0000_0000    0 primary X-point (0 upper, 1 lower)
5      STATUS           0x0000_0000    15:0 sticky flags (section 7); a write
                                       clears each flag whose data bit is 1
====== ================ ============== ==========================================

The reset values of the window and target registers are given in the
following table, in grid units.

=============== ======== ======== ======== ========
Register        R min    R max    Z min    Z max
=============== ======== ======== ======== ========
UPPER_WINDOW    4.0      28.0     36.0     60.0
LOWER_WINDOW    4.0      28.0     3.0      27.0
=============== ======== ======== ======== ========

XPOINT_TARGET resets to upper (16.0, 48.0) and lower (16.0, 15.0), as
(R, Z).

7. Status Flags
===============

The sticky flags are held in STATUS. Each is set by the event below, stays
set until it is cleared by a STATUS write or by reset, and is copied into
every result header. The flags are listed in the following table.

===== ================== ====================================================
Bit   Name               Set when
===== ================== ====================================================
0     FRAME_ERROR        a flux frame was dropped for its length
1     HEADER_ERROR       a configuration header was invalid
2     LENGTH_ERROR       a configuration packet's length disagreed with
                         ``west_tlast``
3     UPPER_DET          frame flag UPPER_DET was set
4     LOWER_DET          frame flag LOWER_DET was set
5     UPPER_NOT_CONV     an upper search ended without UPPER_CONVERGED
6     LOWER_NOT_CONV     a lower search ended without LOWER_CONVERGED
7     CLAMPED            frame flag CLAMPED was set
8     ERROR_SATURATED    frame flag ERROR_SATURATED was set
9     REQUEST_SATURATED  frame flag REQUEST_SATURATED was set
10    WEST_STALL         a beat of a flux frame was held at the west port
                         (section 7.1); release 1.5 and later
15:11 reserved           0
===== ================== ====================================================

A STATUS write that clears a flag in the same cycle as an event sets it
leaves the flag set. A LENGTH_ERROR raised by the last counted beat of a
WRITE is cleared by that beat's own STATUS word when its bit 2 is 1, because
the write takes effect at the next edge.

7.1 West stall flag
-------------------

A beat is held at edge *n* when ``west_tvalid`` is 1 and ``west_tready`` is
0 at that rising edge of ``clk``. A flux frame is held at the west port when
its first beat waits in the block's input register because no grid copy is
free (section 8.1); the input register and its skid slot then fill, and the
beats behind them are held. WEST_STALL reports such holds. The holds that
this datasheet prescribes for configuration packets (a header waiting while
an evaluation runs or an east packet is open, section 8.3, or behind the
reset notice) never set it, nor does a hold while ``rst_n`` is low or while
the packet unit discards beats after a reset (section 8.6).

The rules of the flag are given in the following table. Edge *n* is the
last edge at which a beat is held before the hold ends.

=================================== ==========================================
Case                                Outcome
=================================== ==========================================
a flux frame's first beat leaves    WEST_STALL is set at edge *n* + 1, the
the input register at edge *n*,     edge at which the held beat is
and a beat is held at edge *n*      transferred; STATUS bit 10 reads 1 from
                                    the cycle after edge *n* + 1
a configuration header leaves the   WEST_STALL is unchanged
input register at edge *n*, and a
beat is held at edge *n*
result header                       bit 26 is WEST_STALL as STATUS holds it in
                                    the cycle in which the evaluation's
                                    result is requested, the point at which
                                    the other sticky flags are taken (bits
                                    25:16, section 4.2)
STATUS write with data bit 10 set   WEST_STALL is 0 from the edge at which
                                    the write takes effect, as for the other
                                    flags
clearing write and setting edge     WEST_STALL stays set; an event wins as
in the same cycle                   for the other flags (section 7). Through
                                    the ports the two cannot meet, because
                                    the write takes effect at the edge after
                                    its data beat is parsed, and the packet
                                    unit, then inside the configuration
                                    packet, cannot have taken a frame's first
                                    beat at that edge
block reset (``rst_n`` low)         WEST_STALL is 0 after the reset, as every
                                    STATUS flag (section 8.6), and stays 0
                                    until a flux frame is held after the
                                    reset notice and the NOP header
=================================== ==========================================

A source that never waits for a free grid copy therefore never sees
WEST_STALL.

8. Ordering Rules
=================

8.1 Frames and grid copies
--------------------------

The grid buffer has two copies, each free, filling, committed or under
evaluation. A frame's first beat takes a free copy. When no copy is free,
``west_tready`` stays low until one is. A frame's last beat commits its copy,
and committed copies are evaluated in the order in which they were
committed. A copy is free again when its evaluation ends, which is when its
result packet is ready to be sent.

8.2 Evaluation start
--------------------

An evaluation starts when all of the following hold: a copy is committed, no
evaluation runs, no configuration packet is open on the west stream, and no
packet is open on the east stream. A configuration packet is open from the
transfer of its header to the transfer of its beat with ``west_tlast``. A
read-back is open from the transfer of its READ header to the transfer of the
last beat of its read-back packet. Any other east packet is open from the
cycle in which its first beat is offered to the transfer of its last beat.

8.3 Configuration against evaluation
------------------------------------

A configuration header is held in the block's input register, with
``west_tready`` low behind it, while an evaluation runs, while any committed
copy waits for evaluation, and while an east packet is open. Up to two beats
of the packet (the header and the first data beat) can be transferred before
``west_tready`` falls, because ``west_tready`` is registered. A held header does not count as an open packet. A
configuration therefore applies to exactly those frames whose last beat
follows its own last beat on the west stream, whatever the timing of
``east_tready``.

8.4 Read-back against a result packet
-------------------------------------

Because a READ header is held while an east packet is open, and an
evaluation does not start while a read-back is open, read-back and result
packets are never interleaved. They leave in the order of their requests on
the west stream.

8.5 Two writes to one address
-----------------------------

Words are written in beat order. A later write to the same address
overwrites an earlier one. A READ that follows a WRITE returns the written
data.

8.6 Reset
---------

``rst_n`` is sampled at each rising edge of ``clk``. It must stay low for at
least 8 consecutive edges. From the first edge at which it is sampled low,
``west_tready`` and ``east_tvalid`` are low up to the first edge at which it
is sampled high. A reset has the effects listed in the following table.

=============================== ==============================================
State                           After reset
=============================== ==============================================
grid copies                     both free; a committed frame is lost
evaluation                      abandoned, with no result packet
east packet in progress         abandoned without ``east_tlast``; the reset
                                notice follows (section 4.4)
west packet in progress         its remaining beats are discarded (below)
registers                       reset values (section 6)
Newton seeds                    the window centres
sequence number                 0
memories                        unchanged
=============================== ==============================================

After reset the packet unit discards every west beat up to and including the
first beat with ``west_tlast``. The tail of a packet cut by the reset is
therefore never taken as a header. After every reset of the block, and after
its own reset, the source sends one NOP header with ``west_tlast`` as its
first packet, which is then discarded in place of a real packet. A source
that was inside a packet when the block was reset finishes that packet first. A beat transferred at the edge at which ``rst_n``
is first sampled low is discarded with the packet that it belongs to.

A configuration header held in the input register (section 8.3) is discarded
by a reset together with the data beat held behind it, although both were
transferred. A WRITE cut by a reset may therefore have written any leading
part of its data, none included, and the source writes a cut packet again in
full.

8.7 New configuration flag
--------------------------

Frame flag NEW_CONFIGURATION marks the first result after any configuration
write, so the receiver learns which result first used new gains, control
points, windows, tolerances or settings. A written word counts whether or not
an evaluation reads it and whether or not its value changed. It is 1 in the
result packet of the first frame whose last beat follows, on the west stream,
the last beat of a configuration packet that wrote at least one word. A word
counts when it is written to a gain memory, to the control-point list or to a
register other than STATUS. The flag is also 1 in the first result after
every reset, and 0 in every other result.

The cases are listed in the following table.

====================================================== =====================
West stream before the frame                           NEW_CONFIGURATION
====================================================== =====================
WRITE of one or more gain, control-point or register   1
words (STATUS excepted)
WRITE of STATUS alone                                  0
WRITE cut short by LENGTH_ERROR after one or more      1
data beats
WRITE header with ``west_tlast`` (LENGTH_ERROR on the  0
header, no word written)
READ, NOP, or a header refused for HEADER_ERROR        0
several writing packets before one frame               1 in that frame's
                                                       result only
a writing packet, then a frame dropped for its length  1 in the next frame
                                                       that gives a result
reset (section 8.6)                                    1 in the first result
====================================================== =====================

A WRITE that also writes STATUS counts when it writes any other word. A
writing packet that arrives while one frame is evaluated and a second waits
is held (section 8.3), so the flag goes to the first frame whose last beat
follows that packet's last beat. The two earlier frames' results do not
carry it for that packet, although an earlier write or a reset can set it on
the first of them.

9. Timing at the Ports
======================

Port budgets count from the mean clock arrival at the block's registers. The
budgets are given in the following table.

==================== ====== ============ ============
Ports                Mode   Input delay  Output delay
==================== ====== ============ ============
west_*               func   2.8 ns       2.8 ns
east_*               func   3.1 ns       3.1 ns
rst_n, scan_*        func   2.8 ns       3.1 ns
every port           shift  10.0 ns      10.0 ns
==================== ====== ============ ============

Inputs are driven by a cell equal to ``sg13g2_buf_4``. Outputs drive 10 fF on
the west and south edges and 20 fF on the east edge.

10. Release History
===================

The changes between releases at the ports are given in the following table.

======= ========================================================================
Release Change
======= ========================================================================
1.0     first release
1.1     result header bit 7 becomes frame flag NEW_CONFIGURATION (sections 4.2
        and 8.7); it was reserved and 0 in release 1.0
1.2.1,  committed copies are evaluated in commit order under any stall of
1.4.1   ``east_tready`` (sections 8.1 and 8.4); releases 1.0 to 1.4 return a
        frame's result after those of later frames when the receiver holds a
        result for longer than the next frame takes to arrive while both
        copies are committed
1.5     STATUS bit 10 becomes the sticky flag WEST_STALL, copied into result
        header bit 26 (sections 4.2, 7 and 7.1); both were reserved and 0
        in releases 1.0 to 1.4; not released, and made on 1.4 without the
        change of 1.4.1
======= ========================================================================
