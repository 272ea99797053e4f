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

![Routed layout](doc/layout.png)

The routed block: the eight grid banks in facing pairs on the west edge,
the gain memories on the north edge, the control-point list on the south
edge, the lanes, tracker and gain unit in the centre.

## Status

The design is **not signed off**. The whole sign-off run on the routed
layout (run 6, `runs/04_whole_signoff.rst`) passed 27 checks, DRC and LVS
among them, and failed `mutants` and `record`. The bench now catches 25 of
the 30 drawn mutants against a bar of 26; the five survivors stand in
`signoff/pending`. `runs/signoff.csv` was written by a recorded run after
it. The figures below come from the layout of commit 661e7b9 (layout run I
of `runs/03_first_route.rst`) unless the table says otherwise. The RTL is
frozen at commit 0441e41, its last change (`doc/specification.rst`,
section 13).

The targets of the requirements against the measured results are given in
the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 160 MHz, 5% OCV, 190 ps | >= 0 ns | +0.292 ns | sign-off `slack`, run 6 |
| Hold at the fast corner, 50 ps | >= 0 ns | +0.077 ns | sign-off `slack`, run 6 |
| Scan shift at 25 MHz, both modes clean | >= 0 ns | pass | sign-off `slack` (mode `shift`) |
| Full scan | every flop | 12,973 flops on 16 chains | `make scan-shift`, `make floorplan-check` |
| Clock gating | coarse and fine | 11 coarse, 1,683 fine gates | synthesis report, run 1 |
| Accumulators and position update in one cycle | no multicycle | no exception in the SDC | sign-off `exceptions` |
| Newton iteration, committed estimate to next | <= 40 cycles | 37 cycles | `make newton-bound` |
| Clock insertion delay, every sink | <= 3.0 ns | 2.67 ns | `make clock-insertion` (CI run) |
| Idle standard-cell power against the workload | <= 15% | 13.9% (8.32 of 60.02 mW, typical) | `make idle-power`, run I |
| Outline 1.5 : 1, starting utilization 62% | 1.5, 62% | 2574.7 x 1716.1 um, 62.0% (67.0% final) | `make floorplan-check`, run I |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no TopMetal2 | pass | sign-off `routing`, floorplan check |
| Static IR drop per rail | <= 3% | 0.08% VDD, 0.13% VSS | sign-off `ir`, run 6 |
| Evaluation latency after a frame's last beat | <= 900 cycles | 719 (workload), 889 worst case | bench figure, `+test=newton` |
| West stall cycles, back-to-back frames | 0 | 0 | bench figure |
| DRC and LVS | clean | DRC 0 markers, LVS clean | sign-off `drc`, `lvs`, run 6 |

The IR-drop figure feeds each rail over the whole length of its TopMetal1
straps, which is how the chip's TopMetal2 will reach them. It therefore
shows the drop inside the block only (doc/integration.rst, section on
power).

Open items:

- `mutants`: 25 of 30 caught (bar 26). The five survivors change no port
  in any run that the specification allows (reasons in `signoff/pending`).
- The 40-bit accumulator saturation of the gain unit can never act with
  24-bit errors and Q1.15 gains, so its logic is untestable from the ports.
- The hand-off views (`make views`) carry one SPEF, because the flow's
  extraction rules hold one process model, and Liberty for `func` only.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the four
team tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and the
IHP SG13G2 kit under `$PDK_ROOT`. Tool names, versions and options live only
in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model and unit tests, the bench with coverage and mutants, the full flow to GDS, equivalence of the synthesized and routed netlists, the early and layout sign-off checks and the own checks |
| `make gds` | synthesis to GDS in `build/flow/` (about three minutes) |
| `make views` | hand-off views in `build/views/` |
| `make signoff` | the whole sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before a long run;
every stage redoes itself only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, floorplan, clocking and
  margins.
- `doc/interface.rst`: ports, packets, registers and ordering rules.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.
