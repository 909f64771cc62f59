Verification
============

The RTL is verified by the self-checking top-level testbench ``cf_tb``, which
was written from the interface specification and checks every output word
against its own scoreboard and, for the generated segments, against the
reference model's expected words. The sign-off command runs it in Verilator
once for each run below, and uses the same runs for coverage and mutants.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - nine segments at full input rate, five of them from the model with
       expected words (one of tones beside every velocity bin edge), and the
       figure ``lane_cycles_per_pixel``
   * - ``backpressure``
     - the sustained workload with ``pwr_ready`` low for 60 of every 1,024
       cycles plus single-cycle drops; throughput, order and data
   * - ``gaps``
     - one- to seven-cycle ``iq_valid`` gaps before a segment's last beat and
       one-cycle ``pwr_ready`` drops in mid-segment (review finding R1)
   * - ``sideband``
     - the model's sideband stream, early segment starts, wrong firings,
       beats outside a segment, COUNT and the sticky SIDEBAND_ERROR
   * - ``config``
     - reset values, field masks, unmapped addresses, refused coefficient
       writes, a second table, settings that change at a segment boundary
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic at its minimum length, accesses in the
       first cycle after it, bins against the programmed thresholds (R4)
   * - ``apb_reset``
     - ``presetn`` alone in mid-traffic: the segment being read keeps its
       settings, then the writer stops
   * - ``both_resets``
     - both resets together from random inputs, then again with the clock
       gates closed
   * - ``handshake_reset``
     - each reset alone started in every cycle of a settings transfer and a
       coefficient write, at both toggle parities (R3)
   * - ``random``
     - two seeds of random gaps, backpressure, settings and drops

Every output's cycle is checked against the latency in the interface
specification once ``pwr_ready`` has been high for 112 cycles. Under
backpressure only order, data and the earliest time are checked.

Coverage and mutants
--------------------

The runs reach 100% of lines (742) and branches (300). Of the sign-off
command's mutants 27 of 30 are caught in the overall draw and 20 of 20 in the
control draw. The three survivors were traced by hand and change no output:

* ``cf_lane`` line 59, the reset value of lane 3's ``product_valid``
  inverted. It only lets ``half_re`` load stale products during reset and the
  cycle after, and the lower half of a row always reloads ``half_re`` one cycle
  before an upper half reads it.
* ``cf_lane`` line 126, ``~tail_valid`` stuck at 1 in the head-load select. It
  differs only when a pixel loads while the head advances with the tail
  valid, and loads into one lane are at least 16 cycles apart while the head
  advances 30 or 31 cycles after its own load, so the three never meet.
* ``cf_estimator`` line 401, bit 5 of the angle sum stuck at 0. Every value
  the vectoring steps can produce lies at least 51 units above a bin edge, so
  subtracting 32 never changes the velocity bin, and the angle has no other
  use in the base revision.

These are arguments, not proofs, and they rest on the read grid's spacing.

Own checks
----------

The four-state reset simulation, the scan shift simulation through every chain
and the equivalence check of the flow's netlist are described in the tool
notes and run from the Makefile.
