=============
Design review
=============

The plan was reviewed against the statement of work before design work began,
by reviewers who had no part in it. They worked concrete cases through it,
recomputed its budgets and reported the faults that they could show. Findings
R1 to R9 come from that review. Cases C1 to C4 came later, from a second
reading of the plan against the statement of work, in which nothing was run,
and were treated in the same way. Cases M1 to M5 came from a reading of the
plan of the spare cells and the metal-only change against the statement of
work and the specification and RTL of release 1.0, also with nothing run.
Cases P1 to P4 came from a reading of the plan of the power recovery against
the statement of work and the landed specification, RTL, flow and run records
of release 1.1, with nothing run. Cases S1 and S2 came from a reading of the
plan of the 140 MHz speed grade against the statement of work, the SRAM's
Liberty and the landed RTL, flow and run records of release 1.2, with nothing
run.
The plan and the interface specification carry every fix, and each case now has
a testbench run or a flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-cycle ``iq_valid`` gap makes the next set a cycle late, so pair 0
       starts on an odd cycle and asks a single-port coefficient copy for two
       rows in one cycle, and one pixel gets the other's row.
     - high
     - Pair reads start only on an eight-cycle grid of a free-running phase,
       and an assertion allows one request per copy per cycle.
     - gaps (one- and three-cycle gaps before a segment's last beat),
       backpressure (one-cycle ``pwr_ready`` drops)
   * - R2
     - With 11 to 13 pixels in flight a 16-entry FIFO leaves three entries, so
       a ``pwr_ready`` gap of about 15 cycles skips a pair slot that is never
       recovered and the block falls below 32 Mpixel/s.
     - medium
     - A 32-entry FIFO, which absorbs a gap of about 70 cycles. The tolerated
       gap and the six-cycle hand-over budget are stated in the interface
       specification and the plan.
     - workload, backpressure (16 cycles a pixel a lane under the stated
       ``pwr_ready`` pattern)
   * - R3
     - A reset of one side clears only its own end of the handshake, so a
       coefficient write completes without being stored, or the core sees a
       toggle that nobody sent and applies the reset payload in mid-segment.
     - high
     - Either reset clears both ends, the other domain's reset comes in through
       a synchronizer, ``apb_pready`` is low during either reset, an
       interrupted access ends with ``apb_pslverr``, and each minimum reset
       length covers both synchronizers and fan-outs.
     - handshake_reset (each reset alone at its minimum length in every cycle
       of a transfer, both toggle parities), core_reset, apb_reset
   * - R4
     - After a core reset alone the core bins against the default thresholds
       while APB reads back the programmed ones.
     - high
     - After either reset the APB side sends the settings again, and
       ``iq_ready`` stays low until the core has taken them.
     - core_reset (bins of the next segment checked against the programmed
       thresholds)
   * - R5
     - Round-to-nearest on octant comparisons needs two new constant
       comparisons, about 450 cells on the path beside the macros, over the 300
       allowed.
     - high
     - The base keeps a 16-bit CORDIC angle whose low bits carry into the high
       ones, and the change adds ``theta[11]`` modulo 16 with a select, about 25
       cells. The base has no spare cells, and the clock leaves beside the
       registers that the change extends keep room for its new flops.
     - engineering-change trial on the first routed database (cells added and
       moved)
   * - R6
     - Gated flops in the lanes, the estimator and the capture registers get no
       edge during reset, so from a random start ``pwr_valid`` can be unknown.
     - medium
     - The synchronized reset opens every clock gate, and the minimum reset
       length counts the gate's latch.
     - random, both_resets, four-state reset simulation
   * - R7
     - The far flops of lane 3 and the ``pwr_`` registers are about 3.9 mm
       from the west ``clk`` pin, and a stock tree reaches 2.7 to 3.5 ns
       against the 3.0 ns cap.
     - high
     - A scripted trunk of large buffers every 600 to 800 um on Metal5 and
       Metal4 to taps, about 0.25 ns/mm, with the tree builder below the taps
       and one buffer after each clock gate.
     - clock tree insertion report (every flop and macro pin at most 3.0 ns at
       the slow corner)
   * - R8
     - With a 0.5 ns macro clock lead the 1.05 ns data hold time leaves about
       -0.33 ns at the slow corner and -0.1 ns at the fast one on about 1,060
       macro input pins.
     - medium
     - A lead of about 1.0 ns at the slow corner (0.5 ns fast), which clears
       hold by about 0.1 ns and gives the read path about 1.2 ns.
     - hold at both corners on the first routed layout, with the count of hold
       buffers on macro inputs
   * - R9
     - A core of 2,920 by 2,240 um holds 4.0 mm2 at 61.2%, not 62%, and the
       ensemble field was drawn narrower than the 784.48 um macro.
     - medium
     - The outline is sized from 62% at RTL freeze (about 6.45 mm2 of core),
       and the ensemble field is one macro width plus its halo.
     - floorplan script's utilization and fit figures at freeze
   * - C1
     - Port registers arrive near 2.3 ns while the neighbours' trees are built
       to 3.0 ns, so ``iq_`` data arrives about 0.7 ns later than its budget
       assumes and outputs change about 0.7 ns early for the neighbours' hold.
     - high
     - The port constraints add the difference between 3.0 ns and the mean
       register arrival to the ``iq_`` input setup budget and to the output
       hold requirement of ``pwr_`` and ``iq_ready``, at both corners.
     - port constraints and the timing sign-off
   * - C2
     - Nothing kept the filter idle while coefficients were loaded, so a row
       could change under a pixel that was reading it.
     - high
     - ``COEF_WRITE`` is accepted only with ``ENABLE`` = 0 and ``IDLE`` = 1,
       otherwise it ends with ``apb_pslverr`` and changes nothing.
     - config
   * - C3
     - A threshold write or an APB reset changed the binning in the middle of a
       segment.
     - medium
     - Settings are staged and become active at the first pair read of a
       segment, so a segment being read finishes with its old settings.
     - config, apb_reset
   * - C4
     - A start beat that arrived early, as the mismatch that drops a partial
       segment, could also cost the complete segment that it opens.
     - medium
     - A start beat with firing 0 always opens a new segment, also when it
       drops the previous one.
     - sideband

   * - M1
     - ``DROPPED`` is counted in the input stage, and the APB copies are
       cleared by an APB reset alone and refilled from the core. Holding only
       the copy wraps the core counter, so after 0xFFFF, three drops and an APB
       reset the copy reads 2. The adder has no all-ones net.
     - high
     - The hold is on the core counter: a 16-bit detect and a term on each
       bit's next value. The input stage and each pair channel get a spare
       cluster, with NAND4 and NOR4 in the mix and 16 more OR2 in the input
       stage.
     - ``dropped_hold`` on the changed RTL and layout (three drops after
       0xFFFF, then an APB reset alone, reads 0xFFFF), also in the gate-level
       simulation of run r11; metal-only stage, run r10
   * - M2
     - An OR on the read lets a write of 1 clear the flag unseen, a set from
       the core side is a new crossing, and a set after an APB reset alone
       contradicts the base's first-value rule.
     - high
     - The detect runs in ``pclk`` on the APB copy and feeds the flag's set
       term, which wins over a write of 1. The revision's specification states
       that the first value after an APB reset alone sets the flag when it is
       0xFFFF.
     - ``dropped_hold`` (APB reset alone, core reset alone and writes of 1
       while full); crossings check of the metal-only revision, runs r10 and r11
   * - M3
     - Synthesis folds the ``ID`` constants into the read multiplexer, so a
       new version needs an address decode of 10 to 15 cells.
     - medium
     - The version field comes from kept tie cells behind ``cf_tie_cells``,
       one a bit, so that a new version is a re-tie.
     - the floorplan stops unless the eight cells are in the netlist by name;
       ``ID`` reads 0x4346_0204 in ``dropped_hold`` on the changed layout, runs
       r10 and r11
   * - M4
     - An incremental route moves neighbouring nets and clock trunks, which the
       frozen clock-tree check does not see, and antenna repair adds diodes, a
       base-layer change.
     - medium
     - The stage routes the touched nets by an incremental route and lists
       both the nets it rewired and the nets that the router moved beside them;
       a route with every other net held did not converge and is kept only as
       an option (run r10). Antenna faults may only be mended by jumpers (none
       arose). The revision's own scripts compare every layer, component, pin
       and clock net with the base and include the insertion report at both
       corners.
     - ``make metal-compare`` (10 neighbouring nets moved, no clock net) and
       ``make metal-insertion``, runs r10 and r11
   * - M5
     - A dont_touch spare flop stops the tree builder, and spares made after
       stitching are on no chain.
     - medium
     - Spare flops are kept by a name check after every step, not by
       dont_touch, and are made before stitching so that they join chains of
       their own clock. The APB cluster has flops on both clocks.
     - ``make spare-check`` (every stage, and its failing self-test) and the
       scan shift through every chain, runs r09 and r11
   * - P1
     - The power check averages the whole workload run, which loads the 512-row
       table over APB before nine segments at full rate. Gates that already
       shut while the core is idle save only in traffic, so the plan's lane and
       estimator groups give 5 mW or less.
     - high
     - The per-instance power and ``workload_ns`` of the signed-off run are
       read first, each group is credited over the whole window, and the
       registers on free-running clocks are gated first.
     - the power table by class, clock level, unit and register group, with
       both phases windowed (``make power-table``, run r12)
   * - P2
     - The named groups cannot reach the budget, and the largest idle registers
       are missing: the output FIFO's 1,024 flops are never written on the
       workload but are clocked every cycle, and its push depends on
       ``pwr_ready`` on the block's worst path.
     - high
     - The FIFO, the copies' write data, the pairs' selected data and the
       corner turn's words are gated first, the FIFO by a registered superset
       (merge valid with the write pointer's upper bits, one gate per eight
       entries) with push kept as the data enable.
     - the power of the gated layout and the sign-off run's setup on the
       ``pwr_ready`` paths, run r13
   * - P3
     - The engineering change adds ``pair_vel_round`` and ``pixel_vel_round``
       inside estimator groups that the plan gates, so its patch fails, or the
       new flops find no neighbour clocked like them.
     - high
     - The gated groups are settled first, the patch is rewritten with each new
       flop inside its neighbour's gated group, and the change is built on the
       first new base.
     - the change's stage, cell count and ``frozen`` check on the new base,
       run r13; the three revisions signed off from one clean build, run r14
   * - P4
     - The flow read the worst path 69 ps better than sign-off did, and its
       setup margin is 0, so sizing recovery could take a path below zero at
       sign-off.
     - medium
     - Sizing recovery only with a setup margin of at least 0.1 ns in the flow,
       the stream-port paths left out, and its saving counted only from a
       sign-off run.
     - not applied, because the gates alone meet the budget (run r13)
   * - S1
     - At 7.1429 ns the worst read path needs a lead of about 1.58 ns from the
       SRAM clock to its capture register. The SRAM pins sit at 1.377 to
       1.539 ns, so with the capture registers at the full 3.0 ns the latest
       macro still fails by about 0.1 ns.
     - high
     - The lead is derived from the insertion cap: the SRAMs earlier, the
       capture registers later but under the cap, and each capture register in
       front of its read data pin at the smallest drive. Release 1.2's layout
       is timed at the new period before any RTL change.
     - release 1.2's layout timed at 7.1429 ns with each macro's read path and
       lead at both corners, run r15; the read paths and SRAM leads of the new
       base at sign-off, run r16
   * - S2
     - ``pwr_ready`` reaches the port register, both pointers, the count and
       the credits besides the FIFO, and the credits feed ``credit_ok`` to the
       spine; the credits had -0.23 ns at 7.1429 ns in a first placement.
     - medium
     - Every register that ``pwr_ready`` reaches is named and held in a region
       beside the east pins, ``credit_ok`` is a register output, and the FIFO
       no longer takes ``pwr_ready`` into its write enable.
     - each such endpoint's slack at 7.1429 ns on release 1.2's layout, run
       r15, and again at sign-off, run r16

Results of the runs
===================

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - result
   * - R5
     - The rounding change, tried on a copy of the first routed database (run
       r03), added 44 cells and removed one, with no cell moved, against the 300
       allowed. It had to rebuild ``theta[11]``, because synthesis removed the
       angle's unused low register bits. On the signed-off base of release 1.3
       (run r17) the scripted stage adds 80 cells and moves or removes none,
       with the nine new flops on the clock leaves that the base left room on,
       and every base net that it reuses proved equal to the changed signal.
   * - R7
     - With the scripted trunk the flops arrive between 2.389 and 2.931 ns and
       the SRAM clock pins between 1.206 and 1.438 ns at the slow corner on
       maximum RC (run r17), all under the 3.0 ns cap.
   * - R8
     - Hold is met at both corners (+0.244 ns slow, +0.071 ns fast, run r17)
       with a lead of 1.251 ns at the slow corner on maximum RC and 0.535 ns at
       the fast one on minimum RC (``make insertion-fast``, against about
       0.5 ns planned).
   * - R9
     - At freeze the outline is 62.0% of a 2,800.32 by 2,154.60 um core
       (run r01), and the ensemble field is one macro width plus its halo.
   * - C1
     - The block's mean register arrival is 2.402 ns at the slow corner in the
       sign-off command, so the 0.7 ns added to the port constraints covers the
       0.60 ns difference (run r17).
