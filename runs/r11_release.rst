r11: release 1.1, one make signoff of the three revisions from a clean clone
============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 009b2e7, with
``build/`` an empty link to a folder under ``/var/cache``, on a machine of
fifteen cores and 48 GB, without any earlier build. The commit differs from the
layouts of runs r09 and r10 only in ``make signoff`` itself, which now runs the
sign-off command on one revision at a time (see below). The run built the base
from synthesis to GDS, the engineering change and the metal-only change on the
base's routed database, the hand-off views of the three with their timing models
read back at a small top, and then ran the sign-off command on the three, one
after another at eight jobs, with each revision's own scripts beside it.

Time
----

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - synthesis to GDS of the base, the change, the metal-only change, and the
       views of the three with their read-back
     - 22:04
     - 22:17
     - 13
   * - sign-off command on ``balcarce_cf``
     - 22:17
     - 23:18
     - 61
   * - sign-off command on ``balcarce_cf_eco``
     - 23:18
     - 00:20
     - 62
   * - sign-off command on ``balcarce_cf_metal``
     - 00:20
     - 01:22
     - 62
   * - own scripts of the three, beside the base's run
     - 22:17
     - 22:30
     - 13
   * - all
     - 22:04
     - 01:22
     - 198

Each sign-off run spends most of its time in the DRC deck's extra rules (the
base's ``drc`` ended 3,648 s into its 61 minutes, and its sessions began about
15 minutes in), which run on one core a rule group; the rest of the machine is then mostly idle. A first try of this run, at
commit 18bc270, ran the command on two revisions side by side as the earlier
``make signoff`` did: 16 minutes in, the kernel's out-of-memory killer stopped
the change's run (its own process held 13.1 GB, with both runs' DRC sessions
started), so ``make signoff`` now runs the command one revision at a time and
only the own scripts go beside it. The complete run of the three took 3 hours
18 minutes (11,871 s, as ``make signoff`` printed); with the DRC deck's time varying as in
release 1.0 (2 to 4 hours for two revisions), 3 to 4.5 hours is to be
expected.

Base
----

::

   signoff 1.6d: balcarce_cf (block, ihp-sg13g2)
   PASS  slack        30 of 30 items passed, 298 s
   PASS  gatesim      22 of 22 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1187 s
   PASS  lvs          10 of 10 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 3648 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.067926 hold_slack_ns=0.058991 timed_endpoints=49014 ...
   SIGNOFF PASS balcarce_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-floorplan: pass
   flow-clock: pass
   spare-check: pass
   reset-x: pass
   scan-flush: pass
   equiv: pass
   mutant-proofs: pass

Every figure equals run r09's (the rows of ``runs/signoff.csv`` did not change):
the routed DEF equals, byte for byte, that of the first try's build of commit
18bc270 on the same machine (the GDS files differ in their time stamps).

Engineering change
------------------

::

   signoff 1.6d: balcarce_cf_eco (block, ihp-sg13g2)
   PASS  frozen       7 of 7 items passed, 645 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  gatesim      24 of 24 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  drc          3 of 3 items passed, 3688 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.067923 hold_slack_ns=0.058981 ... eco_cells=49
   SIGNOFF PASS balcarce_cf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco-count: pass
   eco-count-selftest: pass
   eco-db: pass
   eco-checks: pass
   eco-timing: pass

The run that run r09 lost to a rebuilt GDS is now complete. The figures equal
the rows that run r09's attempt had recorded (setup +0.068 ns, hold +0.059 ns,
49 cells of the change), so those rows of ``runs/signoff.csv`` did not change.
The change's own count reads ``ECO COUNT PASS: 49 cells changed, limit 300``,
and its self-test, a copy with 301 cells moved, fails as it must.

Metal-only change
-----------------

::

   signoff 1.6d: balcarce_cf_metal (block, ihp-sg13g2)
   PASS  frozen       6 of 6 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 1305 s
   PASS  lvs          10 of 10 items passed, 1536 s
   PASS  drc          3 of 3 items passed, 3723 s
           note: density was not checked
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.06728 hold_slack_ns=0.058988 ... power_mw=100.05
   SIGNOFF PASS balcarce_cf_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   metal-compare: pass
   metal-compare-selftest: pass
   metal-insertion: pass
   metal-checks: pass
   metal-timing: pass

``frozen`` passes on base layers, clock tree, ports, pins, pin order and outline
against the base's routed database, and ``goals`` holds the revision's
``cells_added`` at 0. The stage and its comparison with the base read as in run
r10::

   metal: 30 spare cells used, 90 nets touched, 60 wires taken out, 7 emptied tie nets removed
   metal: routed by an incremental route of the whole database
   metal def: COMPONENTS unchanged (309836 entries)
   metal def: SPECIALNETS unchanged (2 entries)
   metal def: PINS unchanged (224 entries)
   metal def: 100 nets differ from the base, 10 of them moved by the router beside the routed ones, 0 clock nets

and the routed timing of both revisions under the flow's extraction::

   base slow: worst slack max 0.137 tns max 0.000 worst slack min 0.202 tns min 0.000
   metal slow: worst slack max 0.136 tns max 0.000 worst slack min 0.202 tns min 0.000
   base fast: worst slack max 1.801 tns max 0.000 worst slack min 0.064 tns min 0.000
   metal fast: worst slack max 1.800 tns max 0.000 worst slack min 0.064 tns min 0.000

Before and after, at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - ``balcarce_cf``
     - ``balcarce_cf_eco``
     - ``balcarce_cf_metal``
   * - setup WNS, slow corner (ns)
     - +0.067926
     - +0.067923
     - +0.067280
   * - hold WNS, fast corner (ns)
     - +0.058991
     - +0.058981
     - +0.058988
   * - timed endpoints
     - 49,014
     - 49,050
     - 49,014
   * - wire length (um)
     - 7,265,950
     - 7,272,440
     - 7,270,790
   * - power, typical corner, workload (mW)
     - 100.05
     - 100.09
     - 100.05
   * - static drop, worst rail
     - 0.075%
     - passed
     - 0.075%
   * - DRC with the kit's extra rules, ended at (s into the run)
     - 3,648
     - 3,688
     - 3,723

The metal-only change costs 0.6 ps of setup at sign-off and 1 ps at the flow's
extraction, and adds 4,840 um of wire, all of it in the rewired and moved nets.

Release bars
------------

``signoff run --release`` on each revision, one after another at eight jobs, in
the same clone and build after ``runs/signoff.csv`` was committed with the three
revisions' rows (commit de54293; the layouts and sources of 009b2e7), without
``--record``, so that ``record`` compares each run's figures with the file. At a
release of over 10,000 cells the command leaves the kit's extra DRC rules out,
which the complete runs above ran and passed.

Base (24 minutes)::

   PASS  drc          3 of 3 items passed, 1270 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1403 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balcarce_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Engineering change (21 minutes)::

   PASS  frozen       7 of 7 items passed, 545 s
   PASS  lvs          10 of 10 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balcarce_cf_eco: 31 passed; not applicable: rebuilt, levels, faults

Metal-only change (20 minutes)::

   PASS  frozen       6 of 6 items passed, 513 s
   PASS  lvs          10 of 10 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balcarce_cf_metal: 31 passed; not applicable: rebuilt, levels, faults

Nothing failed and nothing is open; every figure equals the complete runs'.
Metal density was checked by none of the runs.
