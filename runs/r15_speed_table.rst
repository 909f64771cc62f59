r15: release 1.2's layout at 7.1429 ns
======================================

Release 1.2's routed base of run r14 (commit 3700152, rebuilt from an empty
build folder) was timed at the 140 MHz speed grade with nothing changed, in two
ways at commit b73e87d, whose constraints hold ``clk`` at 7.1429 ns and every
crossing at 7.1 ns:

* the sign-off command's timing checks, ``signoff run signoff/balcarce_cf.toml
  --only slack,clocks,constrained,sdc`` with an output folder of their own;
* the router's timer on the same database (``make speed-table``), which lists
  every failing setup endpoint with its class, and each SRAM's read path with
  its launch and capture clock arrivals.

The clock insertion report (``make flow-clock``, ``make insertion-fast``) gave
each macro's clock pin and lead at both corners.

Sign-off command
----------------

::

    FAIL  slack        28 of 30 items passed, 338 s
          fail setup/func/slow_1p08V_125C: -0.55341 ns (at least 0), g_copy[1].u_copy.u_ram1.u_macro/A_DOUT[58]
               to g_copy[1].u_copy.row_data[122]$_DFF_P_/D; 969 of 25014 endpoints miss, by 131.9 ns in all
          fail output_setup/func/slow_1p08V_125C: -0.088765 ns (at least 0), u_output.pwr_data[20]$_SDFFE_PP0P_/Q
               to pwr_data[20]; 2 of 84 endpoints miss, by 0.107 ns in all
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    figures: period_ns=7.1429 setup_slack_ns=-0.55341 hold_slack_ns=0.055471 timed_endpoints=49132

The layout misses by 0.553 ns, close to the plan's estimate of 0.55 ns. Hold is
unchanged at +0.055 ns.

Failing endpoints by class
--------------------------

From the router's timer, which reads the worst path 0.11 ns better than the
sign-off command and counts 661 failing endpoints against its 969.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12

   * - class
     - endpoints
     - worst (ns)
     - total (ns)
   * - SRAM read to capture register
     - 33
     - -0.444
     - -5.140
   * - SRAM address, data and enables
     - 0
     -
     -
   * - ``pwr_ready`` into the output stage
     - 339
     - -0.400
     - -29.605
   * - output port register to ``pwr_data``, and ``iq_ready``
     - 12
     - -0.227
     - -1.097
   * - IQ input (``iq_valid`` to the input register, ``iq_firing`` to ``iq_ready``)
     - 5
     - -0.281
     - -0.464
   * - lanes' products and row sums
     - 240
     - -0.359
     - -28.765
   * - estimator chain
     - 32
     - -0.249
     - -3.335
   * - clock gate enables
     - 0
     -
     -
   * - APB block and crossings
     - 0
     -
     -

The ``pwr_ready`` endpoints, by register:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - register
     - endpoints
     - worst (ns)
   * - credits (``u_output.credits``)
     - 4
     - -0.400
   * - FIFO entries (``u_output.g_block[*].memory``)
     - 297
     - -0.307
   * - port register (``u_output.pwr_data``)
     - 32
     - -0.289
   * - write pointer
     - 4
     - -0.216
   * - count
     - 2
     - -0.110

The lanes miss on the complex products (``sample_operand`` and
``coef_operand`` to ``product_re``, -0.359 ns, 28 and 74 endpoints) and on the
row and half sums after them (-0.286 ns). The estimator misses on its middle
product (``operand_middle_i`` to ``product_real``, -0.249 ns) and the power sum
(-0.218 ns).

SRAM clock pins and read paths
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - macro
     - pin, slow (ns)
     - lead, slow (ns)
     - pin, fast (ns)
     - lead, fast (ns)
     - read path (ns)
   * - ``g_copy[0].u_ram0``
     - 1.539
     - 0.942
     - 0.670
     - 0.416
     - -0.080
   * - ``g_copy[0].u_ram1``
     - 1.482
     - 1.000
     - 0.673
     - 0.413
     - -0.045
   * - ``g_copy[0].u_ram2``
     - 1.460
     - 1.022
     - 0.651
     - 0.435
     - +0.036
   * - ``g_copy[1].u_ram0``
     - 1.499
     - 0.982
     - 0.641
     - 0.445
     - -0.433
   * - ``g_copy[1].u_ram1``
     - 1.377
     - 1.105
     - 0.636
     - 0.449
     - -0.444
   * - ``g_copy[1].u_ram2``
     - 1.458
     - 1.024
     - 0.660
     - 0.426
     - +0.048
   * - ``u_pair0.u_ram_a``, ``_b``
     - 1.516
     - 0.965
     - 0.672
     - 0.414
     - +0.337, +0.317
   * - ``u_pair1.u_ram_a``, ``_b``
     - 1.458
     - 1.024
     - 0.640
     - 0.446
     - +0.351, -0.419
   * - ``u_pair2.u_ram_a``, ``_b``
     - 1.498
     - 0.984
     - 0.661
     - 0.424
     - +0.360, +0.248
   * - ``u_pair3.u_ram_a``, ``_b``
     - 1.496
     - 0.985
     - 0.663
     - 0.423
     - +0.357, +0.429

The lead is measured against the registers' mean arrival (2.482 ns at slow,
1.086 ns at fast). The registers arrive at 2.347 to 2.689 ns at slow.

The read paths differ by up to 0.9 ns between macros whose clock pins are within
0.16 ns of each other. The capture registers of ``g_copy[1].u_ram0``,
``g_copy[1].u_ram1`` and ``u_pair1.u_ram_b`` stand far from their read data pins,
while those of the other pairs stand in front of them. The latest macro's read
path is therefore limited by the read data wire, not by the macro's clock.

The plan's clock, computed from the same figures (every macro pin at 1.25 ns or
earlier and the capture registers at 2.9 ns, at slow), closes every read path:
the worst, ``g_copy[1].u_ram1``, comes to +0.382 ns in the router's timer, about
+0.27 ns by the sign-off command's reading. The worst path onward from a capture
register then has +2.489 ns (``u_pair1.u_ram_b``). This is arithmetic on the
timer's arrivals, with no tree rebuilt.

What the table decides
----------------------

* ``pwr_ready``: the FIFO writes every merged word at its write pointer and
  ``push`` only moves the pointer and the count, so 297 of the 339 endpoints
  leave the cone. ``credit_ok`` and ``empty`` become registers, and the port
  register, pointers, count and credits are held in a region beside the east
  pins.
* IQ input: the input register's fields load in every cycle, so ``iq_valid``
  reaches one flop.
* SRAM reads: each capture register is placed in front of its read data pin and
  kept at the smallest drive. The SRAMs lead the other branches by 1.25 ns, and
  the capture branches are padded up to 0.36 ns later than the rest, to at most
  2.80 ns.
* Lanes and estimator: no RTL change. The same RTL synthesized and laid out at
  the new period (trial t1 below) met every lane and estimator endpoint, since
  synthesis and repair had only been asked for 7.8125 ns before.
* The flow repairs setup with a margin of 0.1 ns, for the difference between the
  router's timer and the sign-off command.
