Specification targets outside sign-off
======================================

Sign-off judges slack, port budgets, clocks at the ports, drop and the throughput goal, but not the slice's
starting utilization, the threshold voltage mix, the read latency, or skew and insertion across the hierarchy.
``make targets`` reads these from the build and prints one line for each, with its value and bar. A missing
file or figure fails its line, and any failed line fails the target. It reads the flat timing log, so
``make flat-timing`` runs first.

How each figure is taken:

- Utilization is the standard cell area without taps and fillers over the area of the rows, which the
  floorplan cuts under the macros and their halos. The slice outline moves in steps of one 2.16 um macro row
  pitch, about 1.4 points, so the starting figure may lie within two points of 55%. The final figure is shown
  beside it.
- The SLVT share counts the standard cell instances of each level's own netlist by the suffix of their name
  (_SL). The slices and SRAMs are not counted at the top.
- The bench sees only ports, so it measures credit-to-data. The read latency is that figure less the two
  cycles of credit input path ahead of the issue register. The figure is taken from the top's function run,
  and only if its bench check passed.
- Skew and insertion are the flat timing figures at SS, with every register of both levels on the core clock.

Results
-------

The run used build/slice/1_floorplan.def and 6_final.def, build/slice/6_final.v, build/top/6_final.v (the top
after its two ECO rounds, commit fa9153e), build/signoff/pktbuf.function/report.json and the flat timing log
of the final layouts.

==============================  ==========================  ================  ======
target                          value                       bar               result
==============================  ==========================  ================  ======
slice utilization, floorplan    57.7% (64.3% final)         53 to 57%         FAIL
SLVT share, slice               2.8% of 63,908 cells        at most 35%       PASS
SLVT share, top                 14.0% of 95,468 cells       at most 35%       PASS
read latency, issue to data     9 cycles (credit 11)        at most 10        PASS
clock insertion at SS           540.8 ps                    at most 650 ps    PASS
skew across the hierarchy, SS   56.5 ps                     at most 120 ps    PASS
skew within a slice, SS         30.8 ps                     at most 60 ps     PASS
==============================  ==========================  ================  ======

The slice's starting utilization was 54.5% in the outline fixed at RTL freeze. The pin strip (2.16 um below
the core, for the top's routing into the slice pins) took eight rows out of that core, which raises the figure
to 57.7%. One more macro-row step of the outline (114.48 um) would give 54.7%. The miss stands in
``signoff/pending``.

Bad inputs
----------

``make targets-bad`` gives the script a copy of the bench report with credit-to-data raised to 13 cycles and a
copy of the flat timing log without its skew figure. It passes only if both are caught::

    CHECK FAIL read latency: 11 cycles from issue to data (credit to data 13), bar at most 10
    CHECK FAIL clock skew hierarchy: no flat_clock_skew_ps at slow in build/targets/bad/slow.log
    CHECK FAIL targets: 2 of 7

With the final inputs the bad copies fail as well (3 of 7, the utilization miss included).

Not checked here
----------------

- Throughput. The bench's 99.9% is judged by sign-off as a goal (at least 97%).
- The ECO limits (cells added, resized and moved per level). The B0 ECOs have not run yet.
- The slice's utilization after placement against its routing limit, which the floorplan check holds.
