Early sign-off of the slice constraints
=======================================

The first early run, on the placed DEF of the 110.16 um slice, failed the check ``sdc`` in both modes and passed
lock, taps, exceptions and the constrained check::

    fail derate/func: fakeram_256x128 -early -cell_check, fakeram_256x64 -early -cell_check: the derate helps, by 10%
    fail input_delay/func: inject_double, inject_single, rd0_index[0] and 1082 more: no [[timing.port]] gives input_ns
    fail driver/func: clk: driven by BUFx8_ASAP7_75t_L, and no [[timing.port]] gives its driver

Two causes:

- The SDC derated the SRAMs' checks early as well as late. An early derate of 0.9 on a hold check shrinks it,
  so it helps. The SRAMs now take 10% on their delays both ways and on their checks late only.
- The slice's locked limits give no port budget, since a partition's budgets are its own. The configuration now
  states them: 0 to 40% of the period in and out for every port, BUFx4 drivers, BUFx8 on ``clk``, 10 fF loads.
  They are given as shares of the period, so that the 10 ns shift mode follows.

================  ==========  ===========
check             first run   after fix
================  ==========  ===========
lock              PASS        PASS
placement (taps)  PASS        PASS
exceptions        PASS        PASS
constrained       PASS        PASS
sdc               10 of 20    20 of 20
verdict           FAIL        PARTIAL
================  ==========  ===========

The second run was on the 112.32 um slice (59,600 placed cells, 66,844 timed endpoints). An early run judges no
slack, clock latency or reference pin, so the budgets against the mean clock arrival are first tested in a whole
run after the clock tree.
