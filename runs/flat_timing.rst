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

The top is not routed yet (its routing stage stops on pin access to the slices), so this run is not the final
one. The top's side came from its clock-tree database, and its wires are estimated from the placement. The
slice's side is final.

===============  ====================================  =============================================
input            file                                  source
===============  ====================================  =============================================
top netlist      build/flat/top_cts/4_cts.v            write_verilog from build/top/4_cts.odb (07:22)
top parasitics   build/flat/top_cts/4_cts.spef         estimate_parasitics -placement on the same
slice netlist    build/slice/6_final.v                 slice finish stage (07:45)
slice parasitics build/slice/6_final.spef              slice finish stage, extracted
constraints      constraints/pktbuf.sdc                SIGNOFF_MODE=func
===============  ====================================  =============================================

The final run is ``make flat-timing`` with no overrides once build/top/6_final.v and 6_final.spef exist.
This one was::

    make flat-timing FLAT_TOP_NETLIST=build/flat/top_cts/4_cts.v FLAT_TOP_SPEF=build/flat/top_cts/4_cts.spef

Results
-------

Every loaded net had parasitics. Tie cells aside, the drivers without parasitics are unread outputs only.

==================================  ============  ============  ======
figure                              SS            FF            bar
==================================  ============  ============  ======
setup WNS                           -18.6 ps      +122.4 ps     >= 0
setup TNS                           -92.0 ps      0             
hold WNS                            +24.4 ps      +5.6 ps       >= 0
clock insertion, latest register    526.8 ps      361.2 ps      650 ps
clock insertion, earliest register  485.9 ps      325.5 ps      
clock insertion, mean               508.0 ps      346.4 ps      
skew across the hierarchy           40.9 ps       35.7 ps       120 ps
skew within a slice, worst          32.8 ps       25.8 ps       60 ps
SRAM clock pins                     497 to 520    335 to 357    
==================================  ============  ============  ======

The run fails at SS on setup alone. Its worst paths all cross into a slice or leave the top by scan_out::

    PATH setup slow -18.6 u_rd_engine1.slice_rd_index[4]$_DFFE_PP_/QN -> u_slice1/g_read_queue[1].u_read_queue.slot_row[18]$_DFFE_PP_/D
    PATH setup slow -17.3 u_wr_engine1.slice_wr_data[331]$_DFFE_PP_/QN -> u_slice0/wr_data_q[843]$_DFFE_PP_/D
    PATH setup slow -16.5 u_rd_return0.return_data[1930]$_DFF_P_/QN -> scan_out[6]
    PATH setup slow -16.1 u_wr_engine0.slice_wr_data[388]$_DFFE_PP_/QN -> u_slice0/wr_data_q[388]$_DFFE_PP_/D
    PATH setup slow -8.3 wr_east_data_q[72]$_DFF_P_/QN -> u_slice3/wr_data_q[72]$_DFFE_PP_/D
    PATH hold fast 5.6 u_wr_engine1.slice_wr_data[266]$_DFFE_PP_/QN -> u_wr_engine1.slice_wr_data[497]$_DFFE_PP_/SI
    PATH hold fast 5.6 u_handle_table.command_data[0][42]$_DFFE_PP_/QN -> u_handle_table.g_bank[0].u_low.u_macro/wd_in[42]

On the worst path the read index leaves the engine at 619 ps, crosses the spine through an inverter and eight
buffers (1004 ps at the last one), and inside the slice passes an input buffer and two hold buffers (HB2xp67 and
HB1xp67, 93 ps together) before the read queue register. The slice's constraints give its inputs a minimum
delay of 0, and its hold repair answered that with these buffers. Flat at FF, the shortest path through them
has 292.6 ps of hold, so in place they cost setup and protect nothing. The top's clock-tree report,
which reads the slices' views, had the path from wr_east_data_q[72] into u_slice3 at +3.6 ps, against -8.3 ps
flat. Those views were written at 07:31, before the slice's last routing, so the gap mixes the two changes.

Worst slack at the register and memory inputs of each level:

=========  ============  ============  ============  ============
level      setup SS      hold SS       setup FF      hold FF
=========  ============  ============  ============  ============
top        -6.4 ps       +24.4 ps      +122.4 ps     +5.6 ps
u_slice0   -17.3 ps      +30.4 ps      +290.7 ps     +9.1 ps
u_slice1   -18.6 ps      +30.4 ps      +279.8 ps     +9.1 ps
u_slice2   -0.9 ps       +30.4 ps      +285.5 ps     +9.1 ps
u_slice3   -8.3 ps       +30.4 ps      +296.3 ps     +9.1 ps
=========  ============  ============  ============  ============

Hold inside each slice is 9.1 ps at FF, the same as the slice alone, and its register skew is 32.8 ps at SS,
also as alone. The slices' registers are clocked 17 ps later on average than the top's (512 against 495 ps at
SS), which helps paths into the slices and hurts paths out of them.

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

- The routed top. Every top-side figure above comes from placement estimates and must be taken again on the
  final files.
- Shift mode, and the typical corner.
- Crosstalk. The SPEFs are read with their couplings grounded.
- Skew and insertion of pclk. Only the core clock has bars here.
