The lane's ECO file for metal-only changes after release 1.5
============================================================

``flow/pcc_lane/eco.tcl`` applies an edit file of spare connections to the
routed lane, as doc/floorplan.rst (section Spare cells) describes. These runs
used the lane built by ``make route-pcc_lane`` from commit 72c53cc with the
ECO file and its checks in the working tree, at the layout's fast grade, and
the planted edits of ``tests/cases/eco_lane_repeat.tcl``: the net into the
port buffer of ``stat_idle`` (``output5487``) repeated through the two
``sg13g2_inv_1`` of cluster ``r02c05``.

Untouched nets moved by the router
----------------------------------

The first run destroyed the wires of the five touched nets, routed them
incrementally and left every other net free. The router reported no
violation, but the comparison of the ECO's DEF with the start's
(``scripts/check_eco.py``) found a sixth net routed again::

   routed again, not touched: net496
   FAIL eco_nets: 1 of 6 nets routed again outside the 5 touched

``net496`` is a reset net of ``u_lms`` near (880, 407) um, far from the
edit. The start's wiring check lists one loop on it (``Loop net496 Metal1
(879.84, 407.4)``), and the router closed that loop by merging two Metal2
segments and dropping the Via1 between them. That recuts the Metal2 and Via1
masks over a net that the change never named. The ECO file now sets
dont_touch on every routed net that it did not touch for the detailed route
alone, and clears it again afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed again
     - Router violations
     - Flow's worst setup / hold (ns)
   * - other nets free
     - 6 (5 touched and ``net496``)
     - 0
     - +0.22 / +0.07
   * - other nets held (32,512)
     - 5, all touched
     - 0
     - +0.22 / +0.07

With the nets held, the router's count shows the one loop left as it was in
the release (``Not counted as violations: 1 loops``).

The planted case
----------------

``make eco-lane-case`` took 74 s. Its results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spares used
     - ``spare_r02c05_inv_1_0`` (``!stat_idle``), ``spare_r02c05_inv_1_1``
       (``stat_idle``), both in the map
   * - nets routed again
     - 5, each touched: ``net5483`` (the source), ``eco_stat_idle_inverted``,
       ``eco_stat_idle_repeated`` and the tie nets ``spare_r02c05_tie_2`` and
       ``spare_r02c05_tie_4``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 of 94,321
   * - pins moved
     - 5, each as the edit log gives it
   * - base layers
     - all 35 equal the start's own digest
   * - floorplan and scan check
     - pass, 448 free spares and 2 used, each in the map
   * - setup slack at ``output5487/A`` (``make eco-read-first``)
     - +1.764 ns before, +1.621 ns after
   * - planted DEF faults (``tests/cases/eco_def_faults.py``)
     - fail at all five verdicts
   * - ``tests/cases/eco_lane_bad.tcl`` on the case's lane
     - refused, nothing edited:
       ``ECO fault: spare spare_r02c05_inv_1_0 is not free: A on net5483``,
       ``ECO fault: no spare spare_r99c99_inv_1_0 in the start``

A second ECO on the case's lane (``stat_snap_busy`` repeated the same way,
by hand with ``ECO_LANE`` and ``ECO_START``) took the inverters of
``r01c05``, kept the first two entries of the map and passed the comparison.

Not run or not passed
---------------------

``make eco-lane-check`` fails the base layers on this build, because
``runs/base_layers/pcc_lane.txt`` is release 1.4's digest and the lane has
been rebuilt since (NWell, Activ, GatPoly, pSD and Cont differ, the start as
much as the ECO). It passes only once release 1.5's digest is committed. No
sign-off configuration, equivalence proof or bench run was made for the
case, which changes no function; a real change needs them.
