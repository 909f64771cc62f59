r09: the base with spare cells and the engineering change, signed off again
============================================================================

``signoff run --record`` on the routed base of r08 and on the engineering
change rebuilt on it (``make eco-db``), in the work tree at commit
ba49d8f, with the testbench of the second mutant draw's fixes. The
layouts are those of commit b872be3 with the metal-only stage's changes, which
touch neither.

Base
----

The run took 68 minutes on six cores, most of them in the DRC deck's extra
rules::

   PASS  slack        30 of 30 items passed, 464 s
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed, 1669 s
   PASS  routing      6 of 6 items passed, 1903 s
   PASS  gatesim      22 of 22 items passed, 1967 s
   PASS  ir           2 of 2 items passed, 2122 s
   PASS  mutants      2 of 2 items passed, 2848 s
   PASS  drc          3 of 3 items passed, 4079 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: synth_cells=1.2371e+05 cell_area_um2=1.974e+06 power_mw=100.05
     setup_slack_ns=0.067926 hold_slack_ns=0.058991 timed_endpoints=49014
   SIGNOFF PASS balcarce_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from the ``pwr_ready`` input port to the output FIFO
(``u_output.memory[12][4]``) at +0.068 ns, under the port's budget. The own
scripts passed on this layout: the floorplan check (66.3% at the start of
placement), the spare check of every stage and its failing self-test, the
insertion report, the four-state reset simulation, the scan shift through all
16 chains (11,980 flops, 84 of them spares) and the equivalence check of the routed
netlist against the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (no spares)
     - r09
   * - placed cells
     - 142,290
     - 143,055 (1,490 spares)
   * - utilization
     - 67.4%
     - 67.5%
   * - overflow after global route (tracks)
     - 47
     - 73
   * - setup WNS, slow corner (ns)
     - +0.141
     - +0.068
   * - hold WNS, slow and fast corner (ns)
     - +0.198, +0.060
     - +0.245, +0.059
   * - scan shift setup and hold (ns)
     - +3.666, +0.060
     - +2.922, +0.059
   * - static drop, worst rail
     - 0.0665%
     - 0.075%
   * - power, typical corner, workload
     - 100.0 mW
     - 100.1 mW

Setup fell by 73 ps. The worst path moved from a lane's product registers to
the output FIFO's input-port path. ``make path-trace`` (``scripts/path_trace.tcl``)
times that one path under the flow's own extraction and lists where its cells,
the port and the units stand. It was run on this layout and on release 1.0's
(commit 5cc69c8, rebuilt with ``make route`` at eight threads, whose flow
setup of +0.214 ns equals r05's)::

   path pwr_ready -> u_output.memory[12][4]   r05 (1.0)         r09 (spares)
   slack, flow extraction                     +0.896 ns         +0.137 ns
   port reference arrival + 4.6 ns budget     6.927 ns          6.903 ns
   capture clock at the flop                  9.877 ns          9.867 ns
   data path from the port                    1.458 ns, 11 cells  2.243 ns, 17 cells
   flop u_output.memory[12][4] at             (2,674, 510) um   (2,448, 412) um
   u_output.* centroid (1,265 / 1,268 cells)  (2,643, 768) um   (2,517, 574) um
   u_apb.* centroid (743 / 744 cells)         (2,318, 1,713) um (2,499, 1,071) um
   port pwr_ready at                          (2,840, 1,041) um (2,840, 1,041) um

The clocks are within 25 ps of each other; the loss is in the data path. Global
placement put the APB block's cells 640 um further south, beside the
``pwr_ready`` port and the counters' spare cluster, and the output stage moved
about 230 um away from the port to the south-west, so that the port's fan-out to
the FIFO's write enables is longer and was rebuffered into 17 cells. Why the
placer moved the APB block was not traced; its registers had already moved by
about 1 mm between two placements in the r08 trials, so it is weakly held by
its ports on the north edge. The port's budget still leaves +0.068 ns at
sign-off. A fence or a placement guide for the APB block would hold it; neither
was tried.

Engineering change
------------------

``make eco-db`` rebuilt the change on the new base: 49 cells added, none moved,
removed or resized (``ECO COUNT PASS: 49 cells changed, limit 300``). Its own
scripts passed: the count and its self-test, the insertion report, the reset,
scan and equivalence checks of the changed layout, and the routed timing of both
revisions. Its complete sign-off run passed 28 checks, ``frozen`` among them,
and failed ``drc`` and ``lvs``::

   ERROR drc          2 of 3 items passed, 527 s
           error run: files.gds: there is no file build/eco/flow/results/ihp-sg13g2/balcarce_cf/eco/6_final.gds
   SIGNOFF FAIL balcarce_cf_eco (not signed off): 28 passed; failed: drc, lvs

The change's own scripts, run beside it, rebuilt the database from a fresh copy
of the patched sources (the testbench had changed), which removed the GDS while
the command read it. The run was repeated in run r11, from a clean clone, where
the change passed every check (SIGNOFF PASS, 30 checks) with the figures
recorded here. A run with ``--release
--record`` was refused by the command, which wants the record written by a run of
its own.
