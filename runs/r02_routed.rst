r02: first routed layout and complete sign-off run
==================================================

Run ``build/flow/route1``, built by ``make route`` from the scripts of commit
7af43ad (synthesis to GDS in 6 minutes on eight threads, 2.0 GB at most). The
same command in an empty folder, and CI's build of a clean clone of commit
082eb9f, gave a byte-identical final netlist. The
complete sign-off run on it took 105 minutes on six cores.

Clock tree
----------

A trunk of large buffers runs from the ``clk`` pin along the input street to
thirteen taps (street, the four channel mouths, the spine, the lane bands and
the output stage). The tree builder works only on the tap nets, the gated nets
and ``pclk``. Its first trial left the flops between 0.67 and 2.74 ns, because
it balances each listed net on its own; the hook after the tree now pads each
branch to the latest one (about 230 buffers) and pads each SRAM driver to lead
by 1.0 ns. The insertion report at the slow corner:

.. list-table::
   :header-rows: 1

   * - pins
     - min (ns)
     - mean (ns)
     - max (ns)
   * - flops
     - 2.169
     - 2.324
     - 2.438
   * - SRAM clock pins
     - 1.229
     - 1.362
     - 1.397

The SRAMs lead the flops' mean by 0.963 ns at the slow corner and 0.41 ns at
the fast one, against about 0.5 ns planned there. Every pin is under the 3.0 ns
cap, which covers review finding R7. The same report with the cap lowered to
2.0 ns failed on all 11,487 flops.

Routing
-------

Global routing with adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and
above left 19 gcell edges over the reduced capacity, all with free tracks.
Detailed routing ended with no violations. Antenna repair placed 19 diodes for
119 faults at global route and none remain. Repair added 815 hold buffers, 5 of
them on SRAM inputs (review finding R8).

.. image:: images/r02_routed.png

Sign-off
--------

The run ended with ``SIGNOFF FAIL``: 29 checks passed, four had nothing to
judge (frozen, rebuilt, levels, faults), and one failed. The failure is
``record``, because ``runs/signoff.csv`` had no row yet; the run was not made
with ``--record``. It is listed in ``signoff/pending``, which turns the same
result into ``SIGNOFF OPEN``. The run took 105 minutes, most of it in the DRC deck.

::

   PASS  slack        30 of 30 items passed
   pass setup/func/slow_1p08V_125C: 0.19687 ns, g_lane[3].u_lane.coef_operand[0] to product_re[0][27]
   pass hold/func/fast_1p32V_m40C: 0.04782 ns, scan_in[2] to g_lane[0].u_lane.sample_operand[10]
   PASS  routing      6 of 6 items passed
   pass opens: 0 of 143121 signal nets open
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   pass drop/VDD: 0.063083 % (at most 3)
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   pass all: 90 % (at least 85), 27 of 30 caught
   PASS  drc          3 of 3 items passed
   pass deck: ran 862 KLayout rules
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
   error run: runs/signoff.csv has no row for balcarce_cf: run once with --record, and commit it
   SIGNOFF FAIL balcarce_cf (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (placed)
     - r02 (routed, sign-off)
   * - setup WNS, slow
     - +0.437 ns (ideal clocks)
     - +0.197 ns
   * - hold WNS, fast
     - not timed
     - +0.048 ns
   * - clock mean arrival, slow
     - ideal
     - 2.363 ns
   * - port register skew, slow
     - ideal
     - 0.131 ns (at most 0.5)
   * - router violations
     - not routed
     - 0
   * - power, typical, workload
     - not run
     - 99.98 mW
   * - static IR drop, VDD / VSS
     - not run
     - 0.063% / 0.052%

Weak points
-----------

The drop above was computed with every TopMetal1 supply pin as a feed point,
which is sign-off's default and optimistic. The ``ir`` check was then run
again alone on the same layout with the plan's feed points, 259 a net where
chip TopMetal2 straps 300 um apart cross the block's TopMetal1 straps
(``scripts/feed_points.py``): VDD dropped 0.067% (0.809 mV) and VSS 0.060%.
The grid has Metal5 straps only over the SRAMs. Fast-corner hold has only 48 ps of margin. The SRAM
lead at the fast corner is 0.41 ns. The trunk's layers are left to the router.
Two ``pclk`` clock leaves drive nine sinks, so the plan's spare leaf one sink
below the fanout limit does not exist yet, and the layout has no spare cells.
