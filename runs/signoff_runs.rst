Whole sign-off of both levels
=============================

Each level ran whole with ``--record``, the slice first, on the layouts of commit fa9153e (the slice with its pin
strip, the top after its two ECO rounds) and the testbench of commit f6f6868. ``runs/signoff.csv`` holds the
recorded figures. The lines below are excerpts of each run's summary, as printed.

Slice
-----

The slice ran in 43 minutes::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      0 of 2 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.3866 % (at most 1), 9.71 mV at clkbuf_6_16__f_clk (365.04, 90.45)
            fail drop/VSS: 1.6664 % (at most 1), 11.7 mV at clkbuf_5_1__f_clk (24.948, 70.74)
    PASS  clocks       10 of 10 items passed
    SIGNOFF OPEN pktbuf_slice (not signed off): 26 passed; open: mutants, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ============  =========================================
figure                      sign-off      bar
==========================  ============  =========================================
setup slack, SS             +52.9 ps      0
hold slack, FF              +0.5 ps       0
clock insertion (mean)      208 ps        250 ps in the slice
clock skew                  30 ps         60 ps
power (bench workload)      124 mW        macros 87 mW, from their Liberty
static IR drop              1.39% VDD,    1%
                            1.67% VSS
mutants caught              18/30, 10/20  26/30, 14/20
==========================  ============  =========================================

The drop is highest in the macro channels (y = 50 to 110 um), where the channel cells and the macros draw
through the M2-to-M5 via stacks under the M5 straps, while the mean drop is 0.26%. The power of the SRAMs, and
so the drop, rests on their Liberty alone and is an estimate. The hold slack at FF (+0.5 ps) is 8.6 ps under
the flow's own (+9.1 ps), more than the 4 to 6 ps that earlier runs showed between the two extractions.
