Top: clock buffers on supply points
===================================

On layout G (commit 7b8eca9) the top's own cells went over their 2% share of the static drop. The tree builder
had put four leaf buffers of ``clock_cluster_5_4`` (``clkbuf_leaf_54``, ``55``, ``59`` and ``60``, two
``BUFx12f`` and two ``BUFx16f``) in two stacked pairs at x = 764.4 um. Each pair sat on the two rows on either
side of one VSS rail, so both buffers drew their current through the same 18 nm M1 rail, and that point lay
midway between the VSS stacks at x = 761.4 and 767.8 um. The whole sign-off read them at 2.14% on VSS, and the
stand-in ``make top-drop`` at 2.07%. Nothing in the flow kept the tree builder's buffers near a stack of each
net, or apart from one another.

Fix
---

The spine has two M7 sets, so a VDD and a VSS strap stand 1 um apart every 5.4 um. The tree stage now treats the
midpoint of each such pair (straps of different nets 1.1 um apart or less) as a supply point, where a cell's
rails each have a stack of their net within 0.55 um. Every clock buffer of the top goes to the nearest free supply
point: the trunk, branch heads, SRAM clock buffers and balance pads as they are created, and the tree builder's
buffers (595 on this layout, the APB tree's among them) once it has built the cluster trees. A buffer takes both
rails of its row at its point, so the next buffer at that point stands two rows away and no two clock buffers share
a rail between two stacks. The buffers are locked there, so that every later legalization moves other cells around
them. The tree stage reports ``clock_supply_points buffers 666 mean_move_um 1.61 max_move_um 9.90
missed 0``.

Before the new layout, the same move was tried on layout G's routed database: the 667 clock buffers moved to
supply points, fillers removed and the other cells legalized, and the grid study run on it with the power of
layout G's sign-off run. The top's own cells then read 1.41% on both rails in the stand-in, against 1.71% (VDD)
and 2.07% (VSS). That database was not routed again and served only this estimate.

Layout H
--------

The top was laid out again from its tree stage, with placement and everything before it unchanged, in three
builds (rows ``top_supply_points_*`` and ``top_layout_h_*`` of ``runs/runs.csv``):

- First build. The new tree left one miss: the first flop of scan chain 0 (``u_wr_engine1.slice_wr_data[280]``)
  took ``scan_in[0]`` 12.1 ps late at SS (450 um of wire from the pin), while its output had 178 ps to spare and
  its data input's hold 60 ps at FF. The second ECO round had one named register (the release port's ready
  register) on which it could delay the clock.
- Second build. The second ECO round now delays the clock of every register whose input still misses at SS with
  that margin on its output and its inputs' hold, by one to three ``BUFx2`` on its clock pin. The scan flop took
  two, and the final report went from -12.1 to +10.2 ps at SS. The stand-in read the top's cells at 1.77% (VDD)
  and 1.75% (VSS). But the route stage's legalization had moved 10 of the 666 clock buffers off their points,
  ``clkbuf_leaf_37_clock_cluster_5_4`` by 2.8 um back between two VSS stacks (1.25% on VSS) and ``clock_trunk_0``
  by 19.7 um. Its whole sign-off was stopped after 18 minutes.
- Third build, layout H. The clock buffers stay locked from the tree stage to the end, and the supply-point
  procedures moved to a file of their own, so that the second ECO round puts its skew buffers on free points too.
  No clock buffer moved between the tree stage and the final database (0 of 666), and the second round put one
  buffer on each of two registers' clocks (the scan flop and a register of the release port's skid buffer).

===================================  ==================  ==================  ==================================
figure                               layout G            layout H            note
===================================  ==================  ==================  ==================================
flow's final report, SS / FF         +17.6, +5.1 ps      +10.0, +5.1 ps      worst at SS: an output port path
flat timing, both levels, SS / FF    +17.0, +4.5 ps      +9.4, +5.1 ps       ``make flat-timing``
hierarchy skew, SS / FF              61.8, 51.9 ps       54.8, 50.1 ps       limit 120 ps
insertion at most, SS                558.8 ps            557.2 ps            limit 650 ps
top's cells in ``make top-drop``     1.71%, 2.07%        1.41%, 1.43%        VDD, VSS; limit 2%
clock buffers, at most, same         1.71%, 2.07%        1.08%, 1.26%        VDD, VSS
slice nodes, summed, at most         1.96%, 1.81%        1.96%, 1.81%        VDD, VSS; limit 3%
SLVT share of the top's cells        11.8%               14.3%               limit 35%
scan shift, 40 chains                pass                pass                no wrong bit
equivalence, both steps              pass                pass                9 s and 29 s on layout H
B0 top ECO, cells changed            162                 210                 110 added, 100 resized; limit 400
B0 top ECO, flow's report SS / FF    +17.8, +4.8 ps      +11.0, +5.1 ps
B0 flat timing, SS / FF              +17.2, +4.5 ps      +11.0, +5.1 ps      B0 scan shift passes, 40 chains
===================================  ==================  ==================  ==================================

Each stand-in figure takes the cells' power from its own layout's whole sign-off run. On layout H the worst top
cells are repair buffers in the north half of the spine (``rebuffer44605`` at (413.5, 244.4) on VDD,
``rebuffer12548`` at (364.9, 243.5) on VSS), and the worst clock buffer is ``clkbuf_3_7__f_clock_cluster_1_3``
(1.26% on VSS).

On the first B0 top ECO of layout H, sign-off's electrical check failed on ``apb_pwdata[4]``, which A0 leaves
unread and which the patch's new AO32 took straight from the port. The B0 ECO now puts a buffer beside the pin
of every input that the patch connects straight to new logic, as the A0 top's second ECO round does. Sign-off's
frozen check and equivalence pass on the mended ECO, with 110 cells added, 100 resized and 39 moved, and
``make eco-budget-top`` passes. Its slack, corners, electrical and parasitics, run alone at commit 7ef08e9, pass:
setup +15.4 ps at SS (``scan_in[0]`` into the same scan flop), hold +5.2 ps at FF. Its routing check was not run
on layout H.

The floorplan check and the flow gate pass. No ECO or metal-change script was written for layout G alone, so
none is left over.

Sign-off
--------

The top ran whole with ``--record`` at commit f5f437b on 11 cores and gave SIGNOFF OPEN in 3 hours 31 minutes,
with every check passing but the drop at the slices' nodes, which reads as on layout G (``runs/signoff_runs.rst``).

==============================  ====================  ====================
top, whole run                  layout G (7b8eca9)    layout H (f5f437b)
==============================  ====================  ====================
setup, SS                       +20.4 ps              +10.5 ps
hold, FF                        +4.8 ps               +5.2 ps
worst slew, SS                  280 ps                292 ps
power, workload                 659.3 mW              660.0 mW
drop at the slices' nodes       4.09%, 6.60%          4.09%, 6.60%
drop of the top's own cells     1.99%, 2.14%          1.87%, 1.60%
mutants, all and control        29/30, 18/20          29/30, 18/20
==============================  ====================  ====================

The top's own cells read at most 1.87% on VDD, at ``clock_u_slice0_3``, the last buffer of slice 0's branch in
the spine's top row beside that slice's node, where sign-off puts the slice's current, and 1.60% on VSS. No top
cell is over 2% on either rail. ``make top-drop``, with the power of this run, reads 1.41% and 1.43% and passes.
