.. ===========================================================================
.. 15_release_1_4.rst : runs 29 to 33, layout and sign-off of release 1.4
.. ===========================================================================

==================================================
Runs 29 to 33: Release 1.4 Layout and Sign-off
==================================================

1. Insertion Trial
==================

The spare insertion stage (``flow/spares.tcl``) was first run by hand on
the global placement of release 1.3 (``build/lp/flow/3_1_place_global.odb``)
before any 1.4 layout, to judge the grid, the group shape and the clocks.
Its three trials are given in the following table.

======= ================================================ ======= ====== =========== ======================
Trial   Rule                                             Groups  Cells  Area um2    Running-clock groups
======= ================================================ ======= ====== =========== ======================
1       18 x 12 points, half a step of search, groups    206     4,326  48,216      24
        one group width apart
2       as 1, with the hard blockages read as hard       196     4,116  45,875      24
3       as 2, groups 0.85 of a step apart                174     3,654  40,726      20
======= ================================================ ======= ====== =========== ======================

Trial 1 read a hard blockage only where its density was 100, but the
database gives the full blockages of the grid column a density of 0, so
groups stood in the rows above and below the grid stack, which take no
cells. Trial 2 put two groups into each grid channel, because the points
over the macros on both sides of a channel moved into it. The spacing rule
of trial 3 keeps one group row in two of the four channels and two rows in
the others, where the points fell more than 0.85 of a step apart. Trial 3
went into layout run Q.

2. Runs 29 to 31, Layouts Q to T
================================

Each layout run built ``make spare-gds`` from the 1.3 sources in
``build/spare`` with the 1.1 outline and pins, and was judged by the flow's
summary, the layout checks of sign-off (``make signoff-layout-spare``), the
own checks and the spare census. The runs are given in the following table,
with the flow's slack at the slow corner for setup and the fast corner for
hold on the final database.

====== ================================================ ========= ========= ========== ==============================
Run    Change                                           Setup ns  Hold ns   Cells      Result
====== ================================================ ========= ========= ========== ==============================
Q      first 1.4 layout, insertion trial 3, fanout 7    +0.505    +0.107    135,878    census failed twice, sign-off
       at repair                                                                       ``frozen`` stopped, idle
                                                                                       2.089 mW
R      net names apart from instance names, groups for  +0.530    +0.053    136,151    superseded before it was judged
       reach, spare flops held once the tree stands
S      running clock only near registers on the clock   +0.506    +0.110    136,030    census failed on one net, idle
       with no gate between                                                            1.960 mW
T      the layout tool's own fanout limit of 7          +0.535    +0.112    136,494    every check passed
====== ================================================ ========= ========= ========== ==============================

Run Q failed three ways. The insertion named each tie net after its tie
cell, and the netlist reader of sign-off refused the clash (``Cannot add
cell `\spare_0_tielo_0' because a signal with the same name was already
created``), which stopped ``frozen``; the simulator warned on the same names
after ``BENCH PASS``, so the idle power check, which wants the bench's pass
as the last line, failed too. The setup repair after the tree resized
``spare_30_flop``, the last flop of chain 1, to ``sg13g2_sdfrbpq_2``. And
the two rows beside the first gain memory and between the gain memories,
29.76 um wide against a group of 35.52 um, took no group, so the census
read the farthest row point 210.0 um from a group. Its idle figure was
2.089 mW against the goal of 2.0, with 19 groups on the running clock.

Run R named the tie nets ``spare_<group>_low_<n>``, ``_flop_d`` and
``_flop_reset``, added a group at the nearest legal place of any row point
left beyond one pitch (two groups, below the gain memories), and set
``dont_touch`` on the spare flops right after the tree was built. It was
rebuilt with the next change before its checks ran.

Run S counted as running only the registers on ``clk`` with no gate between
(60 registers: 27 of the controller, 27 of the packet unit, three of the
west skid buffer and three at the top level), since 132 registers behind
fine gates on ``clk`` stop in idle. In run Q these had put the whole second
grid channel and three more groups on the running clock. With 10 groups on
the running clock, idle power fell to 1.960 mW. The census then failed on
``net37407``, a scan enable net of 9 loads (eight coarse gates and one lane
flop), which the setup repair of the clock tree step had rebuffered past the
SDC limit of 7 and the kit's limit of 8.

Run T added the layout tool's own fanout limit of 7 for every optimization
step (``tools/layout_options_spare.tcl``). Built twice, the second time
after comment changes to the flow, it gave DEF md5 ``8a086188`` and netlist
``b287bdad`` both times. The flow's figures by stage are given in the
following table.

=================== ========== ========== ========== ==========
Stage               Setup ns   Hold ns    Cells      Util.
=================== ========== ========== ========== ==========
placement           -0.132     n/a        130,522    66.6%
clock tree          +0.489     +0.052     134,626    67.8%
global route        +0.547     +0.088     136,016    67.9%
detailed route      +0.535     +0.027     136,016    67.9%
final               +0.535     +0.112     136,494    68.0%
=================== ========== ========== ========== ==========

The area and power of the fanout limit of 7 were read at placement
against layout P of release 1.3, with the idle power check on
``3_place.def`` of each (ideal clock, no tree, estimated wires), as given
in the following table. The check's own verdict on these is ``estimate
only``, since a placement is not the final layout.

=============================== ============ ============ ==========
Figure at placement             Layout P     Layout T     Change
=============================== ============ ============ ==========
cells                           124,759      130,522      +5,763
cell area                       1,911,131    1,963,868    +52,737
                                um2          um2          um2
spare cell area at insertion    n/a          41,194 um2   n/a
full load, typical              130.915 mW   134.580 mW   +2.8%
idle, typical                   0.891 mW     1.116 mW     +0.225 mW
=============================== ============ ============ ==========

The spare cells give 41,194 um2 of the added area and the buffers of the
fanout limit about 11,500 um2. With an ideal clock the placement figures
leave out the tree, which is most of the idle power, so they judge only
the change against layout P. The final figures below met the goals with
the tree, and no further step was taken for power.

The router left no DRC marker, no unrouted net and no antenna violation.
Against layout P of release 1.3 (129,391 cells, 66.7%), run T has 7,103
more cells, of which 3,546 are spare cells and most of the rest the buffers
and inverters of the fanout limit of 7, and 58,551 um2 more cell area.

3. Run 32, Layout Checks, and Own Checks of Layout T
====================================================

``make signoff-layout-spare`` (run 32) passed all 12 checks that it runs, ``frozen``
among them, with setup slack +0.407 ns and hold slack +0.081 ns. The lines
of its report are given below.

::

    PASS  placement    3 of 3 items passed, 77 s
    PASS  grid         7 of 7 items passed, 154 s
    PASS  macros       11 of 11 items passed, 180 s
    PASS  antenna      1 of 1 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 357 s
    PASS  slack        30 of 30 items passed, 360 s
    PASS  frozen       3 of 3 items passed, 366 s
    PASS  exceptions   3 of 3 items passed, 628 s
    PASS  constrained  19 of 19 items passed, 628 s
    PASS  clocks       10 of 10 items passed, 628 s
    PASS  sdc          20 of 20 items passed, 628 s
    PASS  routing      6 of 6 items passed, 978 s

``make spare-own-checks`` ran every own check of 1.4 on run T, with the
results in the following table.

=================== ===============================================================
Check               Result
=================== ===============================================================
floorplan           pass: 68.0%, ``outline_match`` on the 171 signal pins of the 1.1
                    DEF, 16 chains of 822 to 823 flops
Newton bound        pass: 37 cycles, limit 40
four-state          pass: no unknown control output over 3,628 cycles
clock insertion     pass: 2.052 ns over 14,855 sinks, limit 3.0 ns
scan shift          pass: 16 chains, 13,156 flops
idle power          pass: idle 1.935 mW typical (goal 2.0), 1.616 slow; full load
                    58.228 mW typical (goal 60.0), 46.893 slow; ratio 3.32%
                    typical, 3.45% slow (limit 15%)
spare census        pass: 176 groups, 3,546 spare cells, 40,105.5 um2; every input
                    tied, at most 7 pins to a tie; no output loaded; 176 flops in
                    the chains on their planned clocks, 10 on ``clk``; 127,696
                    signal nets of at most 7 loads; farthest row point 134.9 um
=================== ===============================================================

The census was seen to fail on the two faults of the configuration, a
spare NAND2 output that takes one design load (``FAIL spare_outputs``) and
group 40 taken out (``FAIL spare_groups``), each planted by hand on a copy
of the final DEF.

The enable paths of the coarse gates were read by name with ``make
spare-path-groups`` at placement, after the tree and on the final database
of layout T. The worst slack of the five gates of release 1.3 and the
worst of all 16 is given in the following table, from the launching
enable register to the gate's enable pin, in ns.

===================== ============ ============ ============ ============ ============ ============
Gate                  Setup, place Hold, place  Setup, tree  Hold, tree   Setup, final Hold, final
===================== ============ ============ ============ ============ ============ ============
``u_controller_gate`` 5.151        0.254        3.535        0.940        3.733        0.798
``u_scheduler_gate``  5.150        0.255        3.535        0.940        3.733        0.798
``u_read_gate``       5.149        0.255        3.433        0.987        3.630        0.844
``u_result_gate``     5.151        0.253        3.624        0.897        3.821        0.756
``u_packet_gate``     5.313        0.189        3.121        1.083        3.381        0.910
worst of 16           1.935        0.108        0.653        0.897        0.846        0.756
===================== ============ ============ ============ ============ ============ ============

The worst setup is that of ``u_output_gate``, whose enable comes from
``rst_n`` within the input budget, as in 1.3. The path group
``idle_units`` had a worst hold slack of +0.055 ns after the tree and
+0.112 ns on the final database at the fast corner, and no setup path
within 0.5 ns.

4. Equivalence
==============

The routed netlist of run T is proved equal to the 1.3 sources in two
steps, as for 1.3: the synthesized netlist against the RTL (``make
spare-equivalence``, EQUIVALENT in 31 s) and the routed netlist against the
synthesized one (``make spare-equivalence-layout``, EQUIVALENT in 13 s, with
``scan_en`` held at 0). The spare cells drive nothing, so they are outside
every compare point.

The direct check of the routed netlist against the RTL (``make
spare-equivalence-routed``) ended INCONCLUSIVE (exit 2) at its 3,600 s
budget with 130 compare points open, as it did for 1.3, and stands in
``signoff/pending``. A first attempt beside the whole run was stopped by
hand after 23 minutes, when the machine had 5 GB of memory left, and the
second ran to its budget.

5. Released Layouts Rebuilt
===========================

The 1.4 stage changes the stage loader, the clock tree script and the scan
chain script, which the releases 1.0 to 1.3 also run, so each was rebuilt
from synthesis in ``build/`` and compared with the sums of its release
(``make release-digests``, ``signoff/release_digests.txt``). Every DEF,
netlist and GDS (dates cleared) was equal to the byte, as given in the
following table.

=========== ========================== ========== ========== ==========
Release     Folder                     DEF md5    Netlist    GDS digest
=========== ========================== ========== ========== ==========
1.0         ``build/flow``             c615a69d   2798a583   8a185bb3
1.1         ``build/eco/flow``         b30945e8   aa3b5f3d   a6c398a0
1.2         ``build/grade180/flow``    727acf46   23b2877f   1316c117
1.3         ``build/lp/flow``          5d94ad51   627072cb   5590ad3a
=========== ========================== ========== ========== ==========

The check was seen to fail on the 1.3 DEF with one east pin moved by
0.84 um.

6. Run 33, Whole Sign-off of Layout T
=====================================

``make signoff-all-spare`` ran the whole sign-off of layout T in the
working tree, whose files were those of commit 93b74ca, from 03:52 to 06:28
on 2026-12-25, in 9,381 s. It passed 31 checks, ``frozen``, its goals and its eight
``[[fault]]`` entries among them, and failed ``record`` alone, because
``runs/signoff.csv`` holds no row for the 1.4 configuration until a run
with ``--record`` writes one. Its verdict is therefore ``SIGNOFF FAIL``,
and 1.4 is not signed off by it. The lines of its report are given below
(``runs/excerpts/signoff_spare_run33.txt``).

::

    PASS  lvs          11 of 11 items passed, 2658 s
    PASS  drc          3 of 3 items passed, 8729 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 635 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for morecambe_ice_spare: run once with --record, and commit it
    SIGNOFF FAIL morecambe_ice_spare (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Its figures are setup slack +0.407 ns and hold slack +0.081 ns, sign-off
power 48.64 mW (goal 52.0), IR drop 0.19% on VDD and 0.14% on VSS,
mutants 26 of 30 and 18 of 20 of control, coverage 99.8% of lines and
99.0% of branches, evaluation latency 719 cycles and no west stall. DRC
took 8,729 s, most of it in the kit's single-core extra-rule deck, and
density was not checked. The run shared the machine with the first CI
trial, the views, two equivalence attempts and the placement power reads
from 03:55 to 05:45, and with the CI run of section 7 from 05:58.

7. CI
=====

``.ci/run`` was run on a clean clone of commit 7d93deb with an empty
``HOME`` and ``build/`` a fresh link, from 05:58 to 06:26. It passed its 31
steps in 1,669 s (27 min 49 s), with the sum of step times 4,247 s. The
single-core DRC tail of run 33 ran beside it for its first 25 minutes, so
the machine was not quite idle. A first trial on a clean clone of 8dd36ed
beside run 33 passed the same steps in 2,003 s. The clean builds of both
gave layout T to the byte (DEF ``8a086188``, netlist ``b287bdad``, GDS
digest ``35afc4c1``), and the 1.0, 1.1 and 1.2 layouts to their recorded
sums. The step times are in ``runs/excerpts/ci_times_1_4.txt``.

CI no longer builds release 1.3, and runs no equivalence, layout sign-off,
views or own checks of releases 1.0, 1.1 and 1.3, which 1.4 replaces. It
still builds the 1.0 and 1.1 layouts, since the 1.4 floorplan takes the
1.1 outline. ``make signoff`` rebuilds every released layout and holds it
to its recorded sums, and runs the own checks of each.

8. Not Run
==========

- The one ``make signoff`` over the 1.4 set and the 1.4 release run have
  not run. They come at the start of the next session on a clean
  checkout, and the first writes the ``record`` row of 1.4.
- The release 1.5 change is mapped onto the spares as a trial only
  (Block Specification, section 17.7); its RTL patch, bench and ECO script
  are not written.
- The census cannot see ``dont_touch``, which the DEF does not carry.
- Density rules were not checked by run 33.
