r17: release 1.3 repairs and the three revisions signed off
============================================================

Four faults of release 1.3's checks and design were mended in one change, and
the three revisions were signed off again on the result: the design's
assertions fired in scan shift and after it, the change revision's layout could
not set ``CTRL.VEL_ROUND``, the insertion cap was measured on nominal
parasitics, and the change's pending gate-simulation row covered every gate run.

The base was rebuilt from the committed files on an empty build folder
(``make route``, eight threads, 4 minutes 51 seconds to the routed database).
Its routed DEF (MD5 ``d38fff4d66b5e270b18c95d80d33458d``) gives the clock
arrivals of run r16 to the picosecond, and its flow timing and closure rounds
read as in r16.

Assertions in shift
-------------------

Every assertion of the RTL was disabled only by its unit's synchronized reset.
In shift every clock gate is open and every SRAM is off, so the gated registers
move into states that no reset gives, and the block keeps them after
``scan_en`` falls until both resets. The new bench ``tb/cf_scan_reentry_tb.sv``
(``make scan-reentry``) enters shift at seven points after a segment's last beat,
shifts 200 cycles with random inputs, resets both sides and checks a second
segment against the model. On the RTL before the mend every entry failed, on all
three revisions:

.. list-table::
   :header-rows: 1
   :widths: 12 16 44 28

   * - entry (cycles)
     - words out
     - first assertion
     - assertions fired
   * - 0
     - 0
     - ``g_lane[0].u_lane.buffer_overflow``
     - 4
   * - 14
     - 0
     - ``g_lane[1].u_lane.samples_held``
     - 5
   * - 24
     - 0
     - ``g_copy[0].u_copy.no_restart``
     - 6
   * - 40
     - 0
     - ``g_copy[1].u_copy.no_restart``
     - 8
   * - 250
     - 50
     - ``u_estimator.odd_held``
     - 10
   * - 470
     - 105
     - ``g_lane[3].u_lane.samples_held``
     - 9
   * - 500
     - 113
     - ``g_copy[1].u_copy.no_restart``
     - 8

``no_restart`` fired again in every run between the end of the shift and the
resets, so ``scan_en`` alone in the disable condition would not do::

    shift of 200 cycles at 40.0 ns ended at 279901.300 ns
    ERROR: rtl/cf_coef_copy.sv:185: [ProcAssertFail] concurrent assertion failed
           Time: 279982015  Scope: cf_scan_reentry_tb.dut.g_copy[1].u_copy.no_restart
    both resets low for 160.0 ns, released at 280185.587 ns

Each unit with assertions (the lanes, the coefficient copies, the pairs, the
corner turn, the estimator, the output stage and the APB block, which now takes
``scan_en``) keeps a flag in simulation that ``scan_en`` sets and the unit's own
reset clears, and every assertion rests while either is set. Synthesis defines
``SYNTHESIS`` and does not see the flag: the netlist is byte-identical. The
change's and the metal-only change's RTL patches were renewed on the new lines.
All seven entries now pass on all three revisions, and the segment after the
resets matched the model in every run, before the mend as after it.

The change's VEL_ROUND
----------------------

The edit generator took, for each signal that the change needs, a base net that
agreed with it on 4,096 random patterns. The held address registers take random
values there, so no pattern decoded ``CTRL``, and the stage fed
``u_apb.ctrl_vel_round`` with another register's write enable. The generator now
lets a base net stand for a signal only where an SMT solver (Z3, on both cones
written in SMT-LIB with the simulator's leaves: ports, registers by instance and
macro pins) proves the two equal; the patterns only propose candidates. The same
holds for the new registers' outputs, the inverted substitutes and the OR terms
of a next state. On this base it proved 464 substitutes and refused 16
candidates. The ``CTRL`` write enable's group went from five nets to one::

    before: eco_signal {_001997_} {{_001997_} {_002089_} {net22057} {net22058} {net47264}}
    after:  eco_signal {_001997_} {{_001997_}}

The edit list is otherwise unchanged: 9 registers, 71 gates, 18 loads moved,
none removed. ``make eco-edits-selftest`` offers the generator two strobes that
decode 0x0004 and 0x0008 from sixteen address registers, which agree on all
4,096 patterns and read the same registers, and the strobe of 0x0004 built of
other gates::

    eco edits selftest: the strobes of 0x0008 and 0x0004 agree on 4096 of 4096 random patterns and read the same 16 registers
    eco edits selftest: the solver refused the strobe of 0x0008, and proved the strobe of 0x0004 built of other gates
    ECO EDITS SELFTEST PASS: the agreeing strobe of another address was refused

With agreement on the patterns as the rule, the self-test prints ``the solver
took the strobe of 0x0008`` and ``ECO EDITS SELFTEST FAIL``.

The stage built the change on the base's routed database as before: 80 cells
added, none moved or removed, largest displacement 110 um, 195 nets touched and
0 router violations. Its own timing read setup +1.274 ns and hold +0.117 ns at
the new paths, and the base's worst paths are unchanged (setup +0.115 ns, hold
+0.087 ns in the router's timer). The project's equivalence check of the changed
layout against the changed RTL passes, and the sign-off command's ``equiv`` and
all 24 gate runs pass, so both pending rows of the change were removed.

Insertion on the corner's parasitics
------------------------------------

``scripts/clock_insertion.tcl`` read the flow's SPEF, the platform's single
nominal extraction. It now extracts the routed layout with OpenRCX and scales it
by the hand-off views' factors (``scripts/rc_corners.tcl``): resistance 1.10 and
capacitance 1.115 at the slow corner, 0.90 and 0.885 at the fast one. The fast
corner runs in CI and in the own scripts of all three revisions
(``flow-clock-fast``). On the base:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (late, derate 1.05)
     - slow, nominal RC
     - slow, maximum RC
     - fast, minimum RC
   * - registers
     - 2.248 to 2.773 ns
     - 2.389 to 2.931 ns
     - 1.014 to 1.278 ns
   * - register mean
     - 2.386 ns
     - 2.535 ns
     - 1.085 ns
   * - SRAM pins
     - 1.119 to 1.270 ns
     - 1.206 to 1.438 ns
     - 0.517 to 0.637 ns
   * - SRAM lead on the mean
     - 1.211 ns
     - 1.251 ns
     - 0.535 ns (0.520 nominal)

The latest pins are now a coefficient copy's ``row_data`` registers at 2.931 ns,
69 ps under the cap, no longer the pairs' capture registers. No pin is over, so
the tree was not changed. With ``INSERTION_CAP_NS=2.9`` the check fails::

    FAIL: 192 clock pins arrive after 2.900 ns, such as g_copy[1].u_copy.row_data[0]$_DFF_P_/CLK

The change and the metal-only change read the same figures within 2 ps.

Sign-off
--------

Each revision was run once by the sign-off command with ``--record``, eight jobs,
one after another in the main checkout (``make signoff-command-REVISION
SIGNOFF_ARGS=--record``), with the own scripts of each revision beside them. The
base ran at commit 7f3eacc, after the RTL, bench and script changes.

::

    PASS  clocks       16 of 16 items passed, 458 s
    PASS  power        4 of 4 items passed, 621 s
    PASS  ir           2 of 2 items passed, 1088 s
    figures: ... power_mw=80.708 period_ns=7.1429 setup_slack_ns=0.031733 hold_slack_ns=0.070548 ...
    SIGNOFF PASS balcarce_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The change ran at commit 1ef3fb8 and the metal-only change at commit 8926372.
The commits after 7f3eacc change documents, CI's installs and the tool notes
only::

    PASS  equiv        6 of 6 items passed, 356 s
    PASS  frozen       7 of 7 items passed, 639 s
    PASS  gatesim      24 of 24 items passed, 830 s
    PASS  drc          3 of 3 items passed, 4072 s
    SIGNOFF PASS balcarce_cf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 647 s
    PASS  gatesim      24 of 24 items passed, 814 s
    PASS  drc          3 of 3 items passed, 4005 s
    SIGNOFF PASS balcarce_cf_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The three runs took 55, 68 and 67 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - figure
     - ``balcarce_cf``
     - ``balcarce_cf_eco``
     - ``balcarce_cf_metal``

   * - verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - setup, slow corner
     - +0.032 ns
     - +0.031 ns
     - +0.032 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.072 ns
     - +0.071 ns
   * - power on the workload
     - 80.71 mW
     - 80.75 mW
     - 80.72 mW
   * - port registers about the mean
     - 0.291 ns
     - 0.291 ns
     - 0.291 ns
   * - static drop
     - 0.070%
     - 0.070%
     - 0.070%
   * - gate simulation
     - 22 of 22
     - 24 of 24
     - 24 of 24
   * - ``frozen``
     - -
     - 7 of 7, 80 cells added
     - 6 of 6
   * - mutants, default draw
     - 93.3% and 95%
     - 93.3% and 95%
     - 93.3% and 95%
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
   * - DRC markers
     - 0
     - 0
     - 0

The ``--seed 7`` mutant draw, run again on the RTL with the shift flag, catches
27 of 30 and 17 of 20 on both the base and the changed RTL, with the survivors
of run r16.

The sign-off command's ``rtl`` check notes on all three revisions that about
2,000 of 39,800 compare points (lane cross products) rest on 20,000 random
cycles, not on a proof. The project's own equivalence check proves each routed
netlist equal to its RTL in full.

The base's figures recorded in ``runs/signoff.csv`` are those of run r16 to the
last digit, since the layout is the same.

The own scripts of every revision pass: for the base the floorplan check,
insertion at both corners, the spare check, the pin compare and its self-test,
reset, the APB reset bench and its self-test, the output FIFO check and its
self-test, the shift re-entry bench, scan shift through 16 chains (11,994
flops), equivalence and the four mutant proofs; for the change its count and
self-test, the generator's self-test, insertion at both corners, reset, shift
re-entry, scan (12,003 flops), equivalence and timing of both revisions; for the
metal-only change its comparison with the base and its self-test, insertion at
both corners, reset, shift re-entry, scan, equivalence and timing.

A clean clone of commit 8926372 passed ``.ci/run`` in 27 minutes, beside the
change's sign-off run, and its routed DEF has the MD5 above.

The change's cells are drawn on its routed layout in ``images/r17_eco_changed.png``
(``make eco-picture``). The base's layout is that of r16 (``images/r16_routed.png``).

The base's ``--release`` run followed at commit 0d7ccd8, whose changes since
7f3eacc are documents only (``signoff run signoff/balcarce_cf.toml --release``,
own output folder, 24 minutes)::

    PASS  drc          3 of 3 items passed, 1333 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS balcarce_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not done
--------

- No ``--release`` run of the change or the metal-only change, and so release
  1.3 is not declared.
- No ``make signoff`` from a clean checkout. Its pieces were run one by one on a
  build folder that began empty: the base flow, the views of the three
  revisions with their read-back, the change and the metal-only change, the
  sign-off command and the own scripts of each.
- The table load and traffic windows of ``make power-table`` were not rerun.
