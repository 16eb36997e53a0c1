Timing views of both modes, and recovery and removal by reset class
===================================================================

Up to release 1.5 every timing view of both levels was written from the
functional constraints alone. The top's layout and its sign-off in both modes
read the lane's functional view, so the top's ``shift`` sign-off never saw
the lane's reset paths through the test-mode bypass or the removal check at
``rst_lane_n``. ``make check-views`` left three points of ``shift`` out of its
bound for that reason, and flat timing was the only check that timed them.

Cause
-----

The lane's ``shift`` paths exist only with ``test_mode`` at 1. A view written
from the functional constraints holds ``test_mode`` at 0 and drops them. One
view a mode would serve, but sign-off takes one Liberty file a corner for a
hardened block in every mode.

A Liberty arc can carry a ``when`` condition. A probe on a two-arc cell in
OpenROAD's timer showed that a setup, hold or clock-to-output arc whose
condition is false under case analysis is disabled, and that both apply with
the pin free. The same probe showed that ``minimum_period`` is read without
its condition, so that the last group of a pin wins, whatever the mode.

Fix
---

Each level now gets a view of each mode at each corner (flow/mode_view.tcl,
one session a mode and corner, from that mode's constraints without
``set_driving_cell``), and flow/merge_mode_views.tcl joins the two of a corner
into one view. Every arc of a data pin keeps its group under ``when :
"!test_mode"`` (functional) or ``when : "test_mode"`` (``shift``). A clock pin
keeps the functional groups without a condition, and the merge fails unless
the ``shift`` pulse width and latency tables agree within 1 ps. The
``shift`` minimum period is longer (8.540 against 7.571 ns at the lane's
``clk_lane``, slow corner) and stays out, because the functional period
(7.716 ns at the fast grade) would otherwise fail against it.

The top's sign-off configurations read the lane's view of both modes
(``build/flow/pcc_lane/modes/``). The top's layout still reads
``build/flow/pcc_lane/abstract/``, whose files are unchanged, so no layout
step is redone. Their sha256 equal those of release 1.5's build, and every
layout stamp of ``make lane top`` is unchanged.

The hand-off comparison (flow/handoff_compare.tcl) now takes a mode and
reads the arcs whose condition that mode meets, and ``make handoff`` compares
every view in each mode that it serves. ``make check-mode-views`` holds the
lanes' view of both modes to flat timing.

``make reset-timing`` (scripts/reset_timing.tcl) times the top flat over the
four routed lanes and groups every asynchronous register pin by the reset
that reaches it under the mode's case analysis: each synchronizer's own two
flops, the registers behind each synchronizer, the test-mode bypass from each
reset port, and the pins held by a tie cell (spare flops, and registers
without reset whose pin is tied inactive). It writes the worst recovery and
removal of each class, mode, corner and grade with its endpoint, and fails on
a class that the mode lacks, a pin of a timed class without its check, or a
negative slack. Removal at the three synchronizers of the top in ``func`` is
not checked, by the constraints' ``set_false_path -hold`` from the reset
ports, and the table says so on those rows.

Before and after
----------------

All figures come from release 1.5's routed levels and sign-off parasitics.
The top's sign-off figures are from ``signoff run signoff/tridymite_pcc.toml
--only timing -j 3`` and its fast-grade twin, before with the functional
view (the release run) and after with the view of both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional view
     - View of both modes
     - Flat
   * - top sign-off, worst setup in ``shift``, slow corner
     - +22.240 ns, into a clock gate of ``u_fusion``
     - +20.705 ns, ``rst_dsp_n`` to ``u_lane0/rst_lane_n``
     - +20.704 ns
   * - top sign-off, worst setup in ``shift``, fast corner
     - +26.311 ns
     - +25.725 ns
     - +25.725 ns
   * - top sign-off, other slack items (45 of 48)
     - as in the release run
     - unchanged
     -
   * - points of ``shift`` left out of the view comparison
     - 3 (``rst_lane_n`` setup and hold, ``rst_dsp_n`` setup)
     - 0
     -
   * - slacks of ``shift`` within 5 ps of flat, at both grades and corners
     - 3,897
     - 3,906
     -

The lane's view and the top's view of both modes each matched their routed
level in both modes at the three corners and both grades, no arc more than
0.13 ps optimistic. ``make reset-timing`` found no negative slack. Its
smallest figures were +2.810 ns of recovery (``func``, fast grade, slow
corner, the first stage of lane 0's synchronizer) and +0.172 ns of removal
(``shift``, fast corner, the first stage of the top's ``presetn``
synchronizer). runs/excerpts/reset_timing.txt gives the worst of every class.

Planted cases: ``make reset-timing-case`` releases ``rst_ref_n`` 39.5 ns
after its clock edge in ``shift`` and cuts every check from ``presetn``
(tests/cases/reset_timing_shift_faults.sdc), and gave six negative recovery
slacks (down to -3.560 ns) and the two ``presetn`` classes without their
recovery and removal checks.
``make check-handoff-mode-case`` gave 8 mismatches on the lane's view with
its conditions swapped, and ``make check-mode-views-case`` failed the
functional view in ``shift``.

Not checked
-----------

* No ``make signoff`` and no run with ``--release`` was made with these
  views. The top's sign-off ran its timing group alone at both grades. A
  whole sign-off run of the lane and of the top at the base grade (without
  ``--release``, on eight threads) also ran with the view of both modes, and
  both gave SIGNOFF PASS, with the top's items as above and its levels check
  passed. It was started by ``make -n signoff``, which still runs the
  recipe's sign-off line because that line holds ``$(MAKE)``, and it was
  stopped during the fast lane's run, so neither fast-grade configuration
  ran whole.
* The views' minimum period in ``shift`` is the functional one, as above.
* In the view, the lane's recovery and removal become setup and hold arcs,
  so the top's sign-off reports them under setup and hold.
* The reset reaches some clock gate enables too (``rst_dsp_n`` to
  ``u_lane0/u_lms.g_short_ring.u_gate_due`` is the worst ``shift`` setup of
  flat timing). Those are gating checks, which sign-off and flat timing judge,
  and they are not rows of the reset table.
