# Morecambe-ICE

Morecambe-ICE is the isoflux control-point evaluator of a tokamak
shape-control ASIC. It takes each 32 x 64 flux map on a 64-bit AXI4-Stream,
finds the upper and lower X-points by Newton search on bicubic
(Catmull-Rom) interpolation, evaluates the flux at 60 control points, forms
64 shape errors and multiplies them by a 24 x 64 gain matrix into 24
poloidal-field coil requests, which leave on a second 64-bit stream. It is
one flat block in IHP SG13G2 at 160 MHz with eleven single-port SRAM macros
and two interpolation lanes (`LANES` = 2), with a 180 MHz speed grade in the
same outline and pins.

Release 1.4.1 is the 160 MHz block that chip integration takes. It is
release 1.4 (idle-off clock gates and spare cells over the standard-cell
area) with committed grid copies evaluated in commit order under any stall
of `east_tready`, laid out again by the 1.4 flow. Release 1.2.1 is the
180 MHz grade with the same mend, laid out again by the grade's flow. The
releases before them return results out of frame order when the receiver
holds a result for longer than a frame period (`doc/integration.rst`,
section 16). Release 1.5, the sticky flag WEST_STALL as a metal-only change
of the 1.4 layout, is not released and waits.

![Floorplan of release 1.4.1](doc/layout_order.png)

The routed block of release 1.4.1 (layout run X), with the grid banks on
the west edge, the gain memories on the north edge, the control-point list
on the south edge and the standard-cell area, spare cells included, per
40 um bin.

## Targets

The targets are given in the following table for release 1.4.1, from its
whole sign-off (run 50) and release run (run 52), and its own checks in the
working tree on layout run X, built from the layout inputs of commit 719df03
(`runs/18_releases_1_4_1_and_1_2_1.rst`), beside release 1.4, from run 34
and its own checks at commit b58ac91 (`runs/16_make_signoff_1_4.rst`). The
limits and goals are those of 1.4.

| Target | Limit or goal | 1.4.1 | 1.4 | Source |
|---|---|---|---|---|
| Setup at the slow corner, 160 MHz, 5% OCV, 190 ps | >= 0 ns | +0.407 ns | +0.407 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.067 ns | +0.081 ns | sign-off `slack` |
| Idle standard-cell power, typical | goal <= 2.0 mW | 1.875 mW (1.568 slow) | 1.935 mW (1.616 slow) | `make order-idle-power` |
| Full-load standard-cell power, typical | goal <= 60.0 mW | 57.366 mW (46.205 slow) | 58.228 mW (46.893 slow) | `make order-idle-power` |
| Idle against the workload | <= 15% | 3.27% typical, 3.39% slow | 3.32%, 3.45% | `make order-idle-power` |
| Sign-off power | goal <= 52.0 mW | 48.04 mW | 48.64 mW | sign-off `power`, `goals` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.39 ns over 14,855 sinks | 2.05 ns | `make order-clock-insertion` |
| Newton iteration | <= 40 cycles | 37 cycles | 37 cycles | `make order-newton-bound` |
| Full scan | every flop | 13,156 flops, 16 chains of 822 to 823 | the same | `make order-scan-shift`, `make order-floorplan-check` |
| Outline, pins and pin order of 1.1 | frozen | pass, 67.8% final utilization | pass, 68.0% | sign-off `frozen`, `make order-floorplan-check` |
| Spare cells | census passes | pass, 176 groups, 3,556 cells (1.99% of cell area), every row point within 136.0 um, every signal net at most 7 loads | pass, 3,546 cells, 134.9 um | `make order-census` |
| Results in frame order under east stalls | Interface Datasheet, section 8.1 | pass | fails | `make order-bench-test`, sign-off `bench` |
| Evaluation latency, west stall | <= 900 cycles, 0 | 719, 0 | 719, 0 | bench figures |
| Static IR drop per rail | <= 3% | 0.11% | 0.19% | sign-off `ir` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| Mutants, all / control | 85% / 70% | 27 of 30 / 18 of 20 | 26 of 30 / 18 of 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% | 99.8% / 99.1% | 99.8% / 99.0% | sign-off `coverage` |

The targets of the 180 MHz grade are given in the following table for
release 1.2.1, from its whole sign-off (run 53), release run (run 54) and
own checks on layout run Y, beside release 1.2 (runs 20 and 35). The limits
are those of the grade.

| Target | Limit | 1.2.1 | 1.2 | Source |
|---|---|---|---|---|
| Setup at the slow corner, 180 MHz (5.555 ns), 5% OCV, 190 ps | >= 0 ns | +0.240 ns | +0.159 ns | sign-off `slack` |
| Hold at the fast corner | >= 0 ns | +0.081 ns | +0.091 ns | sign-off `slack` |
| Idle against the workload | <= 15% | 12.08% typical, 11.88% slow | 12.50%, 12.29% | `make order180-idle-power` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.54 ns over 14,670 sinks | 2.59 ns | `make order180-clock-insertion` |
| Results in frame order under east stalls | Interface Datasheet, section 8.1 | pass | fails | `make order180-bench-test`, sign-off `bench` |
| Outline, pins and pin order of 1.1 | frozen | pass, 69.3% final utilization | pass | sign-off `frozen` |
| Static IR drop per rail | <= 3% | 0.14% | 0.10% | sign-off `ir` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| Mutants, all / control | 85% / 70% | 26 of 30 / 17 of 20 | 26 of 30 / 17 of 20 | sign-off `mutants` |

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
| 1.4.1 | 927c3fb | release 1.4 with committed copies evaluated in commit order, laid out again, layout run X | whole run 50 and release run 52 |
| 1.2.1 | 77ae672 | release 1.2 with committed copies evaluated in commit order, laid out again, layout run Y | whole run 53 and release run 54 (whole run 51 before them was ended for memory) |

`doc/release_history.rst` gives each release with its picture, figures and
sign-off, and `runs/runs.rst` lists every run.

## Open items

- Release 1.5 (WEST_STALL) is not released and waits. It was made on the
  1.4 layout (ECO run W, `runs/17_release_1_5.rst`), so it keeps the
  evaluation order of 1.4, and no DRC deck has run to its end on it. Its
  targets stay in the Makefile outside CI and `make signoff`, and last ran
  in CI at commit 68fc02e. The change must be made again on the 1.4.1
  layout, whose spare groups stand where those of 1.4 stand.
- No `make signoff` has run since 1.4.1 and 1.2.1 took the place of 1.4
  and 1.2 in it. Their whole runs (50 and 53) ran one after the other in
  clean clones, and their own and routed checks passed in the working tree
  on the same layouts, which rebuild byte for byte.
- Release 1.0 stays open on `mutants`, with 25 of 30 caught against 26 in
  runs 10 to 12. Its five survivors change no port in any run that the
  specification allows (`signoff/pending`, `runs/05_mutant_survivors.rst`).
- The clock tree of 1.4.1 reaches every register about 0.38 ns later than
  that of 1.4 (insertion 2.39 ns against 2.05 ns), so a chip balanced for
  1.4 must take the new arrival (`doc/integration.rst`, section 16.1).
- The direct equivalence checks of the 1.3 and 1.4 routed netlists against
  the RTL ended INCONCLUSIVE at their 3,600 s budget, and the direct check
  of 1.4.1 was not run. Each of the three netlists is proved equal in two
  steps instead (`make PREFIX-equivalence`, then `make
  PREFIX-equivalence-layout`). CI runs those of 1.4.1, and `make signoff`
  those of all three
  (`signoff/pending`, `runs/13_release_1_3.rst`, section 6,
  `runs/15_release_1_4.rst`, section 4). The routed 1.2.1 netlist is proved
  equal directly.
- `make signoff` runs no whole sign-off of the replaced releases 1.4, 1.3,
  1.2, 1.1 and 1.0. It rebuilds their layouts byte for byte and runs their
  own and routed checks; their sign-off rests on their own runs (table
  above).
- The bench sets `LANES` only through the RTL default (2). The commit order
  test failed without the mend and passed with it at `LANES` = 4, 3 and 1
  in scratch copies alone.
- The spare cells take 2.0% of the cell area against about 1.3% in the
  plan (176 groups, not about 130), and the placement repair puts some of
  the spare flops' tie pins on design tie cells (140 of 352 in 1.4.1).
  The census reads the farthest row point in a straight line to a group's
  centre (136.0 um in 1.4.1).
- The sign-off's `rtl` check leaves some compare points to 20,000 random
  cycles (764 of 42,110 in run 50 of 1.4.1), a count that varies from run
  to run.
- Scan order and chain lengths differ between releases, so the chip's test
  patterns must be generated from the netlist of the release that it takes.
- The 180 MHz grade draws 16% more full-load power than 1.1
  (`doc/integration.rst`, section 12).
- The hand-off views carry one SPEF and Liberty for `func` only. Nothing
  was run at chip level, DRC density rules were not part of any sign-off
  run, and the macros were checked as the kit's black boxes.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools of `tools/README.rst`,
where alone they are named, OpenROAD, KLayout, Verilator, Yosys with sby,
and the IHP SG13G2 kit under `$PDK_ROOT`.

Release targets carry a prefix: none for 1.0, `eco` for 1.1, `grade` for
1.2, `lp` for 1.3, `spare` for 1.4, `order` for 1.4.1, `order180` for
1.2.1 and `metal` for 1.5. The commands are given in the following table.

| Command | Releases | What it does |
|---|---|---|
| `make ci` | 1.4.1, 1.2.1 | the test command, which runs the steps of `.ci/steps` side by side within the machine's cores, with each step's log and time in `build/ci/`. It takes 1.4.1 and 1.2.1 through routing, with the 1.0 and 1.1 layouts that their outline needs, runs the routed check on each of the four layouts, the commit order test with and without the mend, the equivalence, early sign-off, floorplan, census and function checks of both releases, and leaves the rest to `make signoff`. It took 20 min 41 s on a clean clone of f2f1b1a (`runs/18_releases_1_4_1_and_1_2_1.rst`, section 7) |
| `make gds`, `make PREFIX-gds` | 1.0, 1.2 to 1.5 | synthesis to GDS of a release in `build/flow/` or `build/PREFIX/` (1.1 is `make eco-layout`, the patches of `eco/` and the ECO on the routed 1.0 database) |
| `make routed-check`, `make PREFIX-routed-check` | 1.0 to 1.5 | router DRC markers, unrouted nets and setup and hold slack of every scene from the final summary of a routed layout; a miss fails unless `signoff/pending` lists `PREFIX-routing` (`layout-routing` for 1.0) |
| `make order-bench-test`, `make order180-bench-test` | 1.4.1, 1.2.1 | the bench test `commit_order` on the release's sources, which must pass, and on the same sources without the RTL mend, which must fail |
| `make own-checks`, `make PREFIX-own-checks` | all | the own checks of a release on its layout, with the power goals of 1.3 to 1.5 and 1.4.1 and the spare census of 1.4, 1.4.1 and 1.5 (`make PREFIX-census` alone) |
| `make order-equivalence`, `make order-equivalence-layout` | 1.4.1 | the two steps of the equivalence of the 1.4.1 layout with its sources (`make order180-equivalence-routed` proves 1.2.1 in one) |
| `make unit-tests` | 1.0 | unit tests of the 1.0 units |
| `make gate-checks` | 1.3 | the proofs and comparison runs of the 1.3 clock gates, with their mutants, in `build/gates/` |
| `make views`, `make PREFIX-views` | 1.1 to 1.5 | hand-off views (`make views` is that of 1.1) |
| `make signoff-all`, `make signoff-all-PREFIX` | all | the whole sign-off of a release (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-release`, `make signoff-release-PREFIX` | all | the sign-off of a release at the release bars |
| `make signoff` | all | every released layout, their own and routed checks and the whole sign-off of the newest release of each product, as below |
| `make release-digests` | all | the DEF, netlist and GDS of every released layout against the sums recorded at its release (`signoff/release_digests.txt`) |
| `make readme-picture`, `make readme-picture-PREFIX` | 1.1 to 1.5 | `doc/layout.png` from the 1.1 layout and `doc/layout_PREFIX.png` from the others (`doc/layout_180.png` for the grade) |

`make signoff`, run in a clean checkout, rebuilds every released layout and
runs the own checks and the routed check of each. It then runs the whole
sign-off of the newest release of each product, release 1.4.1 for the
160 MHz block and release 1.2.1 for the 180 MHz grade, one at a time with a
four-hour time-out each, since two side by side ran out of memory
(`runs/11_release_1_2.rst`). A release that a later one replaces keeps the
sign-off of its own release runs (1.0 stays not signed off), and every
invocation shows that its layout still rebuilds byte for byte (`make
release-digests`). The whole run of every release remains a target of its
own (`signoff-all`, `signoff-all-PREFIX`). The last invocation, on a clean clone of e913ffe before
1.4.1 and 1.2.1, took 6 h 35 min and passed every step
(`runs/16_make_signoff_1_4.rst`).

The targets of release 1.5 (`metal-*`: the ECO on the routed 1.4 database,
its equivalence, unit test, census, table and views) stay in the Makefile,
outside CI and `make signoff`. They last ran in CI at commit 68fc02e
(`runs/17_release_1_5.rst`).

Make `build/` a link to a folder outside the checkout before a long run.
Every stage redoes itself only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, with the releases from section 14 on.
- `doc/interface.rst`: ports, packets, registers and ordering rules.
- `doc/integration.rst`: notes for chip integration, with each release from section 11 on.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/release_history.rst`: the releases with their figures and sign-off.
- `eco/`: the patches of releases 1.1, 1.3, 1.4.1 and 1.2.1, and of 1.5, to the sources.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools and the step that each runs.
