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
database with 49 cells added and none moved. The metal-only revision
`balcarce_cf_metal` holds `COUNT.DROPPED` at 0xFFFF, sets
`STATUS.SIDEBAND_ERROR` while the count is full and reads version 0x02 in `ID`,
made on the base's routed database from 30 spare cells and two tie cells, with
every cell of the base in place.

![routed base layout with the spare clusters marked, run r08](runs/images/r08_spares.png)

## Status

Release 1.1 is declared on run r11: one `make signoff SIGNOFF_ARGS=--record`
from a clean clone of commit 009b2e7, with an empty build folder, built the
three revisions and gave **SIGNOFF PASS** on each, with every one of the
project's own scripts passing, in 3 hours 18 minutes on fifteen cores
(run record r11). `runs/signoff.csv` holds what that run recorded for
the three.

- `balcarce_cf`: **SIGNOFF PASS** (29 checks, DRC with the kit's extra rules
  and LVS included), with the frozen outline's goals, the floorplan and
  utilization checks on, and the spare check of every stage. Every figure
  equals run r09's, and the routed DEF equals, byte for byte, that of a
  build of commit 18bc270 on the same machine.
- `balcarce_cf_eco`: **SIGNOFF PASS** (30 checks, `frozen` on ports,
  clock tree, placement, pins, pin order and outline), 49 cells added and none
  moved, removed or resized (limit 300).
- `balcarce_cf_metal`: **SIGNOFF PASS** (30 checks, `frozen` on base
  layers (every cell, fill included), clock tree, ports, pins, pin order and
  outline, and the goal of no cell added), made on the base's routed database
  from 30 spare cells and two tie cells.

`signoff run --release` then passed on each of the three in the same build,
with `record` within 2% of `runs/signoff.csv` and nothing open (SIGNOFF PASS,
30, 31 and 31 checks, 20 to 24 minutes each, run r11).

Release 1.0 (both earlier revisions, runs r05 to r07) stays buildable from its
commit, 5cc69c8.

## Targets and results

The figures of the three revisions are from run r11, the sign-off command's
complete runs with `--record` inside one `make signoff` from a clean clone of
commit 009b2e7 (layouts equal to those of commits b872be3 to 18bc270, runs r09
and r10); the flow's own timing and the own scripts are from the same build.

| target | specification | `balcarce_cf` (r11) | `balcarce_cf_eco` (r11) | `balcarce_cf_metal` (r11) |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| core clock, setup at slow corner | 7.8125 ns, 250 ps uncertainty, 5% OCV | WNS +0.068 ns, TNS 0 | +0.068 ns | +0.067 ns |
| hold at fast corner | 50 ps uncertainty | +0.059 ns (+0.245 ns slow) | +0.059 ns | +0.059 ns |
| scan shift mode | 25 MHz | setup +2.922 ns, hold +0.059 ns | passed (`slack`) | passed (`slack`) |
| insertion delay | at most 3.0 ns at every flop and macro pin | flops 2.219 to 2.448 ns, SRAMs 1.225 to 1.337 ns | passed (`eco-db`), no clock buffer added | equal to the base's at both corners (`metal-insertion`) |
| SRAM clock lead | about 1.0 ns slow, 0.5 ns fast | 1.014 ns slow, 0.435 ns fast | unchanged | 1.014 ns slow, 0.435 ns fast |
| port registers | within 500 ps of the mean | 0.072 ns | passed (`clocks`) | passed (`clocks`) |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1), bench | same | same |
| throughput | 16 lane cycles per pixel | 16.0, bench `workload` | 16.0 | 16.0 |
| outline | 2,840 to 2,841 by 2,199.5 to 2,200.5 um, 6.24 to 6.25 mm2 | 2,840.64 x 2,199.96 um, 6.249 mm2, 1.291 to 1 | same, frozen | same, frozen |
| cells | about 124,000 (plan, synthesized), ceiling 210,000 | 123,711 synthesized, 143,055 placed (1,490 spares), 67.5% | 123,716 synthesized (changed RTL), base plus 49 | the base's 143,055, none added |
| change | eco: at most 300 cells added or moved; metal: none added | - | 49 added, 0 moved, removed or resized | 0 added, moved, removed or resized; 30 spares and 2 tie cells rewired |
| routing | Metal1 to TopMetal1, no violation | 0 violations | 0 violations | 100 nets rewired (90 touched, 10 moved beside them, no clock net), 0 violations |
| static IR drop | at most 3% per rail | 0.075% (TopMetal2 every 300 um) | passed | 0.075%, as the base |
| power | none stated | 100.05 mW, typical corner, workload | 100.09 mW | 100.05 mW |
| testbench on RTL and netlists | all runs pass | 11 of 11; gate simulation 22 of 22 | 12 of 12; gate simulation 24 of 24 | 12 of 12; gate simulation 24 of 24 |
| coverage | 90% lines and branches | 100%, 100% | passed | passed |
| mutants (default draw) | 85% all, 70% control | 90% all, 100% control | passed | passed |
| equivalence, LVS, crossings | pass | pass | pass; the equivalence check proves the changed layout equal to the changed RTL | pass; the equivalence check proves the changed layout equal to the changed RTL |
| DRC | kit deck with its extra rules, no waiver | no marker | no marker | no marker |
| own scripts | pass | floorplan, spare check (every stage, and its failing self-test), insertion, reset, scan (16 chains, 11,980 flops), equivalence, four mutant proofs | cell count (and its failing self-test), insertion, reset, scan (11,989 flops), equivalence, timing of both | layer and wire comparison (and its failing self-test), insertion at both corners, reset, scan, equivalence, timing of both |

## What is closed and what is open

Closed:

- spare cells in the base, planned from the data flow in the plan's section
  Spare cells: 21 clusters (the input stage and its counters, each ensemble pair
  channel, the corner turn, the estimator and each lane twice, each coefficient
  copy, the output stage and the APB block with flops on both clocks), 1,490
  cells, kept by dont_touch (gates and ties) and by a name check after every
  stage (flops), the flops on scan chains and ordinary clock leaves of their own
  clock (run r08);
- the `ID` version field from eight kept tie cells, the one RTL change of the
  base for the spare plan;
- the base signed off again with the spares, outline frozen and floorplan and
  utilization checks on (runs r09 and r11), and the engineering change rebuilt
  on it with 49 cells added and signed off (run r11);
- the metal-only revision, signed off (run r11): its rules in the interface specification (section
  Metal-only revision), the model and the tests as patches in `metal/`, the
  scripted stage on the base's routed database with the list of spares used and
  nets rewired, the comparison of every layer with the base and its failing
  self-test, the equivalence check of the changed layout against the changed RTL, and
  the insertion report at both corners (runs r10 and r11);
- both mutant draws on the base and changed RTL meet the bars (27 of 30 overall
  in each; 20 of 20 and 16 of 20 in control), with four survivors of the second
  draw now caught by a run and one more proved by the equivalence check;
- the hand-off views of the three revisions by make, with each Liberty model
  read back at a small top at both corners beside the block's own timing
  (`make views-readback`, integration notes);
- the plan's size: it gives the 123,711 cells that synthesis makes of the RTL at
  four lanes, and each unit's synthesized figure beside the first estimate,
  whose total of about 105,000 was 15% low, mostly in the lanes;
- the design review's cases M1 to M5, each with the test or run that covers it;
- release 1.1: one `make signoff` from a clean clone gave SIGNOFF PASS on the
  three revisions with `--record` and every own script passing (run r11), and
  `runs/signoff.csv` holds the three, and `signoff run --release` passed on
  each (run r11); the sign-off command now runs on one
  revision at a time, with the own scripts beside it, since two runs side by
  side ran out of memory;
- the base's setup loss with the spares is traced (run r09, `make
  path-trace`): the APB block was placed 640 um further south, beside the
  `pwr_ready` port, and the output stage 230 um away from it.

Open, and weaknesses found:

- Setup at the slow corner fell from +0.141 ns (r05) to +0.068 ns with the
  spares; the cause is traced to the APB block's placement (above), which no
  fence holds. It was not mended, since the layout was signed off with it.
- The metal-only stage routes by an incremental route of the whole database,
  which moved 10 neighbouring nets (nine spare tie nets and one repair buffer
  net, no clock net). Routing with every other net held did not converge (13 to
  17 violations after four rounds) and is kept only as an option.
- Seven mutant survivors are argued unobservable in the verification notes, not
  proved: the reset value of a lane's `product_valid` in the default draw, and
  six of the `--seed 7` draw (a lane's tail bins, its `coef_valid` reset and
  `product_valid` enable, a coefficient copy's idle row counter, the output FIFO
  written during reset, and an unreset synchronizer stage). The equivalence check does not
  prove them, because each is hidden by an input rule over several cycles.
- The interface specification says that an APB access whose setup phase the APB
  side did not see ends with `apb_pslverr`, also one that began while the APB
  side was in reset; the RTL serves an access that opens during an APB reset
  normally once the reset ends (its `interrupted` flag is set only for an access
  open when the reset began). BALCARCE-CF architecture (section Clocks, resets and
  crossings) asks for `apb_pslverr` only on an
  access that a reset interrupts, so the specification's second case is the
  likely error, but neither was changed and no test covers the case.
- `COUNT.ACCEPTED` wrapping in the metal-only revision is not simulated (it needs
  65,536 complete segments); the model tests cover it.
- The SRAM clock lead at the fast corner is 0.435 ns (release 1.1), against about
  0.5 ns in the plan; hold at the fast corner passes with +0.059 ns.
- About 8,500 datapath flops have no reset; the specification says so, against
  the plan's first wording that every flop resets.
- The Metal5 straps did not lower the drop at the assumed 300 um TopMetal2 pitch;
  they lower it by about a fifth at 600 um (release 1.0).
- The views' SPEF corner factors are estimated from the kit's rules. The timing
  models were read back at a small top, with the weaknesses listed in the
  integration notes, but not used at a chip level.
- The sign-off command's `rtl` check leaves about 1,990 of 39,759 compare points
  of each revision to random simulation (its note); the project's own
  equivalence check proves each routed netlist equal to its RTL, with `scan_en`
  held at 0 and the scan outputs left out.
- The change's edit generator names the rounding's placement and the registers
  beside the new flops in its own script and in `flow/clock_room.txt`, and the
  metal-only stage names the spares' clusters and the registers it rewires.
- Metal density rules were not checked (the sign-off command's DRC notes
  "density was not checked"), and the layout has no metal fill beyond the fill
  cells; the chip's fill and density check must cover the block.

## RTL freeze

The RTL is frozen at commit 517fe51. Synthesis gives 124,184 cells and
3.738 mm2 (1.637 mm2 of standard cells and 2.101 mm2 of SRAMs). At 62%
starting utilization and 1.30 to 1 the outline is a core of 2,800.32 by
2,154.60 um inside a die of 2,840.64 by 2,199.96 um (6.249 mm2). The outline is
now written as fixed figures in `flow/config.mk`, and the floorplan step stops if
the netlist needs more of the frozen core than `MAX_START_UTILIZATION` (64%).
Later RTL changes need a reason from a report, a review or a failing test. The
engineering change is kept as patches in `eco/`, applied to a copy, so that the
base's RTL, testbench and model stay as they are.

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
`coverage` and `mutants` checks; the flow through placement, the early
sign-off run on the placed layout and the floorplan check; the clock tree,
routing and GDS; the four-state reset simulation, the scan shift simulation
through every chain and the equivalence check of the routed netlist against
the RTL; and the sign-off command's `routing`, `slack` and `electrical` checks
on the routed layout. Its run on commit 18bc270 passed in 20 minutes.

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
A complete run of the three took 3 hours 18 minutes on fifteen cores
(run r11: 13 minutes to build, then 61 to 62 minutes of the sign-off command a
revision, most of it in the kit's extra DRC rules); with the DRC deck's time
varying as it did in release 1.0 (2 to 4 hours for two revisions), expect 3 to
4.5 hours. The own scripts are, for the base, the
floorplan and utilization check, the insertion report, the spare check of every
stage and its failing self-test, the four-state reset simulation, the scan shift
simulation through every chain, the equivalence check and the proofs of four
surviving mutants; for the engineering change, its cell count and the count's
self-test, the insertion report, the reset, scan and equivalence checks of the
changed layout against the changed RTL, and the routed timing of both
revisions; for the metal-only change, the comparison of its layers and wires
with the base and the comparison's self-test, the insertion report at both
corners, the reset, scan and equivalence checks, and the routed timing of both
revisions. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make
signoff-base`, `make signoff-eco` and `make signoff-metal` run the command and
the scripts of one revision on what is built.

Required tools: the `signoff` command, the IHP SG13G2 PDK, OpenROAD-flow-scripts
and OpenROAD, KLayout, Yosys, Verilator and Python 3 with pytest. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
that each runs are listed in `tools/README.rst`. The design is one flat level, so
there is no hierarchy to time flat.
