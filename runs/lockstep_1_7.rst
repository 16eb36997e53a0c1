Lockstep of the long-window derivative against release 1.6
===========================================================

The long-window derivative must keep release 1.6's function at every port,
except where the deeper window explains a difference. The lockstep runs
compare the derivative's RTL, the files of designs/tridymite_pcc_long.json
read with ``PCC_LONG_WINDOW``, with release 1.6's RTL, which is commit
aa62251 copied and renamed by scripts/lockstep_reference.py as for the base
product's lockstep. Both designs run side by side in the lockstep bench on the
base product's thirteen runs, with their data from tests/cases/ and
``clk_dsp`` at 8.6805 ns. The derivative's own runs in tests/cases/long/ are
not used here.

Every port is equal on every run. The only differences are inside, in the
``full`` flag and its copies, and they appear only when registers are
compared as well.

How the runs are made
---------------------

``make check-lockstep-long`` reuses the base product's lockstep machinery:

* The comparison list comes from scripts/lockstep_registers.py, which now
  takes ``--design-defines`` for the design's files and a ``bits`` entry in
  the table of changes. tb/pcc_lockstep_long_changes.txt holds one entry,
  which compares each lane's ``ref_addr`` in bits 8:0. That port has 10 bits
  in the derivative and 9 in release 1.6, and both carry the slot count in
  their low bits. Bit 9 is listed as not compared.
* The runs use the lockstep bench as it stands, with the kit models of both
  two-port SRAMs, and scripts/check_lockstep.tcl judges each run.
* tb/pcc_lockstep_window_probe.sv prints the window address width of each
  simulated design. A run whose log does not show 10 bits in the design and 9
  in the reference fails, so a derivative built without its define cannot
  pass.
* scripts/check_lockstep_long.py holds every run to the list
  tb/pcc_lockstep_long_differences.txt. Each entry gives a differing signal
  with its first edge and its count of differing edges, a differing APB
  access, or a failing bench verdict, with its cause. A run passes only when
  it shows exactly the listed entries with the same figures, and when the
  lockstep check fails it for those differences alone. The list holds no
  entry.

``make check-lockstep-long-registers`` repeats the runs with every register
and memory word that both RTLs hold under one name and shape compared, against
tb/pcc_lockstep_long_register_differences.txt.

Each run compares 9 top outputs and 152 lane ports at both edges of
``clk_dsp``, ``clk_ref`` and ``pclk``, and the APB accesses by transaction.
With the registers, 1,090 register and memory words are compared as well.

Results
-------

The runs were made from an empty folder, three at a time with one simulator
thread each, pinned to four CPUs. The simulator took two to four cores a run
while it built, so the times depend on that setting.

.. list-table::
   :header-rows: 1

   * - Run
     - Comparisons
     - APB accesses
     - Differing ports or accesses
     - Run time (s)
     - Register differences
     - Verdict
   * - ``workload``
     - 36,884,939
     - 362
     - none
     - 19
     - 4
     - PASS
   * - ``reset_dsp``
     - 9,814,560
     - 27
     - none
     - 6
     - 4
     - PASS
   * - ``reset_ref``
     - 9,568,713
     - 21
     - none
     - 6
     - none
     - PASS
   * - ``reset_apb``
     - 5,471,263
     - 25
     - none
     - 4
     - 4
     - PASS
   * - ``reset_lane``
     - 11,337,459
     - 68
     - none
     - 8
     - 4
     - PASS
   * - ``ref_gap``
     - 8,885,751
     - 16
     - none
     - 6
     - 4
     - PASS
   * - ``window``
     - 7,178,507
     - 32
     - none
     - 5
     - 4
     - PASS
   * - ``apb``
     - 20,488,377
     - 324
     - none
     - 14
     - 4
     - PASS
   * - ``stamps``
     - 11,467,225
     - 74
     - none
     - 9
     - 4
     - PASS
   * - ``latency``
     - 13,795,929
     - 53
     - none
     - 8
     - 4
     - PASS
   * - ``ref_lost``
     - 2,357,201
     - 24
     - none
     - 3
     - none
     - PASS
   * - ``main_taps``
     - 12,696,460
     - 98
     - none
     - 7
     - 4
     - PASS
   * - ``snapshot_sat``
     - 43,932,553
     - 1,198
     - none
     - 23
     - 4
     - PASS

Every run's bench verdict is ``BENCH PASS``, so the derivative also matches
release 1.6's expected outputs on the base data.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make check-lockstep-long``
     - ``PASS check_lockstep_long all 13 runs show exactly the 0 differences``
     - 61 s (55 s of runs)
   * - ``make check-lockstep-long-registers``
     - ``PASS check_lockstep_long all 13 runs show exactly the 44 differences``
     - 71 s (62 s of runs)
   * - ``make check-lockstep-long-case``
     - failed as required on four lists, passed on its own list
     - 12 s
   * - ``make check-lockstep``, against release 1.4.1
     - ``PASS check_lockstep all 26 runs``
     - 89 s
   * - ``make check-lockstep-case``, ``make check-lockstep-sat-case``
     - both pass
     - 47 s, 38 s

The base product's lockstep runs were repeated because the comparison list's
generator and the lockstep check changed. Their table of changes uses no
``bits`` entry, so their comparison is as before.

Why the ports agree
-------------------

The window depth changes three things: the write and read addresses (bit 9),
the window check's bound on the read span (509 slots or 1,021), and the slot
at which ``full`` rises (512 or 1,024 after the first write). A word written
at slot ``S`` lies at ``S mod 512`` or ``S mod 1024``, and the read takes the
same slot, so the data read agree while the span lies in written words. The
bound and ``full`` decide the check only where the span lies more than 509
slots behind the write position, or from 32,768 slots after the first write,
where the written margin wraps. The longest run ends after about 6,400 slots.

The window run comes closest. Its loop runs with a lag of 600 slots from about
25.1 us to 63.7 us and restarts with a lag of 4 slots at 65.7 us. Traced in
both designs, release 1.6 fails the check on the bound over that span, and
the derivative fails it on written words: at 62 us, shortly before the loop
stops, its span still starts 67 slots before the first written word, which
is about 7 us of writes. Both designs therefore keep their outputs invalid over the same
frames.

Register differences
--------------------

With the registers compared, four registers differ in 11 runs and nowhere
else:

.. list-table::
   :header-rows: 1

   * - Register
     - First difference
     - Differing edges (``workload``)
     - Cause
   * - ``u_refin.full_q``
     - 57,743.1 ns (``ref_gap`` 95,243.1 ns)
     - 21,718
     - ``full`` rises 512 slots after the first write in release 1.6 and
       1,024 in the derivative
   * - ``u_refin.u_flag_sync.stage1_q``, ``stage2_q``
     - 8.3 and 16.9 ns later
     - 21,717
     - the synchronizer carries ``full`` into ``clk_dsp``
   * - ``u_fusion.u_loop.sampled_full``
     - 57,803.1 ns
     - 21,717
     - the window check samples the synchronized ``full`` once a frame

21,718 edges of the three clocks span 53.3 us, which is 512 slots. The runs
that end sooner or are reset (``reset_apb``, ``window``, ``reset_dsp``,
``reset_lane``, ``main_taps``, ``ref_gap``) show fewer, and their figures are
in the list. ``reset_ref`` asserts ``rst_ref_n`` again within 36 us of each
release, and ``ref_lost`` ends at 36 us, so neither writes 512 slots. The
list was written by ``scripts/check_lockstep_long.py --write-seen`` from these
runs, and the causes were added.

Planted case
------------

``make check-lockstep-long-case`` applies
tests/cases/lockstep_long_read_nine_bits.sed to the derivative's Farrow
resampler, so that it drops address bit 9 and reads words that are still
unwritten from slot 512 on. The ``reset_apb`` run, which writes about 760
slots, then differs in 60 signals (every ``out_*``, ``corr_*`` and ``loop_*``
port of the four lanes and the top's four ``lane*_out_*`` pairs), in one
``LOOP_STATUS`` read and in the bench's verdict. The case judges that one run
against five lists:

.. list-table::
   :header-rows: 1

   * - List
     - Required
     - Seen
   * - tb/pcc_lockstep_long_differences.txt
     - FAIL
     - FAIL, all 62 differences seen but not listed
   * - tests/cases/lockstep_long_read_nine_bits.txt
     - PASS
     - PASS, 62 differences as listed
   * - the same without ``u_lane2.out_valid``
     - FAIL
     - FAIL on that port alone
   * - the same with the first count raised by one
     - FAIL
     - FAIL on that count
   * - the same with an extra ``u_lane0.snap_rdata`` line
     - FAIL
     - FAIL, listed but not seen

Lines from the run and the verdicts::

    FAIL lockstep_reset_apb 1 APB accesses differ in address, data or PSLVERR; 220420 failing
      differences in 60 signals (value=72/0 design_unknown=220348/0 reference_unknown=0/0, ...),
      first lane0_out_data at 59010.039 ns clk_dsp fall, design xxxxxx reference ff5fa2 ...
    FAIL lockstep_long_reset_apb signal reset_apb u_lane2.out_valid 59423.100 pclk rise 557 seen but not listed
    FAIL lockstep_long_reset_apb signal reset_apb lane0_out_data 59010.039 clk_dsp fall 568 seen,
      but .../count.txt line 8 lists signal reset_apb lane0_out_data 59010.039 clk_dsp fall 569
    FAIL lockstep_long_reset_apb signal reset_apb u_lane0.snap_rdata 60000.000 pclk rise 1 listed
      in .../extra.txt line 68 but not seen

Not compared or not run
-----------------------

* Bit 9 of each lane's ``ref_addr``, which release 1.6 does not have. The
  registers whose width follows the window (the Farrow's ``issue_address``,
  the window's ``write_address`` and the reference input's
  ``window_addr_q``) are not compared in the register runs. The SRAM contents
  are not compared, since they reach the ports through reads.
* No base run exercises the derivative's deeper reach, a lag of 510 to 1,021
  slots in written words, nor 32,768 slots after a write start. The equal
  ports show that the derivative keeps release 1.6's function on the base
  runs, and no more. The deeper reach is covered by the derivative's own runs
  in tests/cases/long/ against its model, not by this comparison.
* The runs are at the base grade only, as the derivative is a product of that
  grade alone. RTL is compared with RTL, and no netlist is run here.
* The trace of the window run's check was a one-off simulation with an extra
  monitor, not a make target.
