r01: first full-size placement
==============================

Run ``build/flow/main4`` from commit e9e808d, with ``make place`` (synthesis,
floorplan, grid, scan swap, global placement with chain stitching, detailed
placement and a setup-only repair). It took about three and a half minutes on
eight threads.

Synthesis and LANES
-------------------

At ``LANES`` = 4 synthesis gives 124,184 cells, 11,896 of them registers, and
3.738 mm2 of area, of which 2.101 mm2 are the fourteen SRAMs. The lanes are the
largest units (22,109 cells each when synthesized alone), so ``LANES`` = 2 would
give about 79,000 cells by the unit counts. Four lanes come nearer the planned
105,000 and are the only setting that meets the throughput target, so ``LANES``
stays at 4. The count is 18% over the plan's estimate, mostly in the lanes'
multipliers, and well inside the specification's ceiling of 210,000.

::

   124184  3738085.181 cells
       14  2101433.688   RM_IHPSG13_1P_512x64_c2_bm_bist
    11634   569935.700   sg13g2_dfrbpq_1

Floorplan and placement
-----------------------

The outline script sizes the core from the synthesized area at 62%: 2,800.32 by
2,154.60 um inside a die of 2,840.64 by 2,199.96 um (6.249 mm2, 1.291 to 1).
After the scan swap, placement and repair the utilization is 66.3%.

.. image:: images/r01_placed.png

Timing
------

Setup is met with ideal clocks and the SRAM clock pins 1.0 ns early:

::

   worst slack max 0.437
   tns max 0.000
   worst slack min -0.462
   tns min -12.193

The worst setup paths are the coefficient read data into its capture flops
(+0.437 ns, the capture flop pulled away from the macro pin because
``row_data`` feeds two lanes), the lanes' multipliers (+0.47 to +0.52 ns) and
``pwr_ready`` into the output credits (+0.44 ns). The hold misses are the
``pwr_`` and ``iq_ready`` outputs against the 0.7 ns neighbour-tree difference,
which is repaired after the clock tree is built.

Checks
------

The floorplan check passes on this layout. On a copy of the DEF with
``u_pair0.u_ram_a`` turned to R90 and ``MAX_ROUTING_LAYER`` set to TopMetal2 it
failed with four messages (routing layer, macro orientation, long edge upright,
macro outside the core). An earlier run of this series, with a chain stitch that
missed synchronizers behind the reset gate, failed the same check on seven
synchronizer first stages feeding a scan input; the stitch was fixed before r01.

Not run: clock tree, routing, extraction, hold repair, IR drop, DRC and LVS.
The SRAM Liberty gives ``A_DOUT`` a maximum capacitance that no load meets, which
the electrical check will report until the pins are listed as macro pins.
