r10: the metal-only change on the routed base
=============================================

``make metal-db`` on the routed base of r09 (commit 0b32a79 and its tools
commit ec645fa), four threads. The stage rewires spare cells of the counters'
and the APB clusters and trades the tie cells of ``ID`` bits 8 and 9, as the
plan's section Metal-only change describes::

   metal: 30 spare cells used, 90 nets touched, 60 wires taken out, 7 emptied tie nets removed
   metal: routed by an incremental route of the whole database
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - use
   * - ``spare_counters``
     - 4 ``nand4_1``, 2 ``nor4_1``, 17 ``or2_1``
     - the all-ones detect of ``u_iq_input.dropped``, gated by the core reset,
       and the term on each bit's next value
   * - ``spare_apb``
     - 4 ``nand4_1``, 1 ``nor4_1``, 2 ``or2_1``
     - the detect on ``u_apb.count_value[31:16]``, gated by the APB reset, and
       the set term of ``u_apb.sideband_error``
   * - ``u_apb.u_version``
     - ``g_bit[0]`` and ``g_bit[1]`` tie cells
     - trade their nets, so that ``ID`` reads version 0x02

The list of the spares taken is written to ``metal_spares.txt`` and the list of
touched nets to ``metal_nets.txt`` in the results folder. Seven tie nets of the
counters' cluster lost all their loads and were removed with their wires, so
their tie cells now drive nothing, like the clusters' spare tie cells.

Routing
-------

The stage was first written to route the touched nets in a session of their own
in which every other net is held as special wiring, so that no other wire could
move. It did not converge: with the counters' cluster at the street, 2 mm from the
counters, the router left shorts on Metal5 (run on the layout before the
counters' cluster existed); with the cluster beside the counters it stopped at 13
to 17 violations against held wires in the two clusters, also when the held nets
that the violations named were freed in two further rounds (about 8 minutes a
round). With held signal nets within 1 um of a touched pin freed as well (414
nets), a freed net's pin lost its access point (``DRT-1231``). That route is kept
as ``METAL_ROUTER=held``.

An incremental route of the whole database, as the engineering change uses,
routed the 90 touched nets clean in about three minutes. It moved 10 nets beside
them: nine tie nets of unused spares in the two clusters and one repair buffer
net. No clock net moved. ``make metal-compare`` reads the base's and the changed
DEF::

   metal def: COMPONENTS unchanged (309836 entries)
   metal def: SPECIALNETS unchanged (2 entries)
   metal def: PINS unchanged (224 entries)
   metal def: 100 nets differ from the base, 10 of them moved by the router beside the routed ones, 0 clock nets

and its self-test, a copy of the changed DEF with one wire of ``clk`` moved,
fails as it must (``clock net changed: clk``). Every cell, fill included, keeps
its master and place, and the supply grid and pins are unchanged, so only metal
and via shapes differ.

.. image:: images/r10_metal_close.png

The two clusters with the spares that the change took in a second colour: the
APB block's (upper left) and the counters' (lower right), about 90 um apart
(``make spare-picture``).

Own scripts
-----------

``make metal-scripts`` passed on the changed layout: the comparison and its
self-test, the insertion report at both corners, the four-state reset
simulation of the changed RTL, the scan shift through all 16 chains (11,980
flops), the equivalence check of the changed layout against the changed RTL, and the
routed timing of both revisions::

   base slow: worst slack max 0.137 tns max 0.000 worst slack min 0.202 tns min 0.000
   metal slow: worst slack max 0.136 tns max 0.000 worst slack min 0.202 tns min 0.000
   base fast: worst slack max 1.801 tns max 0.000 worst slack min 0.064 tns min 0.000
   metal fast: worst slack max 1.800 tns max 0.000 worst slack min 0.064 tns min 0.000

The insertion figures equal the base's at both corners: flops 2.219 to 2.448 ns
and SRAMs 1.225 to 1.337 ns at the slow corner (lead 1.014 ns), flops 0.972 to
1.054 ns and SRAMs 0.550 to 0.599 ns at the fast one (lead 0.435 ns).

A first build took the core reset for the hold from the reset register's own
net, the nearest net of the reset in the buffers alone, and routed 2.5 mm of it
to the counters' cluster; its slew of 1.4 ns took the flow's setup slack from
+0.137 to +0.040 ns. The stage now follows the reset through inverter pairs as
well and takes the nearest net of the same polarity, and the setup slack equals
the base's.

Sign-off
--------

The complete run of this record passed every check but ``drc`` (28 checks,
``frozen`` with 6 of 6 items on base layers, clock tree, ports, pins, pin order
and outline, the ``cells_added`` goal among them); its DRC, with the kit's extra
rules, had not ended when the session stopped, and that run was lost. The
revision was signed off in run r11, from a clean clone, on the layout rebuilt
from the same files, whose stage report and own scripts give this record's
figures again.
