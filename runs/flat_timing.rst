Flat timing across the hierarchy
================================

Sign-off times the top with the slice's Liberty views, so it never sees a path inside a slice with the top's
real clock arrival at the slice pin, nor the clock skew between a top register and a slice register. We time
both levels flat: the top's netlist is linked with the slice's netlist, the top's SPEF is read, and the slice's
SPEF is read once for each instance with ``read_spef -path u_sliceN``. The constraints are the top's, in
functional mode, with propagated clocks. Each corner runs in a session of its own (SS libraries at the slow
corner, FF at the fast one). The kit has one set of extraction rules, so the same SPEF serves maximum and
minimum RC. ``make flat-timing`` runs both corners and fails on any missing file, missing figure or missed bar.

Two settings differ from a plain read of the top's constraints:

- The port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off,
  where a slice is a macro. The slices' clock inputs are cut while the constraints are read. With them left
  in, the reference moved 15 ps later at SS (qm_release_valid read -20.5 ps instead of -6.4 ps).
- The slice's 256x64 check memories get the 10% derate that the slice's own constraints give them. The top's
  constraints name only the memories that the top holds.

Inputs of this run
------------------

Both levels are final: ``make flat-timing`` with no overrides, on build/top/6_final.v and 6_final.spef (the
top after its two ECO rounds, commit fa9153e) and build/slice/6_final.v and 6_final.spef (the slice with its pin
strip, commit e0a4ee7).

Results
-------

Every loaded net had parasitics.

==================================  ============  ============  ======
figure                              SS            FF            bar
==================================  ============  ============  ======
setup WNS                           -2.7 ps       +160.2 ps     >= 0
setup TNS                           -15.1 ps      0
hold WNS                            +28.8 ps      +5.2 ps       >= 0
clock insertion, latest register    540.8 ps      383.9 ps      650 ps
clock insertion, earliest register  484.3 ps      336.5 ps
clock insertion, mean               518.1 ps      366.0 ps
skew across the hierarchy           56.5 ps       47.3 ps       120 ps
skew within a slice, worst          30.8 ps       23.3 ps       60 ps
SRAM clock pins                     505 to 532    348 to 374
==================================  ============  ============  ======

The run fails at SS on setup alone, on the write ports' ``tvalid`` enables into the skid entries::

    PATH setup slow -2.7 wr0_tvalid -> u_wr_engine0.u_ingress.entry[0][524]$_DFFE_PP_/D
    PATH setup slow -2.4 wr1_tvalid -> u_wr_engine1.u_ingress.entry[0][286]$_DFFE_PP_/D
    PATH setup slow -1.9 wr1_tvalid -> u_wr_engine1.u_ingress.entry[1][545]$_DFFE_PP_/D

The top's own timing of the same layout reads these paths at +10 ps or more. Each tvalid reaches the load
enables of both skid entries, over a thousand registers, through a buffer tree that also carries hold buffers,
since the port's minimum input delay is 0. The paths that cross into the slices, which failed in the run on
placement estimates, now pass.

Worst slack at the register and memory inputs of each level:

=========  ============  ============  ============  ============
level      setup SS      hold SS       setup FF      hold FF
=========  ============  ============  ============  ============
top        -2.7 ps       +33.0 ps      +160.2 ps     +5.2 ps
u_slice0   +38.6 ps      +28.8 ps      +284.6 ps     +9.1 ps
u_slice1   +38.6 ps      +28.8 ps      +331.6 ps     +9.1 ps
u_slice2   +12.8 ps      +28.8 ps      +258.1 ps     +9.1 ps
u_slice3   +38.6 ps      +28.8 ps      +318.5 ps     +9.1 ps
=========  ============  ============  ============  ============

Hold inside each slice is 9.1 ps at FF, the same as the slice alone. The slices' registers are clocked 24 ps
later on average than the top's (523 against 500 ps at SS).

Reports: build/flat/slow/ and build/flat/fast/ (setup.rpt and hold.rpt with 20 paths a group, clock.rpt with
the arrivals by level), logs build/flat/slow.log and fast.log.

Bad inputs
----------

``make flat-timing-bad`` runs the slow corner twice on damaged inputs and passes only if both fail on the
expected items. With the slice's capacitance unit changed from 1 PF to 10 PF, the check failed on 8 of 10
items, among them::

    CHECK FAIL insertion slow: 1068.5 ps, over 650 ps
    CHECK FAIL hierarchy skew slow: 582.6 ps, over 120 ps
    CHECK FAIL slice skew slow u_slice0: 204.7 ps, over 60 ps

With a top SPEF path that does not exist, it stopped at once::

    CHECK FAIL inputs: cannot read top_spef build/flat/bad/missing/none.spef

Not checked
-----------

- Shift mode, and the typical corner.
- Crosstalk. The SPEFs are read with their couplings grounded.
- Skew and insertion of pclk. Only the core clock has bars here.

Current flow
------------

The same check on the layouts of the current flow (the slice's new grid, the top's V1 keep-outs, and a top that
was synthesized and placed again on the new slice views), run from the flow's build of those layouts::

    FIGURE flat_setup_wns_ps slow -19.3
    FIGURE flat_setup_tns_ps slow -67.6
    PATH setup slow -19.3 qm_release_valid -> u_refcount.u_release_skid.in_ready$_DFF_P_/D
    PATH setup slow -9.3 wr0_tvalid -> u_wr_engine0.u_ingress.entry[0][164]$_DFFE_PP_/D
    CHECK FAIL setup slow: WNS -19.3 ps, TNS -67.6 ps, below 0 ps
    CHECK PASS insertion slow: 549.8 ps at most, 488.4 ps least, 520.1 ps mean
    FIGURE flat_clock_skew_ps slow hierarchy 61.4
    CHECK PASS flat timing at fast: 10 items

The top's own timing reads the port path at -6.9 ps, so flat timing reads it 12.4 ps worse, as it did the write
ports' enables before.

Current flow, with the new top grid and the second round's margins
------------------------------------------------------------------

The same check on the layouts of the current commit's flow (the slice unchanged; the top with the new grid, the
60 nm V1 keep-outs, the clock buffer on the release ready register and the second ECO round's margins), run
from that flow's build::

    FIGURE flat_setup_wns_ps slow -9.1
    FIGURE flat_setup_tns_ps slow -98.6
    PATH setup slow -9.1 wr1_tvalid -> u_wr_engine1.u_ingress.entry[1][474]$_DFFE_PP_/D
    PATH setup slow -7.6 wr1_tvalid -> u_wr_engine1.u_ingress.entry[0][195]$_DFFE_PP_/D
    PATH setup slow -7.0 wr0_tvalid -> u_wr_engine0.u_ingress.entry[0][577]$_DFFE_PP_/D
    PATH setup slow -6.7 u_wr_engine0.u_ingress.read_pointer$_DFF_P_/QN -> u_wr_engine0.record_length[2][0]$_DFFE_PP_/D
    PATH setup slow -4.7 qm_release_valid -> u_refcount.u_release_skid.count[1]$_DFF_P_/D
    CHECK FAIL setup slow: WNS -9.1 ps, TNS -98.6 ps, below 0 ps
    CHECK PASS hold slow: WNS 27.6 ps
    CHECK PASS insertion slow: 566.9 ps at most, 499.2 ps least, 529.5 ps mean
    CHECK PASS hierarchy skew slow: 67.7 ps over 78754 registers
    CHECK PASS flat timing at fast: 10 items
    FIGURE flat_hold_wns_ps fast 9.1

The release ready register no longer misses; the write ports' tvalid enables are the worst again, and the
release skid's count register, one of the release port's other captures, reads -4.7 ps.
