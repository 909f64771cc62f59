r03: trial of the rounding change on the routed layout
======================================================

Review case R5 asks whether round-to-nearest velocity bins and their enable bit
fit in the 300 cells that the engineering change may add or move. The change was
written as ``eco/vel_round.patch`` against commit 7af43ad and tried on a copy of
that commit's routed database (``6_final.odb`` of ``build/flow/main``). Nothing
in the repository's RTL or layout was changed.

RTL and testbench
-----------------

The patch adds eight registers (two in ``cf_apb``, two in ``cf_corner_turn``,
four in ``cf_estimator``) and the rounding after ``theta``. Verilator lint gives
the same seven warnings as the base, all of them unused signals or bits, and
``read_slang`` elaborates both revisions. The eleven testbench runs of the
design file were made against the patched RTL. Ten pass unchanged. The
``config`` run fails with 238 errors, because it expects CTRL[16] to read 0
after a write of 1 and expects truncated bins in the segment sent after that
write. A copy of the bench that leaves bit 16 clear in those two writes passes
``config``, so with ``VEL_ROUND`` = 0 the patched block matches the base.

Synthesis
---------

Both revisions were synthesized with ``tools/synth.tcl`` at two threads each.
The base netlist came out identical to the one that the routed layout was built
from.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
   * - base
     - 124,184
     - 11,896
     - 3,738,085
   * - changed RTL
     - 124,328
     - 11,905
     - 3,748,494

The fresh netlist is no starting point for an ECO. Its timing-driven mapping
moves thousands of cells between types (``sg13g2_buf_2`` 4,171 to 6,152,
``sg13g2_inv_1`` 14,731 to 12,652), and even unchanged cones are rebuilt, such
as ``theta[12]``, where 105 of 150 gates have no structural twin in the base.
Registers were therefore compared by function. The next-state functions of both
netlists were evaluated on 4,096 random patterns over the shared register and
port names, with the APB address drawn mostly from mapped words. Sixty-six
registers differ:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - reason
   * - ``*_vel_round``
     - 8
     - new
   * - ``u_estimator.theta[11]``
     - 1
     - new to the netlist (see below)
   * - ``u_apb.apb_prdata[16]``
     - 1
     - CTRL[16] reads back
   * - ``matrix[0]``, ``late_matrix``, ``macro_address[6:3]`` of each copy
     - 24
     - load ``vel_bin``
   * - ``head_bins``, ``tail_bins`` of each lane
     - 32
     - load ``vel_bin``

No register of the base is lost. The base netlist has no ``theta[11:0]``
registers. The RTL keeps the whole angle, but ``theta`` leaves the estimator
unused, so synthesis removes the twelve low registers and the sum bits below
bit 12. Only the carries into bit 12 remain. The change must therefore rebuild
``theta[11]``, which costs one register and six gates.

Copying the 66 cones from the new netlist, with every net that the database
already carries taken from it, needs 134 gates, three inverters and nine
registers (146 cells). Of these gates, 103 are the 56 ``vel_bin`` loads, because
synthesis folds the rounding into each load's own input mux. Cutting in at the
``theta[15:12]`` registers instead, and moving their loads to the rounded bits,
needs only the eight gates of the increment and select.

Database trial
--------------

The trial script removes the fill, adds the cells next to the register whose
cone they were copied from, locks every other cell, runs
``detailed_placement``, unlocks, checks the placement and puts the fill back.

.. list-table::
   :header-rows: 1

   * - part
     - added
     - removed
   * - ``VEL_ROUND`` registers and their enables
     - 8 flops, 19 gates
     - 0
   * - ``theta[11]``
     - 1 flop, 6 gates
     - 0
   * - rounding of ``vel_bin``
     - 8 gates
     - 0
   * - CTRL[16] read-back (one ``nand3`` becomes a ``nand4``)
     - 2 gates
     - 1
   * - total
     - 44
     - 1

::

   cells moved: 0
   cells removed: 1
   largest displacement of a new cell: 25.86 um
   Utilization: 67.6%

No cell was resized or moved, so the change counts 45 cells against the 300
allowed. Four load pins of ``theta[12]`` to ``theta[15]`` (three repair buffers
and one gate) were moved to the rounded bits, and the registers' own hold muxes
keep the unrounded value. Seven new flops were stitched into the scan chain
behind the register they sit beside. ``pixel_vel_round`` and ``bin_vel_round``
take their scan input from their neighbour, but no scan input takes theirs, so
they are not yet in any chain.

The new registers join the clock leaves of their neighbours. Two ``pclk``
leaves (``clknet_leaf_2_pclk`` and ``clknet_leaf_39_pclk``) then drive nine
sinks, one over the fanout limit of 8. The routed base layout has no spare
cells and no leaf held one sink below the limit yet, so the real change needs
those spares, or a new leaf buffer for each of these two registers.

The netlist of the patched database was checked against the changed RTL's
netlist by the same random patterns, and all 11,905 next-state functions agree.
The equivalence checker, run without synthesis hints on four threads, ended
inconclusive twice (once without a named reset, once at its 1,200 s budget with
``rst_n`` and ``presetn`` held for 24 cycles).

Not tried
---------

Routing of the changed nets, extraction, setup and hold on the patched
database, a new GDS and the sign-off checks (``frozen``, ``equiv``) were not
run, and equivalence is not proved. The new gates take ``apb_pwdata[16]`` from
the port, ahead of its input buffer, and the repair buffers of the neighbouring
bit 8 were not copied, so hold on that path is unchecked. The function matching
by random patterns is only a guide.
