Flat timing across the hierarchy
================================

The top was timed with its four lanes flat, in a session for each mode and
corner, by ``make check-flat-timing`` (scripts/flat_timing.tcl). Each session
links sign-off's netlist of the top over sign-off's netlist of the lane, reads
the top's SPEF and the lane's SPEF once under each of ``u_lane0`` to
``u_lane3``, and times the mode's SDC with propagated clocks. The inputs were
the outputs of the whole sign-off runs at both levels on the layout of commit
2c50c49. Every loaded driver carried parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - func, slow
     - +0.253
     - +0.214
   * - func, fast
     - +3.265
     - +0.054
   * - shift, slow
     - +22.877
     - +0.214
   * - shift, fast
     - +26.554
     - +0.054

The worst setup path at the slow corner is in the top, from the selected lane
of a snapshot command to its arming flag in the register file's ``clk_dsp``
side, and it equals the top's sign-off figure (+0.253 ns). The worst hold
path at the fast corner is also the top's, from ``scan_in[17]`` into a
correlator's window count (+0.054 ns, as at sign-off). Inside the lanes the
worst hold path at the slow corner is the window SRAM's write data
(+0.214 ns). No path crossing a lane's edge is worse than these, so the
lanes' timing views did not hide a miss at the top.

With ``clk_dsp`` cut from 8.6805 to 8.1805 ns the slow session failed with
-0.247 ns of setup slack (``make check-flat-timing-case``), as it must.

Lines from the logs are in excerpts/flat_timing.txt.
