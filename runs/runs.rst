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
   * - r04
     - ecd64e2
     - GDS, flow timing only (Metal5 straps, frozen outline)
     - +0.214 (flow)
     - 0.000
     - +0.063 (fast, flow)
     - 47
     - 0 (router)
     - 3.738
   * - r05
     - c917ed1
     - GDS, sign-off: SIGNOFF PASS
     - +0.141
     - 0.000
     - +0.060 (fast)
     - 47
     - 0
     - 3.738
   * - r06
     - 56f85d0
     - engineering change on r05's database, sign-off: SIGNOFF PASS
     - +0.140
     - 0.000
     - +0.060 (fast)
     - -
     - 0
     - 3.748
   * - r07
     - 56f85d0
     - release bars on r05 and r06, and one uninterrupted make signoff at f808d0a: SIGNOFF PASS on both
     - +0.141, +0.140
     - 0.000
     - +0.060 (fast)
     - -
     - 0
     - 3.738, 3.748
   * - r08
     - b872be3
     - GDS, flow timing (spare cells; sign-off of slack, clocks and electrical checks on an earlier trial)
     - +0.137 (flow)
     - 0.000
     - +0.064 (fast, flow)
     - 73
     - 0 (router)
     - 3.731
   * - r09
     - ba49d8f
     - sign-off of the base with spares and the engineering change rebuilt on it: SIGNOFF PASS (base); change FAIL, DRC and LVS without GDS
     - +0.068, -
     - 0.000
     - +0.059 (fast), -
     - 73
     - 0
     - 3.731, -
   * - r10
     - ba49d8f
     - metal-only change on r09's database, sign-off: all checks but DRC passed, DRC not ended
     - +0.136 (flow)
     - 0.000
     - +0.064 (fast, flow)
     - -
     - 0
     - 3.731
   * - r11
     - 009b2e7
     - release 1.1: one make signoff from a clean clone, SIGNOFF PASS on the base, the change and the metal-only change, with --record; then --release on each: SIGNOFF PASS
     - +0.068, +0.068, +0.067
     - 0.000
     - +0.059, +0.059, +0.059 (fast)
     - 73
     - 0
     - 3.731, 3.733, 3.734 (changed RTL)
   * - r12
     - bd03fab
     - power table of release 1.1's routed layout: whole run, table load and traffic windows of the power check
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13
     - 50bab10
     - release 1.2 power recovery: 51 clock gates, APB region, trunk feed buffers; base and change SIGNOFF PASS with --record, metal-only change 29 checks passed and goals failed on a stale pending row
     - +0.116, +0.116, +0.116
     - 0.000
     - +0.055, +0.056, +0.055 (fast)
     - 739 (adjusted capacity, all with free tracks)
     - 0
     - 3.633
   * - r14
     - 3700152
     - release 1.2: one make signoff from a clean clone, SIGNOFF PASS on the base, the change and the metal-only change, with --record; then --release on each: SIGNOFF PASS
     - +0.116, +0.116, +0.116
     - 0.000
     - +0.055, +0.056, +0.055 (fast)
     - 739 (adjusted capacity, all with free tracks)
     - 0
     - 3.633
   * - r15
     - b73e87d
     - release 1.2's layout (r14) timed at 7.1429 ns: sign-off's timing checks and the failing endpoints by class
     - -0.553
     - -131.9
     - +0.055 (fast)
     - 739 (release 1.2's layout)
     - -
     - 3.633
   * - r16
     - be1aeee
     - release 1.3 base at 7.1429 ns after eight trials, sign-off: SIGNOFF PASS with --record; change rebuilt, fails equiv and gatesim; metal-only change rebuilt, every check but DRC and record passed
     - +0.032
     - 0.000
     - +0.071 (fast)
     - 523 (adjusted capacity, all with free tracks)
     - 0
     - 3.636
   * - r17
     - 7f3eacc, 1ef3fb8, 8926372
     - release 1.3 repairs (assertions in shift, the change's proved substitutes, insertion on the corner's RC); base rebuilt, change rebuilt; SIGNOFF PASS with --record on all three
     - +0.032, +0.031, +0.032
     - 0.000
     - +0.071, +0.072, +0.071 (fast)
     - 523 (adjusted capacity, all with free tracks)
     - 0
     - 3.636

Records
-------

* ``r01_placed.rst``: the first full-size synthesis and placement, the choice of
  ``LANES``, and the floorplan check on a deliberately broken layout.
* ``r02_routed.rst``: the scripted clock trunk, the first routed layout and
  the first complete sign-off run.
* ``r03_eco_trial.rst``: the rounding change tried on the routed database
  (review finding R5).
* ``r04_grid.rst``: Metal5 straps over the standard cells, three strap plans,
  and the drop before and after.
* ``r05_signoff.rst``: the frozen outline, the room on the clock leaves, and the
  complete sign-off run of the base with its own scripts.
* ``r06_eco.rst``: the engineering change on r05's routed database, its cell
  count, checks and complete sign-off run.
* ``r07_release.rst``: ``signoff run --release`` on both revisions, and one
  uninterrupted ``make signoff`` of both from a clean clone.
* ``r08_spares.rst``: spare cells in the base, judged at placement, global route
  and on the routed base, with the spare check of every stage.
* ``r09_signoff.rst``: the base with spares and the engineering change rebuilt on
  it, each signed off again.
* ``r10_metal.rst``: the metal-only change on the routed base, the spares and nets
  it used, the comparison with the base, and its sign-off.
* ``r11_release.rst``: release 1.1, one ``make signoff`` of the three revisions
  from a clean clone, its time, and the ``--release`` runs.
* ``r12_power_table.rst``: the power of release 1.1's workload by class, unit and
  register group, over the whole run and each phase.
* ``r13_power_recovery.rst``: the clock gates of release 1.2, the flow changes
  that came with them, the power before and after, and the sign-off of the three
  revisions.
* ``r14_release.rst``: release 1.2, one ``make signoff`` of the three revisions
  from a clean clone, its time, and the ``--release`` runs.
* ``r15_speed_table.rst``: release 1.2's layout at 7.1429 ns, its failing
  endpoints by class, each SRAM's pin and lead at both corners, and the plan's
  clock computed from the read paths.
* ``r16_speed_grade.rst``: the eight trials of the base at 7.1429 ns, the
  closure rounds on the routed database, the base's sign-off, and its power
  against release 1.2's.
* ``r17_repairs.rst``: the assertions in shift and the shift re-entry bench, the
  change's edit generator with proved substitutes, insertion on the corner's
  parasitics, and the sign-off of the three revisions.

``signoff.csv`` holds the figures that the sign-off command recorded for the
three revisions of release 1.3 in run r17. It is written by
``signoff run --record``.

The pictures in ``images/`` are written by the flow's picture targets
(``flow-picture``, ``flow-route-picture``), by ``make eco-picture``, by
``make spare-picture`` and by ``make gate-picture``; the
routed ones of r05, r06, r08, r10, r13 and r17 were then reduced to 1,000 pixels wide and 64 colours
with ImageMagick (``convert FILE -resize 1000x -colors 64 FILE``), and r16's routed
picture to 900 by 900 pixels and 128 colours (``convert FILE -resize 900x900 -colors 128
FILE``).
