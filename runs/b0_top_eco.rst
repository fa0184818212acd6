B0 top ECO: release guard
=========================

ECO 2 runs the same steps as the slice's on a copy of the routed A0 top (``make b0-top``, files in
``build/b0/top``), which holds the four slices through the B0 slice's views: its Liberty for timing, its GDS for
the merge and its abstract with the pins opened for extraction. The B0 RTL is synthesized with the A0 top's
script and settings, with the B0 slice as a black box. ``eco/top_b0.tcl`` applies the patch and repairs, and
the A0 top's finish, extraction, report and GDS stages follow on ``build/b0/top``.

The A0 top used is the one in the shared build from the rebuild that started at 18:41 and wrote its GDS at
18:51. No top flow ran on that folder afterwards.

What the patch does
-------------------

=====================================  =========
figure                                 value
=====================================  =========
changed registers (roots)              21
old gates kept and rewired             15
pins rewired                           37
new cells from the B0 netlist          100 (97 gates, 3 registers)
old cells swept                        64
=====================================  =========

The three registers are ``u_refcount.zero_release`` and ``u_apb_core.status_seen[4]`` on the core clock and
``u_apb_regs.request_data[4]`` on the APB clock. Each takes the nearest leaf of its own clock port and joins the
chain of the nearest stitched register of that port, since the top's chains keep to one clock each.

Timing
------

The new zero test sits on the one-cycle refcount loop, and the patched layout missed setup by 246 ps at SS. Before
any edit the A0 top already read -14.5 ps with the B0 slice's views: the B0 slice asks more setup at its read
index inputs (57 to 122 ps at ``rd1_index[3]``, against -21 to 44 ps in the A0 view), and the read engines'
index wires to the north-east slice run through ten buffers. The repair sizes the new cells, then the cells of
the failing paths, then adds buffers, and last sizes up the cells of every path under 10 ps, because the layout
tool's extraction read those slice inputs 4 ps better than the report's. A first repair that stopped at zero left
``u_rd_engine1.slice_rd_index[3]`` to ``u_slice1`` at -2.5 ps in the report::

    Startpoint: u_rd_engine1.slice_rd_index[3]$_DFFE_PP_
    Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
       -65.9  988.3   library setup time
        -2.5   slack (VIOLATED)

=======================================  ============  ============  ============
top, report (extracted apart)            A0 start      patched       B0 final
=======================================  ============  ============  ============
setup WNS at SS                          -14.5 ps      -245.9 ps     +3.9 ps
setup TNS at SS                                                      0
hold WNS at FF                           +5.2 ps       +5.2 ps       +5.2 ps
setup WNS at FF                          +154.2 ps     +156.5 ps     +154.2 ps
router violations                                      0             0
=======================================  ============  ============  ============

The start and patched columns are the ECO stage's own reading (A0 parasitics, then the layout tool's
extraction), the last the report's. The ECO added 104 cells and resized 15, within the budget of 400.

Sign-off and own checks
-----------------------

Each sign-off group ran alone on the final layout, with ``--only`` and its own folder under ``build/signoff``:

===========================  ==========  ====================================================================
groups                       verdict     lines
===========================  ==========  ====================================================================
frozen                       PASS        pins, outline, clock tree: 0 changes; 3 listed new sinks
goals                        (partial)   ``eco_cells_changed`` 119 and ``cells_moved`` 5 pass; the
                                         throughput and die area goals have no figure in such a run
equiv                        PASS        6 of 6 items, the final netlist against the B0 synthesis
routing                      PASS        6 of 6 items, wire length 3,019,700 um, 25 minutes
slack, corners, electrical,  PASS        setup +3.8 ps (func, SS), hold +5.2 ps (func, FF); 36, 11, 13 and
parasitics                               3 items, 44 minutes with one timing session at a time
===========================  ==========  ====================================================================

The frozen check gives ``cells_added 104``, ``cells_resized 15``, ``cells_moved 5``, ``cells_removed 64`` and
``nets_rerouted 420``, and ``make eco-budget-top`` passes on it (119 against 400).

Our flat timing of both B0 levels (``make flat-timing`` with the ``FLAT_*`` files of ``build/b0``) passes at
both corners: setup +3.6 ps at SS on ``u_rd_engine1.slice_rd_index[6]`` into slice 1's read queue, hold +5.2 ps
at FF, insertion 559.7 ps at most and 69.9 ps of skew across the hierarchy at SS. The scan shift through all 40
chains of the B0 top and its slices passes with no wrong bit. Against A0, top chain 2 holds two registers more
(3,291), the APB chain one more (58) and each slice's chain 3 eight more (1,877 with the top's stage registers).

Not run: the bench, gate-level simulation, mutants and coverage on the B0 layout, DRC, LVS, antennas, the grid,
placement, power and drop, the clock audits and crossings.
