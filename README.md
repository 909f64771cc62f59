# BALCARCE-CF adaptive clutter filter

`balcarce_cf` is the color-flow engine of a portable ultrasound ASIC. It takes
the receive beamformer's IQ stream (eight receive lines at 32 MHz, two complex
samples a cycle), holds one 512-pixel segment of an eight-firing ensemble in a
ping-pong corner-turn buffer, estimates each pixel's lag-one Doppler phase and
clutter-to-blood ratio, filters the ensemble with the 8x8 complex projection
matrix that these estimates select, and sends each pixel's 24-bit power to the
scan converter. It is one flat block in IHP SG13G2 at 128 MHz with four filter
lanes and fourteen 512x64 single-port SRAMs.

![routed layout, run r02](runs/images/r02_routed.png)

The design is **not signed off**. The complete sign-off run on the routed
layout of run r02 passed 29 checks, DRC and LVS included, and failed only
`record`, because the run was not made with `--record` and
`runs/signoff.csv` has no row yet. That item is listed in `signoff/pending`.

## Targets and results

Figures from run r02 (commit 7af43ad, sign-off run on the routed layout) unless
the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow corner | 7.8125 ns, 250 ps uncertainty, 5% OCV | WNS +0.197 ns, TNS 0 | r02 |
| hold at slow and fast corners | 50 ps uncertainty | +0.192 ns slow, +0.048 ns fast | r02 |
| scan shift mode | 25 MHz | setup +3.08 ns, hold +0.048 ns | r02 |
| insertion delay | at most 3.0 ns at every flop and macro pin | flops 2.17 to 2.44 ns, SRAMs 1.23 to 1.40 ns | r02 |
| SRAM clock lead | about 1.0 ns slow, 0.5 ns fast | 0.96 ns slow, 0.41 ns fast | r02 |
| port registers | within 500 ps of the mean | 0.131 ns | r02 |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1) | bench |
| throughput | 16 lane cycles per pixel | 16.0 | bench `workload` |
| outline | about 1.3 to 1, within 7 mm2, 62% start | 2,840.64 x 2,199.96 um, 6.249 mm2, 1.291 to 1, 62.0% | r01 |
| cells | about 105,000 (ceiling 210,000) | 124,184 synthesized | r01 |
| routing layers | Metal1 to TopMetal1 | no signal above TopMetal1, 0 router violations | r02 |
| static IR drop | at most 3% per rail | 0.067% VDD, 0.060% VSS, fed at 259 crossings of the chip's TopMetal2 straps a net | r02 |
| power | none stated | 99.98 mW, typical corner, workload | r02 |
| testbench on RTL and netlists | all runs pass | 11 of 11; gate simulation 22 of 22 | r02 |
| coverage | 90% lines and branches | 100% and 100% | r02 |
| mutants | 85% all, 70% control | 90% all, 100% control | r02 |
| equivalence, LVS, crossings | pass | pass | r02 |
| DRC | kit deck, no waiver | 862 rules, no marker | r02 |
| engineering change | at most 300 cells added or moved | 44 added, 1 removed (trial) | r03 |

## What is closed and what is open

Closed: specification and interface specification (`doc/`), the reference
model and its test cases, the full-size RTL, the self-checking testbench with
coverage and mutants, constraints for the `func` and `shift` modes, the
floorplan, power grid, scan swap and stitching, the scripted clock trunk and
tree, routing and GDS, the four-state reset, scan shift and equivalence checks,
and the trial of the engineering change.

Open:

- the sign-off `record` item: a complete run with `--record` to write
  `runs/signoff.csv`, which then gives the verdict;
- Metal5 straps over the standard cells: the grid has Metal5 only over the
  SRAMs, and the Metal1 rails reach TopMetal1 through via stacks;
- the engineering-change revision itself (`balcarce_cf_eco`): the patch in
  `eco/` has been tried but not routed, proved or signed off, and the base
  lacks the spare cells and the spare clock leaves that the plan provides for;
- the fast-corner SRAM clock lead (0.41 ns against about 0.5 ns).

## RTL freeze

The RTL is frozen at commit 517fe51. Synthesis gives 124,184 cells and
3.738 mm2 (1.637 mm2 of standard cells and 2.101 mm2 of SRAMs). At 62%
starting utilization and 1.30 to 1 the outline is a core of 2,800.32 by
2,154.60 um inside a die of 2,840.64 by 2,199.96 um (6.249 mm2). Later RTL
changes need a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, coefficient and test-case generators |
| `tests/cases/` | generated test inputs and expected outputs |
| `doc/` | specification (`plan.rst`), interface, review table, integration notes |
| `constraints/` | SDC for the flow and for each sign-off mode |
| `flow/` | floorplan, grid, scan and placement scripts and flow settings |
| `tools/` | synthesis, place-and-route, simulation and equivalence tool layer |
| `scripts/` | own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (run by `.ci/run`, which installs what it needs).
It runs the model tests; the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks; the flow through placement, the early
sign-off run on the placed layout and the floorplan check; the clock tree,
routing and GDS; the four-state reset simulation, the scan shift simulation
through every chain and the equivalence check of the routed netlist against
the RTL; and the sign-off command's `routing`, `slack` and `electrical` checks
on the routed layout. `make signoff` runs the complete sign-off outside CI.

Required tools: the `signoff` command, the IHP SG13G2 PDK, OpenROAD-flow-scripts
and OpenROAD, Yosys, Verilator and Python 3 with pytest. The synthesis,
place-and-route, simulation and equivalence tools and their versions are listed
in `tools/README.rst`. The design is one flat level, so there is no hierarchy to
time flat.
