=================
Integration notes
=================

BALCARCE-CF is delivered as one hard block, ``balcarce_cf``, in IHP SG13G2. It
takes the receive beamformer's IQ stream on its west edge and drives the scan
converter on its east edge, and it is configured over APB from the north. The
die is planned at about 2,940 by 2,270 um and is fixed at RTL freeze. The LEF
gives the final outline and pin positions. The block routes on Metal1 to
TopMetal1 and leaves TopMetal2 to the chip.

The ports, the stream rules, the registers and the resets are specified in the
BALCARCE-CF interface specification. These notes cover what the chip needs to
place, connect and time the block.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 12 46 34

   * - edge
     - pins
     - faces
   * - west
     - ``clk``, ``rst_n``, ``iq_valid``, ``iq_ready``, ``iq_data[63:0]``,
       ``iq_firing[2:0]``, ``iq_segment_start``
     - receive beamformer, at mid-height
   * - east
     - ``pwr_valid``, ``pwr_ready``, ``pwr_data[31:0]``
     - scan converter, at mid-height
   * - north
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - APB fabric
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - test controller

Each edge keeps the team's pin order, which is the same in both revisions.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 60

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 128 MHz
     - core clock, system-synchronous with both neighbours
   * - ``pclk``
     - 50 MHz
     - APB clock, asynchronous to ``clk``
   * - shift
     - 25 MHz
     - on both clock pins with ``scan_en`` high

Inside the block, ``clk`` reaches every flop and macro clock pin within 3.0 ns
at the slow corner, the figure to which the beamformer and scan converter trees
are also built. The block's registers arrive at about 2.3 ns on average and its
macros at about 1.3 ns, and port registers stay within 500 ps of the mean. The
port budgets of the statement of work, section 3, are timed from that mean
arrival, with the difference to 3.0 ns (about 0.7 ns) added to the setup budget
of every stream input and to the hold requirement of every stream output.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 28

   * - ports
     - input delay
     - output delay
     - against
   * - ``iq_`` inputs and ``pwr_ready``
     - 3.9 ns, timed as 4.6 ns
     -
     - ``clk``, mean arrival
   * - ``iq_ready``, ``pwr_valid``, ``pwr_data``
     -
     - 3.1 ns, hold 0.7 ns
     - ``clk``, mean arrival
   * - ``apb_`` ports
     - 10 ns
     - 10 ns
     - ``pclk``, mean arrival

The Liberty views include the block's own tree in their arcs. If the chip
changes the 3.0 ns agreement, the stream constraints move by the same amount and
the block must be timed again.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active low,
may be asserted at any time, and are synchronized inside, so neither needs
deassertion timing at the chip. Each must be held low for at least 16 ``clk``
cycles and at least 8 ``pclk`` cycles (160 ns at the nominal clocks), with both
clocks running. At power-up both resets are asserted together. Software then
loads the coefficient table, which has no reset value, writes the thresholds and
sets ``CTRL.ENABLE``. A core reset alone keeps the table and the registers.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps,
which run over the whole block, macros included. The chip connects its
horizontal TopMetal2 straps to them with TopVia2 wherever they cross. These
crossings are the feed points of the block's drop analysis, which assumes chip
TopMetal2 straps no more than 300 um apart for each net. A sparser chip grid
moves drop into the block's share.

The block's static drop is at most 3% on each rail, counted from the feed points.
The drop in the chip's TopMetal2 grid and bumps adds to it and belongs to the
chip's own budget. The block has a single supply, and the SRAM array supply is
joined to ``VDD`` inside it.

TopMetal2 carries no block shapes, so the chip may route its grid and signals
over the block on that layer.

Hand-off views
==============

``make views`` builds the views of the base revision from the routed database,
and ``make eco-views`` those of the engineering-change revision. Each lands in
``build/views/<revision>/``, where the revision is ``balcarce_cf`` or
``balcarce_cf_eco``.

.. list-table::
   :header-rows: 1
   :widths: 16 70

   * - view
     - contents
   * - GDS
     - the block's layout with the SRAM macros merged in
   * - LEF
     - outline, pins, and obstructions on Metal1 to TopMetal1
   * - Liberty
     - one view each for the slow (1.08 V, 125 C) and fast corners, with the
       block's clock tree in the arcs
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics at the slow corner (maximum RC) and the fast corner (minimum
       RC)
   * - SDC
     - the block's constraints for the functional and shift modes

Scan
====

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``pclk``, and no chain mixes clocks. With
``scan_en`` high every clock gate is open and every SRAM is disabled. Shift runs
at 25 MHz on both clocks. The SRAMs are not tested through scan, and their BIST
pins are tied low. After scan use both resets must be asserted before normal
operation.

Engineering-change revision
===========================

The revision ``balcarce_cf_eco`` adds round-to-nearest velocity bins, selected by
``CTRL.VEL_ROUND`` (bit 16), which reads 0 in the base revision. It is built on
the routed database of the base revision with at most 300 cells added or moved.
The outline, pins, pin order, power grid, macros and clock tree are unchanged,
so the two revisions are interchangeable in the same place on the chip.
Software tells them apart by writing ``VEL_ROUND`` and reading it back, and with
the bit set it loads the coefficient table made for rounded bins. Both revisions
are delivered with their own views and sign-off results.
