Runs
====

One row for each run that decided something. Figures are at the slow corner
(1.08 V, 125 C) unless the column says otherwise. Area is the synthesized cell
area, macros included. A dash marks a stage that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
   * - r01
     - e9e808d
     - detailed placement
     - +0.437
     - 0.000
     - -0.462 (before the clock tree)
     - -
     - -
     - 3.738
   * - r02
     - 7af43ad
     - GDS, sign-off (all passed but record)
     - +0.197
     - 0.000
     - +0.048 (fast)
     - 0
     - 0
     - 3.738

Records
-------

* ``r01_placed.rst``: the first full-size synthesis and placement, the choice of
  ``LANES``, and the floorplan check on a deliberately broken layout.
* ``r02_routed.rst``: the scripted clock trunk, the first routed layout and
  the first complete sign-off run.
* ``r03_eco_trial.rst``: the rounding change tried on the routed database
  (review finding R5).
