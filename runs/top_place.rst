Top placement with timing repair
================================

The top was placed on the final floorplan (790.02 x 379.89 um, spine 155.25 um) from a netlist of 60,617 cells
(18,827 registers), with the slices as black boxes by their placed views. Timing is at the slow corner with ideal
clocks, 5% derates on cells and nets, 10% on the typical-only SRAMs and 22 ps of setup uncertainty. The flow
times the SDC's layout mode, which is the functional mode with ``scan_en`` free.

The first placement repaired all paths in one pass and ended at -199.1 ps (TNS -5,171.6 ps). Its worst ends were
all scan paths::

    u_slice1/scan_en (pktbuf_slice)       359.23  558.30 -199.07 (VIOLATED)
    scan_out[16] (output)                 496.49  633.83 -137.34 (VIOLATED)
    u_slice0/scan_in[1] (pktbuf_slice)    418.40  522.46 -104.06 (VIOLATED)
    u_page_alloc.last_to_port1$_DFFE_PP_/D        690.84  765.78  -74.94 (VIOLATED)

- ``scan_en`` is timed at the core clock only in the flow: the functional mode holds it at 0 and the shift mode
  runs at 10 ns. The slices need it about 360 ps after the edge, for their own 17-level buffer tree.
- The pass-through of the slices' chains cannot meet its functional budget from the south edge. ``u_slice1``
  gives ``scan_out[0]`` 305 ps after its clock, 470 um of top wire follow to the south seam channel, and the
  port keeps 30% of the period. The top has about 200 ps for that wire.
- The repair works from the worst end, so these held back the functional paths, and one of them,
  ``u_page_alloc.last_to_port1`` (20 levels), stayed 75 ps short.

The fix is in the SDC's layout mode and in the placement script. Synthesis and the first repair leave setup
through the scan ports out. A second pass then takes the scan pass-through back and repairs it by adding and
widening cells only, so that the paths met in the first pass keep their slack. An unrestricted second pass had
brought the pass-through to -136 ps, but resized 114,000 cells and took the page allocator back to -63 ps.

The table gives the first placement, the one with the scan ports apart, and the same flow on the RTL of a few
minutes later (60,177 cells), which moved the write engine and the refcount unit.

=========================================  ==============  ==============  ==============
figure                                     scan in repair  scan apart      later RTL
=========================================  ==============  ==============  ==============
setup WNS, functional mode                 -137.3 ps       -232.6 ps       -246.3 ps
setup WNS without the scan ports           -74.9 ps        +24.3 ps        -4.4 ps
setup TNS without the scan ports                           0               -4.4 ps
hold WNS (fast corner, ideal clocks)       -16.5 ps        +0.8 ps         -0.2 ps
placed cells (no taps)                                     91,267          89,942
standard-cell area (no taps)                               13,104 um2      13,266 um2
SLVT share                                                 10.1%           10.3%
worst cut, seam / macros                   34.2% / 41.2%   33.9% / 43.0%   34.1% / 40.7%
=========================================  ==============  ==============  ==============

The one functional end that misses in the last run is ``u_wr_engine0.record_count[2]``, from
``qm_hnd0_ready`` (330 ps budget) through ten gates and a full adder::

    Startpoint: qm_hnd0_ready (input port clocked by clk)
    Endpoint: u_wr_engine0.record_count[2]$_DFF_P_
      330.0  330.0 v input external delay
       91.3  442.6 v rebuffer43141/Y (BUFx6f_ASAP7_75t_SL)
      ...
                   -4.42   slack (VIOLATED)

The early sign-off of the placed DEF passed lock, placement (taps), exceptions, constrained and sdc in both
modes (SIGNOFF PARTIAL). The slice's typical view does not exist yet, so that run pointed the slice's Liberty at
a stand-in written from the slice's placed database with the TT libraries (``-D slice_views=...``).

Still open:

- The scan pass-through misses by up to 246 ps in the functional mode. It needs a register per chain at the
  top or scan pins nearer the slices; the RTL change is with the lead.
- ``u_page_alloc.last_to_port1`` and the write engines' paths from ``qm_hnd*_ready`` are within a few ps of
  the clock, and missed by 49 to 75 ps in placements of other netlists.
- No clock tree, hold repair, global route or IR analysis has been run, and the top's flip-flops are not yet
  swapped for scan flip-flops or stitched. The slice views are from its placed database, with no clock latency.
