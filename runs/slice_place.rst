Slice placement with timing repair
==================================

The slice was placed on the 389.988 x 112.32 um floorplan from a netlist of 51,517 cells, with every flip-flop
swapped for its scan twin (14,933) and eight chains of 1,866 or 1,867 stitched by location. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates on cells and nets, 10% on the two SRAM types, and
22 ps of setup uncertainty. The flow leaves ``scan_en`` free, so the report is given both ways.

Global placement ended at an overflow of 0.099 with 872,000 um of HPWL. Repair then went from -250.8 ps
(TNS -7,464 ps, 243 endpoints, mostly the banks' syndrome and flag registers) to a met design, removing
2,384 buffers, adding 1,685 and resizing 34,441 cells, 21,464 of them by threshold.

=============================  ===========  ===========
figure                         before       after
=============================  ===========  ===========
setup WNS (flow mode)          -250.8 ps    +41.9 ps
setup WNS (func, scan_en 0)                 +41.9 ps
setup TNS                      -7,464 ps    0
hold WNS (ideal clocks)                     +12.6 ps
cells (no taps)                             59,600
SLVT share                                  4.5%
=============================  ===========  ===========

The closest functional paths, from the repair report::

    41.9  9 levels  g_bank[0].u_bank.check_syndrome[3] -> g_bank[0].u_bank.out_lane_uncorrectable[0]
    42.8  7 levels  g_bank[3].u_bank.raw_word[358]     -> g_bank[3].u_bank.check_syndrome[40]
    43.7  8 levels  wr_data_q[463]                     -> g_write_queue[0].u_write_queue.entry_codeword[2][570]

The arbiter's paths (write queue heads and read candidates into the bank command registers) have 87 ps, over
the 60 ps that the plan keeps for the arbitration change. No path needs a change of the RTL at this stage.
Clock tree, hold repair into the macros and routing were not run, so skew and the macros' 50 ps hold are not in
these figures.
