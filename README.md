# BALCARCE-CF adaptive clutter filter

`balcarce_cf` is the color-flow engine of a portable ultrasound ASIC. It takes
the receive beamformer's IQ stream (eight receive lines at 32 MHz, two complex
samples a cycle), holds one 512-pixel segment of an eight-firing ensemble in a
ping-pong corner-turn buffer, estimates each pixel's lag-one Doppler phase and
clutter-to-blood ratio, filters the ensemble with the 8x8 complex projection
matrix that these estimates select, and sends each pixel's 24-bit power to the
scan converter. It is one flat block in IHP SG13G2 at 128 MHz with four filter
lanes and fourteen 512x64 single-port SRAMs.

It comes in two revisions on one layout. The base revision `balcarce_cf` bins
velocities by truncation and ships without the rounding change. The
engineering-change revision `balcarce_cf_eco` adds round-to-nearest velocity
bins with the enable bit `CTRL.VEL_ROUND`, built on the base's routed database
with 51 cells added and none moved.

![routed base layout, run r05](runs/images/r05_routed.png)

## Status

`make signoff` builds both revisions from a clean checkout and signs off each.
One uninterrupted `make signoff` in a clean clone of commit f808d0a (run r07)
gave SIGNOFF PASS for both revisions, with every own script passing and the
`record` check holding its figures to `runs/signoff.csv`. Its figures equal those
of runs r05 and r06, which the tables below cite.

- `balcarce_cf`: **SIGNOFF PASS** in run r05 (29 checks passed, DRC and LVS
  included), with the frozen outline's goals, and every one of the project's own
  scripts passed.
- `balcarce_cf_eco`: **SIGNOFF PASS** in run r06 (30 checks passed), built on
  r05's routed database with 51 cells added and none moved, removed or resized
  (the project's count; limit 300), `frozen` passing on ports, clock tree,
  placement, pins, pin order and outline, and every one of the change's own
  scripts passed.

**Release 1.0** is declared on these results. `signoff run --release`, which
applies the release bars (nothing may be open; at this size the kit's extra DRC
rules are left out, which the complete runs above did run), passed on both
revisions, and its `record` check held each run's figures within 2% of
`runs/signoff.csv`:

    SIGNOFF PASS balcarce_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS balcarce_cf_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs are recorded in run r07. Runs r05 and r06 had made
`make signoff` in two parts (the change's stage stopped in the first, and was
fixed and run again in the same clone); r07 repeated it in one piece. Later
commits than f808d0a change documents and add `make insertion-fast`, whose
default slow-corner report is unchanged.

## Targets and results

Base figures are from run r05 (`make signoff` in a clean clone of commit
c917ed1), the change's from run r06 (commit 56f85d0, change scripts of f1a7d16), unless a row names
another run. `runs/signoff.csv` holds the figures that the sign-off command
recorded for both.

| target | specification | `balcarce_cf` (r05) | `balcarce_cf_eco` (r06) |
|---|---|---|---|
| sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| core clock, setup at slow corner | 7.8125 ns, 250 ps uncertainty, 5% OCV | WNS +0.141 ns, TNS 0 | WNS +0.140 ns, TNS 0 |
| hold at slow and fast corners | 50 ps uncertainty | +0.198 ns slow, +0.060 ns fast | +0.198 ns slow, +0.060 ns fast |
| scan shift mode | 25 MHz | setup +3.666 ns, hold +0.060 ns | setup +3.664 ns, hold +0.060 ns |
| insertion delay | at most 3.0 ns at every flop and macro pin | flops 2.229 to 2.447 ns, SRAMs 1.220 to 1.391 ns | unchanged (no clock buffer added) |
| SRAM clock lead | about 1.0 ns slow, 0.5 ns fast | 0.973 ns slow, 0.416 ns fast | unchanged (0.416 ns fast) |
| port registers | within 500 ps of the mean | 0.089 ns | 0.089 ns |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1), bench | same |
| throughput | 16 lane cycles per pixel | 16.0, bench `workload` | 16.0 |
| outline | 2,840 to 2,841 by 2,199.5 to 2,200.5 um, 6.24 to 6.25 mm2 | 2,840.64 x 2,199.96 um, 6.249 mm2, 1.291 to 1 | same, frozen |
| cells | about 124,000 (plan, synthesized), ceiling 210,000 | 124,170 synthesized, 142,290 placed | 124,314 synthesized (changed RTL), 142,341 placed |
| engineering change | at most 300 cells added or moved | - | 51 added, 0 moved, removed or resized |
| routing layers | Metal1 to TopMetal1 | no signal above TopMetal1, 0 violations | 114 nets touched, 0 violations |
| power grid | Metal5 and TopMetal1 | Metal5 straps over cells and SRAMs, TopMetal1 straps | same, frozen |
| static IR drop | at most 3% per rail | 0.0665% VDD, 0.0657% VSS (TopMetal2 every 300 um); 0.0876%, 0.0953% at 600 um | 0.0665% VDD, 0.0657% VSS (300 um) |
| power | none stated | 100.0 mW, typical corner, workload | 100.0 mW |
| testbench on RTL and netlists | all runs pass | 11 of 11; gate simulation 22 of 22 | 12 of 12; gate simulation 24 of 24 |
| coverage | 90% lines and branches | 100% (742 lines), 100% (300 branches) | 100% (756 lines), 100% (302 branches) |
| mutants | 85% all, 70% control | 90% all, 100% control | 93% all, 100% control |
| equivalence, LVS, crossings | pass | pass | pass; eqcheck proves the changed layout equal to the changed RTL |
| DRC | kit deck, no waiver | 862 rules, no marker | 862 rules, no marker |
| own scripts | pass | floorplan, insertion, reset, scan (16 chains), equivalence, mutant proofs | cell count (and its failing self-test), insertion, reset, scan (16 chains), equivalence, timing of both |

## What is closed and what is open

Closed:

- the base revision's closure: the outline frozen as fixed figures in the flow
  settings, with a floorplan check and a fit check that were seen to fail on bad
  inputs (run r05); Metal5 straps over the standard cells, derived in the plan
  and judged at global route (run r04); room on the nine clock leaves that the
  change joins (run r05); SIGNOFF PASS with `--record` (run r05);
- `make signoff` as the requirements define it: both revisions built from a
  clean checkout, the command run on each, and the own scripts, failing if any
  fails;
- the engineering change: the rule, its tie case, the enable bit, its reset value
  and when a write takes effect, in the interface specification and the model;
  the patches in `eco/`; its tests on the changed RTL and on the changed layout;
  the scripted stage on the base's routed database, with the project's cell
  count and its failing self-test; eqcheck's proof of the changed layout against
  the changed RTL; SIGNOFF PASS with `--record` (run r06);
- the hand-off views of both revisions (GDS, LEF abstract, Liberty at the slow
  and fast corners, each written in a session of its own corner, Verilog, SPEF
  at both corners, SDC of both modes and the pin order), built by `make signoff`
  from the routed databases of r05 and r06, and the integration notes;
- the plan's size: it gives the 123,711 cells that synthesis makes of the RTL of
  628a54b at four lanes, and each unit's synthesized figure (`make synth-units`)
  beside the first estimate, whose total of about 105,000 was 15% low, mostly in
  the lanes;
- the surviving mutants: bit 5 of the angle sum (base and changed RTL) and the
  lane's two `load_head` mutants are proved equivalent by eqcheck
  (`make mutant-proofs`);
- the second mutant draw (`--seed 7`): four survivors that changed an output now
  fail a run (a vectoring bit, the interrupted-transfer rule, and two faults of
  the counter crossing), and both draws pass both bars on both RTLs (27 of 30
  overall in each, 20 of 20 in control in the default draw and 16 of 20 in the
  second).

Open, and weaknesses found:

- Seven mutant survivors are argued unobservable in the verification notes, not
  proved: the reset value of a lane's `product_valid` in the default draw, and
  six of the `--seed 7` draw (a lane's tail bins, its `coef_valid` reset and
  `product_valid` enable, a coefficient copy's idle row counter, the output FIFO
  written during reset, and an unreset synchronizer stage). eqcheck does not
  prove them, because each is hidden by an input rule over several cycles.
- The SRAM clock lead at the fast corner is 0.416 ns (`make insertion-fast` on
  r05's layout, with the flow's parasitics), against about 0.5 ns in the plan;
  hold at the fast corner passes with +0.060 ns.
- About 8,500 datapath flops have no reset; the specification says so, against
  the plan's first wording that every flop resets.
- Setup at the slow corner is 56 ps lower than in r02 (+0.141 against +0.197 ns);
  the cause was not traced.
- The Metal5 straps did not lower the drop at the assumed 300 um TopMetal2 pitch
  (0.0665% against 0.067%); they lower it by about a fifth at 600 um.
- The views' SPEF corner factors are estimated from the kit's rules, and the
  Liberty models were not read back into a timer or used at a chip level. The
  abstract's obstruction covers the TopMetal1 supply pins' layer.
- The sign-off command's `rtl` check leaves 1,987 of 39,732 compare points of
  the base to random simulation (its note); the project's own equivalence check
  proves the routed netlist equal to the RTL, with `scan_en` held at 0 and the
  scan outputs left out.
- The change's edit generator names the rounding's placement and the registers
  beside the new flops in its own script and in `flow/clock_room.txt`.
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
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `runs/` | run table, run records and `signoff.csv` |

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it needs).
It runs the model tests; the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks; the flow through placement, the early
sign-off run on the placed layout and the floorplan check; the clock tree,
routing and GDS; the four-state reset simulation, the scan shift simulation
through every chain and the equivalence check of the routed netlist against
the RTL; and the sign-off command's `routing`, `slack` and `electrical` checks
on the routed layout. A clean clone of commit 60afb55 passed it in 23 minutes.

`make signoff` is the complete sign-off, outside CI, in about two and a half
hours on fifteen cores. From a clean checkout it builds the base from synthesis
to GDS, the engineering change on the base's routed database (`make eco-db`),
and the hand-off views of both revisions (`make views`, see the integration
notes); then it runs the sign-off command on each revision and the project's
own scripts, and fails if any of them fails. The own scripts are, for the base,
the floorplan and utilization check, the insertion delay and skew report, the
four-state reset simulation, the scan shift simulation through every chain, the
equivalence check and the proofs of two surviving mutants; for the change, its
cell count and the count's self-test, the insertion report, the reset, scan and
equivalence checks of the changed layout against the changed RTL, and the routed
timing of both revisions. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make signoff-base` and `make signoff-eco` run the command and the scripts of one
revision on what is built.

Required tools: the `signoff` command, the IHP SG13G2 PDK, OpenROAD-flow-scripts
and OpenROAD, KLayout, Yosys, Verilator and Python 3 with pytest. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
that each runs are listed in `tools/README.rst`. The design is one flat level, so
there is no hierarchy to time flat.
