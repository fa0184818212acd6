Integration notes
=================

The DPU carries two instances of ``pktbuf``, one for receive and one for transmit. Each is a hard block of
790.02 x 384.21 um that holds four copies of the hard slice ``pktbuf_slice`` (389.988 x 114.48 um) around a
spine with the control logic and five SRAMs. Write ports are on the west edge, read ports on the east edge,
queue-manager links on the north edge, and APB, scan and reset on the south edge, with ``clk`` at the south-west
corner. Port behaviour is specified in the interface document (*Interface of pktbuf*).

Revision A0 is not signed off. The slice passed its whole sign-off, and the top's whole sign-off passes every
check but the static drop at the slices' nodes (see Open items). The figures below are of the slice's layout of
commit 7b8eca9 and the top's layout H, which the flow of commit f5f437b builds.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/A0/pktbuf_slice`` and
``build/handoff/A0/pktbuf``. It takes the flow's results in ``build/slice`` and ``build/top``, so make builds
whatever is missing or out of date first. ``A0_SLICE_RESULTS`` and ``A0_TOP_RESULTS`` point it at another copy of
those results. ``make handoff-b0`` does the same for revision B0 from the results of its layout ECO
(``B0_SLICE_RESULTS`` and ``B0_TOP_RESULTS``, or each file by its own variable), and stops first, naming each
input that is missing.

======================  ==================================================================================
view                    how it is made
======================  ==================================================================================
``LEVEL.gds``           the flow's merged GDS. The kit's SRAMs and the register file have no layout and stay
                        empty cells.
``LEVEL.lef``           abstract of the routed database with every used layer blocked over the die, then each
                        pin, supply straps included, cut out with one spacing around it and opened through the
                        die edge it stands on. The slice's is the copy that the top was laid out and signed off
                        with.
``LEVEL_CORNER.lib``    timing model at ``slow``, ``typical`` and ``fast``, each written in a session with that
                        one corner loaded, from the level's SDC without its ``set_driving_cell`` lines. The top's
                        model reads the slice's model of the same corner.
``LEVEL.v``             final netlist, without taps and fillers. The top's holds the slices as instances of
                        ``pktbuf_slice``.
``LEVEL_CORNER.spef``   parasitics extracted from the final layout by the engine that sign-off runs
``LEVEL_MODE.sdc``      constraints of the sign-off modes ``func`` and ``shift``, written by the timer on the final
                        layout at the slow corner
``MANIFEST.tsv``        every file above with its size and SHA-256
======================  ==================================================================================

The manifest is written only when every view is present, not empty and readable as its kind, when each LEF pin
matches a port of the netlist and lies under no obstruction of its own layer, when each SDC holds ``scan_en`` at
its mode's value, and when each model has its own corner's supply and a shorter clock-to-output than the corner
below it. A model written with two corners loaded takes the slow clock-to-output and fails there.

Notes on the views:

- The kit's extraction rules hold one RC model, which sign-off uses at every corner, so the three SPEF files of
  a level are one extraction.
- The slice's timing models were written from the layout tool's own extraction, which reads about 8% more wire
  capacitance than sign-off's (run record *Top timing against sign-off*). The top was laid out and timed
  against these models, so they are handed off unchanged.
- The models are written with ``scan_en`` free, as the layout flow times both levels, so they carry the
  functional and the shift paths at the core clock. Setup from ``scan_en`` is not timed at the top.
- The timer leaves the clock-crossing exceptions between ``clk`` and ``pclk`` out of the top's models, which can
  only make a port path across the crossing read too tight.
- The port budgets in the SDC name their reference register (``-reference_pin``), so the files need no other
  script.

Pins
----

The tables below come from the pin map that ``make pin-map`` generates from the hand-off abstracts with
``flow/handoff/pin_map.py`` (``build/handoff/A0/pin_map.rst``). The first table gives each wide bus a row of its
own and groups the other ports of an interface. Positions are the pin centres along the edge, from the south or
west end, in um. Both revisions have the same abstracts, so the tables hold for B0 as well.

================================  =====  =====  ====  ==========================
port                              edge   layer  pins  position along the edge
================================  =====  =====  ====  ==========================
``wr1_tdata[511:0]``              west   M4/M6  512   117.5 to 266.8
``wr0_tdata[511:0]``              west   M4/M6  512   158.2 to 241.4
``wr0_tkeep[63:0]``               west   M4/M6  64    240.8 to 257.0
``wr1_tkeep[63:0]``               west   M4/M6  64    212.1 to 237.1
``wr0_tvalid``, ``wr0_tready``,   west   M4/M6  4     232.4 to 237.8
``wr0_tlast``, ``wr0_tuser``
``wr1_tvalid``, ``wr1_tready``,   west   M4/M6  4     229.1 to 232.6
``wr1_tlast``, ``wr1_tuser``
``qm_hnd0_*``, ``qm_hnd1_*``      north  M5/M7  50    390.5 to 395.3
``qm_req0_*``, ``qm_req1_*``      north  M5/M7  22    390.0 to 395.3
``qm_raise_*``, ``qm_release_*``  north  M5/M7  22    391.8 to 393.9
``rd0_tdata[511:0]``              east   M4/M6  512   196.7 to 231.9
``rd1_tdata[511:0]``              east   M4/M6  512   157.5 to 193.7
``rd0_tkeep[63:0]``               east   M4/M6  64    152.8 to 158.7
``rd1_tkeep[63:0]``               east   M4/M6  64    143.5 to 151.3
``rd0_tvalid``, ``rd0_tlast``,    east   M4/M6  5     152.3 to 195.3
``rd0_tuser``, ``rd0_credit*``
``rd1_tvalid``, ``rd1_tlast``,    east   M4/M6  5     152.4 to 194.6
``rd1_tuser``, ``rd1_credit*``
``clk``                           south  M7     1     2.0
``apb_*``                         south  M5/M7  83    390.9 to 397.6
``scan_in[39:0]``                 south  M5/M7  40    390.0 to 399.4
``scan_out[39:0]``                south  M5/M7  40    390.2 to 400.0
``rst_n``                         south  M7     1     397.0
``scan_en``                       south  M5     1     398.8
================================  =====  =====  ====  ==========================

The pitch is the step between neighbouring pins of one layer on one edge. The top's pins stand at the track
pitch of their layer, and the slice's at ten or eight tracks:

=====  =====  =====  =====  ============  ============  ==============
level  edge   layer  pins   most common   smallest      span (um)
                            pitch (um)    pitch (um)
=====  =====  =====  =====  ============  ============  ==============
top    west   M4     719    0.048         0.048         117.5 to 266.8
top    west   M6     441    0.064         0.064         117.5 to 266.8
top    east   M4     691    0.048         0.048         143.7 to 231.9
top    east   M6     471    0.064         0.064         143.5 to 231.8
top    north  M5     53     0.048         0.048         390.1 to 395.3
top    north  M7     41     0.064         0.064         390.0 to 395.3
top    south  M5     106    0.048         0.048         390.1 to 399.9
top    south  M7     60     0.064         0.064         2.0 to 400.0
slice  south  M3     1,067  0.360         0.036         0.1 to 389.9
slice  south  M5     1,068  0.384         0.048         0.3 to 389.7
=====  =====  =====  =====  ============  ============  ==============

The top has 2,582 signal pins: 1,160 on the west edge, 1,162 on the east edge, 94 on the north edge and 166 on
the south edge. The slice's 2,135 signal pins all stand on its south edge, which faces the spine (the top places
the north slices R0 and the south slices MX). Its data buses spread over the whole edge and its control, clock
and scan pins sit between 188 and 205 um. The full table of either level is in ``pin_map.rst``.

Supplies and drop
-----------------

=========  ==================  ======================================================================
level      supply pins         how they are fed
=========  ==================  ======================================================================
top        ``VDD``, ``VSS``    vertical M9 straps over the whole die, 2 um wide and 6 um apart for each net
           on M9               (VSS at x = 1.2 + 6k um, VDD 3 um east of it). Bumps on a 50 um grid, VDD and
                               VSS in a checkerboard, 64 of each, with 16 um pads (columns at x = 20 + 50i,
                               rows at y = 15 + 50j). Each pad covers two or three straps of its own net.
slice      ``VDD``, ``VSS``    horizontal M6 straps across the slice, 0.288 um wide and 10.8 um apart for
           on M6               each net, fed at every crossing of the top's vertical M7 straps
=========  ==================  ======================================================================

The abstracts also list the ends of the grid's rails and straps at the die edge (M1 and M2 in the slice, M1, M7
and M8 in the top) as supply shapes. The supply is meant to enter on the M9 straps of the top and, inside the top,
on the M6 straps of each slice.

The static drop of 3% a rail is shared out between the levels, 2.0% for the top and 1.0% inside a slice, since
the drops add:

=====================================  ==============  ==============  ==============================================
figure                                 VDD             VSS             run
=====================================  ==============  ==============  ==============================================
slice, own drop (limit 1.0%)           0.62%           0.70%           slice sign-off, commit 7b8eca9
top, layout tool's solver (limit 2%)   1.41%           1.43%           ``make top-drop``, layout H
top and slice summed (limit 3%)        at most 1.96%   at most 1.81%   ``make top-drop``, layout H
top, sign-off's solver                 4.09%           6.60%           top whole sign-off, commit f5f437b
top's own cells, sign-off's solver     1.87%           1.60%           top whole sign-off, commit f5f437b
power, whole block, TT, workload       660.0 mW                        top whole sign-off, commit f5f437b
power, one slice, TT, workload         125.0 mW                        slice sign-off, commit 7b8eca9
=====================================  ==============  ==============  ==============================================

Sign-off's solver puts each slice's whole current on a few points of its supply stripes, and we list its figure
at the slices' nodes as a fault of the command (run record *Top closure on the 790.02 x 384.21 um outline*). The
top's own cells stay within 2% in both solvers. Every clock buffer of the top stands midway between a VDD and a
VSS strap 1 um apart (run record *Top: clock buffers on supply points*). The chip's grid must hold
its own drop to the bumps within the chip's budget, which these figures leave out.

Clock
-----

``clk`` enters at the south-west corner (x = 2.0 um, M7), where the chip's clock spine ends. The top's tree
takes it to the spine's registers and to the four slice clock pins, and each slice's own tree takes it on.
``apb_pclk`` is asynchronous to ``clk`` and has a short tree of its own.

The top's timing models, written by ``make handoff`` on the current layout, give the insertion delay from each
clock pin as clock tree path tables. At an input slew of 20 ps, for the rising edge:

===========  =====================  =====================  ===============================
corner       ``clk``, shortest      ``clk``, longest       ``apb_pclk``, shortest, longest
===========  =====================  =====================  ===============================
slow         481.1 ps               555.7 ps               61.2 ps, 68.0 ps
typical      384.6 ps               450.8 ps               51.4 ps, 57.2 ps
fast         332.9 ps               395.6 ps               46.2 ps, 51.6 ps
===========  =====================  =====================  ===============================

The sessions that wrote them give the arrivals at the registers of both levels from an ideal edge at the pin, the
slices' registers taken from the slices' own models:

===========  ======================  =====================  ==============  =================
corner       top registers, mean     slice clock pins       insertion       skew, both levels
===========  ======================  =====================  ==============  =================
slow         496.7 ps (487 to 529)   312.3 to 323.6 ps      547.9 ps        60.5 ps
typical      402.3 ps (389 to 426)   260.2 to 270.5 ps      444.7 ps        55.4 ps
fast         352.7 ps (337 to 373)   233.1 to 242.8 ps      390.5 ps        53.4 ps
===========  ======================  =====================  ==============  =================

Revision B0's models and sessions give every figure of both tables within 1 ps of these.

With the specification's BUFx8 driver on the pin, the top flow's final report on the same layout reads a mean
of 511.7 ps and an insertion of 563.0 ps at slow, where the specification allows 650 ps, and a mean of 358.9 ps at
fast. Flat timing of both levels on the same layout read 557.2 ps of insertion and 54.8 ps of skew at slow.

The port budgets count from the mean clock arrival at the block's registers. The neighbouring blocks' registers
that launch into these ports or capture from them must therefore be clocked with that latency from the end of
the chip's clock spine (about 496 ps at slow and 352 ps at fast with an ideal edge, 511 ps and 359 ps behind a
BUFx8), within the chip's skew budget. A neighbour clocked d ps earlier leaves its paths into the block d ps more
for setup and d ps less for hold, and its paths out of the block d ps less for setup. The hand-off SDC names the
registers that stand for the mean, ``u_wr_engine0.u_ingress.entry[1][221]`` on ``clk`` and
``u_apb_regs.apb_prdata[11]`` on ``pclk`` in revision A0, and ``u_wr_engine0.u_ingress.entry[1][12]`` and
``u_apb_regs.request_register[0]`` in B0.

Port budgets
------------

The budget is the part of the period that the path outside the block may take, as the maximum input or output
delay. The minimum delay is 0 on every port, so the block meets hold with no delay outside. Inputs are driven by
BUFx4 (BUFx8 on the clock pins), and outputs see 10 fF.

=============================  =========  ==============  =========  ====================================
ports                          clock      input           output     share of the period
=============================  =========  ==============  =========  ====================================
``wr*``                        clk        260 ps          260 ps     35.1%
``rd*``                        clk        370 ps          370 ps     50.0%
``qm_*``                       clk        330 ps          330 ps     44.6%
``apb_*``                      pclk       2.0 ns          2.0 ns     40%
``scan_*`` (functional mode)   clk        222 ps          222 ps     30% (``scan_*[7]`` on pclk, 1.5 ns)
every port (shift mode)        both       3.0 ns          3.0 ns     30% of 10 ns
``rst_n``                      clk        740.7 ps (max)             asynchronous, no hold check
``apb_presetn``                clk, pclk  740.7 ps (max)             asynchronous, no hold check
=============================  =========  ==============  =========  ====================================

The two reset rows bound the wire from the pin to the first stage of its synchronizer, not a path outside the
block, to one ``clk`` period (10 ns in shift mode).

Inside the top, each slice port has 40% of the period (296.3 ps) outside the slice, both ways, and every
partition port is registered on both sides.

Scan and test mode
------------------

There are 40 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``. The scan flops have only an inverted
output, so a chain of odd length delivers its input inverted. The lengths below are counted in the hand-off
netlists of revision A0.

============  ===================  ============  =====================================================
ports         chains               clock         flops a chain at the pins
============  ===================  ============  =====================================================
[6:0]         top, core logic      ``clk``       3,299 or 3,300
[7]           top, APB registers   ``apb_pclk``  60
[8s+15:8s+8]  slice s (0 to 3)     ``clk``       1,868 or 1,869 (a stage register before and after
                                                 each slice's own chain of 1,866 or 1,867)
============  ===================  ============  =====================================================

In revision B0 the two ECOs add two flops to chain 2, one to chain 7 and eight to chain 3 of every slice, so
chains 11, 19, 27 and 35 hold 1,877 flops at the pins.

========================  ============================================================================
mode                      constants
========================  ============================================================================
functional                ``scan_en`` = 0
shift                     ``scan_en`` = 1, ``clk`` and ``apb_pclk`` both from the 100 MHz shift clock.
                          ``scan_en`` also opens the banks' clock gates. The resets and every other input
                          may take any value.
========================  ============================================================================

Only shift is constrained and checked. No capture mode is defined, and no test patterns exist.

Resets
------

- ``rst_n`` and ``apb_presetn`` are asynchronous and active low, and each is synchronized inside. A low pulse
  of at least two cycles of its own clock always gives a full reset. A shorter one may be missed.
- After ``rst_n`` rises the core stays in reset for at least 16 cycles and then clears its reference counts.
  Every ready and ``rd*_credit_ready`` stay low for 144 to 200 ``clk`` cycles after the rise, and
  ``STATUS`` bit 8 then reads 1. A transfer offered in the first cycle in which a ready is high is accepted.
- No port accepts a transfer while the logic behind it is in reset. Within 6 ``clk`` cycles of the fall of
  ``rst_n`` every ready, ``rd*_credit_ready``, ``qm_hnd*_valid`` and ``rd*_tvalid`` are low.
- A core reset alone discards every stored packet, so the queue manager must drop every handle it holds. The egress
  drops a packet whose ``tlast`` it has not seen when ``rd*_credit_ready`` falls, and gives one credit for each free
  slot when it rises again.
- An APB reset alone leaves traffic running and returns ``CONTROL`` to 0. ``STATUS`` and the counters keep their
  values.
- The two resets are independent and may be asserted together.

Neighbouring blocks
-------------------

- Ingress starts every packet with ``wr*_tuser`` high on its first line, keeps ``wr*_tkeep`` all ones except on
  the last line, and sends at most 144 lines (9,216 bytes) a packet. Longer packets are dropped and counted.
- The egress gives one ``rd*_credit`` pulse a free line slot, never has more than 63 credits outstanding, and keeps
  at least 14 in circulation to read at full line rate.
- The queue manager keeps a reference of its own while it raises, reads or releases a handle, and reads only
  handles that it has taken from ``qm_hnd*`` and still holds. A handle holds at most 15 references, which revision
  A0 does not check.

Open items
----------

- Revision A0 is not signed off. The top's whole sign-off passes every check but the static drop at the slices'
  nodes: setup +10.5 ps at slow and hold +5.2 ps at fast, with the slices as their models. Flat timing, scan
  shift and equivalence pass on the same layout.
- The static drop in sign-off's solver, 4.09% and 6.60% against 2% at the slices' nodes (``signoff/pending``),
  which we list as a fault of the command. The top's own cells read at most 1.87% there, and our stand-in
  ``make top-drop`` reads 1.41% and 1.43% and passes.
- Every figure that involves an SRAM is an estimate. The kit's SRAM views are typical only, so the timer derates
  them by 10% at every corner, and their power comes from the same views. This covers the slack of every path into
  or out of an SRAM, the top's and the slices' power and so the static drop.
