r08: spare cells in the base, judged at placement and global route
==================================================================

The base gained the spare plan of the plan's section Spare cells: 21 clusters of
70 cells (90 for the counters' cluster), 1,490 cells in all, and the ID version
byte from eight kept tie cells. The flow ran from synthesis to GDS on eight
threads in the work tree at the commits that follow b872be3 (the layout is that
of commit b872be3; later commits change the testbench and documents only).

Three trials came before the layout that was kept:

- The clusters were first placed at the anchors of the first global placement,
  made without the pins. The main global placement then put the units
  elsewhere (the APB block's registers moved about 1 mm), so the clusters are
  now moved to their units after the main placement, as the plan says.
- With leaves of 8 sinks, the 80 spare flops filled the leaves beside the
  engineering change's registers, and the tree step sent their neighbours to a
  sibling leaf 1.3 mm away. The sign-off command's ``clocks`` check failed on that
  leaf's slew (172 ps at the typical corner against 150 ps, 5 of 11,976 pins).
  Leaves are now built with at most 7 sinks, room is taken on the nearest leaf
  of the whole tree, and a sink more than 250 um from its leaf driver moves to a
  nearer leaf. A check of that layout alone (``--only clocks,slack,electrical``)
  passed with setup +0.298 ns and hold +0.043 ns.
- The metal-only stage then found the `DROPPED` counter 2 mm from the input
  stage's cluster: the counters sit beside the APB block, their only reader. The
  counters got a cluster of their own, at their registers.

Spare check
-----------

``make spare-check`` finds every spare cell by name and master after placement,
the tree, global routing, detailed routing and the final step, with gates and
ties still dont_touch and every spare flop clocked and on a scan chain::

   spare check 3_place.odb            1490 cells, 84 flops, 0 missing, 0 wrong
   spare check 4_cts.odb              1490 cells, 84 flops, 0 missing, 0 wrong
   spare check 5_1_grt.odb            1490 cells, 84 flops, 0 missing, 0 wrong
   spare check 5_route.odb            1490 cells, 84 flops, 0 missing, 0 wrong
   spare check 6_final.odb            1490 cells, 84 flops, 0 missing, 0 wrong
   spare check selftest: spare check: FAIL, 1 spare cells missing or changed

The 84 spare flops are 82 on ``clk`` and 2 on ``pclk`` (APB cluster). They sit
on 84 ordinary leaves with 2 to 7 sinks each (43 leaves at 7), within the
fanout limit of 8, for example::

   spare_counters_flop0       clk   clknet_leaf_15_clk_tap_output_out (7 sinks)
   spare_apb_flop1            pclk  clknet_leaf_43_pclk (7 sinks)
   spare_apb_flop2            clk   clknet_leaf_22_clk_tap_output_out (5 sinks)

The scan shift simulation passes through all 16 chains with the spare flops on
them (11,980 flops, longest chain 774), and the equivalence check proves the routed netlist
with its spares equal to the RTL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r04/r05 (no spares)
     - r08
   * - setup WNS after repair at global route (ns)
     - +0.239
     - +0.220
   * - hold buffers added at global route
     - 597
     - 172
   * - overflow after global route (tracks)
     - 47
     - 73
   * - wire length at global route (um)
     - 9,463,607
     - 9,573,227
   * - detailed route violations
     - 0
     - 0
   * - flow's routed setup, slow corner (ns)
     - +0.214
     - +0.137
   * - flow's routed hold, fast corner (ns)
     - +0.063
     - +0.064
   * - flop insertion, slow corner (ns)
     - 2.229 to 2.447
     - 2.219 to 2.448
   * - SRAM insertion, slow corner (ns)
     - 1.220 to 1.391
     - 1.225 to 1.337
   * - SRAM lead on the flops' mean (ns)
     - 0.973
     - 1.014

The insertion figures stay within 25 ps of r05's at both ends of the flops.
Setup at the flow's own routed timing is 77 ps lower than r04's; the path was
not traced. Global route overflow is higher (73 tracks against 47) and detailed
routing was clean.

.. image:: images/r08_spares.png

The spare clusters are highlighted in green on the routed base.
