=================
Integration notes
=================

BALCARCE-CF is delivered as one hard block, ``balcarce_cf``, in IHP SG13G2. It
takes the receive beamformer's IQ stream on its west edge, drives the scan
converter on its east edge and is configured over APB from the north. The die is
2,840.64 by 2,199.96 um, fixed at RTL freeze. The block routes on Metal1 to
TopMetal1 and leaves TopMetal2 to the chip.

The ports, the stream rules, the registers and the resets are specified in the
BALCARCE-CF interface specification. These notes cover what the chip needs to
place, connect and time the block, and the views that are handed over for it.

Pins
====

Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 on the west and east
edges and on Metal2 on the north and south edges. Each group keeps its buses in
bit order, from south to north on the side edges and from west to east on the
others.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 18 18

   * - edge
     - pins, in order
     - layer
     - span (um)
     - faces
   * - west
     - ``clk``, ``rst_n``, ``iq_valid``, ``iq_ready``, ``iq_segment_start``,
       ``iq_firing[2:0]``, ``iq_data[63:0]``
     - Metal3
     - y 1,074.78 to 1,134.42
     - receive beamformer
   * - east
     - ``pwr_valid``, ``pwr_ready``, ``pwr_data[31:0]``
     - Metal3
     - y 1,040.34 to 1,068.06
     - scan converter
   * - north
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - Metal2
     - x 1,052.64 to 1,131.36
     - APB fabric
   * - south
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` side by side for
       each chain, chain 0 in the west
     - Metal2
     - x 116.64 to 2,724.96
     - test controller

The position of every pin is listed in ``scripts/pin_order.csv``, which is
generated from the routed database of the base revision. All three revisions
keep that pin order, and the views build of any revision stops if its pins
differ from the file. In release 1.1 the base's layout carries spare cells, and
its pins lie 31 to 65 um from their release 1.0 positions along the same edges,
in the same order. In release 1.2 the placement changed with the clock gates and
the APB region, and the pins moved again along the same edges, in the same order
and on the same layers: the west group by 48.7 um, the north group by -78.7 um,
the east group by 91.6 um and the south pins by -50.9 to 65.3 um. The chip top
must take the pin order file of the release that it integrates.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps,
4 um wide, 37 for each net. They alternate every 37.8 um, so the straps of one
net are 75.6 um apart, the first ``VSS`` strap at x = 33.76 um and the first
``VDD`` strap at x = 71.56 um. They run from about 22 um above the lower die
edge to about 22 um below the upper one, over the macros too.

On the bench workload at the typical corner the block takes 77.8 mW in release
1.2 (run r13), against the specification's budget of 90 mW, and 100.05 mW in
release 1.1. About 18 mW of it is drawn with the core idle and its clocks
running, and about 170 mW during traffic at full rate, figures with no target
(the plan, section Power).

The chip joins them from horizontal TopMetal2 straps with TopVia2 wherever a
strap of the same net crosses them. The block's drop analysis takes these
crossings as its feed points and assumes chip TopMetal2 straps of each net every
300 um, the first 150 um above the block's lower edge, which gives 259 crossings
a net. With those feed points run r05 dropped 0.0665% on ``VDD`` and 0.0657% on
``VSS`` against the limit of 3% per rail; with the chip's straps every 600 um it
dropped 0.0876% and 0.0953%. The drop in the chip's TopMetal2 grid
and bumps adds to it and belongs to the chip's own budget. A sparser chip grid
moves drop into the block's share, and the block must then be analysed again.

The block has a single supply. The SRAM array supply is joined to ``VDD``
inside it. TopMetal2 carries no block shape, so the chip may route its grid and
signals over the block on that layer.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 62

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 140 MHz
     - core clock, system-synchronous with both neighbours
   * - ``pclk``
     - 50 MHz
     - APB clock, asynchronous to ``clk``
   * - shift
     - 25 MHz
     - on both clock pins, with ``scan_en`` high

Every flop and macro clock pin of the block must be reached within 3.0 ns of the
``clk`` pin at the slow corner, and the beamformer and scan converter trees are
built to the same figure. The chip is expected to bring ``clk`` to this pin and
to the roots of both neighbours' trees at the same time. At the slow corner on
maximum RC, with the late derate of 5%, the block's flops are clocked 2.389 to
2.931 ns after the pin (mean 2.535 ns) and its SRAMs 1.206 to 1.438 ns after it
(run r17, ``make flow-clock``). The sign-off command reads the mean arrival
without derate as 2.402 ns, and the registers on the port paths within
0.291 ns of it. The engineering change adds no clock buffer, and its figures and
those of the metal-only change match these within 2 ps.

A neighbour's registers are therefore clocked about 0.6 ns later than this
block's. Data from a neighbour arrives that much later than the budgets of the
statement of work assume, and this block's outputs are captured that much later
at the neighbour. The port constraints take this as a fixed 0.7 ns at both
corners, which covers it. It is added to the setup budget of every stream input and taken as a
hold requirement on every stream output, as the next table shows. If the chip
changes the 3.0 ns agreement, the stream constraints move by the difference and
the block must be timed again.

Port budgets
============

Every budget is timed from the mean clock arrival at the block's own registers.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 16

   * - ports
     - input delay, max and min (ns)
     - output delay, max and min (ns)
     - clock
   * - ``iq_`` inputs and ``pwr_ready``
     - 4.6 (3.9 and the lead), 0.0
     -
     - ``clk``
   * - ``iq_ready``, ``pwr_valid``, ``pwr_data``
     -
     - 3.1, -0.7
     - ``clk``
   * - ``apb_`` inputs and outputs
     - 10.0, 0.0
     - 10.0, 0.0
     - ``pclk``
   * - ``scan_in``, ``scan_out``, functional mode
     - 2.0, 0.0
     - 2.0, 0.0
     - ``clk``, chain 15 ``pclk``
   * - ``scan_in``, ``scan_out``, shift mode
     - 10.0, 0.0
     - 10.0, 0.0
     - ``clk``, chain 15 ``pclk``

``rst_n`` and ``presetn`` enter two-stage synchronizers. They are bounded by a
maximum delay of 7.1 ns from the pin and have no hold requirement. ``scan_en``
is held at 0 in the functional mode and at 1 in the shift mode.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active low,
may be asserted at any time and are synchronized inside, so neither needs
deassertion timing at the chip. Both clocks must run while either reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 22

   * - reset
     - minimum length at the pin
     - need at 128 and 50 MHz
     - seen inside after the pin falls
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``pclk`` cycles (160 ns)
     - 131 ns
     - at most 4 ``clk`` cycles
   * - ``presetn``
     - 16 ``clk`` cycles and 8 ``pclk`` cycles (160 ns)
     - 119 ns
     - at most 4 ``pclk`` cycles

After either reset the block sets ``STATUS.CONFIGURED`` at most 32 ``pclk``
cycles after the later reset pin has risen, and ``iq_ready`` stays low until
then. At power-up both resets are asserted together. Software then loads the
coefficient table, which has no reset value, writes the thresholds and sets
``CTRL.ENABLE``. A core reset alone keeps the coefficient table and the APB
registers.

Scan
====

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``pclk``, and no chain mixes clocks. With
``scan_en`` high every clock gate is open and every SRAM is disabled. Shift runs
at 25 MHz on both clocks. The SRAMs are not tested through scan, and their BIST
pins are tied low. After scan use both resets must be asserted before normal
operation.

Revisions
=========

Three revisions are delivered, each with its own views and sign-off results.
The base revision ships without the rounding change, because the coefficient
table retuned for rounded bins still awaits the customer's clinical approval.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - revision
     - velocity bins
     - ``CTRL[16]``
   * - ``balcarce_cf``
     - truncation of the angle to sixteenths of a turn
     - reserved, reads 0 and ignores writes
   * - ``balcarce_cf_eco``
     - truncation while ``VEL_ROUND`` is 0, round-to-nearest with wrap at plus
       and minus pi while it is 1
     - ``VEL_ROUND``, read and write, reset 0, staged and applied with the
       thresholds at a segment's first pair read

With ``VEL_ROUND`` at 0 the engineering-change revision bins exactly as the
base. It is built on the routed database of the base with at most 300 cells
added or moved. The outline, pins, pin order, power grid, macros and clock tree
are unchanged, so the two revisions fit the same place on the chip with the same
connections. Software tells them apart by writing ``VEL_ROUND`` and reading it
back, and with the bit set it loads the coefficient table made for rounded bins.

The metal-only revision ``balcarce_cf_metal`` differs from the base in metal and
via shapes alone: every cell, fill included, keeps its master and place. It holds
``COUNT.DROPPED`` at 0xFFFF until a core reset, sets ``STATUS.SIDEBAND_ERROR``
while the APB side's copy of the count is 0xFFFF, and reads version 0x02 in
``ID`` (0x4346_0204 with four lanes), as the interface specification's section
Metal-only revision states. Software tells it from the base by ``ID``. It fits the
same place as the base, with the same pins, grid and clock tree; no clock wire of
the base moved. Its base layers are those of the base revision of release 1.1,
so a chip built with that base can take it as a change of the metal masks.

Hand-off views
==============

The views of one revision are built from its routed database with

::

   make views VIEWS_RUN=build/flow/main VIEWS_REV=balcarce_cf

``VIEWS_RUN`` names a folder that holds ``6_final.odb`` and ``6_final.gds``, or a
flow run whose results hold exactly one such pair. ``VIEWS_REV`` is
``balcarce_cf`` or ``balcarce_cf_eco``. The views land in
``build/views/<revision>/``, each file named after the revision. The cell in
every view is ``balcarce_cf`` in both revisions. The build uses two threads, and
the tools that run each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 64

   * - file
     - contents
   * - ``<revision>.gds``
     - the routed GDS with the SRAM macros merged in, copied only after its
       placed cells match the database in count and position for every master
   * - ``<revision>.lef``
     - outline, pins, and obstructions over the whole outline on Metal1 to
       TopMetal1, none on TopMetal2
   * - ``<revision>_slow.lib``, ``<revision>_fast.lib``
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners, functional mode
   * - ``<revision>.v``
     - logical netlist, every cell but the fill cells, scan chains stitched. The
       antenna diodes stay in it, because the SPEF lists their pins.
   * - ``<revision>_pg.v``
     - physical netlist, every cell with its ``VDD`` and ``VSS`` connections,
       fill cells included, for LVS and physical checks
   * - ``<revision>_slow.spef``, ``<revision>_fast.spef``
     - parasitics at maximum and minimum RC, for the logical netlist
   * - ``<revision>_func.sdc``, ``<revision>_shift.sdc``
     - the block's constraints for each mode
   * - ``<revision>_pins.csv``
     - side, order, layer and position of every pin shape

The abstract is read back into OpenROAD with the kit's technology LEF, and the
build stops unless every port of the layout is a pin with its direction, every
signal pin lies on Metal2 or Metal3, the supply pins lie on TopMetal1 alone, and
no shape of the block lies on TopMetal2.

Timing models
-------------

Each model is written in a session that loads its own corner alone, on that
corner's SPEF. With both corners loaded the fast model would take the slow
clock-to-output times and hide hold misses at the chip. The models are made
from the functional SDC without the driving cell on the clock ports, because
that cell's delay would otherwise enter every arc.

The models carry the block's insertion delay. ``clk`` has a minimum and a
maximum clock tree path, the earliest being the SRAM clock pins and the latest
the last flop, and the clock-to-output arcs count from the ``clk`` pin. Time the
chip with propagated clocks. With an ideal clock the timer takes the maximum
clock tree path off the clock-to-output arcs, and the outputs then look earlier
than they are.

The setup and hold arcs of the inputs include the block's 5% early and late
derate. The clock-to-output arcs and the clock tree paths are written without
it, so the chip's own derate applies to them. Clock uncertainty enters only the
minimum period of ``clk``. Path exceptions that name an end point, which here
are those of the crossings between ``clk`` and ``pclk``, are left out of the
models, so an arc that such an exception would relax stays tight.

Parasitics
----------

The SPEF is extracted from the routed layout with OpenRCX and the platform's
extraction rules (``rcx_patterns.rules``). The via resistance is the technology
LEF's. The platform's ``setRC.tcl`` is not used, because it sets the via
resistance to a tenth of the LEF's, and it serves only the estimates before
routing. The rules hold one nominal model, so the corners scale it by the spread
of the kit's own maximum and minimum rules: resistance by 1.10 and 0.90,
capacitance by 1.115 and 0.885.

Constraints
-----------

Each mode's SDC is the project's constraints for that mode, read on the routed
database with the tree built and written out again as plain SDC. The port delays
refer to one register clock pin (``-reference_pin``), chosen nearest the mean
arrival at the slow corner, so the files need no helper script to be read. In
chip-level timing with the block's netlist the port delays no longer apply, and
the clocks, the case analysis and the exceptions remain.

Read-back of the timing models
------------------------------

Each model is read back into OpenSTA at a small top, ``scripts/views_top.v``, which holds
the ``balcarce_cf`` cell of one corner's model with every port tied to a top port of the
same name. ``scripts/views_top.sdc`` sets the budgets of the port budget table on it in
the functional mode, with both clocks propagated, the 5% early and late derate, the
setup and hold uncertainties, ``sg13g2_buf_4`` drivers and 20 fF loads. The model does
not carry the mean register arrival that the budgets count from, so every port delay of
the top is moved by the mean that is measured on the routed database at the same corner.

::

   make views-readback VIEWS_RUN=build/flow/main VIEWS_REV=balcarce_cf

At each corner the ports are timed in three runs, and the worst setup and hold slack of
each port group is compared.

.. list-table::
   :header-rows: 1
   :widths: 10 36 30 24

   * - run
     - design
     - constraints
     - timer
   * - block
     - routed database with the corner's SPEF
     - ``<revision>_func.sdc``
     - the router's
   * - flat
     - routed database with the corner's SPEF
     - ``scripts/views_top.sdc``
     - the router's
   * - top
     - the corner's model at the small top
     - ``scripts/views_top.sdc``
     - OpenSTA

The block run also measures the mean arrival, midway between the early and the late
arrival of every register clock pin. The difference that the model gives the chip is
top minus block. Of it, flat minus block comes from the constraints and top minus flat
from the model. The reports are written to
``build/views/<revision>/readback/<corner>.rpt``. The target fails when a run stops, a
report section is missing, a value does not parse, a top port reaches no pin of the
model, or the runs time different sets of ports. Every group is timed on every port in
all three runs except ``apb_paddr[1:0]``, which reach no register.

The figures below come from the base revision of release 1.1, the layout signed off
in run r09 (``make views``, ``make views-readback``). The mean arrival of ``clk`` was
2.350 ns at the slow corner and 1.003 ns at the fast one, and that of ``pclk`` 0.970 and
0.422 ns. The engineering-change revision gave every difference within 0.022 ns of
these, and the metal-only revision within 0.035 ns. On release 1.0's layout (commit
5cc69c8) the same read-back gave differences within 0.01 ns of these on the stream and
scan ports, and up to 0.07 ns on the APB inputs. On the three revisions of release
1.2 (run r13) the mean arrival of ``clk`` is 2.503 ns at the slow corner and
1.074 ns at the fast one, that of ``pclk`` 0.626 to 0.630 and 0.278 to 0.280 ns,
and the model differs from the layout (top minus flat) by at most 0.028 ns on any
group.

.. list-table:: Top minus block, and in parentheses top minus flat (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``iq_`` inputs
     - +0.119 (+0.001)
     - +0.117 (-0.001)
     - +0.032 (+0.001)
     - +0.067 (-0.001)
   * - ``iq_ready``
     - +0.079 (-0.009)
     - +0.087 (0.000)
     - +0.053 (-0.002)
     - +0.019 (+0.001)
   * - ``pwr_ready``
     - +0.117 (-0.001)
     - +0.118 (+0.001)
     - +0.030 (-0.001)
     - +0.068 (0.000)
   * - ``pwr_`` outputs
     - +0.009 (-0.009)
     - +0.018 (0.000)
     - +0.025 (-0.003)
     - -0.009 (+0.001)
   * - ``apb_`` inputs
     - +0.051 (+0.003)
     - +0.066 (+0.018)
     - +0.024 (-0.001)
     - +0.027 (+0.009)
   * - ``apb_`` outputs
     - -0.026 (-0.006)
     - -0.016 (+0.003)
     - -0.014 (-0.003)
     - -0.008 (+0.002)
   * - ``scan_in``
     - +0.116 (-0.001)
     - +0.116 (-0.002)
     - +0.030 (-0.001)
     - +0.063 (+0.006)
   * - ``scan_out``
     - +0.014 (-0.004)
     - +0.062 (+0.003)
     - +0.025 (-0.002)
     - -0.009 (+0.001)

The block's own slack at the slow corner was 0.071 ns in setup (``pwr_ready``) and 0.277
ns in hold (``scan_in``) at the worst, and at the fast corner 0.084 ns in hold (``iq_``
inputs). No group fails at the top.

The constraints account for most of the difference. The view's SDC counts each port delay
from one register clock pin, and the timer takes that pin's arrival with the derate:
late for the setup of an input and the hold of an output, early for the hold of an input
and the setup of an output. On outputs it also credits the clock path that the pin shares
with the launching register, by 0.03 to 0.07 ns. The top counts from the mean without
derate. At the slow corner the ``clk`` reference pin arrives 2.259 ns early and 2.497 ns
late, around the mean of 2.378 ns, so the block times every ``clk`` input 0.119 ns
tighter than the budgets in both setup and hold. The pin was chosen at the slow corner,
and at the fast one it lies 0.017 ns before the mean, so the inputs are 0.034 ns tighter
in setup and 0.067 ns in hold there. On the APB outputs the credit is larger than the
derate, and the block times them up to 0.019 ns looser than the budgets.

The model itself agrees with the layout within 0.010 ns on the stream and scan ports. On
the APB inputs the top is long in hold (and on release 1.0's layout also short in
setup). Most APB inputs run 0.5 to
1.6 mm of wire from the pin to their input buffer, and the model gives that wire as a
lumped pin capacitance of up to 0.36 pF. The chip's driver is slower into the lumped load
than into the real wire (0.183 against 0.133 ns on ``apb_pwdata[19]`` at the slow corner),
so the data arrive later at the top. The top was also timed once in the router's timer
with the same script, and every figure at the slow corner matched OpenSTA's to 0.1 ps, so
top minus flat comes from the model and not from the timer.

Weaknesses of the models and notes found by the read-back:

- The hold of the APB inputs is optimistic at the top by up to 0.018 ns at the slow
  corner and 0.009 ns at the fast one in release 1.1 (0.037 and 0.017 ns on release
  1.0's layout), because of the lumped pin capacitance. Chip-level
  timing of these ports with the model must keep that margin, or use the block's netlist
  and SPEF. With the figures of release 1.1 their hold slack at the top is 0.497 ns at the fast
  corner.
- These notes do not say that the block's own port timing derates the reference arrival
  and credits the shared clock path. The block is therefore timed 0.119 ns tighter than
  the budgets on every ``clk`` input at the slow corner (0.034 to 0.067 ns at the fast
  one), and up to 0.019 ns looser on the APB outputs.
- The notes give no arrival that the budgets count from at the fast corner. The slow
  figure of release 1.1 (mean 2.328 ns) was the mean of the late arrivals, with derate,
  on the router's own parasitics. The budgets of the
  view's SDC count from 2.378 ns, the midpoint on the hand-off SPEF. A chip that counts
  from 2.328 ns moves every ``clk`` budget by 0.050 ns.

Not compared: the shift mode, because the models hold the functional mode only; ``rst_n``
and ``presetn``, which are bounded by a maximum delay from the pin rather than by a
budget; the clock pins' own period and pulse-width checks; and timing with the
neighbours' real clock trees.

Status
======

The views of the three revisions are built by ``make signoff`` from their routed
databases, and their timing models are read back into a timer at a small top
(``make views-readback``), as described above. Those of release 1.3 come from
the layouts of run r17, and every read-back passed there. The views themselves
are not judged by the sign-off command. The SPEF's corner factors are estimated
from the kit's rules, as described above. The models were not used at a chip
level here.
