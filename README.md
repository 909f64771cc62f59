# BALCARCE-CF adaptive clutter filter

`balcarce_cf` is the color-flow engine of a portable ultrasound ASIC. It takes
the receive beamformer's IQ stream (eight receive lines at 32 MHz, two complex
samples a cycle), holds one 512-pixel segment of an eight-firing ensemble in a
ping-pong corner-turn buffer, estimates each pixel's lag-one Doppler phase and
clutter-to-blood ratio, filters the ensemble with the 8x8 complex projection
matrix that these estimates select, and sends each pixel's 24-bit power to the
scan converter. It is one flat block in IHP SG13G2 at 128 MHz with four filter
lanes and fourteen 512x64 single-port SRAMs.

It comes in three revisions on one layout. The base revision `balcarce_cf` bins
velocities by truncation and carries 1,490 spare cells in 21 clusters for fixes
in metal. The engineering-change revision `balcarce_cf_eco` adds round-to-nearest
velocity bins with the enable bit `CTRL.VEL_ROUND`, built on the base's routed
database with 55 cells added and none moved. The metal-only revision
`balcarce_cf_metal` holds `COUNT.DROPPED` at 0xFFFF, sets
`STATUS.SIDEBAND_ERROR` while the count is full and reads version 0x02 in `ID`,
made on the base's routed database from 30 spare cells and two tie cells, with
every cell of the base in place.

Release 1.2 recovers power: 66 clock gates (51 of them new) stop the clocks of
registers that hold their data, so the bench workload takes 77.8 mW against
100.05 mW in release 1.1 and the specification's budget of 90 mW.

![routed base, registers behind the clock gates of release 1.1 in green and behind the new ones in yellow, run r13](runs/images/r13_gates.png)

## Status

**Release 1.2 is declared** on run r14. One `make signoff SIGNOFF_ARGS=--record`
from a clean clone of commit 3700152, with an empty build folder, built the three
revisions and their views and gave SIGNOFF PASS on each, with every own script
passing, in 3 hours 20 minutes. `signoff run --release` then passed on each in the
same build. The figures below come from that run; documents and run records
after 3700152 change no input of the build.

- `balcarce_cf`: **SIGNOFF PASS** (29 checks, DRC with the kit's extra rules and
  LVS included), power 77.78 mW on the workload against the budget of 90 mW.
- `balcarce_cf_eco`: **SIGNOFF PASS** (30 checks, `frozen` on ports, clock tree,
  placement, pins, pin order and outline), 77.82 mW, 55 cells added and none
  moved, removed or resized (limit 300).
- `balcarce_cf_metal`: **SIGNOFF PASS** (30 checks, `frozen` 6 of 6 and
  `cells_added` 0 included), 77.81 mW.
- `signoff run --release`: SIGNOFF PASS on each (30, 31 and 31 checks, `record`
  passing against `runs/signoff.csv`, 23 to 25 minutes each); above
  10,000 cells it leaves the kit's extra DRC rules out, which the complete runs
  ran and passed.

`runs/signoff.csv` holds the three revisions' figures; run r14 recorded the same
values as run r13, so the file did not change. The pending list (`tb/pending`)
is empty.

Release 1.1 (run r11, 100.05 mW, no power budget then) stays buildable from its
commit, 087c3ee, and release 1.0 from 5cc69c8.

## Targets and results

The figures of the three revisions are from run r14: the sign-off command's
complete runs with `--record` in one `make signoff` from a clean clone of commit
3700152, and the flow's own reports and the own scripts of the same build. They
equal run r13's, made on the same layouts. The power row gives release 1.1's
figure beside it (run r11).

| target | specification | `balcarce_cf` (r14) | `balcarce_cf_eco` (r14) | `balcarce_cf_metal` (r14) |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS, and `--release` | PASS, 29 checks; `--release` PASS, 30 | PASS, 30 checks; `--release` PASS, 31 | PASS, 30 checks; `--release` PASS, 31 |
| power, typical corner, bench workload | at most 90 mW (release 1.1: 100.05 mW, run r11) | 77.78 mW | 77.82 mW | 77.81 mW |
| core clock, setup at slow corner | 7.8125 ns, 250 ps uncertainty, 5% OCV | WNS +0.116 ns, TNS 0; `pwr_ready` paths +0.149 ns | +0.116 ns | +0.116 ns |
| hold at fast corner | 50 ps uncertainty | +0.055 ns (+0.181 ns slow) | +0.056 ns | +0.055 ns |
| scan shift mode | 25 MHz | setup +1.662 ns, hold +0.055 ns | passed (`slack`) | passed (`slack`) |
| insertion delay | at most 3.0 ns at every flop and macro pin | flops 2.347 to 2.689 ns, SRAMs 1.377 to 1.539 ns | passed (`eco-db`), no clock buffer added | equal to the base's at both corners (`metal-insertion`) |
| SRAM clock lead | about 1.0 ns slow, 0.5 ns fast | 0.999 ns slow, 0.428 ns fast | unchanged | 1.000 ns slow, 0.429 ns fast |
| port registers | within 500 ps of the mean | 0.088 ns | passed (`clocks`) | passed (`clocks`) |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1), bench | same | same |
| throughput | 16 lane cycles per pixel | 16.0, bench `workload` | 16.0 | 16.0 |
| outline | 2,840 to 2,841 by 2,199.5 to 2,200.5 um, 6.24 to 6.25 mm2 | 2,840.64 x 2,199.96 um, 6.249 mm2, 1.291 to 1 | same, frozen | same, frozen |
| cells | about 124,000 (plan, synthesized), ceiling 210,000 | 111,972 synthesized (111,986 with the 14 SRAMs), 132,458 placed (1,490 spares), 66.5% | base plus 55 | the base's, none added |
| change | eco: at most 300 cells added or moved; metal: none added | - | 55 added (two of them slew buffers), 0 moved, removed or resized | 0 added, moved, removed or resized; 30 spares and 2 tie cells rewired |
| routing | Metal1 to TopMetal1, no violation | 0 violations | 0 violations | 200 nets rewired (90 touched, 110 moved beside them, no clock net), 0 violations |
| static IR drop | at most 3% per rail | 0.077% (TopMetal2 every 300 um) | 0.078% | 0.077% |
| testbench on RTL and netlists | all runs pass | 11 of 11 and the gate phase bench; gate simulation 22 of 22 | 12 of 12 and the gate phase bench; gate simulation 24 of 24 | 12 of 12 and the gate phase bench; gate simulation 24 of 24 |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants (default draw) | 85% all, 70% control | 93.3% all, 95% control | 93.3% all, 95% control | 93.3% all, 95% control |
| equivalence, LVS, crossings | pass | pass | pass; the equivalence check proves the changed layout equal to the changed RTL | pass; the equivalence check proves the changed layout equal to the changed RTL |
| DRC | kit deck with its extra rules, no waiver | no marker | no marker | no marker |
| own scripts | pass | floorplan, spare check (every stage, and its failing self-test), insertion, reset, APB reset (and its failing self-test), scan (16 chains, 11,992 flops), equivalence, four mutant proofs | cell count (and its failing self-test), insertion, reset, scan, equivalence, timing of both | layer and wire comparison (and its failing self-test), insertion at both corners, reset, scan, equivalence, timing of both |

## What is closed and what is open

Closed:

- release 1.2: one `make signoff` from a clean checkout gives SIGNOFF PASS on
  the three revisions with `power_mw` at most 90 on each and every own script
  passing, and `signoff run --release` passes on each (run r14);
- the power table of release 1.1 by class, clock level, unit and register group,
  over the whole workload and over the table load and traffic alone, before any
  change (run r12, `make power-table`, the plan's section Power);
- the clock gates of the power recovery in the RTL: the output FIFO (one gate per
  eight entries on a registered superset of the write), the copies' write data,
  the pairs' selected data, the corner turn's words, the lanes' samples, upper
  coefficient half and row-sum stages, and the estimator's held stages, with the
  recirculating multiplexers behind them removed (run r13);
- the APB block held by a placement region under its pins, made before the first
  placement so that the scan chains follow it (run r13);
- the clock trunk's feed buffers for nodes short of outputs (run r13);
- the engineering change rewritten on the gated estimator, each new flop in its
  neighbour's gated group, and built on the gated base with 55 cells added
  (run r13);
- the metal-only stage rebuilt on the gated base with every clock wire held and
  antennas cured by metal bridges alone: no component, pin, special net or clock
  net changed (run r13);
- the locked testbench passes on the gated RTL and netlists, both mutant draws
  meet the bars on the base and changed RTL, coverage is 100%, and the gate phase
  testbench catches a gate on the wrong clock phase (verification notes);
- the interface specification's APB reset rule now says what the RTL does: an
  access whose setup phase falls in a reset is served once the reset ends, and
  only one open when the reset began ends with `apb_pslverr`; a bench of its own
  (`make apb-reset`, and its failing self-test) runs in CI and among the base's
  own scripts;
- the equivalence tool's name stands only in `tools/`;
- the design review's cases P1 to P4, each with the run or test that covers it.

Open, and weaknesses found:

- Global routing ends 739 tracks over the capacity that the flow's layer
  adjustments leave (73 in release 1.1), every such edge with free tracks; its
  tightest area is where the APB region meets the north coefficient macro.
  Detailed routing closes with no violation.
- The pins moved within their windows (49 to 92 um by group) with the new
  placement; sides, order and layers are unchanged, and the chip top must take
  the new `scripts/pin_order.csv`.
- The pairs' write data (256 flops, 1.35 mW) stays on free-running `clk`, since
  its exact enable is a decode in the input stage.
- Sizing recovery (review case P4) was not applied, since the gates meet the
  budget.
- The windowed power figures of the SRAMs do not add up to the whole run's
  (run r12); the phase figures carry no target.
- The metal-only stage's route moves 110 neighbouring signal nets (no clock net).
- Six mutant survivors are argued unobservable in the verification notes, not
  proved: the products' load enable held at 1 (default draw), and of the
  `--seed 7` draw a lane's `coef_valid` reset, its tail bins, its
  `product_valid` held at 1, a coefficient copy's idle row counter and an
  unreset synchronizer stage. The equivalence check does not prove them,
  because each is hidden by an input rule over several cycles.
- `COUNT.ACCEPTED` wrapping in the metal-only revision is not simulated (it needs
  65,536 complete segments); the model tests cover it.
- The SRAM clock lead at the fast corner is 0.428 ns, against about 0.5 ns in the
  plan.
- About 8,500 datapath flops have no reset; the specification says so, against
  the plan's first wording that every flop resets.
- The Metal5 straps did not lower the drop at the assumed 300 um TopMetal2 pitch;
  they lower it by about a fifth at 600 um (release 1.0).
- The views' SPEF corner factors are estimated from the kit's rules. The timing
  models were read back at a small top, with the weaknesses listed in the
  integration notes, but not used at a chip level.
- The sign-off command's `rtl` check leaves part of the compare points of each
  revision to random simulation (its note); the project's own equivalence check
  proves each routed netlist equal to its RTL, with `scan_en` held at 0 and the
  scan outputs left out.
- The change's edit generator names the rounding's placement and the registers
  beside the new flops in its own script and in `flow/clock_room.txt`, and the
  metal-only stage names the spares' clusters and the registers it rewires.
- Metal density rules were not checked (the sign-off command's DRC notes
  "density was not checked"), and the layout has no metal fill beyond the fill
  cells; the chip's fill and density check must cover the block.

## RTL freeze

The RTL was frozen at commit 517fe51, with the outline written as fixed figures
in `flow/config.mk`; the floorplan step stops if the netlist needs more of the
frozen core than `MAX_START_UTILIZATION` (64%). Later RTL changes need a reason
from a report, a review or a failing test. Release 1.2 changes the RTL once more,
for the power table of run r12 and the specification's budget of 90 mW: the
clock gates of commits e818adb to 82fe501, with the cycle behaviour at every
port unchanged. Synthesis now gives 111,986 cells and 3.633 mm2 (123,711 cells
before). The engineering change is kept as patches in `eco/`, applied to a
copy, so that the base's RTL, testbench and model stay as they are.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, coefficient and test-case generators |
| `tests/cases/` | generated test inputs and expected outputs |
| `doc/` | specification (`plan.rst`), interface, review table, verification and integration notes |
| `constraints/` | SDC for the flow and for each sign-off mode |
| `flow/` | floorplan, grid, scan, clock and placement scripts and flow settings |
| `eco/` | the engineering change as patches, with its make include |
| `metal/` | the metal-only revision's RTL, testbench, model and design changes as patches, with its make include |
| `tools/` | synthesis, place-and-route, simulation and equivalence tool layer |
| `scripts/` | own checks, the engineering-change stage and count, and the view writers |
| `signoff/` | sign-off configurations of the three revisions and the locked limits |
| `runs/` | run table, run records and `signoff.csv` |

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it needs).
It runs the model tests; the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks; the APB reset testbench and its failing
self-test; the flow through placement, the early
sign-off run on the placed layout and the floorplan check; the clock tree,
routing and GDS; the four-state reset simulation, the scan shift simulation
through every chain and the equivalence check of the routed netlist against
the RTL; and the sign-off command's `routing`, `slack` and `electrical` checks
on the routed layout. A clean clone of commit 3700152 passed it in about 16 minutes
(`.ci/run`, 950 s).

`make signoff` is the complete sign-off, outside CI. From a clean checkout it
builds the base from synthesis to GDS, the engineering change (`make eco-db`) and
the metal-only change (`make metal-db`) on the base's routed database, and the
hand-off views of the three revisions with their timing models read back at a
small top (`make views views-readback`, see the integration notes); then it runs
two chains side by side, with the cores shared between them: the sign-off
command on the three revisions one after another (`SIGNOFF_CORES` jobs, 8 by
default), and beside it the project's own scripts of each revision; it fails if
any of them fails. The command never runs on two revisions at once: two runs
together were stopped by the kernel's out-of-memory killer (each run's own
process holds up to 13 GB, and the DRC deck's sessions about as much again).
A complete run of the three takes 3 hours 18 minutes to 3 hours 20 minutes on
fifteen cores (run r11, release 1.1: 13 minutes to build, then 61 to 62 minutes of
the sign-off command a revision; run r14, release 1.2: 10 minutes to build, then 60
to 65 minutes a revision), most of it in the kit's extra DRC rules, whose time
varied from 2 to 4 hours for two revisions in release 1.0; allow 3 to 4.5 hours.
The own scripts are, for the base, the
floorplan and utilization check, the insertion report, the spare check of every
stage and its failing self-test, the four-state reset simulation, the APB reset
testbench and its failing self-test, the scan shift simulation through every
chain, the equivalence check and the proofs of four surviving mutants; for the engineering change, its cell count and the count's
self-test, the insertion report, the reset, scan and equivalence checks of the
changed layout against the changed RTL, and the routed timing of both
revisions; for the metal-only change, the comparison of its layers and wires
with the base and the comparison's self-test, the insertion report at both
corners, the reset, scan and equivalence checks, and the routed timing of both
revisions. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make
signoff-base`, `make signoff-eco` and `make signoff-metal` run the command and
the scripts of one revision on what is built. `make power-table` writes the power
of the workload by class, clock level, unit and register group, over the whole
run and over the table load and traffic alone (about 5 minutes on a routed base),
and `make gate-picture` draws the registers behind the clock gates.

Required tools: the `signoff` command, the IHP SG13G2 PDK, OpenROAD-flow-scripts
and OpenROAD, KLayout, Yosys, Verilator and Python 3 with pytest. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
that each runs are listed in `tools/README.rst`. The design is one flat level, so
there is no hierarchy to time flat.
