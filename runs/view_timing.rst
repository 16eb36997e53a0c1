Timing views at sign-off's RC corners
=====================================

Up to release 1.0 the lane's timing views, which the top's flow and the top's
sign-off read, and both levels' hand-off views were written on the layout
tool's own extraction at the kit's nominal RC at every corner. Sign-off
extracts with OpenROAD's OpenRCX and scales the capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. Flat timing of release 1.0 gave
+0.053 ns of hold, into ``u_lane0`` from ``lane0_in_data[14]``, where the top's
sign-off on the lanes' views gave +0.087 ns.

Cause
-----

Two differences stood between the views and sign-off. The views took no RC
scaling, and the layout tool's extraction is not sign-off's. Its ``-exact``
extraction of the routed lane, with the kit's rules and the technology LEF's
cut resistances, was compared net by net with sign-off's typical SPEF of the
same layout. Its total capacitance was 3.9% higher, the median net 6.9% and
the 95th percentile 32%. OpenROAD's extraction of the routed DEF with the same
rules gave sign-off's typical SPEF line for line, but for the date.

Fix
---

A flow stage (``flow/parasitics.tcl``) now extracts each routed level with
OpenROAD from its DEF, writes the nominal SPEF, and scales its capacitance
unit by 1.12, 1 and 0.88 for the slow, typical and fast files, as sign-off
does. The lane's views (``flow/abstract.tcl``), the top's hand-off views, the
hand-off constraints and the comparison of the views with the routed levels
read these files, one corner a session. The hand-off now carries the three
SPEFs of each level in place of one nominal file. ``make check-parasitics``
holds each of the six files equal to sign-off's after a sign-off run, and fails
on a copy with one capacitance doubled.

``make check-views`` compares the top timed on the lanes' views with flat
timing over the four routed lanes (``scripts/view_timing.tcl``,
``scripts/view_agreement.py``). For each mode and corner it takes the worst
setup and hold slack at every top port and at every lane pin. A lane input is
read at its check in the view and at the loads behind it in the flat design,
and a lane output at the loads that it drives outside its lane. The port
budgets count from the register nearest the mean clock arrival, and the
lanes' ``clk_ref`` registers move that mean in the flat design by up to 31 ps
at the slow corner. The view's session therefore writes its constraints with
the reference pins resolved, and the flat session reads them. Every slack
must lie within 5 ps. The slow view given as the fast one fails the check
(``make check-views-case``).

Before and after
----------------

Both columns come from the same scripts at the slow and fast corners in both
modes. Before is release 1.0's routed top and its lane views, with sign-off's
parasitics of that run. After is the top rebuilt on the new views at commit
3d723b7, with the flow's parasitics, which equal sign-off's. The lane layout
is the same in both, since the fixed outline changed nothing in it. Optimism
is how much better the view's slack is than the flat one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - largest optimism, any point, mode and corner
     - 178.4 ps (setup at the lanes' outputs, slow)
     - 3.3 ps
   * - largest pessimism
     - 148.8 ps (hold at the lanes' outputs, slow)
     - 4.2 ps
   * - hold at the lanes' inputs, fast, view / flat
     - +0.0988 / +0.0528 ns (63.2 ps optimistic at ``u_lane3/in_valid``)
     - +0.1190 / +0.1197 ns
   * - hold at the top's inputs, fast, view / flat
     - +0.0870 / +0.0528 ns
     - +0.0615 / +0.0615 ns
   * - slacks outside 5 ps (func slow, func fast)
     - 3,521 and 3,619 of about 3,900
     - none

The views now agree with flat timing within 5 ps at every point in both modes
and at both corners, with the exceptions below. The top's flow repaired hold
at the lane boundary against the new views, so the top's own figures moved
too (README, release 1.0.1).

Not judged
----------

One functional view serves both modes, and the comparison lists, with their
figures, the points that such a view cannot hold:

* the lanes' ``rst_lane_n`` in hold. The lane's constraints bound it by
  ``set_max_delay`` with no hold check, so the view has no removal arc there.
  Flat timing gave +0.66 ns at the fast corner.
* in ``shift``, the lanes' ``rst_lane_n`` and the top's ``rst_dsp_n`` in setup.
  ``test_mode`` takes both resets around the lane's synchronizers to every
  register, which the functional view leaves out, so the view was up to
  3.3 ns optimistic against slacks of 20 ns and more. The lane's own
  sign-off times those paths in ``shift`` against the lane's budgets.

The typical corner was not compared, and no other mode exists.

Release 1.2
-----------

The register clock gates of release 1.2 left the lane's views 9 to 13 ps off
flat timing at thousands of points, in both directions. The tree builder
had put the root buffer of ``clk_lane`` 440 um inside the lane, and the wire
from the pin (46 fF, 409 ohm at the slow corner) can stand in a Liberty view
only as a lumped pin capacitance, so the top's driver of each lane clock was
7.8 ps slower by the view than flat, and the lane's clock arrived about
10 ps later. The lane's clock script now places the root beside its pin
(32 um from it after legalization), which brought the wire to 3.1 fF and
51 ohm.

That left 13 points, all pessimistic by 5.8 to 7.4 ps at the slow corner
(``in_valid``, ``cfg_run`` and ``cfg_main_tap`` of the lanes). The view
writer times each input with every other input at its slew limit, the kit's
2.5 ns, and the side inputs of the gates that those inputs share (the input
hold multiplexer, the main-tap decode) slowed the arcs. The views now bound
the slew at every pin at 1.5 ns, which becomes the limit at each lane pin
and which the top's repair holds.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - First gated layout
     - Root beside its pin
     - Slew bounded at 1.5 ns
   * - worst optimism, view against flat
     - 10.4 ps
     - 2.3 ps
     - 2.0 ps
   * - worst pessimism
     - 12.8 ps
     - 7.4 ps
     - 4.0 ps
   * - slacks outside 5 ps
     - 3,347
     - 13
     - none

The first two columns come from the whole sign-off runs before commit
7ce143d and at commit dfa5fb6, the last from ``make check-views`` on the
layout of commit e2cc816, which the release run repeated
(runs/release_1_2.rst). At the fast corner the worst is 2.6 ps.
