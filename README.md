# BALCARCE-CF adaptive clutter filter

`balcarce_cf` is the color-flow engine of a portable ultrasound ASIC. It takes
the receive beamformer's IQ stream (eight receive lines at 32 MHz, two complex
samples a cycle), holds one 512-pixel segment of an eight-firing ensemble in a
ping-pong corner-turn buffer, estimates each pixel's lag-one Doppler phase and
clutter-to-blood ratio, filters the ensemble with the 8x8 complex projection
matrix that these estimates select, and sends each pixel's 24-bit power to the
scan converter. It is one flat block in IHP SG13G2 at 140 MHz with four filter
lanes and fourteen 512x64 single-port SRAMs.

It comes in three revisions on one layout. The base revision `balcarce_cf` bins
velocities by truncation and carries 1,490 spare cells in 21 clusters for fixes
in metal. The engineering-change revision `balcarce_cf_eco` adds round-to-nearest
velocity bins with the enable bit `CTRL.VEL_ROUND`, built on the base's routed
database with 80 cells added and none moved or removed. The metal-only revision
`balcarce_cf_metal` holds `COUNT.DROPPED` at 0xFFFF, sets
`STATUS.SIDEBAND_ERROR` while the count is full and reads version 0x02 in `ID`,
made on the base's routed database from 30 spare cells and two tie cells, with
every cell of the base in place.

Release 1.3 is the 140 MHz speed grade of the same block (clock period 7.1429 ns,
for a beamformer at a 35 MHz IQ rate). Release 1.2 recovered power with 66 clock
gates, so that the bench workload takes 77.8 mW at 128 MHz against the
specification's budget of 90 mW; at 140 MHz the base takes 80.7 mW.

![routed base of release 1.3 at 7.1429 ns, runs r16 and r17](runs/images/r16_routed.png)

## Status

**Release 1.3 is not declared**, because the change's and the metal-only
change's `--release` runs and a `make signoff` from a clean checkout are still
to be made. **Release 1.2 stays the
declared part at 128 MHz**: it is declared on run r14 and builds from commit
e778fda. At 140 MHz all three revisions are signed off in run r17. The figures
below come from it, the base at commit 7f3eacc, the change at 1ef3fb8 and the
metal-only change at 8926372. Later commits change documents only.

- `balcarce_cf`: **SIGNOFF PASS at 7.1429 ns** with `--record` (29 checks, DRC
  with the kit's extra rules and LVS included), setup +0.032 ns, hold
  +0.071 ns, 80.71 mW on the workload against the budget of 90 mW. Its
  `--release` run passed too (30 checks, `record` among them). All of the
  base's own scripts pass.
- `balcarce_cf_eco`: **SIGNOFF PASS at 7.1429 ns** with `--record` (30 checks),
  setup +0.031 ns, hold +0.072 ns, 80.75 mW. 80 cells added, none moved or
  removed, every reused base net proved equal to the changed signal. `CTRL`
  reads back `VEL_ROUND`, and `equiv` and all 24 gate runs pass. All of its own
  scripts pass.
- `balcarce_cf_metal`: **SIGNOFF PASS at 7.1429 ns** with `--record` (30
  checks), setup +0.032 ns, hold +0.071 ns, 80.72 mW. All of its own scripts
  pass.
- A clean clone of commit 8926372 passed `.ci/run` in 27 minutes and rebuilt the
  base's routed DEF byte for byte.

`runs/signoff.csv` holds the three revisions' figures at 7.1429 ns (run r17).
The pending list is empty.

Release 1.1 (run r11) builds from commit 087c3ee, and release 1.0 from 5cc69c8.

## Targets and results

The figures are from run r17: the sign-off command's complete runs with
`--record` on the three revisions (the base at commit 7f3eacc, the change at 1ef3fb8 and
the metal-only change at 8926372), the own scripts of each, and the flow's
reports of the same build. The base's layout is that of run r16, rebuilt from the
committed files. Release 1.2's figures (run r14) stand beside them.

| target | specification | release 1.3 (r17) | release 1.2 (r14) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS, and `--release` | PASS on all three (29, 30 and 30 checks); `--release` PASS on the base, not run on the others | PASS on all three; `--release` PASS |
| core clock, setup at slow corner | 7.1429 ns (release 1.2: 7.8125 ns), 250 ps uncertainty, 5% OCV | WNS +0.032, +0.031 and +0.032 ns (base, change, metal-only), TNS 0 | +0.116 ns at 7.8125 ns |
| hold at fast corner | 50 ps uncertainty | +0.071, +0.072 and +0.071 ns (+0.244 ns slow, base) | +0.055 ns |
| scan shift mode | 25 MHz | setup +3.490 ns, hold +0.071 ns (base) | +1.662 ns, +0.055 ns |
| crossings and asynchronous inputs | one core period | bounded by 7.1 ns, `constrained` passed | 7.8 ns |
| power, typical corner, bench workload | at most 90 mW | 80.71, 80.75 and 80.72 mW | 77.78 mW |
| insertion delay | at most 3.0 ns at every flop and macro pin, slow corner | flops 2.389 to 2.931 ns, SRAMs 1.206 to 1.438 ns, on maximum RC; the change and the metal-only change within 2 ps | 2.347 to 2.689 ns, 1.377 to 1.539 ns on nominal RC |
| SRAM clock lead | derived from the cap (plan, Speed grade) | 1.251 ns slow (maximum RC), 0.535 ns fast (minimum RC) | 0.999 ns, 0.428 ns on nominal RC |
| SRAM read paths | met | +0.855 to +1.115 ns in the flow's timer (r16) | -0.444 to +0.429 ns at 7.1429 ns (run r15) |
| port registers | within 500 ps of the mean | 0.291 ns | 0.088 ns |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1), bench | same |
| throughput | 16 lane cycles per pixel | 16.0, bench `workload` | 16.0 |
| outline | 2,840 to 2,841 by 2,199.5 to 2,200.5 um | 2,840.64 x 2,199.96 um, 6.249 mm2 | same |
| pins | release 1.2's places (the chip top is built to them) | all 222 signal pins on the pin list (`make pin-check`) | - |
| cells | ceiling 210,000 | 112,322 synthesized, 132,961 placed, 66.7% | 111,972, 132,458, 66.5% |
| change size | at most 300 cells added or moved | 80 added, none moved or removed | 55 |
| routing | Metal1 to TopMetal1, no violation | 0 violations; global routing 523 tracks over the adjusted capacity | 739 |
| static IR drop | at most 3% per rail | 0.070% | 0.077% |
| testbench on RTL and netlists | all runs pass | 11 of 11 and the gate phase bench; gate simulation 22 of 22 (base), 24 of 24 (change and metal-only change) | same |
| coverage | 90% lines and branches | 100% (766 lines), 100% (280 branches) | 100%, 100% |
| mutants | 85% all, 70% control | 93.3%, 95% (default); 90%, 85% (`--seed 7`, r16) | 93.3%, 95%; 93.3%, 85% |
| equivalence, LVS, DRC, crossings | pass | pass on all three, no DRC marker | pass |
| own scripts | pass | all pass on all three revisions (listed under Building and testing) | pass |

## What is closed and what is open

Closed:

- the three revisions at 140 MHz: SIGNOFF PASS with `--record` on each, with
  every own script passing (run r17);
- the design's assertions rest from the first shift cycle to each unit's reset,
  so shift may begin with data in flight; the shift re-entry bench (`make
  scan-reentry`, seven entries) failed on every entry before and passes on the
  RTL of all three revisions;
- the change's edit generator takes a base net for a changed signal only where
  an SMT solver proves the two equal, with a self-test that offers an agreeing
  strobe of another address (`make eco-edits-selftest`); the change's layout
  now sets `CTRL.VEL_ROUND` and is equivalent to the changed RTL;
- insertion is measured on the slow corner's maximum RC and the fast corner's
  minimum RC, in CI and the own scripts of every revision; no pin is over the
  cap;
- the pending list is empty;
- the specification and plan gaps: when `scan_en` may rise, every read without
  wait states, the lags of `COUNT`, `SIDEBAND_ERROR`, `IDLE` and `CONFIGURED`,
  `iq_ready`'s timing, the clocks' ranges and ratios, a stopped `pclk`, when a
  segment's first word counts, the coefficient table after an interrupted
  `COEF_WRITE`, the CORDIC shifts, and the figures of earlier releases;
- from runs r15 and r16: the failing endpoints of release 1.2's layout at
  7.1429 ns by class, the RTL changes that they justify with the cycle behaviour
  at every port unchanged, the output FIFO check, the capture registers at
  their read pins, the SRAMs' lead, the output port's region and tap, the pins
  from the committed pin list (`make pin-check`), the closure rounds on the
  routed database, and the APB region's corner.

Open, and weaknesses found:

- No `--release` run of the change or the metal-only change, and no `make
  signoff` from a clean checkout at 140 MHz, so release 1.3 is not declared. Release 1.2 stays the signed-off part at
  128 MHz.
- The latest flop arrives at 2.931 ns at the slow corner on maximum RC, 69 ps
  under the 3.0 ns cap.
- Setup at sign-off is +0.032 ns, on a margin that the flow reaches only after
  the closure rounds; the router's timer reads the routed worst paths up to
  0.21 ns better than the sign-off command.
- Global routing ends 523 tracks over the adjusted capacity (73 in release 1.1),
  every such edge with free tracks. The tightest area is over the west end of
  the north-middle pair's macros, where the input register's outputs and the
  pairs' capture nets cross the field. Detailed routing closes with no
  violation.
- The table load and traffic windows of the power table were not rerun at the
  new period; the whole run's table by class and unit is in run r16.
- The trunk east of the spine was not changed: the SRAMs reach their lead by
  leading the register branches, since the read paths are limited by their
  wires.
- The shift re-entry bench's verdict line can read as passed in a run that the
  design's assertions failed; the target fails on the simulator's exit status
  and prints the assertions that fired.
- The pairs' write data (256 flops, 1.35 mW in release 1.2) stays on
  free-running `clk`.
- Sizing recovery (review case P4) was not applied.
- The windowed power figures of the SRAMs do not add up to the whole run's
  (run r12); the phase figures carry no target.
- The metal-only stage's route moves neighbouring signal nets (110 in release
  1.2, no clock net).
- Mutant survivors argued, not proved: the products' load enable held at 1
  (default draw), and of the `--seed 7` draw a lane's `coef_valid` reset, its
  tail bins, its `product_valid` held at 1, a coefficient copy's idle row
  counter, an unreset synchronizer stage and a FIFO block gate's test enable
  held at 1.
- No run starts a pair with only one credit left, so a weaker credit check goes
  unnoticed by every test.
- `COUNT.ACCEPTED` wrapping in the metal-only revision is not simulated; the
  model tests cover it.
- About 8,500 datapath flops have no reset; the specification says so.
- The views' SPEF corner factors, which the insertion check now uses too, are
  estimated from the kit's rules.
- Metal density rules were not checked (the sign-off command's DRC notes
  "density was not checked"), and the layout has no metal fill beyond the fill
  cells.

## RTL freeze

The RTL was frozen at commit 517fe51, with the outline written as fixed figures
in `flow/config.mk`; the floorplan step stops if the netlist needs more of the
frozen core than `MAX_START_UTILIZATION` (64%). Later RTL changes need a reason
from a report, a review or a failing test. Release 1.2 changes the RTL once more,
for the power table of run r12 and the specification's budget of 90 mW: the
clock gates of commits e818adb to 82fe501, with the cycle behaviour at every
port unchanged. Release 1.3 changes it for the table of failing endpoints of
release 1.2's layout at 7.1429 ns (run r15, the plan's section Speed grade):
commit bd88844 (the output FIFO's write, the registered `credit_ok` and `empty`,
and the input register's fields, for 339 endpoints behind `pwr_ready` and 4
behind `iq_valid`) and commit d925dbf (the port register's selection, for the
trial layout whose `pwr_ready` paths into it failed at sign-off, run r16), again
with the cycle behaviour at every port unchanged. Synthesis gives 112,322
standard cells, 3.636 mm2 with the SRAMs. The flag that rests the assertions after shift
(commit c5f4cc9) is seen by simulation only and leaves the netlist byte for
byte. The engineering change is kept as patches in `eco/`, applied to a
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
self-test; the output FIFO check and its failing self-test; the shift re-entry
bench; the pin compare's self-test; the change's edit generator's self-test; the
flow through placement, the early
sign-off run on the placed layout and the floorplan check; the clock tree,
routing and GDS; insertion at the slow corner on maximum RC and at the fast
corner on minimum RC; the four-state reset simulation, the scan shift simulation
through every chain and the equivalence check of the routed netlist against
the RTL; the compare of the routed pins with `scripts/pin_order.csv`; and the
sign-off command's `routing`, `slack` and `electrical` checks on the routed
layout. A clean clone of commit 8926372 passed it in 27 minutes (`.ci/run`).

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
floorplan and utilization check, the insertion reports at both corners, the
spare check of every stage and its failing self-test, the pin compare and its
failing self-test, the four-state reset simulation, the APB reset testbench and
its failing self-test, the output FIFO check and its failing self-test, the
shift re-entry bench, the scan shift simulation through every chain, the
equivalence check and the proofs of four surviving mutants; for the engineering
change, its cell count and the count's self-test, the edit generator's
self-test, the insertion reports at both corners, the reset and shift re-entry
benches of the changed RTL, the scan and equivalence checks of the changed
layout against the changed RTL, and the routed timing of both revisions; for the
metal-only change, the comparison of its layers and wires with the base and the
comparison's self-test, the insertion reports at both corners, the reset and
shift re-entry benches, the scan and equivalence checks, and the routed timing
of both revisions. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make
signoff-base`, `make signoff-eco` and `make signoff-metal` run the command and
the scripts of one revision on what is built. `make power-table` writes the power
of the workload by class, clock level, unit and register group, over the whole
run and over the table load and traffic alone (about 5 minutes on a routed base),
and `make gate-picture` draws the registers behind the clock gates.

Required tools: the `signoff` command, the IHP SG13G2 PDK, OpenROAD-flow-scripts
and OpenROAD, KLayout, Yosys, Verilator, the Z3 SMT solver and Python 3 with
pytest. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
that each runs are listed in `tools/README.rst`. The design is one flat level, so
there is no hierarchy to time flat.
