Engineering change
==================

``vel_round.patch`` adds the round-to-nearest velocity rule and its enable bit,
``CTRL.VEL_ROUND`` (bit 16), to the base RTL. It applies from the top of the
repository with ``patch -p1 < eco/vel_round.patch``. Its first line is a
description, which ``patch`` skips.

The patch touches four files and adds eight registers:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - file
     - registers
     - change
   * - ``rtl/cf_apb.sv``
     - ``ctrl_vel_round``, ``payload_vel_round``
     - CTRL[16] becomes RW with reset 0, reads back, and is sent with the other
       settings through the handshake (refresh included)
   * - ``rtl/cf_corner_turn.sv``
     - ``staged_vel_round``, ``vel_round``
     - staged on ``settings_valid`` and made active at the first pair read of a
       segment, like the thresholds
   * - ``rtl/cf_estimator.sv``
     - ``pair_vel_round``, ``pixel_vel_round``, ``late_vel_round``,
       ``bin_vel_round``
     - follows the pixel from ``pair_valid`` to the bins, and
       ``vel_bin = theta[15:12] + (bin_vel_round & theta[11])`` modulo 16
   * - ``rtl/balcarce_cf.sv``
     - none
     - wiring of ``settings_vel_round`` and ``vel_round``

With ``VEL_ROUND`` = 0 the block computes exactly what the base revision does.
The base testbench still checks that CTRL[16] reads 0 and that a segment sent
after writing it is truncated, so its ``config`` run fails against the patched
RTL until the bench learns the new bit. Every other run passes unchanged.

The patch is the RTL side of the change only. The trial of the change on the
routed base layout, with its cell counts, is recorded in
``runs/r03_eco_trial.rst``.
