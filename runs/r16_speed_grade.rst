r16: the base at 7.1429 ns
==========================

The base of release 1.3 was laid out in eight trials, each from an empty run
folder at eight threads (``make place route RUN=build/flow/tN``), judged by the
router's timer and by the sign-off command's ``slack`` and ``electrical`` checks
(``--only``, own output folders), and then signed off with ``--record``. Each
trial put in every fix that the one before it justified.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 26

   * - trial
     - inputs
     - router's timer (ns)
     - sign-off setup (ns)
     - what failed
   * - t1
     - release 1.2's RTL and flow, synthesized and laid out at 7.1429 ns
     - -0.018
     - -0.003
     - ``pwr_ready`` into ``pwr_data[24]``; pins placed afresh (165 of 222 off
       the pin list); overflow 909
   * - t2
     - the output FIFO, ``credit_ok`` and input register RTL; pins from the
       list; APB region off the north macro; port region; capture branches
       0.48 ns late; repair margin 0.1 ns
     - +0.066
     - -
     - 896 capture registers at up to 3.195 ns, over the 3.0 ns cap, because
       the balance target rose to 2.77 ns with lane 0's gate
   * - t3
     - capture branches to at most 2.80 ns; SRAMs led by 1.25 ns
     - -0.225
     - -
     - one read bit whose capture register sat behind its macro; overflow 479
   * - t4
     - capture registers in front of their read data pins
     - -0.014
     - -0.224
     - 23 endpoints: estimator and lane products, a clock gate enable;
       slew of two clock gate enables over the limit (2.763 ns against 2.507)
   * - t5
     - repair margin 0.3 ns; slew and capacitance margins of 20%
     - -0.005
     - -0.096
     - 11 endpoints, ``pwr_ready`` through the FIFO's read selection into the
       port register
   * - t6
     - port register's selection without ``load_output``
     - +0.104
     - -0.0006
     - one lane product; slew of a clock gate enable over the limit
   * - t7
     - clock gate enables over 400 um buffered; repair margin 0.35 ns
     - -0.072
     - -0.155
     - 32 endpoints, ``pwr_ready`` into the port register
   * - t8
     - output port tap 0.24 ns late; closure rounds on the routed database
     - +0.115
     - passed
     - nothing in ``slack``, ``electrical``, ``antenna``

Trial t1 shows that the lanes and the estimator needed no RTL change: with
synthesis and repair aimed at the new period, all of release 1.2's 272 failing
lane and estimator endpoints met. The rest of the classes needed their fixes.

The sign-off command read the routed worst paths 0.08 to 0.21 ns worse than the
router's timer, and up to 0.32 ns worse than the repair after global routing.
Repair before detailed routing cannot see the detours that routing takes, so two
closure rounds on the routed database (``flow/close_stage.tcl``) time the routed
wires, repair slew, capacitance, setup with 0.15 ns of margin and hold where it
fails, move only the changed cells and route only their nets again::

    worst slack max 0.050
    closure round 1: 206 cells new or resized, 0 removed, 75 nets routed again
    worst slack max 0.173
    closure round 2: 2 cells new or resized, 0 removed, 4 nets routed again
    worst slack max 0.174

The first round's hold repair added 166 buffers where hold met with too little
room for coupling, as the router's resizer does by default.

Layout of t8
------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (run r14)
     - t8
   * - failing setup endpoints at 7.1429 ns, router's timer
     - 661, worst -0.444 ns
     - 0, worst +0.115 ns
   * - SRAM clock pins, slow
     - 1.377 to 1.539 ns
     - 1.119 to 1.270 ns
   * - SRAM lead on the registers' mean, slow and fast
     - 0.999 and 0.428 ns
     - 1.211 and 0.520 ns
   * - registers' clock arrival, slow
     - 2.347 to 2.689 ns
     - 2.248 to 2.773 ns
   * - SRAM read paths, router's timer
     - -0.444 to +0.429 ns
     - +0.855 to +1.115 ns
   * - global routing over the adjusted capacity
     - 739 tracks
     - 523 tracks
   * - detailed routing violations
     - 0
     - 0
   * - hold buffers
     - -
     - 2,621
   * - utilization
     - 66.5%
     - 67%

The APB corner at the north coefficient macro, 186 and 127 tracks of overflow in
release 1.2's two worst bins, fell to 23. A new hot spot of about 240 tracks
lies over the west end of the north-middle pair's macros, where the input
register's 64 outputs and the pairs' capture nets cross the field. The APB
reshape did not bring the overflow back to release 1.1's 73 tracks. Every such
edge has free tracks, and detailed routing ends with no violation.

Sign-off
--------

The layout of t8 was signed off in the main checkout at commit be1aeee
(``make signoff-command-base SIGNOFF_ARGS=--record``, eight jobs), with the
base's own scripts beside it (``make signoff-scripts``, all passing). A clean
clone of the same commit then passed ``.ci/run`` in 22 minutes, and its routed
DEF is byte-identical to the one signed off.

::

    PASS  slack        30 of 30 items passed, 338 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 664 s
    PASS  drc          3 of 3 items passed, 4022 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=80.708 period_ns=7.1429 setup_slack_ns=0.031733 hold_slack_ns=0.070548 ...
    SIGNOFF PASS balcarce_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (run r14)
     - release 1.3 base (r16)
   * - period
     - 7.8125 ns
     - 7.1429 ns
   * - setup, slow corner
     - +0.116 ns
     - +0.032 ns (typical +0.881, fast +1.374)
   * - hold, fast corner
     - +0.055 ns
     - +0.071 ns (slow +0.244)
   * - scan shift, setup and hold
     - +1.662 ns, +0.055 ns
     - +3.490 ns, +0.071 ns
   * - port registers' spread about the mean
     - 0.088 ns
     - 0.291 ns
   * - power on the workload, typical corner
     - 77.78 mW
     - 80.71 mW
   * - static drop
     - 0.077%
     - 0.070%
   * - cells synthesized, placed, utilization
     - 111,972, 132,458, 66.5%
     - 112,322, 132,961, 66.7%
   * - mutants, default draw
     - 93.3% and 95%
     - 93.3% and 95%

The port registers' spread grew with the output tap's 0.24 ns lag, within the
0.5 ns of the specification.

Power by class and unit, over the whole workload (``scripts/power_table.py`` on
the sign-off run's power folder, for both releases):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class or unit
     - release 1.2 (mW)
     - release 1.3 (mW)
   * - registers
     - 27.67
     - 29.98
   * - clock buffers
     - 15.30
     - 15.65
   * - combinational
     - 23.46
     - 23.86
   * - SRAMs
     - 11.12
     - 10.98
   * - clock gates
     - 0.22
     - 0.24
   * - lanes
     - 33.42
     - 34.48
   * - coefficient copies
     - 12.93
     - 13.12
   * - estimator
     - 5.98
     - 6.24
   * - pairs
     - 4.39
     - 4.61
   * - APB block
     - 2.09
     - 2.14
   * - input stage
     - 0.98
     - 1.56
   * - corner turn
     - 1.44
     - 1.52
   * - output stage
     - 0.72
     - 0.80
   * - total
     - 77.78
     - 80.71

The workload takes 335.4 us against 347.7 us, 3.5% less, because the table load
is paced by APB, and its energy is within 0.2% of release 1.2's (27.07 against
27.04 uJ), so power rises by about as much as the time falls. The input stage's
fields now load in every cycle and add 0.5 mW of register power. The total stays 9.3 mW under the budget, below the plan's
estimate of 82 mW, with 2,621 hold buffers and the closure's resized cells
counted.

Not done in this run: the table load and traffic windows of ``make power-table``
were not rerun at the new period.

The change and the metal-only change
------------------------------------

Both were rebuilt on this base by their stages (``make eco-db``, ``make metal-db
metal-synth``) and checked by their own scripts and by the sign-off command's
checks with ``--only``, in output folders of their own. Neither had a complete
run.

The change's first build on this base failed at its own equivalence check: the
stage had taken a net for a new gate whose driver the edit generator's sweep
removed. With that net excluded, the sign-off command's ``equiv`` and
``gatesim`` failed on ``u_apb.ctrl_vel_round`` (``CTRL fields: read 00001f00
from 004, expected 00011f00``), and ``frozen`` on the 27 base cells that the
sweep removed. The generator matches each signal that the change needs with the
base nets that agree with it on 4,096 random patterns, and the stage takes the
nearest of them. On this base the CTRL write enable agreed so with the APB
reset, and its complement with the reset's complement, because the held address
registers take random values and no pattern decoded CTRL; the stage fed the
VEL_ROUND bit's gate with the write enable and the complement of another copy,
so the bit could not be set. The generator now also requires the same registers
and ports in a substitute's logic, and keeps unloaded base logic in place. That
cleared ``frozen`` (80 cells added, none moved or removed) but not the fault:
another register's write enable decodes the same address registers, and the
stage took it. Requiring the same gates instead left a new path into
``u_corner_turn.vel_round`` 0.377 ns short of the stage's 0.6 ns margin, since
the one matching net is 1 mm away. The change stays open.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - ``balcarce_cf_eco``
     - ``balcarce_cf_metal``
   * - own scripts
     - count and its self-test, insertion, timing pass; equivalence fails
       (``apb_prdata[16]``)
     - all pass
   * - ``frozen``
     - passed (80 added, none moved or removed)
     - 6 of 6
   * - ``equiv``, ``gatesim``
     - fail (``u_apb.ctrl_vel_round``; 4 of 24 gate runs)
     - passed, 24 of 24
   * - slack, electrical, routing, antenna, power
     - passed; setup and hold as the base's
     - passed; setup +0.032 ns, hold +0.071 ns, 80.72 mW
   * - ``rtl``, ``lvs``, ``ir``
     - not run
     - passed (drop 0.070%)
   * - mutants
     - default 93.3% and 95%, ``--seed 7`` 90% and 85%
     - default 93.3% and 95%
   * - ``drc``
     - not run
     - not run
