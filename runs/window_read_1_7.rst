Window read of the long-window derivative
=========================================

The derivative's window SRAM, the two-port 1024x32, reads in 7.41 to
7.71 ns at the slow corner, against 6.56 to 6.86 ns for the base product's
512x32. At the base grade's 8.6805 ns, with the setup uncertainty of
0.2605 ns and the scan flop's setup of about 0.4 ns, the read register keeps
only a few tens of picoseconds before the wire and the clock tree. The
derivative is therefore laid out at the base grade at every step, and this
path was reported before anything else was tuned.

The read register stays against the macro's outputs, placed under each
``B_DOUT`` pin by the lane's flow, and keeps its delay cell
(``sg13g2_buf_2``) on its clock. The derivative also puts each SRAM clock
pin behind one ``sg13g2_buf_1`` (floorplan and clocking chapter, section
Clocks of the derivative), which delays the read's launch by about the same
amount, so the register gains almost nothing from its late clock.

Before and after
----------------

All figures in ns at the slow corner, worst of the 24 read bits.

.. list-table::
   :header-rows: 1

   * - Run
     - Clocks and wires
     - ``B_CLK`` arrival
     - Read register clock
     - Slack
   * - first placed lane, first outline 1,303.68 x 1,213.38 um
       (build/long at commit d6bff02, reports/4_place_failing.tsv)
     - ideal, placement estimate
     - 0
     - 0
     - +0.032
   * - placed lane on the derived outline (``make PRODUCT=long
       window-read`` at commit 4412407)
     - ideal, placement estimate
     - 0
     - 0
     - +0.034
   * - routed lane on the derived outline (the same target)
     - propagated, the layout's own extraction
     - 0.996
     - 1.142
     - +0.155
   * - sign-off of ``pcc_lane_long`` (logic, timing and layout groups)
       at commit 4412407
     - propagated, sign-off's extraction, 5% OCV
     -
     -
     - +0.129

In the first placed run the path was 7.789 ns of read, 0.123 ns of logic
(the enable's ``nand2`` and ``o21ai``) and 0.078 ns of wire, against a
period of 8.681 ns less 0.261 ns of uncertainty and 0.398 ns of setup. After
the tree the read's launch is 1.046 ns late behind five tree buffers and the
SRAM's own ``buf_1``, and the register's clock 1.085 ns late behind six and
its delay cell, so the clock adds about 0.04 ns on this bit. The rest of the
gain over the placed stage is the enable logic sized up by repair. The read
is the lane's worst setup path at sign-off (func mode, slow corner), and it
closes with +0.129 ns, the same in the release run of commit e7086d0
(runs/release_1_7.rst).

The routed path, from reports/window_read_6_final.txt::

    1.046 ^ u_refwin.u_window.u_macro/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    8.882 ^ u_refwin.u_window.u_macro/B_DOUT[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    8.965 v u_refwin.u_window._258_/Y (sg13g2_nand2_2)
    9.033 ^ u_refwin.u_window._259_/Y (sg13g2_o21ai_1)
    9.765 ^ u_refwin.u_window.rd_data[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)

Not done
--------

No useful skew was planned for the read register beyond its delay cell,
which the base product already had. Its clock counts in the ``clk_dsp``
skew with every other sink. The fast grade was not tried on the derivative:
at 7.716 ns the read alone leaves nothing after uncertainty and setup.
