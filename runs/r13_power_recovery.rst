r13: power recovery of release 1.2
==================================

The gated RTL and the flow of commit 5ad35f8, built from an empty build folder
in the main checkout at eight threads (``make route``, ``make eco-db``, ``make
metal-db metal-synth``, the views of the three revisions), then ``make
power-table`` on the base and the sign-off command with ``--record`` on each
revision, one after another, with each revision's own scripts beside it. The
base and the change were built at commit 94cd27d, whose inputs to them equal
5ad35f8's; the commits in between change only the metal-only stage, a mutant
proof list and the pending list. The change was built again at commit 50bab10
after the fix to its stage described below. A clean clone of commit 66ff6da then passed
``.ci/run`` in 20 minutes, and its layout check read the same setup and hold
slack as the sign-off run below (+0.11619 and +0.055471 ns).

Cause and fix
-------------

Run r12 showed where release 1.1's 100.05 mW went: 44.07 mW in registers, most of
it at clock pins of registers that held their data, and 9.81 mW in the buffers
behind the free-running taps. The table load, 53% of the workload, clocked 3,588
flops on free-running ``clk`` with no data, among them the output FIFO's 1,024
flops, which the workload never writes.

51 clock gates went into the RTL, with 6,530 flops behind them (the plan's
section Test and clock gating lists them and their enables). They follow the
plan's rules: each on ``clk``, opened by the synchronized reset and by
``scan_en``, with a registered enable of its own unit, and the FIFO's gates on
merge valid and the write pointer's upper bits. The recirculating multiplexers
behind them went, and synthesis gives 111,986 cells against 123,711. The pairs'
write data stayed on ``clk``, because its only exact enable is a decode in the
input stage, on a path with 1.7 ns of slack in release 1.1.

Three flow changes came with them:

* The clock trunk script hung each gate on the nearest trunk node with a free
  output. With 66 gates it ran out of nodes (``key "" not known``). A node short
  of outputs now drives its gates through feed buffers of up to eight gates
  each, placed among them (``clk_trunk_NODE_gatesN``).
* The APB block is held in a placement region at the north end of the spine
  (``flow/regions.tcl``). Made after the first global placement, it left the scan
  chains stitched to the block's old place, a spare APB flop was upsized for its
  long chain wire, and the spare check failed. The region is now made before the
  first global placement, and the spare check passes at every stage.
* The metal-only stage's incremental route moved nine clock leaves and cured an
  antenna with a diode on the new base. It now holds every clock wire fixed for
  the route and cures antennas with metal bridges alone. Its comparison with the
  base then passes, with no clock net and no component changed.

The engineering change's first build on the gated base failed its sign-off run
on ``electrical``: ``port_buffers`` found ``apb_pwdata[16]`` feeding logic with no
buffer, and the slew at ``_177583_/A`` was 2.514 ns against 2.507 ns. The change
stage took the nearest net of a signal, and with the APB block now under its pins
that was the port's own net. The second fault is a base net of 424 um from a
weak gate, 16 ps inside its limit in the base, which the change's route moved
beside the touched nets. The stage now takes a port's own net only where a
signal has no other, and buffers every load that its own extraction reads above
85% of the slew limit (about 12% below sign-off's reading), which added two
buffers. The change then has 55 cells added and none moved (limit 300), and its
``electrical``, ``slack``, ``frozen`` and ``routing`` checks pass.

The APB region moved the block's north-edge pins group by group within their
windows (west 48.7 um, north -78.7 um, east 91.6 um, south -50.9 to 65.3 um).
Every pin keeps its side, order and layer. ``scripts/pin_order.csv`` was
written again by ``make pin-order``.

Power
-----

.. list-table:: Power by class, bench workload, typical corner (mW)
   :header-rows: 1

   * - class
     - r12 (release 1.1), whole run
     - r13, whole run
     - r13, table load
     - r13, traffic
   * - registers
     - 44.07
     - 27.67
     - 8.57
     - 48.16
   * - clock buffers and gates
     - 19.66
     - 15.52
     - 9.27
     - 22.79
   * - combinational
     - 25.19
     - 23.46
     - 0.43
     - 50.33
   * - SRAMs
     - 11.12
     - 11.12
     - 0.13
     - 47.82
   * - total
     - 100.05
     - 77.78
     - 18.41
     - 169.10

.. list-table:: Power by unit over the whole run (mW)
   :header-rows: 1

   * - unit
     - r12
     - r13
   * - lanes (4)
     - 39.17
     - 33.42
   * - coefficient copies (2)
     - 14.66
     - 12.93
   * - estimator
     - 7.71
     - 5.98
   * - output stage
     - 6.23
     - 0.72
   * - ensemble pairs (4)
     - 5.52
     - 4.39
   * - corner turn
     - 3.60
     - 1.44
   * - APB block
     - 2.06
     - 2.09
   * - IQ input
     - 0.95
     - 0.98

.. list-table:: Register groups (mW over the whole run, and share of clocked cycles in traffic)
   :header-rows: 1

   * - group
     - flops
     - r12
     - r13
     - clocked in traffic, r13
   * - output FIFO
     - 1,024
     - 5.65
     - 0.15
     - 0.225 (block 0), 0 (blocks 1 to 3)
   * - lanes' tail and head samples
     - 2,048
     - 4.26
     - 0.69
     - 0.056
   * - corner turn words
     - 512
     - 2.55
     - 0.44
     - 0.112
   * - copies' write data
     - 384
     - 1.79
     - 0.08
     - 0 (0.021 in the table load)
   * - pairs' selected data
     - 256
     - 1.44
     - 0.33
     - 0.225
   * - lanes' upper coefficient half
     - 384
     - 1.19
     - 0.84
     - 0.450

The clock network by part: trunk, taps, feed buffers, SRAM drivers and branch
pads 3.61 mW (1.96 mW in r12, now with 646 pads against 222), buffers behind the
taps 4.99 mW (9.81 mW), gates with their heads and buffers 6.43 mW (7.48 mW), and
the ``pclk`` tree 0.50 mW. The table load draws 18.41 mW and traffic 169.10 mW,
figures with no target, windowed as in run r12 and with the same caveat on the
windowed SRAM figure.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r09, r11)
     - r13
   * - synthesized cells
     - 123,711
     - 111,986
   * - placed standard cells (fill and antenna cells left out)
     - 143,055
     - 132,441
   * - utilization
     - 67.5%
     - 67%
   * - clock gates
     - 15
     - 66
   * - hold buffers added (clock tree stage, global route stage)
     - not recorded
     - 1,315, 801
   * - global route overflow on the adjusted capacity (tracks)
     - 73
     - 739, all with free tracks
   * - detailed route violations
     - 0
     - 0
   * - flow's setup WNS, slow corner (ns)
     - +0.137
     - +0.225
   * - flow's hold WNS, slow and fast corner (ns)
     - -
     - +0.082, +0.051
   * - insertion at flops, slow corner (ns)
     - 2.219 to 2.448
     - 2.347 to 2.689
   * - insertion at SRAMs, slow corner (ns)
     - 1.225 to 1.337
     - 1.377 to 1.539
   * - SRAM lead, slow and fast corner (ns)
     - 1.014, 0.435
     - 0.999, 0.428

The global route's overflow is against the capacity that the flow's layer
adjustments leave, and every edge over it still has free tracks. Its tightest
area is at (1137.6, 1857.6) um, where the APB region meets the north coefficient
macro, at 108% of what detailed routing can fill. Detailed routing closed with no
violation.

.. image:: images/r13_gates.png

The routed base with the registers behind the gates of release 1.1 in green and
those behind the new gates in yellow (``make gate-picture``, reduced to 1,000
pixels wide and 64 colours).

Sign-off
--------

``make signoff-command-base SIGNOFF_ARGS=--record`` (eight jobs, 70 minutes, 68
of them in the DRC deck with its extra rules)::

    PASS  slack        30 of 30 items passed, 363 s
    PASS  clocks       16 of 16 items passed, 692 s
    PASS  gatesim      22 of 22 items passed, 714 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  routing      6 of 6 items passed, 1021 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  ir           2 of 2 items passed, 1260 s
    PASS  lvs          10 of 10 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 4053 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS balcarce_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It read power 77.78 mW (the goal is 90), setup +0.116 ns at the slow corner (an
SRAM read into a coefficient copy's capture register; the flow read +0.225 ns),
hold +0.055 ns at the fast corner, the worst setup path from ``pwr_ready`` at
+0.149 ns (+0.068 ns in release 1.1), clock skew 0.354 ns, port register spread
0.088 ns, IR drop 0.077% and no DRC marker. The base's own scripts all passed:
the floorplan check, the insertion report, the spare check of every stage and
its failing self-test, the four-state reset simulation, the APB reset testbench
and its failing self-test, the scan shift through every chain, the equivalence
check and the four mutant proofs.

The change's first complete run failed ``electrical`` (above) and was stopped.
After the stage's fix, ``make signoff-command-eco SIGNOFF_ARGS=--record`` (eight
jobs, 62 minutes, started while the metal-only run finished its DRC)::

    PASS  electrical   19 of 19 items passed, 296 s
    PASS  frozen       7 of 7 items passed, 459 s
    PASS  power        4 of 4 items passed, 674 s
    PASS  lvs          10 of 10 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 3248 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS balcarce_cf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Power 77.82 mW, setup +0.116 ns, hold +0.056 ns, IR drop 0.078%, gate simulation
24 of 24. Its own scripts all passed on the rebuilt change: the cell count (55
added, none moved, removed or resized) and its failing self-test, the stage, the
reset, scan (12,001 flops) and equivalence checks of the changed layout, and the
routed timing of both revisions.

``make signoff-command-metal SIGNOFF_ARGS=--record`` (twelve jobs, 63 minutes)::

    PASS  power        4 of 4 items passed, 657 s
    PASS  frozen       6 of 6 items passed, 669 s
    PASS  routing      6 of 6 items passed, 1067 s
    PASS  lvs          10 of 10 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 3609 s
    FAIL  goals        11 of 12 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row balcarce_cf_metal:goals:power_mw: remove the row
    SIGNOFF FAIL balcarce_cf_metal (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Every check passed but the goal item of the pending row that listed the power
goal while the revision was rebuilt: power was 77.81 mW, so the row matched no
miss. ``frozen`` passed on base layers, clock tree, ports, pins, pin order and
outline, and the goal of no cell added held. Setup +0.116 ns, hold +0.055 ns,
IR drop 0.077%, no DRC marker. The row was removed (commit 38871c6). A run of
``power`` and ``goals`` alone then passed ``power`` and could not judge the goals,
whose other figures come from the complete run, so the revision stays unsigned
until one more complete run. Its own scripts all passed: the comparison of its
layers and wires with the base (no component, pin, special net or clock net
changed; 200 nets differ, 90 touched and 110 moved beside them) and the
comparison's failing self-test, the insertion at both corners (SRAM lead 1.000
and 0.429 ns), the reset, scan and equivalence checks of the changed layout, and
the routed timing of both revisions.

Not done
--------

* Sizing recovery (review case P4) was not applied, because the gates alone
  meet the budget with 12 mW to spare.
* The pairs' write data (256 flops, 1.35 mW) stays on free-running ``clk``.
* The metal-only revision needs one more complete sign-off run without the
  stale pending row (above).
* ``make signoff`` from a clean checkout was not run on this commit. The three
  revisions were built and signed off in the main checkout, from an empty build
  folder, with the steps of ``make signoff`` run one by one.
