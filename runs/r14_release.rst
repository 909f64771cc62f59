r14: release 1.2, one make signoff of the three revisions from a clean clone
============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 3700152, with
``build/`` an empty link to a folder under ``/var/cache``, on a new machine of
fifteen cores and 48 GB without any earlier build. The commit holds the gated
RTL, the flow and the stages of run r13; the commits after r13's layouts change
only documents, run records and the pending list. The run built the base from
synthesis to GDS, the engineering change and the metal-only change on the base's
routed database, the hand-off views of the three with their timing models read
back at a small top, and then ran the sign-off command on the three, one after
another at eight jobs, with each revision's own scripts beside it. Then
``signoff run --release`` ran on each revision, one after another, in the same
clone and build.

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
     - 13:55
     - 14:05
     - 10
   * - sign-off command on ``balcarce_cf``
     - 14:05
     - 15:05
     - 60
   * - sign-off command on ``balcarce_cf_eco``
     - 15:05
     - 16:10
     - 65
   * - sign-off command on ``balcarce_cf_metal``
     - 16:10
     - 17:15
     - 65
   * - own scripts of the three, beside the base's run
     - 14:05
     - 14:17
     - 12
   * - all
     - 13:55
     - 17:15
     - 200

As in release 1.1, each sign-off run spends most of its time in the DRC deck's
extra rules, which run on one core a rule group.
The complete run of the three took 3 hours 20 minutes, within the 3 to 4.5 hours
given in release 1.1; the DRC deck with its extra rules ended 3,572 s, 3,909 s
and 3,869 s into the three runs.

Every figure that the three runs recorded equals what run r13 recorded, so
``runs/signoff.csv`` did not change: setup +0.116192 ns on each, hold +0.055471,
+0.055539 and +0.055492 ns, power 77.779, 77.818 and 77.814 mW. The flow's own
reports of the rebuilt base equal r13's too (insertion 2.347 to 2.689 ns at the
flops, SRAM lead 0.999 ns slow and 0.429 ns fast, 111,986 cells from synthesis,
14 of them the SRAMs).

Base
----

::

   signoff run signoff/balcarce_cf.toml -j 8 --out build/signoff/full --record
   PASS  slack        30 of 30 items passed, 277 s
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  power        4 of 4 items passed, 547 s
   PASS  gatesim      22 of 22 items passed, 549 s
   PASS  routing      6 of 6 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 1072 s
   PASS  lvs          10 of 10 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 3572 s
           note: density was not checked
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=77.779 period_ns=7.8125 setup_slack_ns=0.11619 hold_slack_ns=0.055471 timed_endpoints=49132 ...
   SIGNOFF PASS balcarce_cf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-floorplan: pass
   flow-clock: pass
   spare-check: pass
   reset-x: pass
   apb-reset: pass
   apb-reset-selftest: pass
   scan-flush: pass
   equiv: pass
   mutant-proofs: pass

Static drop 0.077% on VDD and 0.068% on VSS at the 259 feed points of the assumed
TopMetal2 straps.

Engineering change
------------------

::

   PASS  electrical   19 of 19 items passed, 322 s
   PASS  frozen       7 of 7 items passed, 651 s
           note: clock_tree: frozen.except allows 9 changes
   PASS  gatesim      24 of 24 items passed, 667 s
   PASS  power        4 of 4 items passed, 797 s
   PASS  lvs          10 of 10 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 3909 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=77.818 ... setup_slack_ns=0.11619 hold_slack_ns=0.055539 timed_endpoints=49168 ... eco_cells=55
   SIGNOFF PASS balcarce_cf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco-count: pass
   eco-count-selftest: pass
   eco-db: pass
   eco-checks: pass
   eco-timing: pass

The change's count reads ``ECO COUNT PASS: 55 cells changed, limit 300``, and its
self-test fails as it must (``ECO COUNT FAIL: 301 cells changed, over the limit of
300``). The routed timing of both revisions under the flow's extraction::

   base slow: worst slack max 0.225 tns max 0.000 worst slack min 0.082 tns min 0.000
   eco slow: worst slack max 0.225 tns max 0.000 worst slack min 0.082 tns min 0.000
   base fast: worst slack max 1.840 tns max 0.000 worst slack min 0.051 tns min 0.000
   eco fast: worst slack max 1.840 tns max 0.000 worst slack min 0.051 tns min 0.000

Metal-only change
-----------------

::

   PASS  electrical   19 of 19 items passed, 313 s
   PASS  frozen       6 of 6 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  power        4 of 4 items passed, 881 s
   PASS  routing      6 of 6 items passed, 1105 s
   PASS  lvs          10 of 10 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 3869 s
           note: density was not checked
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=77.814 ... setup_slack_ns=0.11619 hold_slack_ns=0.055492 timed_endpoints=49132 ...
   SIGNOFF PASS balcarce_cf_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   metal-compare: pass
   metal-compare-selftest: pass
   metal-insertion: pass
   metal-checks: pass
   metal-timing: pass

This is the complete run that run r13 lacked: ``goals`` now passes all 11 items,
the power goal (77.81 mW against 90) and ``cells_added`` 0 among them, with no
pending row. The comparison with the base reads::

   metal def: COMPONENTS unchanged (299415 entries)
   metal def: SPECIALNETS unchanged (2 entries)
   metal def: PINS unchanged (224 entries)
   metal def: 200 nets differ from the base, 110 of them moved by the router beside the routed ones, 0 clock nets

and the insertion report gives an SRAM lead of 1.000 ns at the slow corner and
0.429 ns at the fast one, as in r13.

Views
-----

The views of the three revisions (GDS, LEF, Verilog with and without supplies,
SPEF and Liberty at each corner, one corner to a session, SDC of each mode, pin
order) were built by the run, and the LEF and both Liberty models of each were
read back at the small top as in release 1.1: every LEF passed its read-back
(224 pins for 224 ports), and over the three revisions, both corners, setup and
hold, the model at the top differs from the routed layout by at most 0.0282 ns
(``apb_pready``, setup at the slow corner of the metal-only change).

Layout picture
--------------

``make gate-picture`` on the rebuilt base (``gate picture: 15 gates of release 1.1
with 3627 registers, 51 new gates with 6530 registers``), reduced to 1,000 pixels
wide and 64 colours, equals run r13's picture pixel for pixel (ImageMagick's
``compare -metric AE`` reads 0 differing pixels), so the record shows r13's file:

.. image:: images/r13_gates.png

Release bars
------------

``signoff run --release`` on each revision, one after another at twelve jobs, in
the same clone and build, without ``--record``, so that ``record`` compares each
run's figures with the committed ``runs/signoff.csv`` (which run r14's recording
left unchanged). At a release of over 10,000 cells the command leaves the kit's
extra DRC rules out, which the complete runs above ran and passed.

Base (24 minutes)::

   PASS  lvs          10 of 10 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1425 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balcarce_cf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Engineering change (25 minutes)::

   PASS  frozen       7 of 7 items passed, 684 s
   PASS  lvs          10 of 10 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 1462 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS balcarce_cf_eco: 31 passed; not applicable: rebuilt, levels, faults

Metal-only change (23 minutes)::

   PASS  frozen       6 of 6 items passed, 607 s
   PASS  lvs          10 of 10 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1373 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS balcarce_cf_metal: 31 passed; not applicable: rebuilt, levels, faults

Nothing failed. Every figure of the release runs equals the complete runs'
(``record`` passed on each). Metal density was checked by none of the runs (the
command's note), and the layout has no metal fill beyond the fill cells; the
other weaknesses of release 1.2 stay as the README lists them.
