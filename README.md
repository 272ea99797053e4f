# Morecambe-ICE

Morecambe-ICE is the isoflux control-point evaluator of a tokamak
shape-control ASIC. It takes each 32 x 64 flux map on a 64-bit AXI4-Stream,
finds the upper and lower X-points by Newton search on bicubic
(Catmull-Rom) interpolation, evaluates the flux at 60 control points, forms
64 shape errors and multiplies them by a 24 x 64 gain matrix into 24
poloidal-field coil requests, which leave on a second 64-bit stream. It is
one flat block in IHP SG13G2 at 160 MHz with eleven single-port SRAM macros
and two interpolation lanes (`LANES` = 2). Release 1.4, the 160 MHz block
that chip integration takes, is release 1.3, the block with idle-off clock
gates, laid out again with spare cells over the standard-cell area, so that
a later logic change can be made in metal alone. Release 1.5, which is built
and judged but not yet released, is that change: the sticky flag
WEST_STALL on spare cells of the routed 1.4 block, with only Metal1 to
Metal3 and their vias changed. Release 1.2 is a 180 MHz speed grade in the
same outline and pins.

![Floorplan of release 1.4](doc/layout_spare.png)

The routed block of release 1.4, with the grid banks on the west edge, the
gain memories on the north edge, the control-point list on the south edge
and the standard-cell area, spare cells included, per 40 um bin.

## Targets

The targets are given in the following table for release 1.4, from its
whole sign-off in `make signoff` (run 34, the same figures as run 33), its
release run 36 and the own checks of that invocation on layout T, built
from the layout inputs of commit 93b74ca (`runs/16_make_signoff_1_4.rst`),
beside release 1.1, from
run 14 and its own checks at commit 656774f (`runs/08_eco_release_1_1.rst`).
The limits are those of 1.1 and the goals those of 1.4. The checks of 1.1
carry the prefix `eco-` in place of `spare-`.

| Target | Limit or goal | 1.4 | 1.1 | Source |
|---|---|---|---|---|
| Setup at the slow corner, 160 MHz, 5% OCV, 190 ps | >= 0 ns | +0.407 ns | +0.482 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.081 ns | +0.068 ns | sign-off `slack` |
| Idle standard-cell power, typical | goal <= 2.0 mW | 1.935 mW (1.616 slow) | 7.374 mW | `make spare-idle-power` |
| Full-load standard-cell power, typical | goal <= 60.0 mW | 58.228 mW (46.893 slow) | 58.302 mW | `make spare-idle-power` |
| Idle against the workload | <= 15% | 3.32% typical, 3.45% slow | 12.65% | `make spare-idle-power` |
| Sign-off power | goal <= 52.0 mW | 48.64 mW | 50.49 mW | sign-off `power`, `goals` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.05 ns over 14,855 sinks | 2.27 ns | `make spare-clock-insertion` |
| Newton iteration | <= 40 cycles | 37 cycles | 37 cycles | `make spare-newton-bound` |
| Full scan | every flop | 13,156 flops, 16 chains of 822 to 823 | 12,976 flops, 16 chains | `make spare-scan-shift`, `make spare-floorplan-check` |
| Outline, pins and pin order of 1.1 | frozen | pass, 68.0% final utilization | n/a | sign-off `frozen`, `make spare-floorplan-check` |
| Spare cells | census passes | pass, 176 groups, 3,546 cells (1.98% of cell area), every row point within 134.9 um, every signal net at most 7 loads | none | `make spare-census` |
| Evaluation latency, west stall | <= 900 cycles, 0 | 719, 0 | 719, 0 | bench figures |
| Static IR drop per rail | <= 3% | 0.19% | 0.17% | sign-off `ir` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| Mutants, all / control | 85% / 70% | 26 of 30 / 18 of 20 | 26 of 30 / 17 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.0% | 99.8% / 98.9% | sign-off `coverage` |

## Releases

Each release is named by its commit in the following table, because the
clone that CI takes holds no tags. Every run that signs a release off ended
`SIGNOFF PASS`.

| Release | Commit | Content | Signed off by |
|---|---|---|---|
| 1.0 | 30350fb | layout run K | not signed off, because its release run 11 failed `mutants` alone (25 of 30 against 26) |
| 1.1 | 656774f | frame flag NEW_CONFIGURATION, ECO on the routed 1.0 database | whole run 14 and release run 15 |
| 1.2 | 564cac3 | 180 MHz speed grade of 1.1 in the 1.1 outline, layout run N | whole run 20 and release run 21, whole run again in runs 27 and 35 |
| 1.3 | 032915a | idle-off coarse clock gates on 1.1 at 160 MHz in the 1.1 outline, layout run P | whole run 24 and release run 25, both again in runs 26 and 28 |
| 1.4 | b58ac91 | release 1.3 laid out again with spare cell groups in the 1.1 outline, layout run T | whole run 34 in `make signoff` and release run 36 (whole run 33 before them passed all but `record`) |

`doc/release_history.rst` gives each release with its picture, figures and
sign-off, and `runs/runs.rst` lists every run.

## Open items

- Release 1.0 stays open on `mutants`, with 25 of 30 caught against 26 in
  runs 10 to 12. Its five survivors change no port in any run that the
  specification allows (`signoff/pending`, `runs/05_mutant_survivors.rst`).
- Release 1.5 is built (ECO run W) but not yet released. Its whole run 39
  on the first mapping (run U) failed `gatesim` and `rtl`, which showed a
  mapping fault and unpaired register names, and run 42 on the second
  mapping (run V) failed the port buffer rule. Run W mends all three, and
  run 44 passed every check on it but DRC and the function checks, which
  passed in run 39 on the same sources; its `goals` check could not read
  the two bench figures that only the bench check measures, and its
  `faults` check, repeated in run 45 after a fix of the own checks, caught
  all nine faults (`runs/17_release_1_5.rst`). No DRC deck has run to its end on a 1.5
  layout yet. The one `make signoff` that whole-runs 1.5 and its release
  run are still to come, and until then 1.4 stays the released 160 MHz
  block.
- The direct equivalence checks of the 1.3 and 1.4 routed netlists against
  the RTL ended INCONCLUSIVE at their 3,600 s budget. CI proves each netlist
  equal in two steps instead (`signoff/pending`, `runs/13_release_1_3.rst`,
  section 6, `runs/15_release_1_4.rst`, section 4).
- `make signoff` runs no whole sign-off of the replaced releases 1.3, 1.1
  and 1.0. It rebuilds their layouts byte for byte and runs their own
  checks; their sign-off rests on their own runs (table above).
- The spare cells take 2.0% of the cell area against about 1.3% in the
  plan (176 groups, not about 130), and the placement repair puts 150 of
  the spare flops' 352 tie pins on design tie cells. The census reads the
  farthest row point in a straight line to a group's centre (134.9 um);
  along x and y to the group's cells it is 165.8 um
  (`doc/specification.rst`, section 17).
- The sign-off's `rtl` check leaves some compare points to 20,000 random
  cycles (763 of 42,110 in run 34 of 1.4), a count that varies from run to
  run.
- Scan order and chain lengths differ between releases, so the chip's test
  patterns must be generated from the netlist of the release that it takes.
- The 180 MHz grade draws 16% more full-load power than 1.1, and its clock
  tree is 0.31 ns longer (`doc/integration.rst`, section 12).
- The hand-off views carry one SPEF and Liberty for `func` only. Nothing
  was run at chip level, DRC density rules were not part of any sign-off
  run, and the macros were checked as the kit's black boxes.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
where alone they are named, OpenROAD, KLayout, Verilator, Yosys with sby,
and the IHP SG13G2 kit under `$PDK_ROOT`.

Release targets carry a prefix: none for 1.0, `eco` for 1.1, `grade` for
1.2, `lp` for 1.3, `spare` for 1.4 and `metal` for 1.5. The commands are
given in the following table.

| Command | Releases | What it does |
|---|---|---|
| `make ci` | 1.5, 1.4, 1.2 | the test command, which runs the steps of `.ci/steps` side by side within the machine's cores, with each step's log and time in `build/ci/`. It takes release 1.4 through routing and 1.5 through its ECO, with the 1.0 and 1.1 layouts that 1.4's outline needs, and the grade through routing, and leaves the rest to `make signoff`. It took 32 min 12 s alone on a clean clone of 409bf5c (`runs/17_release_1_5.rst`, section 7) |
| `make gds`, `make PREFIX-gds` | 1.0, 1.2 to 1.5 | synthesis to GDS of a release in `build/flow/` or `build/PREFIX/` (1.1 is `make eco-layout`, the patches of `eco/` and the ECO on the routed 1.0 database) |
| `make own-checks`, `make PREFIX-own-checks` | all | the own checks of a release on its layout, with the power goals of 1.3 to 1.5 and the spare census of 1.4 and 1.5 (`make spare-census`, `make metal-census` alone) |
| `make metal-eco` | 1.5 | the ECO stages on the routed 1.4 database up to the spliced DEF (`doc/specification.rst`, section 18.4) |
| `make metal-equivalence`, `make metal-equivalence-layout` | 1.5 | the two steps of the equivalence of the 1.5 layout with the patched sources |
| `make metal-unit-tests`, `make unit-tests` | 1.5, 1.0 | unit tests of the 1.5 register file and of the 1.0 units |
| `make gate-checks` | 1.3 | the proofs and comparison runs of the 1.3 clock gates, with their mutants, in `build/gates/` |
| `make views`, `make PREFIX-views` | 1.1 to 1.5 | hand-off views (`make views` is that of 1.1) |
| `make metal-table` | 1.5 | `doc/spare_table.rst`, the spare groups with the spares that 1.5 uses |
| `make signoff-all`, `make signoff-all-PREFIX` | all | the whole sign-off of a release (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-release`, `make signoff-release-PREFIX` | all | the sign-off of a release at the release bars |
| `make signoff` | all | every released layout, their own checks and the whole sign-off of the newest release of each product, as below |
| `make release-digests` | all | the DEF, netlist and GDS of every released layout against the sums recorded at its release (`signoff/release_digests.txt`) |
| `make readme-picture`, `make readme-picture-PREFIX` | 1.1 to 1.5 | `doc/layout.png` from the 1.1 layout and `doc/layout_PREFIX.png` from the others (`doc/layout_180.png` for the grade, and the 1.5 picture with the wires of the change) |

`make signoff`, run in a clean checkout, rebuilds every released layout and
runs the own checks of each. It then runs the whole sign-off of the newest
release of each product, release 1.5 for the 160 MHz block (since this
commit, with the 1.5 layout, unit test and equivalence steps) and release
1.2 for the 180 MHz grade, one at a time with a four-hour time-out each,
since two side by side ran out of memory (`runs/11_release_1_2.rst`). A
release that a later one replaces keeps the sign-off of its own release
runs (1.0 stays not signed off), and every invocation shows that its layout
still rebuilds byte for byte (`make release-digests`). The whole run of
every release remains a target of its own (`signoff-all`,
`signoff-all-PREFIX`). The last invocation, on a clean clone of e913ffe
before 1.5, took 6 h 35 min: 36 minutes of builds, then the whole runs of
1.4 (run 34, 9,734 s) and the grade (run 35, 11,820 s), both `SIGNOFF
PASS`, with every own check and `make release-digests` passing
(`runs/16_make_signoff_1_4.rst`).

Make `build/` a link to a folder outside the checkout before a long run.
Every stage redoes itself only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, with the releases from section 14 on.
- `doc/interface.rst`: ports, packets, registers and ordering rules.
- `doc/integration.rst`: notes for chip integration, with each release from section 11 on.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/release_history.rst`: the releases with their figures and sign-off.
- `doc/layout_metal.png`: the 1.5 layout with the wires of the change over
  the cell density (`make readme-picture-metal`).
- `eco/`: the patches of releases 1.1, 1.3 and 1.5 to the sources.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools and the step that each runs.
