# BALCARCE-CF adaptive clutter filter

`balcarce_cf` is the color-flow engine of a portable ultrasound ASIC. It takes
the receive beamformer's IQ stream (eight receive lines at 32 MHz, two complex
samples a cycle), holds one 512-pixel segment of an eight-firing ensemble in a
ping-pong corner-turn buffer, estimates each pixel's lag-one Doppler phase and
clutter-to-blood ratio, filters the ensemble with the 8x8 complex projection
matrix that these estimates select, and sends each pixel's 24-bit power to the
scan converter. It is one flat block in IHP SG13G2 at 128 MHz with four filter
lanes and fourteen 512x64 single-port SRAMs.

![placed layout, run r01](runs/images/r01_placed.png)

The design is **not signed off**. It is placed at full size and meets setup
at placement; the clock tree, routing and the complete sign-off run are open.

## Targets and results

Figures from commit e9e808d (run r01 for layout figures, the CI bench for the
rest). "Open" means the stage that measures it has not run yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 128 MHz (7.8125 ns) at slow corner | WNS +0.437 ns, TNS 0 after placement (ideal clocks) | r01 |
| hold at slow and fast corners | no negative slack | -0.462 ns before the clock tree (open) | r01 |
| insertion delay | at most 3.0 ns | open | - |
| latency | at most 52 cycles from the ensemble read | 44 (pixel 2j), 49 (pixel 2j+1) | bench |
| throughput | 16 lane cycles per pixel | 16.0 | bench `workload` |
| outline | about 1.3 to 1, within 7 mm2, 62% start | 2,840.64 x 2,199.96 um, 6.249 mm2, 1.291 to 1, 62.0% | r01 |
| cells | about 105,000 (ceiling 210,000) | 124,184 synthesized | r01 |
| routing layers | Metal1 to TopMetal1 | Metal2 to TopMetal1 set; routing open | r01 |
| static IR drop | at most 3% per rail | open | - |
| testbench on RTL | all runs pass | 11 of 11 | bench |
| coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| mutants | 85% all, 70% control | 80% all (miss), 95% control | sign-off mutants |

## What is closed and what is open

Closed: specification and interface specification (`doc/`), the reference model
and its test cases, the full-size RTL, the self-checking testbench, constraints
for the `func` and `shift` modes, the floorplan, power grid, scan swap and
stitching, and placement with setup met.

Open: six mutant survivors in the overall draw; the scripted clock trunk and
tree, routing, GDS and the complete sign-off run; hold repair; the engineering
change revision. `signoff/pending` lists the misses that sign-off reports.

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
It runs the model tests, the sign-off command's `lock`, `design`, `bench` and
`mutants` checks, the flow through placement, the early sign-off run on the
placed layout, and the floorplan check. `make signoff` runs the complete
sign-off outside CI.

Required tools: the `signoff` command, the IHP SG13G2 PDK, OpenROAD-flow-scripts
and OpenROAD, Yosys, Verilator and Python 3 with pytest. The synthesis,
place-and-route, simulation and equivalence tools and their versions are listed
in `tools/README.rst`. The design is one flat level, so there is no hierarchy to
time flat.
