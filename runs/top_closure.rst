Top closure on the 790.02 x 384.21 um outline
=============================================

Three top layouts were built by the whole flow, from synthesis to GDS, on the slice of the 114.48 um outline
(whose whole sign-off passes, run record *Whole sign-off of both levels*). This record gives what changed
between them, the flow's own figures at each stage, and why the last one is the one that sign-off judges. All
figures at SS and FF; "final" is the flow's final report, which reads wires extracted as sign-off extracts them
(run record *Top timing against sign-off*).

Changes before the first of these layouts
-----------------------------------------

The layout before them (its flow's report, read on this machine's earlier session and not kept) ended at
setup -27.3 ps at SS, on the write engine's record count through the close decision into the record wait
counters, -6.4 ps on write data into the south-east slice and -1.3 ps on ``qm_hnd1_ready``, with hold +5.1 ps
at FF and 28 nets over the 320 ps slew limit (157 to 263 um, read lanes out of slice 0, the north-west slice,
among them, up to 558 ps). Three changes went in together:

- RTL: the write engine's record queue keeps its room flag in a register of its own, loaded with the next
  count's compare, so that the close decision no longer waits on the count's compare (``doc/plan.rst``, RTL
  changes after the freeze). The bench passes on it, with 28 of 30 mutants caught and 17 of 20 in control
  logic.
- Placement: ``repair_design -max_wire_length 130`` in both of the placement's design-rule repairs, since a
  slew margin of 20% alone had not cured the long nets.
- Tree: the design rules are repaired again after the tree stage's setup repair, before its hold repair.

A third ECO stage, the layout tool's own routed repair on the second round's extracted layout, went in at the
same time.

Layout A: those changes
-----------------------

==================================  =================  ==============================================
stage                               setup SS, hold FF  note
==================================  =================  ==============================================
placement                           -70.5, -6.0        estimate
tree, after repair                  -104.0, +5.5       output port paths (``qm_hnd0_length``), estimate
global route, after repair          -8.1, +5.4
first routed ECO round              +3.3, -12.5        layout tool's extraction
second round (its start, end)       +16.0, +2.8 /      sign-off's extraction
                                    +16.0, +5.1
third round                         +16.0, +2.1        final report
==================================  =================  ==============================================

The timing closed, but 17 nets stayed over the slew limit in the final report (24 pins in sign-off's own SS
session, ``--only slack,corners,electrical``, stopped after its SS session, which read setup +17.9 ps and hold
+24.8 ps at SS). Each net and its cause, from the report's SLEW CAUSES section and the nets' pins and routes in
the final DEF:

- 6 nets from slice 0's read-lane outputs (``rd0_out_data``, ``rd1_out_data``) to the first buffer in the spine,
  143 to 201 um routed, up to 396 ps: the buffer stands within 15 um of the pin, in the pin channel between two
  of the handle table's macros, and the route goes down the channel and back.
- 11 nets of repair buffers and logic along the spine's north edge between x = 55 and 245 um, 98 to 230 um
  routed for 40 to 90 um between their pins, up to 465 ps: write-side buses that cross the handle table.

Both kinds lie over or beside the handle table, whose four 84 um macros and the regfile stood one halo (2.16 um)
below the north slices' pin edge from x = 60 to 186 um. The macros block M1 to M4, so along that edge a wire
had only the halo's few tracks and M6 over the macros, which carries the grid. The global route's first pass
overflowed by 147,991 tracks, and the second still by 18,871. The nets that the repairs had cut to 130 um at
placement came back 2 to 2.5 times as long after routing, which no estimate at placement sees.

The third round repaired slew and setup on its own extraction in two kept rounds of four, but sign-off's
extraction read 24 pins over before it and 24 after, setup unchanged and hold 3 ps worse: it mended nothing here.

Layout B: a routing strip above the handle table
------------------------------------------------

The floorplan moves the handle table and the regfile 8.64 um down, so that an 8.64 um strip stays open between
their tops and the north slice's pin edge, from x = 57.84 to 187.72 um. The strip is a soft placement blockage:
global placement leaves it to the wires, and the repairs can still set buffers in it.

==================================  =================  ==============================================
stage                               setup SS, hold FF  note
==================================  =================  ==============================================
placement                           -99.3, -6.2        estimate
tree, after repair                  -124.2, +5.0       estimate
global route, after repair          +7.4, +5.5
first routed ECO round              +2.7, -9.9         layout tool's extraction
second round (its start, end)       +18.3, +2.0 /      sign-off's extraction
                                    +18.3, +5.1
third round                         +9.5, +4.2         final report
==================================  =================  ==============================================

The global route's first pass overflowed by 110,137 tracks and the second by 1,806 (against 147,991 and 18,871).
The final report has no net over the slew limit. Its hierarchy skew is 72.5 ps and its insertion 563.1 ps at SS.

The third round again cost setup (18.3 to 9.5 ps) and hold (5.1 to 4.2 ps), and there was no slew miss to mend:
the second round's layout, timed on sign-off's extraction of it, has no pin over the limit. Timed the same way,
layout A's second round has the same 24 pins as its final layout. So the third round is taken out of the flow
again, and the finish stage reads the second round's database.

Layout C: layout B without the third round
------------------------------------------

The same flow as layout B up to the second ECO round, whose database the finish stage now reads.

==================================  =================  ==============================================
stage                               setup SS, hold FF  note
==================================  =================  ==============================================
second round (its start, end)       +18.3, +2.0 /      sign-off's extraction
                                    +18.3, +5.1
final report                        +18.3, +5.1        no net over the slew limit
flat timing, both levels            +17.5, +5.1        hierarchy skew 66.9 ps, insertion 557.4 ps
==================================  =================  ==============================================

The top's whole sign-off did not run on this layout (it takes about six and a half hours, run record *Sign-off
run time*). Sign-off ran the checks that these changes touch, each with ``--only`` and its own output folder,
on 12 to 15 cores side by side. Four of them at once overran the machine's 47 GB: the kernel stopped the first
drc draw of seed 1 and the first lvs run for memory (each DRC draw holds about 9.5 GB while it cuts windows, LVS
about 16 GB), and both ran again with fewer beside them.

====================================  =======================================================================
run                                   result
====================================  =======================================================================
``--only slack,corners,electrical``   every item passes; the runs fail only on the pending rows
                                      ``pktbuf:slack`` and ``pktbuf:electrical``, under which nothing fails
                                      now (both rows are removed)
``--only ir``                         OPEN, 4.08% on VDD and 6.58% on VSS (below)
``--only drc --seed 1, 2, 3``         run record *DRC of the top*
``--only lvs,routing,grid``           PASS (run again after the first was stopped by the machine's memory)
``--only`` size, design, structure,   PASS
equiv, rtl, crossings, placement,
macros
``--only power,gatesim``              PASS, 658.9 mW at TT on the workload
====================================  =======================================================================

Items of the timing run, as printed in its report::

    setup/func/SS   0.017725 ns (at least 0), qm_req0_valid to u_rd_engine0.qm_req_ready$_DFF_P_/D
    hold/func/FF    0.005044 ns (at least 0), lane_data[118]$_DFF_P_/QN to u_rd_return0.return_data[118]$_DFF_P_/D
    setup/shift/SS  6.0213 ns (at least 0), apb_paddr[9] to u_apb_regs.apb_prdata[4]$_DFFE_PP_/D
    slew/func/SS    0 pins over; worst load_slew38408/A 0.2912 ns (at most 0.32)
    capacitance/func/SS  0 pins over; worst _111822_/Y 10.61 fF (at most 23.04)

Sign-off's setup at SS, +17.7 ps, is 0.6 ps worse than the flow's final report (+18.3 ps), and its hold at FF,
+5.0 ps, 0.1 ps worse (+5.1 ps). The flow's report now foretells sign-off within a picosecond on this layout.

Static drop
~~~~~~~~~~~

The IR run's report::

    fail drop/VDD: 4.0823 % (at most 2), 28.6 mV at u_slice3 (595.026, 93.007)
    fail drop/VSS: 6.5771 % (at most 2), 46 mV at u_slice0 (194.994, 290.651)
    note: static, with ideal supplies: VDD at the 444 points of power.sources; VSS at the 456 points of power.sources

The solver's power list names each slice with 0.1246 W, the slice's own figure, and the analysis reports 0.659 W
in all, so the slices' current is counted at the top. The worst nodes are the four slices' own, one a slice, on
the slice's centre line 21 um inside its spine edge. The top's own cells are lower: 2.03% on VDD at
``clock_u_slice0_3``, a clock buffer at (197.1, 267.57) under slice 0's pin edge, and 1.77% on VSS at a clock
leaf buffer at (192.7, 247.3).

The grid study (``make grid-study-top`` with this run's power, ``instances.tsv``) reads the same layout at 1.72%
(VDD) and 1.78% (VSS), with 0 of 3,321,502 cell pins over 2%, and puts the slices' nodes at 1.3% and 1.1%. Its
solver warns that no wire or via joins the slices' pin metal to a source directly and takes each pin as joined
to its nearest metal inside the block. Over slice 0 the top's grid holds 396 M6-M7 via arrays of each net onto
the slice's M6 pins, 684 M7-M8 and 1,235 M8-M9 arrays, so the slices are joined.

To find whether the inputs or the solver differ, the study's own script ran twice more in OpenROAD, whose drop
solver the sign-off uses, on the same DEF, sources and resistances (probes outside the repository):

=======================================  ================  ================  =================
solver and power                         worst, VDD / VSS  slice nodes       top cells
=======================================  ================  ================  =================
sign-off, ``--only ir``                  4.08 / 6.58%      up to 4.08/6.58   2.03 / 1.77%
study, layout tool's solver              1.72 / 1.78%      1.3 / 1.1%        1.72 / 1.78%
study, OpenROAD's solver                 4.10 / 6.67%      up to 4.10/6.67   2.12 / 1.78%
study, OpenROAD's, slices' power only    4.07 / 6.62%      up to 4.07/6.62   1.40 / 0.82%
=======================================  ================  ================  =================

So the inputs agree, and the slices' nodes come from the slices' own current alone. Each slice's 124.6 mW at
0.7 V is 178 mA. Through one of the 28-cut M6-M7 via arrays (8.2 ohm a cut, 0.29 ohm) that is 52 mV, near the
46 mV found on VSS, so the figures fit a solver that draws each slice's whole current through the grid at one
point rather than over its 396 via arrays. The next section confirms it from the run's current file. The top's cells next to those points (2.03% at a clock buffer
beside slice 0's node) carry part of the same effect. The grid was not changed after this run. Adding each slice's own drop (0.62% and 0.70%) to the top's at its node
gives 4.70% and 7.28% against 3% (``make summed-drop``, which fails).

Layout D: the refcount priority fix
-----------------------------------

The RTL of commit 4de1a52 gives raises priority over releases in the refcount unit's update arbiter (design
review D3, one gate). The flow is layout C's, unchanged, and the slice is the same layout (its synthesis gave
the same netlist, so no later slice stage ran again). The top's flow took nine minutes from synthesis to GDS.

==================================  =================  ==============================================
stage                               setup SS, hold FF  note
==================================  =================  ==============================================
tree, after repair                  -105.1, +5.4       estimate
global route, after repair          +12.8, +5.4
routed                              +25.0, -15.2
second ECO round                    +24.4, +2.5 /      sign-off's extraction
                                    +24.4, +5.2
final report                        +24.4, +5.2        no net over the slew limit, skew 74.7 ps,
                                                       insertion 564.4 ps (SS)
flat timing, both levels            +24.2, +5.2        hierarchy skew 69.0 ps, insertion 558.7 ps
==================================  =================  ==============================================

Equivalence of the routed netlist to the RTL (both steps), scan shift through all 40 chains, the floorplan
check and the targets pass on it. In sign-off (run record *Whole sign-off of both levels*) setup at SS reads
+24.9 ps and hold at FF +5.2 ps, within 0.5 ps of the final report, and every check passes except the drop:

==========================================  ================  ===============================================
drop, layout D                              VDD / VSS         where
==========================================  ================  ===============================================
sign-off, ``--only ir``, all nodes          4.08 / 6.58%      the slices' nodes, as on layout C
sign-off, the top's own cells               2.05 / 1.81%      ``clock_u_slice0_3`` beside slice 0's node (VDD)
stand-in ``make top-drop``, all nodes       2.02 / 1.77%      ``clkbuf_leaf_36_clock_cluster_0_4`` (25.488,
                                                              120.690), a clock leaf at the spine's west end
stand-in, slice nodes with the slice's own  1.96 / 1.80%      u_slice0
==========================================  ================  ===============================================

The stand-in's VDD miss is new on this layout (1.72% on layout C). On a 10 um grid of bins over the spine's west
end, the cells at x = 20 to 30 um read 0.95 to 2.02%, against 0.2 to 0.6% at x = 10 to 20 um and 0.4 to 1.4% at
x = 30 to 40 um, all along y = 114 to 150 um. The rails' stacks there stand 4.4 and 6.4 um apart, as over the
rest of the spine (62 VDD stacks in each 1 um column of stacks from y = 114 to 150 um). What differs is the load:
the cells in the 10 x 36 um band draw 1.42 mW by the run's power list, against 0.44 and 0.57 mW in the bands
beside it. They are the write ports' input path by the west pin edge: 253 ingress registers of both write
engines (0.49 mW), eight clock leaf buffers (0.27 mW), 221 input buffers and 221 hold buffers. A third set of M7
straps over that end of the spine, or a wider spread of the ingress registers, would take the band under 2%; the
grid is unchanged on this layout. Sign-off reads the same cell at 1.995%.

Where the solver draws the slices' current
------------------------------------------

The run's own current file settles the question above. Each slice's supply pins are eleven M6 stripes a net,
389.96 um long. In ``ir/VDD.current.csv``, slice 2's current reaches its stripes only at their middle
(x = 194.994, the slice's centre line) and at their two ends:

==============================================  ==========
M6 segments of slice 2's VDD stripes            current
==============================================  ==========
into the eleven middle nodes                    104.2 mA
into the stripes' end nodes                     73.8 mA
the other 374 segments, largest                 0.77 mA
==============================================  ==========

The first two add up to the slice's 178 mA. Along a stripe the current falls from 8.8 mA in the last segment
before the middle to microamperes three straps away, so the whole current comes down the few M7-M6 via arrays
next to those points, and the drop at the slices' nodes is that of these arrays and the straps above them. The
slice draws its current along the stripes, through its own grid's V5 arrays under every strap, as its own run
models it. The command's solver therefore misplaces a hardened block's current, which is a fault of the command
for this design, and ``pktbuf:ir`` is now listed as one.

Our stand-in is ``make top-drop``. It runs the grid study (the same DEF, the power list of the sign-off run, each
slice at its own run's 124.6 mW, the bump points of ``signoff/pktbuf.toml`` and the kit's resistances, which the
study derives to the same values as sign-off uses: M6 0.38 ohm a square, M7 to M9 0.401, V6 8.2 ohm a cut) in the
layout tool's solver, which spreads a block's current over its pins. It holds every node to the top's 2% and
adds each slice's own drop at its node against 3% a rail. On the layout of commit c5830bc:

===========  ==============  ===============================  ===============================
rail         top, all nodes  slice nodes, top part            summed with the slice's own
===========  ==============  ===============================  ===============================
VDD          1.72%           1.02 to 1.34%                    1.64 to 1.96% (slice 0.62%)
VSS          1.78%           0.89 to 1.09%                    1.59 to 1.80% (slice 0.70%)
===========  ==============  ===============================  ===============================

``make top-drop-bad`` raises u_slice3's VSS node by 20 mV in a copy of the study and fails on it (3.75% and
4.45%). The grid was not changed for this: the figures are of the same layout. On layout D the run's current
file reads the same (104.1 mA into the middle nodes, 73.9 mA into the ends, at most 0.77 mA elsewhere).

Not checked
-----------

- The top's whole sign-off: the clock audits with the constraint checks (clocks, sdc, constrained, exceptions)
  and the levels check did not run to an end on this layout. Every other check of the configuration ran with
  ``--only``, as did our own equivalence job, scan shift, flat timing, targets and the flow gate.
- Whether the third ECO round would have helped another layout: it ran on two, and lost setup on both.
- The 8.64 um strip's cost elsewhere: setup at placement and after the tree read 29 and 20 ps worse than
  layout A's (-99.3 and -124.2 against -70.5 and -104.0 ps), which the repairs on global routes recovered.
