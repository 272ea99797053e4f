# Morecambe-ICE

Morecambe-ICE is the isoflux control-point evaluator of a tokamak
shape-control ASIC. It takes each 32 x 64 flux map on a 64-bit AXI4-Stream,
finds the upper and lower X-points by Newton search on bicubic
(Catmull-Rom) interpolation, evaluates the flux at 60 control points, forms
64 shape errors and multiplies them by a 24 x 64 gain matrix into 24
poloidal-field coil requests, which leave on a second 64-bit stream. It is
one flat block in IHP SG13G2 at 160 MHz with eleven single-port SRAM macros,
built with two interpolation lanes (`LANES` = 2, chosen by the sizing rule
at the first synthesis).

![Floorplan of the routed block](doc/layout.png)

The routed block (layout run K): the eight grid banks in facing pairs on
the west edge, the gain memories on the north edge and the control-point
list on the south edge, with the standard-cell area per 40 um bin and the
pins by side. The lanes, tracker, error and gain units fill the centre.

## Status

Release 1.0 (tag `v1.0`, commit 30350fb) is **not signed off**. Its release
run (`make signoff-release` on a clean checkout after `make gds views`)
ended `SIGNOFF FAIL`: 30 checks passed, DRC, LVS, lock and record among
them, and `mutants` failed, 25 of 30 caught against 26, because a release
admits no pending row. The whole sign-off on a clean checkout of commit
bfd7298, with the same design and layout (`make signoff`), ended
`SIGNOFF OPEN` with `mutants` open on its pending row, and every own check
passed. Both runs are recorded in `runs/07_signoff_release.rst`, with
excerpts in `runs/excerpts/`. The figures below come from layout run K as
these runs measured it, and are the same in both. The RTL is
frozen at commit 0441e41 (`doc/specification.rst`, section 13).

The targets of the requirements against the measured results are given in
the following table.

| Target | Limit | Measured, layout run K | Source |
|---|---|---|---|
| Setup at the slow corner, 160 MHz, 5% OCV, 190 ps | >= 0 ns | +0.483 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.085 ns | sign-off `slack` |
| Scan shift at 25 MHz, both modes clean | >= 0 ns | +27.333 ns setup, +0.085 ns hold | sign-off `slack` (mode `shift`) |
| Full scan | every flop | 12,973 flops on 16 chains of 810 or 811 | `make scan-shift`, `make floorplan-check` |
| Clock gating | coarse and fine | 11 coarse, 1,683 fine gates | synthesis, power views |
| Accumulators and position update in one cycle | no multicycle | no multicycle exception in the SDC | sign-off `exceptions` |
| Newton iteration, committed estimate to next | <= 40 cycles | 37 cycles | `make newton-bound` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.27 ns over 14,667 sinks | `make clock-insertion` |
| Idle standard-cell power against the workload | <= 15% | 12.64% (7.37 of 58.29 mW, typical) | `make idle-power` |
| Outline 1.5 : 1, starting utilization 62% | 1.5, 62%, die <= 4.65 mm2 | die 2630.88 x 1753.92 um (1.5000), 4.614 mm2, 61.9% (66.7% final) | `make floorplan-check`, sign-off `goals` |
| Signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | pass | sign-off `routing`, `make floorplan-check` |
| Static IR drop per rail | <= 3% | 0.08% VDD, 0.17% VSS | sign-off `ir` |
| Evaluation latency after a frame's last beat | <= 900 cycles | 719 (workload), about 889 worst case | bench figure, `+test=newton` |
| West stall cycles, back-to-back frames | 0 | 0 | bench figure |
| DRC and LVS | clean | DRC 0, LVS clean | sign-off `drc`, `lvs` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 25 of 30 / 18 of 20 | sign-off `mutants` (open) |
| Coverage, lines / branches | 90% | 99.8% / 98.9% | sign-off `coverage` |

The IR-drop figure feeds each rail over the whole length of its TopMetal1
straps, which is how the chip's TopMetal2 will reach them, so it shows the
drop inside the block only (`doc/integration.rst`).

Open items:

- `mutants`: 25 of 30 caught against 26. The five survivors (5, 6, 9, 12,
  30) change no port in any run that the specification allows. Their exact
  changes and reasons stand in `signoff/pending`, with three attempts on
  each in `runs/05_mutant_survivors.rst`. The contract bench catches 6, 9
  and 30 on the RTL, but the check simulates a flat netlist where its unit
  checkers have nothing to bind to.
- The 40-bit accumulator saturation of the gain unit can never act with
  24-bit errors and Q1.15 gains, so its logic is untestable from the ports.
- From a random start, the RTL's own assertions in the X-point search and
  the stencil scheduler can fire at the first edge, before the registered
  reset that disables them has loaded (Verilator seeds 7, 9, 10 and 12 of
  20). The RTL is frozen.
- The sign-off's `rtl` check passed with 604 of 42,089 compare points
  resting on 20,000 random cycles rather than a proof.
- The hand-off views carry one SPEF, because the kit's extraction rules
  hold one nominal process model, and Liberty for `func` only.
- Nothing was run at chip level: flat timing with the views, the TopMetal2
  grid on the LEF's supply pins, or IR drop from real bumps.
- DRC density rules were not part of the sign-off run, and the macros were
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
| `make ci` | the test command: model, unit and contract tests, the survivor proofs, the bench with coverage and mutants, the full flow to GDS, the hand-off views, equivalence of the synthesized and routed netlists, the early and layout sign-off checks and the own checks |
| `make gds` | synthesis to GDS in `build/flow/` (about three minutes) |
| `make views` | hand-off views in `build/views/` |
| `make signoff` | the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff-release` | the sign-off at the release bars |
| `make readme-picture` | `doc/layout.png` from the routed DEF |

Make `build/` a link to a folder outside the checkout before a long run;
every stage redoes itself only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, floorplan, clocking and
  margins.
- `doc/interface.rst`: ports, packets, registers and ordering rules.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.
