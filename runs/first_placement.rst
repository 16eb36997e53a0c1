First placement
===============

Both levels were placed at 115.2 MHz from the first run, at commit 5901c24
with 24 taps, before the tap count was set.

Lane
----

The lane core was sized by the plan's rule from the synthesized cell area,
(1.2 x 464,996 + 230,370) / 0.52 = 1.52 mm2, which gives 1,150 x 1,353 um.
Utilization was 50.3% after global placement and 50.7% after detailed
placement and repair. Worst setup slack was +0.83 ns with ideal clocks. Hold
showed -0.51 ns with ideal clocks, which the clock tree and hold repair are
left to settle. Global placement stopped at an overflow of about 0.15.

The reset path from ``u_reset_sync.stage2_q`` ran through 21 buffers in series
(5.3 ns), strung by timing repair. The next run builds a buffer tree on the
reset and scan enable nets instead.

Top
---

The lanes' growth made the die 1,440 x 5,334 um instead of 4,100 um tall. The
spine SRAMs R90 opposite lanes 2 and 3 left densities of 0.29 to 0.44 and an
overflow of 0.03 to 0.05 in every spine segment, so the spine holds them and
the fallback strip is not needed (R7).

::

    segment        free um2    cells um2   macros um2  density  overflow
    u_lane0          346536        98876            0    0.285     0.042
    u_lane1          346536       153172            0    0.442     0.027
    u_lane2          297047       125399        49488    0.422     0.034
    u_lane3          297047       115311        49488    0.388     0.047

Worst setup slack was -0.80 ns (TNS -21.28 ns), from a select register in lane
2's correlator to ``reference_power[26]``: an ``xnor2_1`` drove 0.13 pF with a
1.72 ns slew, and the inverter after it took 1.56 ns. The logic itself took
about 5.5 ns. The cause is load and wire, not logic depth, and placement ran
design repair only. The next run adds timing repair at placement.

A reading of the floorplan found the spine SRAMs' pins facing the east die
edge instead of the spine logic, rows and rails running under them, and
their supply reaching a strap only by the strap offset. The next run faces
their pins west, cuts the rows under them and adds explicit macro straps.
