.. ===========================================================================
.. 02_first_placement.rst : first placements on the designed floorplan
.. ===========================================================================

======================================
Run 2 to 4: First Placement, 2-4 Lanes
======================================

1. Setup
========

Each netlist of run 1 was placed on the floorplan of the specification
(section 9): a 1.5 : 1 core sized for 62% utilization, the grid banks in
facing pairs on the west edge, the gain memories on the north edge and the
control-point list on the south edge, with partial blockages at 25% in the
channels between macros. Flops were swapped to scan flops before the power
grid, and the design was placed with timing-driven global placement,
electrical repair and detailed placement (``make place``).

2. Results
==========

The placed figures are given in the following table, at the slow corner in
``func`` with estimated parasitics and an ideal clock.

====== ================ ======== ======= ======= ======= =========
LANES  Core um          Cells    Util %  WNS ns  TNS ns  Run time
====== ================ ======== ======= ======= ======= =========
2      2574.7 x 1716.1  121,566  64.5    -0.082  -0.653  13 s
3      2757 x 1837      151,786  64.7    -1.049  -39.63  18 s
4      2940 x 1962      181,416  64.1    -1.032  -56.72  23 s
====== ================ ======== ======= ======= ======= =========

3. Paths
========

With two lanes the worst paths are short of the period by less than 0.1 ns:

- a grid bank's read data into its capture flop (A_DOUT arrives at 5.57 ns,
  one buffer, 0.33 ns setup of the scan flop), which the early macro clock
  tap of the clock tree is meant to recover;
- a lane's second-derivative weight register into the first multiplier
  stage, through a fan-out of up to 163 loads;
- ``scan_en`` into capture-flop scan enables, seen only because the flow
  leaves ``scan_en`` free so that shift paths get hold repair;
- the tracker's reciprocal into the step register.

With three and four lanes the misses near 1 ns came from long wires and
sizing, not logic depth: one setup repair pass outside the flow took the
four-lane placement from -1.032 to -0.042 ns.

The channel density was lowered from 50% to 25% after the first four-lane
placement, which had put lane logic into the channels and missed by 3.07 ns.

4. Not Checked
==============

No clock tree, hold or fast-corner timing at this stage, and no global
route, so these runs have no hold paths and no overflow to list. Scan
chains are not yet stitched. The placements' path reports were not kept,
so the paths above are described by kind and not listed with their
startpoints, endpoints and slack.
