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

Top
---

The top's whole run started at 15:37 with ``patience = 3`` and had not ended when these records were written,
so it has no recorded verdict yet. An earlier start of it stopped on its LVS check, which found the two south
slices one slice height too low in the top's GDS; the GDS merge now takes every LEF by its full path (the
relative path of the slice abstract had been taken from the DEF's folder). The checks that had ended::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (276.74, 69.21) in pktbuf,
            (276.76, 69.21) in pktbuf, (276.74, 66.91) in pktbuf and 25 more; stock blocks have none
            fail rule/V1.S.3: 289 of 'Min. corner-to-corner spacing between two V1 instances—both without a
            5 nm M2 end-cap : 30nm' at (26.82, 223.58) in pktbuf, (27.18, 233.84) in pktbuf, (27.18, 239.74)
            in pktbuf and 286 more; stock blocks have none
            note: the deck ran on 608 of the die's 3040 windows; --seed draws others
    PASS  grid         7 of 7 items passed

The V1 markers stand in the spine's west band, where the write ports' registers sit closest, and the router's
own rules do not hold that corner spacing. The M4 markers lie inside the south-west slice's outline; whether
they are the slice's own shapes, which its own run did not sample, or meet the top's wiring was not looked at.
Both stand open in ``signoff/pending``.
