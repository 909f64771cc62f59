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
database with 55 cells added and none moved. The metal-only revision
`balcarce_cf_metal` holds `COUNT.DROPPED` at 0xFFFF, sets
`STATUS.SIDEBAND_ERROR` while the count is full and reads version 0x02 in `ID`,
made on the base's routed database from 30 spare cells and two tie cells, with
every cell of the base in place.

Release 1.3 is the 140 MHz speed grade of the same block (clock period 7.1429 ns,
for a beamformer at a 35 MHz IQ rate). Release 1.2 recovered power with 66 clock
gates, so that the bench workload takes 77.8 mW at 128 MHz against the
specification's budget of 90 mW; at 140 MHz the base takes 80.7 mW.

![routed base of release 1.3 at 7.1429 ns, run r16](runs/images/r16_routed.png)

## Status

**Release 1.3 is not declared.** Of its three revisions only the base is signed
off at 7.1429 ns. **Release 1.2 stays the signed-off part at 128 MHz**: it is
declared on run r14 and builds from commit e778fda. The figures below come from
runs r15 and r16, at commit be1aeee for the base's layout; later commits change
documents and the change's edit generator and stage only.

- `balcarce_cf`: **SIGNOFF PASS at 7.1429 ns** with `--record` (run r16, 29
  checks, DRC with the kit's extra rules and LVS included), setup +0.032 ns,
  hold +0.071 ns, 80.71 mW on the workload against the budget of 90 mW. All of
  the base's own scripts pass. A clean clone of be1aeee passed `.ci/run` in 22
  minutes and rebuilt the routed DEF byte for byte.
- `balcarce_cf_eco`: **not signed off.** Rebuilt on the new base by its stage
  (80 cells added, none moved or removed; 11 base cells left without loads stay
  in place). `frozen`, slack, electrical, routing, antenna, structure and power
  pass in the sign-off command's checks at 7.1429 ns, and both mutant draws on
  the changed RTL meet the bars, but the changed layout is wrong: the next state
  of `u_apb.ctrl_vel_round` differs from the changed RTL's (`equiv`, `gatesim`
  and the project's own equivalence check fail), so `CTRL.VEL_ROUND` is not set
  as specified. The edit generator matches each signal that the change needs
  with base nets that agree with it on 4,096 random patterns. On the new base the
  CTRL write enable agreed that way with another register's write enable, since
  the held address registers take random values, and the stage took that net.
  Requiring the same registers and ports in the logic did not separate the two,
  and requiring the same gates left a new path 0.377 ns short of the stage's
  0.6 ns margin. No complete sign-off run of the change was made.
- `balcarce_cf_metal`: rebuilt on the new base by its stage; its own scripts pass
  (the comparison of its layers and wires with the base and its self-test,
  insertion at both corners, reset, scan, equivalence, timing of both). The
  sign-off command's checks other than `drc` and `record` were run at 7.1429 ns
  in two partial runs and all passed: `frozen` 6 of 6, `equiv`, `rtl`, `lvs`,
  `gatesim` 24 of 24, mutants, slack (+0.032 ns, hold +0.071 ns), electrical,
  routing, power (80.72 mW) and goals among them (run r16). Its complete run,
  with DRC, was not made.
- Not done: one `make signoff` from a clean checkout of the three revisions, the
  `--release` runs, and the views of the changed revision. The views of the base
  and the metal-only revision were built and read back at the new period.

`runs/signoff.csv` holds the base's figures at 7.1429 ns (run r16); the change's
and the metal-only change's rows are still those of release 1.2 at 7.8125 ns.
The pending list (`tb/pending`) names the failing items of the change.

Release 1.1 (run r11) builds from commit 087c3ee, and release 1.0 from 5cc69c8.

## Targets and results

The base's figures are from run r16, the sign-off command's complete run with
`--record` on the layout of commit be1aeee, and the flow's reports of the same
build. Release 1.2's figures (run r14) stand beside them.

| target | specification | `balcarce_cf`, release 1.3 (r16) | release 1.2 (r14) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS, and `--release` | PASS, 29 checks; `--release` not run | PASS, 29 checks; `--release` PASS |
| core clock, setup at slow corner | 7.1429 ns (release 1.2: 7.8125 ns), 250 ps uncertainty, 5% OCV | WNS +0.032 ns, TNS 0 | +0.116 ns at 7.8125 ns |
| hold at fast corner | 50 ps uncertainty | +0.071 ns (+0.244 ns slow) | +0.055 ns |
| scan shift mode | 25 MHz | setup +3.490 ns, hold +0.071 ns | +1.662 ns, +0.055 ns |
| crossings and asynchronous inputs | one core period | bounded by 7.1 ns, `constrained` passed | 7.8 ns |
| power, typical corner, bench workload | at most 90 mW | 80.71 mW | 77.78 mW |
| insertion delay | at most 3.0 ns at every flop and macro pin | flops 2.248 to 2.773 ns, SRAMs 1.119 to 1.270 ns | 2.347 to 2.689 ns, 1.377 to 1.539 ns |
| SRAM clock lead | derived from the cap (plan, Speed grade) | 1.211 ns slow, 0.520 ns fast | 0.999 ns, 0.428 ns |
| SRAM read paths | met | +0.855 to +1.115 ns in the flow's timer | -0.444 to +0.429 ns at 7.1429 ns (run r15) |
| port registers | within 500 ps of the mean | 0.291 ns | 0.088 ns |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1), bench | same |
| throughput | 16 lane cycles per pixel | 16.0, bench `workload` | 16.0 |
| outline | 2,840 to 2,841 by 2,199.5 to 2,200.5 um | 2,840.64 x 2,199.96 um, 6.249 mm2 | same |
| pins | release 1.2's places (the chip top is built to them) | all 222 signal pins on the pin list (`make pin-check`) | - |
| cells | ceiling 210,000 | 112,322 synthesized, 132,961 placed, 66.7% | 111,972, 132,458, 66.5% |
| routing | Metal1 to TopMetal1, no violation | 0 violations; global routing 523 tracks over the adjusted capacity | 739 |
| static IR drop | at most 3% per rail | 0.070% | 0.077% |
| testbench on RTL and netlists | all runs pass | 11 of 11 and the gate phase bench; gate simulation 22 of 22 | same |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% |
| mutants | 85% all, 70% control | 93.3%, 95% (default); 90%, 85% (`--seed 7`) | 93.3%, 95%; 93.3%, 85% |
| equivalence, LVS, DRC, crossings | pass | pass, no DRC marker | pass |
| own scripts | pass | floorplan, insertion, spare check, pin compare and its self-test, reset, APB reset and its self-test, output FIFO check and its self-test, scan (16 chains), equivalence, four mutant proofs | pass |

## What is closed and what is open

Closed:

- the base at 140 MHz: SIGNOFF PASS with `--record` at 7.1429 ns and 80.71 mW,
  with every own script passing (run r16);
- the failing endpoints of release 1.2's layout at 7.1429 ns counted by class,
  with each macro's clock pin and lead at both corners and the plan's clock
  computed from the read paths (run r15, the plan's section Speed grade);
- the RTL changes that this table justifies, with the cycle behaviour at every
  port unchanged: the output FIFO's write, the registered `credit_ok` and
  `empty`, the port register's selection and the input register's fields; the
  lanes and the estimator needed none;
- the output FIFO check (`make output-full`, and its failing self-test);
- the SRAM capture registers in front of their read data pins at the smallest
  drive, the SRAMs led by 1.25 ns, the capture branches later by up to 0.36 ns,
  and the output port's tap later by 0.24 ns;
- the output port's registers in a region beside the east pins;
- the pins placed from the committed pin list, and `make pin-check` (with its
  failing self-test) in CI and the base's own scripts;
- two closure rounds on the routed database in the flow;
- the APB region's corner at the north coefficient macro: its two worst bins of
  overflow went from 313 tracks to 23;
- both mutant draws meet the bars on the base RTL (default 93.3% and 95%,
  `--seed 7` 90% and 85%), and the second draw on the changed RTL (90%, 85%);
- the design review's cases S1 and S2, each with its runs (r15, r16).

Open, and weaknesses found:

- The change revision is not signed off: `CTRL.VEL_ROUND` is not set as
  specified in the changed layout (`equiv`, `gatesim` and the own equivalence
  check fail), because the edit generator's matching by random patterns took
  another register's write enable for the CTRL write enable. The matching needs
  a proof of each substitute net, or patterns that exercise the held address
  registers.
- The metal-only revision has no complete sign-off run at 7.1429 ns; its DRC was
  not run on the new base.
- No `make signoff` from a clean checkout and no `--release` runs at 140 MHz;
  release 1.3 is not declared.
- The change's and the metal-only change's rows of `runs/signoff.csv` are still
  release 1.2's.
- Setup at sign-off is +0.032 ns, on a margin that the flow reaches only after
  the closure rounds; the router's timer reads the routed worst paths up to
  0.21 ns better than the sign-off command.
- Global routing ends 523 tracks over the adjusted capacity (73 in release 1.1),
  every such edge with free tracks. The APB corner is cured; the tightest area
  is now over the west end of the north-middle pair's macros, where the input
  register's outputs and the pairs' capture nets cross the field. Detailed
  routing closes with no violation.
- The table load and traffic windows of the power table were not rerun at the
  new period; the whole run's table by class and unit is in run r16.
- The trunk east of the spine was not changed: the SRAMs reach 1.12 to 1.27 ns by
  leading the register branches, since the read paths are limited by their wires.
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
  counter, an unreset synchronizer stage and, new in release 1.3, a FIFO block
  gate's test enable held at 1.
- No run starts a pair with only one credit left, so a weaker credit check goes
  unnoticed by every test.
- `COUNT.ACCEPTED` wrapping in the metal-only revision is not simulated; the
  model tests cover it.
- About 8,500 datapath flops have no reset; the specification says so.
- The views' SPEF corner factors are estimated from the kit's rules.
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
with the cycle behaviour at every port unchanged. Synthesis now gives 111,986 cells and 3.633 mm2 (123,711 cells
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
self-test; the output FIFO check and its failing self-test; the pin compare's
self-test; the flow through placement, the early
sign-off run on the placed layout and the floorplan check; the clock tree,
routing and GDS; the four-state reset simulation, the scan shift simulation
through every chain and the equivalence check of the routed netlist against
the RTL; the compare of the routed pins with `scripts/pin_order.csv`; and the
sign-off command's `routing`, `slack` and `electrical` checks on the routed
layout. A clean clone of commit be1aeee passed it in 22 minutes (`.ci/run`).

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
stage and its failing self-test, the pin compare and its failing self-test, the
four-state reset simulation, the APB reset testbench and its failing self-test,
the output FIFO check and its failing self-test, the scan shift simulation through every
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
