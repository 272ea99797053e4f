# Morecambe-ICE

Morecambe-ICE is the isoflux control-point evaluator of a tokamak
shape-control ASIC. It takes each 32 x 64 flux map on a 64-bit AXI4-Stream,
finds the upper and lower X-points by Newton search on bicubic
(Catmull-Rom) interpolation, evaluates the flux at 60 control points, forms
64 shape errors and multiplies them by a 24 x 64 gain matrix into 24
poloidal-field coil requests, which leave on a second 64-bit stream. It is
one flat block in IHP SG13G2 at 160 MHz with eleven single-port SRAM macros,
built with two interpolation lanes (`LANES` = 2, chosen by the sizing rule
at the first synthesis). Release 1.1 adds result frame flag
NEW_CONFIGURATION, which marks the first result after a reset or a
configuration write, as a functional ECO on the routed 1.0 layout. Release
1.2 is a 180 MHz speed grade of release 1.1: the same function, pins and
outline, closed at a 5.555 ns clock. Release 1.3 is release 1.1 at 160 MHz
with idle-off coarse clock gates, laid out anew in the same outline and pins,
which cut idle power by three quarters.

![Floorplan of the routed block](doc/layout.png)

The routed block of release 1.1: the eight grid banks in facing pairs on
the west edge, the gain memories on the north edge and the control-point
list on the south edge, with the standard-cell area per 40 um bin and the
pins by side. The lanes, tracker, error and gain units fill the centre.

![Floorplan of the 180 MHz grade](doc/layout_180.png)

The routed 180 MHz grade (release 1.2, layout run N): the same macros and
pins in the same places, with denser cells around the clock gates above the
`clk` pin and at the lanes' east end.

![Floorplan of release 1.3](doc/layout_lp.png)

Release 1.3 (layout run P): the same macros and pins again, with the five
new coarse gates at the root beside the others above the `clk` pin.

## Releases

Each release is named by its commit in the following table. The clone that
CI takes holds no tags.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 30350fb | layout run K | not signed off: the release run failed only `mutants` (25 of 30 against 26) |
| 1.1 | 656774f | frame flag NEW_CONFIGURATION, ECO on the routed 1.0 database | signed off: whole sign-off and release run `SIGNOFF PASS` |
| 1.2 | 564cac3 | 180 MHz speed grade of 1.1 in the 1.1 outline, layout run N | signed off: whole sign-off of the grade and release run `SIGNOFF PASS`; `make signoff` not completed in one invocation |
| 1.3 | 032915a | idle-off coarse clock gates on 1.1 at 160 MHz in the 1.1 outline, layout run P | signed off: whole sign-off (run 24) and release run (run 25) `SIGNOFF PASS`, own checks and gate checks pass; its whole run passed again in one `make signoff` invocation (run 26), which did not complete over all four configurations (see Status); direct routed equivalence open |

## Status

Release 1.3 (commit 032915a, layout run P) cuts idle standard-cell
power from 7.37 to 1.73 mW at the typical corner with five more coarse clock
gates, in the 1.1 outline and pins (Block Specification, section 16). Its
whole sign-off (run 24, `make signoff-all-lp SIGNOFF_FLAGS=--record` in the
working tree at commit f7bcf06 with only documents uncommitted, whose layout
inputs are those of the release commit) ended `SIGNOFF PASS` with 31 checks passed, `frozen` (1.1 pins, pin
order and outline), its goals and its six `[[fault]]` entries among them,
and every own check of 1.3 passed (`make lp-own-checks`). Its release run
(run 25, `make signoff-release-lp` after run 24 had recorded its figures,
in the working tree at commit 032915a with only documents uncommitted) ended
`SIGNOFF PASS` with 32 checks passed, `lock` and `record` among them. The
gate checks (`make gate-checks`) prove each new gate's hold property from
reset and compare 1.3 with 1.1 in lockstep, and each is seen to fail on an
enable stuck at 0 and one a cycle late. One `make signoff` invocation over the four
configurations was started and ended after 1.3 and the grade (below). The
direct equivalence
check of the 1.3 routed netlist against the RTL ended INCONCLUSIVE at its
budget and stays open; CI proves the routed netlist equal in two steps
(`runs/13_release_1_3.rst`, section 6). The commits after 032915a change
CI, the equivalence jobs, the gate checks and documents, and no layout
input.

One `make signoff SIGNOFF_FLAGS=--record` invocation was started in the
first minutes of a session on a clean clone of commit 8b6bbb8 with an empty
`HOME` and `build/` a fresh link (`runs/14_one_signoff.rst`). It rebuilt
the four layouts byte for byte, passed the own checks of all four, and ran
the whole sign-off of 1.3 (run 26, `SIGNOFF PASS`, 7,693 s, with the
figures of run 24) and of the grade (run 27, `SIGNOFF PASS`, 7,954 s, its
six `[[fault]]` entries caught), each writing `runs/signoff.csv` unchanged.
On that machine a whole run took over two hours, so the four one at a time
need about eight and a half, more than a session lasts; the invocation was
ended by hand four seconds into the ECO's whole run, and the whole runs of
the ECO and 1.0 were not run in it. The release run of 1.3 then
ran in a clean checkout of the same commit on that layout (run 28,
`SIGNOFF PASS`, 32 checks passed, `lock` and `record` among them). What that invocation
signed off is given in the following table.

| Release | Whole sign-off in the invocation | Own checks in the invocation | Signed off by that invocation |
|---|---|---|---|
| 1.3 | run 26, `SIGNOFF PASS` | pass | yes, with its release run after it (run 28) |
| 1.2 | run 27, `SIGNOFF PASS` | pass | yes for its whole run; its release run is run 21 |
| 1.1 | not run | pass | no; signed off by runs 14 and 15 |
| 1.0 | not run | pass | no; not signed off in any run (`mutants`) |

The targets of the requirements against release 1.3 are given in the
following table beside release 1.1, from run 24 and the own checks of 1.3
(`runs/13_release_1_3.rst`). Every limit is that of 1.1, and the goals are
those of the release's configuration.

| Target | Limit or goal | Release 1.1 (run 14) | Release 1.3 (runs 24 and 26) | Source |
|---|---|---|---|---|
| Setup at the slow corner, 160 MHz, 5% OCV, 190 ps | >= 0 ns | +0.482 ns | +0.388 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.068 ns | +0.049 ns | sign-off `slack` |
| Idle standard-cell power, typical | goal <= 5.0 mW | 7.374 mW | 1.731 mW (1.453 slow) | `make lp-idle-power` |
| Full-load standard-cell power, typical | goal <= 60.0 mW | 58.302 mW | 56.796 mW (45.770 slow) | `make lp-idle-power` |
| Idle against the workload | <= 15% | 12.65% | 3.05% typical, 3.17% slow | `make lp-idle-power` |
| Sign-off power | goal <= 52.0 mW | 50.49 mW | 47.41 mW | sign-off `power`, `goals` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.27 ns | 2.05 ns over 14,679 sinks | `make lp-clock-insertion` |
| Newton iteration | <= 40 cycles | 37 cycles | 37 cycles | `make lp-newton-bound` |
| Full scan | every flop | 12,976 flops, 16 chains | 12,980 flops, 16 chains of 811 to 812 | `make lp-scan-shift`, `make lp-floorplan-check` |
| Outline, pins and pin order of 1.1 | frozen | n/a | pass; 66.7% final utilization | sign-off `frozen`, `make lp-floorplan-check` |
| Evaluation latency, west stall | <= 900 cycles, 0 | 719, 0 | 719, 0 | bench figures |
| Static IR drop per rail | <= 3% | 0.17% | 0.10% | sign-off `ir` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| Mutants, all / control | 85% / 70% | 26 of 30 / 17 of 20 | 26 of 30 / 18 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 98.9% | 99.8% / 99.0% | sign-off `coverage` |

Release 1.2, the 180 MHz grade (commit 564cac3, layout run N), is **signed
off**. Its whole sign-off (run 20, `make signoff-all-grade
SIGNOFF_FLAGS=--record` on a clean checkout of 564cac3 with `build/` a fresh
link) ended `SIGNOFF PASS` with 30 checks passed, `frozen` (1.1 pins, pin
order and outline) among them, and every own check of the grade passed
beside it. Its release run (run 21, `make signoff-release-grade` in the same
checkout) ended `SIGNOFF PASS` with 31 checks passed, `lock` and `record`
among them. `make signoff` over all three layouts was not completed in one
invocation: two whole runs side by side ran out of memory, and one at a time
they take about four hours, more than the session had left
(`runs/11_release_1_2.rst`). The 1.0 and 1.1 halves therefore rest on runs
12 and 14 of the previous release, whose layouts rebuild byte for byte at
564cac3 (`runs/10_grade_closure.rst`, section 5), and their own checks passed
again at 88b39c3. Commits after 564cac3 change only documents and the
recorded figures.

The targets of the requirements against release 1.2 are given in the
following table, from run 20 and the grade's own checks in the same
checkout. Every limit is that of 1.1 but the period.

| Target | Limit | Measured, release 1.2 (180 MHz) | Source |
|---|---|---|---|
| Setup at the slow corner, 5.555 ns, 5% OCV, 190 ps | >= 0 ns | +0.159 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.091 ns | sign-off `slack` |
| Scan shift at 25 MHz | >= 0 ns | +27.600 ns setup, +0.091 ns hold | sign-off `slack` (mode `shift`) |
| Full scan | every flop | 12,976 flops on 16 chains of 811 | `make grade-scan-shift`, `make grade-floorplan-check` |
| Newton iteration | <= 40 cycles | 37 cycles | `make grade-newton-bound` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.59 ns over 14,670 sinks | `make grade-clock-insertion` |
| Idle standard-cell power against the workload, at 5.555 ns | <= 15% | 12.50% (8.45 of 67.58 mW, typical) | `make grade-idle-power` |
| Outline, pins and pin order of 1.1 | frozen | pass; die 4.614 mm2, 62.7% starting and 68.8% final utilization | sign-off `frozen`, `goals`, `make grade-floorplan-check` |
| Static IR drop per rail | <= 3% | 0.10% | sign-off `ir` |
| Evaluation latency, west stall | <= 900 cycles, 0 | 719 cycles, 0 | bench figures at 5.555 ns |
| DRC and LVS | clean | DRC 0, LVS clean | sign-off `drc`, `lvs` |
| Mutants, all modules / control | 85% / 70% | 86.7% (26 of 30) / 85% (17 of 20) | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 98.9% | sign-off `coverage` |

The grade's before-and-after table against 1.1 is in
`runs/10_grade_closure.rst`, section 4, and its datasheet in
`doc/integration.rst`, section 12.

Release 1.1 (commit 656774f) is also **signed off**. Its whole sign-off (run
14, `make signoff-all-eco` with the ECO's own checks on a clean checkout of
656774f with `build/` a fresh link) ended `SIGNOFF PASS` with 30 checks
passed, `frozen` and the ECO's goals among them, and every own check of the
ECO layout passed. Its release run (run 15, `make signoff-release-eco` in
the same checkout after run 14 had recorded its figures) ended
`SIGNOFF PASS` with 31 checks passed, `lock` and `record` among them. The
1.0 half of `make signoff` (run 12, on a clean checkout of 5a9b386, whose
1.0 sources, scripts and configuration are those of 656774f) ended
`SIGNOFF OPEN` with only `mutants` open, so release 1.0 stays not signed
off. The runs are recorded in `runs/08_eco_release_1_1.rst`, with excerpts
in `runs/excerpts/`. Commits after 656774f change only documents and the
recorded figures. The 1.0 RTL is frozen at commit 0441e41
(`doc/specification.rst`, section 13), and the 1.1 RTL is that RTL with the
patch in `eco/`.

The targets of the requirements against the measured results of release
1.1 are given in the following table. Figures from the sign-off come from
run 14, the whole sign-off of the ECO on a clean checkout of commit
656774f, and the own checks from the same run (`runs/08_eco_release_1_1.rst`).

| Target | Limit | Measured, release 1.1 | Source |
|---|---|---|---|
| Setup at the slow corner, 160 MHz, 5% OCV, 190 ps | >= 0 ns | +0.482 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.068 ns | sign-off `slack` |
| Scan shift at 25 MHz, both modes clean | >= 0 ns | +27.333 ns setup, +0.068 ns hold | sign-off `slack` (mode `shift`) |
| Full scan | every flop | 12,976 flops on 16 chains of 810 to 812 | `make eco-scan-shift`, `make eco-floorplan-check` |
| Clock gating | coarse and fine | 11 coarse, 1,683 fine gates | synthesis, power views |
| Accumulators and position update in one cycle | no multicycle | no multicycle exception in the SDC | sign-off `exceptions` |
| Newton iteration, committed estimate to next | <= 40 cycles | 37 cycles | `make eco-newton-bound` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.27 ns over 14,670 sinks | `make eco-clock-insertion` |
| Idle standard-cell power against the workload | <= 15% | 12.65% (7.37 of 58.30 mW, typical) | `make eco-idle-power` |
| Outline 1.5 : 1, starting utilization 62% | 1.5, 62%, die <= 4.65 mm2 | die 2630.88 x 1753.92 um (1.5000), 4.614 mm2, 61.9% (66.7% final) | `make eco-floorplan-check`, sign-off `goals` |
| Signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | pass | sign-off `routing`, `make eco-floorplan-check` |
| Static IR drop per rail | <= 3% | 0.08% VDD, 0.17% VSS | sign-off `ir` |
| Evaluation latency after a frame's last beat | <= 900 cycles | 719 (workload), about 889 worst case | bench figure, `+test=newton` |
| West stall cycles, back-to-back frames | 0 | 0 | bench figure |
| DRC and LVS | clean | DRC 0, LVS clean | sign-off `drc`, `lvs` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 98.9% | sign-off `coverage` |
| ECO: 1.0 pins, pin order, outline, placement, clock tree kept | frozen | pass, 16 removed and 3 new clock sinks excepted | sign-off `frozen` |
| ECO: cells added / removed / moved / resized | 220 / 135 / 0 / 0 | 160 / 16 / 0 / 0 | sign-off `goals` |
| ECO: nets rerouted | 500 | 320 | sign-off `goals` |

The IR-drop figure feeds each rail over the whole length of its TopMetal1
straps, which is how the chip's TopMetal2 will reach them, so it shows the
drop inside the block only (`doc/integration.rst`). The ECO's goals were
set from its cone list before the layout run (`runs/08_eco_release_1_1.rst`,
section 3).

Open items:

- One `make signoff` over 1.0, the ECO, the grade and 1.3 was not
  completed: the invocation of runs 26 and 27 passed 1.3 and the grade and
  was ended before the ECO and 1.0, since on that machine the four whole
  runs one at a time take about eight and a half hours (7,693 s for 1.3,
  against 72 minutes in run 24), longer than a session, and two side by
  side overlap DRC and LVS (`runs/14_one_signoff.rst`).
- Release 1.3: the direct equivalence check of the routed netlist against
  the RTL ended INCONCLUSIVE at its 3,600 s budget (126 multiplier points
  open), where 1.1 and the grade pass in about two minutes. CI proves the
  routed netlist equal in two steps instead (`signoff/pending`,
  `runs/13_release_1_3.rst`, section 6).
- Release 1.3: the coarse gates hold the trunk at 73 buffers in idle; the
  remaining 1.73 mW is mostly that trunk and the 61 running registers.
- Release 1.3's scan order and chain lengths (811 or 812) differ from 1.1,
  so the chip's test patterns must be generated from the 1.3 netlist.
- `make signoff` did not run the three layouts in one invocation for
  release 1.2 (see Status). It now runs one whole run at a time with a
  four-hour time-out for each.
- The grade's global route left 11 gcell edges one track over (3 in 1.1);
  the router cleared them with no DRC marker.
- The grade's full-load power is 16% above that of 1.1, and its clock tree
  0.31 ns longer at the slow corner; the chip's tree must allow for the
  grade's own mean arrival (`doc/integration.rst`, section 12).
- CI was measured alone at 26 min 33 s on all 15 cores at commit 88c8be0,
  with the 1.3 layout, equivalence and gate checks added
  (`runs/13_release_1_3.rst`, section 9).

- Release 1.0 stays open on `mutants`: 25 of 30 caught against 26 in runs
  10, 11 and 12. Its five survivors (5, 6, 9, 12, 30) change no port in any
  run that the specification allows, for the reasons in `signoff/pending`
  and `runs/05_mutant_survivors.rst`. The draw of the patched RTL of 1.1
  caught 26 of 30, with four of the same survivors, each read in
  `runs/08_eco_release_1_1.rst`.
- The 40-bit accumulator saturation of the gain unit can never act with
  24-bit errors and Q1.15 gains, so its logic is untestable from the ports.
- The sign-off's `rtl` check rests part of its comparison on 20,000 random
  cycles rather than a proof: 604 of 42,089 compare points in run 10, 761 of
  42,089 in run 12 and 761 of 42,098 in run 14. The count depends on the
  time that the check gives its proof, so it varies between runs of the same
  netlist.
- In release 1.0 the RTL's own assertions in the X-point search and the
  stencil scheduler can fire at the first edge from a random start, before
  the registered reset has loaded. Release 1.1 checks them one edge later,
  and the same 20 Verilator seeds then run past the first edge.
- The ECO's chains 9 and 10 hold 812 flops against 811 for an even split,
  because its three flops joined the nearest chains; shift takes one cycle
  more per pattern.
- The ECO's smallest hold slack, +0.068 ns at the fast corner, is on its
  new path from the pending flag to result flag 7.
- The 1.1 bench runs its new test at one seed, and its twelve runs are the
  most that the sign-off's bench check takes. Which leading part of a WRITE
  cut by a reset was written is left open by the datasheet and not checked.
- The ECO's cone script stops on an output port that a new register reaches
  through logic, and takes a clock-gate enable that one reaches like any
  other changed input; this change had neither, so neither was tried.
- The hand-off views carry one SPEF, because the kit's extraction rules
  hold one nominal process model, and Liberty for `func` only.
- Nothing was run at chip level: flat timing with the views, the TopMetal2
  grid on the LEF's supply pins, or IR drop from real bumps.
- DRC density rules were not part of the sign-off runs, and the macros were
  checked as the kit's black boxes.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the four
team tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and the
IHP SG13G2 kit under `$PDK_ROOT`. Tool names, versions and options live only
in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the steps of `.ci/steps` side by side within the machine's cores, with each step's log and time in `build/ci/`. They are the model, unit and contract tests, the survivor proofs, the 1.0 and 1.1 benches with coverage and mutants, the 1.0 flow to GDS, the ECO on it, the 180 MHz grade and release 1.3 through routing, the gate checks of 1.3, equivalence of the synthesized, routed, ECO, grade and 1.3 netlists, the early and layout sign-off checks, the hand-off views and the floorplan and own checks |
| `make gds` | release 1.0, synthesis to GDS in `build/flow/` (about three minutes) |
| `make eco-layout` | release 1.1: the patches of `eco/` on a copy of the sources, its synthesis and the ECO on the routed 1.0 database, in `build/eco/` (about two minutes more) |
| `make grade-gds` | release 1.2: the 1.1 sources at 5.555 ns (`GRADE=180`) in the 1.1 outline, synthesis to GDS in `build/grade180/` (about six minutes) |
| `make grade-path-groups PATH_STAGE=3_place` | worst slack of the grade by path group at a saved stage |
| `make lp-gds` | release 1.3: the 1.1 sources with `eco/idle_clock_gating_rtl.patch` at 6.25 ns in the 1.1 outline, synthesis to GDS in `build/lp/` (about four minutes after the ECO) |
| `make lp-own-checks`, `make lp-path-groups PATH_STAGE=4_cts` | the own checks of release 1.3 with its power goals, and its worst slack by path group with the enable of each coarse gate |
| `make gate-checks` | the proofs and comparison runs of the release 1.3 clock gates, with their mutants, in `build/gates/` |
| `make views`, `make grade-views`, `make lp-views` | hand-off views of release 1.1 in `build/views/`, of release 1.2 in `build/grade180/views/`, of release 1.3 in `build/lp/views/` |
| `make signoff` | the four layouts, then the whole sign-off of 1.3, the grade, the ECO and 1.0, one at a time with a four-hour time-out each, and the own checks of each layout beside them (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); about five hours where a whole run of 1.3 takes 72 minutes (run 24), and about eight and a half where it takes 128 (run 26) |
| `make signoff-release`, `make signoff-release-eco`, `make signoff-release-grade`, `make signoff-release-lp` | the sign-off of 1.0, 1.1, 1.2 or 1.3 at the release bars |
| `make readme-picture`, `make readme-picture-grade`, `make readme-picture-lp` | `doc/layout.png` from the ECO's routed DEF, `doc/layout_180.png` from the grade's, `doc/layout_lp.png` from that of 1.3 |

Make `build/` a link to a folder outside the checkout before a long run;
every stage redoes itself only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, floorplan, clocking and
  margins, with the release 1.1 ECO in section 14, the 180 MHz grade in
  section 15 and the idle clock gating of release 1.3 in section 16.
- `eco/`: the release 1.1 patches of the RTL, model, testbench and design
  description, and the release 1.3 clock gating patch of the RTL.
- `doc/interface.rst`: ports, packets, registers and ordering rules.
- `doc/integration.rst`: notes for chip integration, with the changes from
  release 1.0 in section 11, the 180 MHz grade in section 12 and release
  1.3 in section 13.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.
