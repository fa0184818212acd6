B0 slice ECO: arbitration with aged writes
==========================================

ECO 1 is applied as make stages on a copy of the routed A0 slice (``make b0-slice``, files in
``build/b0/slice``). The B0 RTL is synthesized with the A0 script and settings. ``eco/cone_patch.py`` then
compares the A0 layout's netlist with the new one by simulation: every net gets a signature of 16,384 random
patterns over the registers, ports and macro outputs, the same leaf taking the same values in both. A register
whose next state differs is a changed root. Its cone is walked down both netlists. An old gate of the same kind,
or one that a single new input turns into the new function, is kept and rewired, and what is left is built from
the new netlist, reusing every old net of the same function. Gates that then drive nothing are swept. The
patched netlist is simulated again from fresh patterns before any edit reaches the database.

``eco/slice_b0.tcl`` applies the edits, seeds each new cell at the mean of its neighbours and legalizes it with
every other cell locked, puts each new register on the nearest leaf of the core clock and into the chain of the
nearest stitched register, and routes incrementally (wires of the 1,437 touched nets only). The A0 finish,
GDS merge, abstract and the three timing views follow unchanged.

What the patch does
-------------------

=====================================  =========
figure                                 value
=====================================  =========
changed registers (roots)              206
old gates kept and rewired             205
pins rewired                           369
new cells from the B0 netlist          332 (324 gates, 8 age registers)
old cells swept                        187
=====================================  =========

The eight age registers (``u_arbiter.bank_age``) hang on ``clknet_leaf_135_clk`` and ``clknet_leaf_136_clk``
and sit in one chain between two registers of bank 3's raw word.

The first patch matched signatures over 2,048 patterns and was checked on the same patterns. Sign-off's
equivalence then found three registers whose next state differed (``g_bank[2].u_bank.command_tag[0]``,
``g_write_queue[1].u_write_queue.head_behind``, ``u_arbiter.write_priority``), and a simulation from other
patterns showed the same three. Two different functions had agreed on all 2,048 patterns. The patch now matches
over 16,384 patterns and checks the result from two fresh draws; it found one more changed root (206 for 205)
and sign-off finds no differing register.

The new registers first took their names from the B0 netlist as they stand there (``u_arbiter.bank_age[0]...``),
while the database holds the A0 registers with their brackets escaped. The top's sign-off timing then found the
parasitics of such names missing (``STA-1650 ... net u_apb_core.status_seen\[4\]$_DFF_P_ not found``). The
patch now gives new registers the escaped form, both levels were built again with the same figures, and every
check below ran on those builds.

Timing and the repair
---------------------

The patched layout missed setup by 559 ps at SS. The B0 netlist's arbiter cone is 57 ps short even before
layout (synthesis, ideal clocks), and it reaches the read queue slots, the write queue heads and the bank command
registers through up to 14 new gates. The worst path after the patch::

    Startpoint: g_read_queue[0].u_read_queue.slot_valid[0]$_DFF_P_
    Endpoint: g_write_queue[1].u_write_queue.head_bank[2]$_DFFE_PP_
       -518.2   slack (VIOLATED)

One repair round follows on the extracted wires. The new cells are sized first with every other cell held,
then buffers may go in around them, and last the cells on the failing paths are freed. Hold is then repaired
with the A0 flow's margin, and the changed cells are placed and routed again.

=======================================  ============  ============  ============
layout, flow extraction                  A0 start      patched       B0 final
=======================================  ============  ============  ============
setup WNS at SS                          +74.7 ps      -558.7 ps     +18.0 ps
hold WNS at FF                           +9.1 ps       +6.8 ps       +6.5 ps
setup WNS at FF                          +209.4 ps     +75.3 ps      +205.6 ps
router violations                                      0             0
register skew at SS                      30.7 ps                     30.7 ps
=======================================  ============  ============  ============

The repair added 201 cells (187 buffers, 14 hold cells), so the ECO misses its cell budget. Other orders were
tried on the same patch and none met both bounds:

=============================================  ============  ==============  ===========
repair                                         cells added   cells resized   setup at SS
=============================================  ============  ==============  ===========
new cells sized only                           341           11              -41.4 ps
new cells, then failing paths, then buffers    544           108             +10.4 ps
new cells, then buffers, then failing paths    541           0               +18.0 ps
=============================================  ============  ==============  ===========

The last one stands. Most buffers isolate the new loads on the queue registers that feed the arbiter
(``slot_valid``, ``slot_bank``, ``head_valid``, ``head_bank``, up to four each).

Sign-off
--------

Each group ran alone on the final layout, with ``--only`` and its own folder under ``build/signoff``:

===========================  ==========  ====================================================================
groups                       verdict     lines
===========================  ==========  ====================================================================
frozen                       PASS        pins, outline, clock tree: 0 changes; 8 listed new sinks
goals                        FAIL        ``eco_cells_changed`` 541 against 400, listed open
equiv                        OPEN        4 of 14945 registers undecided, all ``check_syndrome`` bits of the
                                         ECC trees, which the ECO does not touch; no register differs
routing                      PASS        6 of 6 items, wire length 596,970 um
slack, corners, electrical,  PASS        setup +27.6 ps, hold +6.4 ps; 36, 11, 13 and 3 items
parasitics
===========================  ==========  ====================================================================

``make equiv-b0-slice`` proves the final netlist equal to the B0 RTL (the equivalence checker, exit 0, 62 s), and
``make check-scan-slice SLICE_SCAN_DEF=build/b0/slice/6_final.def`` shifts through all eight chains with no
wrong bit, chain 3 now 1,875 registers long.

The frozen check gives ``cells_added 541``, ``cells_resized 0``, ``cells_moved 3``, ``cells_removed 187`` and
``nets_rerouted 1437``. ``make eco-budget-slice`` fails on it (541 against 400) and the miss stands in
``signoff/pending``.

The B0 slice's timing view asks 57 to 122 ps of setup at ``rd1_index[3]`` where the A0 view asked -21 to 44 ps,
so the top reads the slice inputs later. The patch takes an old net of the right function from a delay cell
before a buffer, to keep the hold cells in front of its new loads, and here that puts five loads on one
``HB2xp67`` (80.5 ps) ahead of the new slot multiplexer::

    v input9268/Y (BUFx2_ASAP7_75t_R)           30.4
    v hold19973/Y (HB2xp67_ASAP7_75t_R)         80.5   fanout 5
    v eco_b0_cell_469/Y (AO332x1_ASAP7_75t_SL)  46.9
    v _085823_/Y (AO21x1_ASAP7_75t_R)           35.1
    v hold19215/Y (HB1xp67_ASAP7_75t_R)         31.6
    146.7 slack (MET) in the slice

The slice still meets its own budget, and the top's ECO record gives what it costs there.

Not run: the bench, gate-level simulation, mutants and coverage on the B0 layout, DRC, LVS, antennas, the grid,
placement, power and drop, the clock audits and crossings.
