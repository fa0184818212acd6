Top timing against sign-off
===========================

The top's flow ends with a timing report on the extracted final layout, and its two ECO rounds repair setup
and hold on their own extraction before that. The whole sign-off of commit 085aff8's layout read both worse
than that report:

==================  ==========================  =====================================================
figure              flow's final report         sign-off
==================  ==========================  =====================================================
setup WNS, SS       -6.9 ps, 1 endpoint         -26.9 ps, 4 endpoints (qm_release_valid into the
                                                release skid's ready and count registers)
hold WNS, FF        +4.8 ps                     -4.4 ps, 11 endpoints (free rows into the free
                                                engine's row buffer)
==================  ==========================  =====================================================

The flow's ECO margins (20 ps of setup and 14 ps of hold in the second round) had been set from that gap
without knowing its causes. We took the flow's final database of commit 085aff8 and timed it again in
sessions of the layout tool, changing one input at a time, until the session read what sign-off reads. Each
session used the top's constraints, the slice's timing views of that layout and the kit's SS and FF
libraries.

Sessions
--------

Setup is the release path at SS (qm_release_valid into ``u_refcount.u_release_skid.in_ready``), hold the worst
endpoint at FF. The reference register is the one that ``at_mean_arrival`` chose for the port budgets, with
its late clock arrival at SS as the path report gives it.

=======  ==============  =================  ===========  ===================================  ========  =========  ========
session  wires           constraints read   corners      reference register                   arrival   setup SS   hold FF
=======  ==============  =================  ===========  ===================================  ========  =========  ========
A        flow's SPEF     before the wires   slow, fast   ``scan_in_stage[4]``                 528.0     -6.9       +4.8
B        sign-off SPEF   before the wires   slow, fast   ``scan_in_stage[4]``                 531.4     -14.9      -4.3
H        flow's SPEF     after the wires    slow, fast   ``u_rd_return1.entry_data[305]``     538.4     -17.3      +5.2
E        sign-off SPEF   after the wires    slow, fast   ``u_rd_return1.return_data[1440]``   542.9     -26.5      -4.3
D        sign-off SPEF   after the wires    slow         ``wr_east_data_q[986]``              543.5     -27.0
I        sign-off SPEF   after the wires    fast                                                                   -4.3
=======  ==============  =================  ===========  ===================================  ========  =========  ========

Session A is the flow's report as it stood and reproduces its figures. Sessions D and I are sign-off's own
setting (one corner a session, functional mode) and read within 0.1 ps of sign-off, which chose the same
reference register at 543.4 ps. So the layout tool's timer agrees with sign-off's, and the gap lies in the
inputs.

Causes
------

We found three causes. Their sizes depend a little on the order in which they are taken out, so both orders
are given.

=========================================  =====================  =====================  ============
cause                                      setup SS, release      hold FF                sessions
=========================================  =====================  =====================  ============
port budget reference chosen without       10.4 to 11.6 ps        0 to 0.4 ps            A-H, B-E
wires
extraction engine                          8.0 to 9.2 ps          9.1 ps                 A-B, H-E
both corners in one session                0.5 ps                 none                   E-D
total                                      20.1 ps                9.1 ps                 A-D
=========================================  =====================  =====================  ============

The port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival`` finds
when the constraints are read. The flow read them right after the database, before any wires, so the choice
was made on a timing without parasitics. It fell on ``scan_in_stage[4]``, which the routed tree clocks at
497.3 ps at SS (midway between early and late), 12.0 ps before the mean of 509.3 ps. Sign-off reads its SPEF
first and took ``wr_east_data_q[986]`` at 507.7 ps. Every input and output budget of the top moved with it,
and the release path, which has the least slack of the port paths, showed it first. Hold moved by 0.4 ps at
most, since its worst paths run between registers.

The layout tool's extraction and the one that sign-off runs use the same rules file and, on the flow's
database, the same via resistances, yet the tool's SPEF holds 535.0 pF of wire capacitance against 494.3 pF
(8.2% more over 104,713 nets, 25% more on the nets under 1 fF and 3% more on those over 30 fF) and 1.2% less
resistance. The two also place the resistance along a net differently. On the hold path the largest single
difference is the capture clock's wire from ``clock_cluster_1_2`` to ``clock_cluster_1_3`` (1.3 kohm and
20 fF in both files), which sign-off's network delays 6.7 ps more::

    flow's SPEF    28.7  299.5 ^ clock_cluster_1_3/Y (BUFx12f_ASAP7_75t_SL)
    sign-off SPEF  35.4  309.8 ^ clock_cluster_1_3/Y (BUFx12f_ASAP7_75t_SL)
                   ...
    flow's SPEF     5.3   slack (MET)
    sign-off SPEF  -4.3   slack (VIOLATED)

At SS the extraction moved the reference register 3.4 ps later and the release path's data and capture clock
by the rest. An extraction in the other tool (OpenROAD) of the flow's final DEF, with the cut layers set to
the platform's via resistances, gives sign-off's SPEF byte for byte apart from its date.

With two corners loaded, ``at_mean_arrival`` takes the register that is nearest the mean at both corners at
once, and sign-off, with one corner a session, takes the nearest at SS. On this layout the two registers
differ by 0.6 ps at SS.

What did not contribute
~~~~~~~~~~~~~~~~~~~~~~~

- Slice registers in the mean. Sign-off times the top with the slices as Liberty views, and its mean at SS
  counts 18,937 registers of the top and none of a slice, since the slice instances are macros there. Its
  mean, 509.3 ps, equals the one that the corrected report computes.
- Via resistance. The flow's database carries the kit's values on V1 to V8 (17.2, 11.8, 8.2 and 6.3 ohm),
  and extracting it again after setting them once more gave the same SPEF byte for byte. A layout read from
  DEF has none, which is why the new extraction step sets them (59.4 Mohm of wire and via resistance without
  them, against 84.8 Mohm).
- One SPEF for both corners. The kit has one set of extraction rules, and sign-off's SS, TT and FF files are
  the same file, so reading one SPEF for each corner is what sign-off does too.
- The slice's timing views. Both the flow and sign-off time the top through the same views, so the views add
  no gap. Each view is written in a session with one corner loaded and without ``set_driving_cell``, as the
  Makefile's ``slice_view`` and the slice's view script show. The view of the slow corner written with the
  constraints read after the wires is identical to the flow's, because the view takes no port delay.

The views inherit the layout tool's extraction of the slice, though. Written from sign-off's extraction of the
same slice (slow corner), the view's setup constraints are 1.4 to 1.7 ps lower on average (22 ps on
``wr1_data[57]``), its hold constraints 1.4 to 2.1 ps higher (19 ps on that pin), clock to output 1.2 ps faster
and the clock tree paths within 1.7 ps, and its minimum period is 7.2 ps shorter. The slice's own final report
reads setup +43.2 ps and hold +9.1 ps, against +51.6 and +5.5 ps in its sign-off, which is the same extraction
difference.

Fix
---

- The final report (``flow/top/report.tcl``) reads the SPEF first and the constraints after it, and prints the
  port budget reference as ``final_port_reference_CORNER_ps``.
- The top's final SPEF comes from an extraction step of its own (``flow/common/extract.tcl``), which reads the
  final DEF, sets the cut layers' resistance from the platform's ``setRC.tcl`` and extracts with the kit's
  rules, as sign-off does. It takes 5 to 7 minutes and at most 2.4 GB on the top.
- The second ECO round (``flow/top/eco2.tcl``) reads the same extraction of the first round's DEF, and then
  the constraints, so that its repair sees what sign-off sees. Its margins drop from 20 to 10 ps of setup and
  from 14 to 5 ps of hold, which cover only the route after the repair (a routed layout read 8.3 ps worse than
  the repair's own estimate).
- The first ECO round (``flow/top/eco.tcl``) keeps the layout tool's extraction, but reads the constraints
  after the wires.

``flow/common/rc.tcl`` and the slice's ``timing_view.tcl`` needed no change.

Results
-------

Commit 085aff8's layout, with sign-off's own run:

==========================================  ============  ============  ============
figure                                      report        report        sign-off
                                            before        after
==========================================  ============  ============  ============
setup WNS at SS                             -6.9 ps       -26.5 ps      -26.9 ps
setup TNS at SS                             -6.9 ps       -39.7 ps      -40.6 ps
hold WNS at FF                              +4.8 ps       -4.3 ps       -4.4 ps
mean clock arrival at SS                    504.9 ps      509.3 ps      509.3 ps
==========================================  ============  ============  ============

The corrected report's own lines::

    FIGURE final_port_reference_slow_ps u_rd_return1.return_data[1440]$_DFF_P_/CLK 507.2
    FIGURE final_setup_wns_slow_ps -26.5
    FIGURE final_hold_wns_fast_ps -4.3

The remaining 0.4 ps of setup is the choice of reference with two corners loaded.

The first top layout of the new outline (slice 389.988 x 114.48 um, top 790.02 x 384.21 um), built by the flow
before these changes, with sign-off's timing alone on it (``--only slack``):

==========================================  ============  ============  ============
figure                                      report        report        sign-off
                                            before        after
==========================================  ============  ============  ============
setup WNS at SS                             -21.0 ps      -19.3 ps      -19.4 ps
setup TNS at SS                             -77.5 ps      -44.5 ps      -43.1 ps
hold WNS at FF                              +13.7 ps      +7.2 ps       SIGNOFF_HOLD
==========================================  ============  ============  ============

Here the worst path is a register path, write data from ``wr_east_data_q[555]`` into the south-east slice,
and the extraction difference runs the other way on it. The new extraction step gives sign-off's SPEF of this
layout byte for byte again, both choose the port budgets' reference at the same mean arrival (526.6 ps at SS),
and the misses agree:

============================================  ============  ============
endpoint at SS                                report after  sign-off
============================================  ============  ============
``u_slice3/wr1_data[43]``                     -19.3 ps      -19.4 ps
``u_wr_engine0.record_length[1][3]``          -9.5 ps       -9.5 ps
``u_slice2/wr0_data[457]``                    -4.4 ps       -4.4 ps
``u_rd_return0.return_data[142]``             -3.7 ps       -3.6 ps
``u_rd_engine1.next_handle[4]``               -1.9 ps       -2.1 ps
``u_wr_engine1.u_ingress.entry[0][573]``      -2.0 ps       -1.5 ps
``u_rd_engine0.next_handle[3]``               -1.8 ps       -1.8 ps
``u_wr_engine0.u_ingress.entry[0][388]``      -1.4 ps       -0.9 ps
============================================  ============  ============

The port paths differ by up to 0.5 ps, from the reference register that two corners choose.

The second ECO round as changed here ran on the same first-round layout (the flow's ``5_eco`` of that run),
followed by the finish stage and the corrected report:

==========================================  ============  ============
figure                                      old round     new round
==========================================  ============  ============
round's own setup WNS before its repair     -20.1 ps      -18.5 ps
setup after its repair, its own estimate    -20.1 ps      -8.1 ps
final setup WNS at SS, corrected report     -19.3 ps      -8.5 ps
final setup TNS at SS, corrected report     -44.5 ps      -29.9 ps
final hold WNS at FF, corrected report      +7.2 ps       +5.3 ps
cells resized, hold buffers                 469, 918      4, 12
==========================================  ============  ============

With 20 ps in hand and on the layout tool's wires, the old round found no setup step that gained and then
spent 918 hold buffers, and write data into the south-east slice stayed at -19.3 ps. On sign-off's wires
with 10 ps in hand it resized four cells, two buffers of that path among them, and reached -8.5 ps. The route after the repair moved
setup by 0.4 ps and hold by 0.1 ps, well inside the new margins. The endpoints left (write data into the
south-east slice, -8.5 ps, and the write engine's record lengths from the skid's read pointer, -7.7 ps) are
beyond what the round's sizing can reach. These figures rest on the corrected report, which agreed with
sign-off on both layouts; sign-off did not run on this layout.

On the current flow's layout of the old outline (margins of 20 and 14 ps and the clock buffer on the release
ready register, the last run of the run record *Top routing into the slice pins*), which had no sign-off run,
the report read -6.7 ps of setup and +13.5 ps of hold, and the corrected report reads -19.2 ps at SS (TNS
-125.4 ps) and +10.2 ps at FF. Its worst endpoints are qm_release_valid into the release skid's count register
(-19.2 ps), write data into the south-west slice (-12.3 ps) and the release ready register (-8.3 ps).

The release port
----------------

qm_release_valid enters on the north edge over the west/east seam and runs 112 um down the seam between the
north slices into the spine, where its first buffer stands 141 um below the pin. It ends at the ready register
of the release skid (``pktbuf_skid``), whose next value depends on the transfer (``push = in_valid &&
in_ready``). Sign-off's path on commit 085aff8's layout:

=========================================================  ========  ===========================================
stage                                                      ps        where (um)
=========================================================  ========  ===========================================
reference register, late clock at SS                       543.4     ``wr_east_data_q[986]`` (615, 129)
input budget                                               330.0
port driver (BUFx4) into the seam wire, 23 fF              44.9      pin (392, 380)
first buffer and the rest of the seam wire                 33.5      ``rebuffer78862`` (387, 239)
two buffers and the AND2 of the enable                     69.7      (385 to 343, 242)
buffer west, 80 um, and the inverter                       49.8      (342, 243) to (261, 252)
next-state logic beside the count registers                59.1      (261 to 266, 256 to 258)
buffer east, 73 um, to the ready register                  40.8      (272, 259) to (345, 259)
capture clock, early at SS                                 464.4     ``in_ready`` (345, 259)
setup and uncertainty                                      60.8
slack                                                      -26.9
=========================================================  ========  ===========================================

Three things add up here. The capture register is clocked 11 ps before the mean (498.3 against 509.3 ps
midway at SS), and the budget's reference is a register on another branch, so no common clock path is
credited and the path pays the spread between early and late arrival on both clock paths (36 and 34 ps). The
seam wire costs about 80 ps before the first gate. And the logic that computes the next ready value stands
80 um west of the ready register, beside the skid's count and read pointer, which the refcount's update
arbitration pulls toward the register file at (177, 232), so the path crosses that distance twice (about
90 ps of buffers, wire and the inverter).

The first layout of the new outline shows how much of this is placement. Its path has the same shape (pin at
(392, 384), first buffer 143 um below it, ready register at (346, 255)), but the count registers and the
next-state logic stand 26 um west of the ready register instead of 80 um. There the corrected report reads
the release ready register at +7.6 ps, the count register at +29.3 ps and the raise skid's ready register at
+2.4 ps, all without the clock buffer of the second round. So the path passes or fails by where the placer
happens to put the skid's count, which is not a margin to ship on.

We propose the fix at the placement first:

- Keep the release and raise skids' control logic (count, ready, pointers and their next-state logic) in a
  region beside the queue-manager pins at the seam, around (350, 250). The long wire then falls on the skid's
  pop, which comes from a register of the update arbitration and has a whole cycle. Removing the double
  crossing should gain most of its 90 ps; this is an estimate from the path above, not a run.
- Place a buffer for qm_release_valid and qm_raise_valid in the seam channel next to the pins, so that the
  port's BUFx4 drives a few femtofarads instead of 23 fF (about 20 ps, also an estimate).

If placement cannot hold the logic there, the report above is the reason for an RTL change, which we describe
and have not made. Both queue-manager links (raise and release, so that their order is kept) would get an
input register of valid and handle at the pin, and ``pktbuf_skid`` would grow to three entries with
``in_ready <= enable && (count_next + in_ready <= 2)``. The ready register then no longer depends on the port:
it counts a beat that may be in the pin register whenever ready was high. Back-to-back beats still pass one a
cycle, each link gains a cycle of latency, and the port paths end at the pin registers. The cost is
2 x (10 + 9) registers.

The clock buffer that the second ECO round puts on the ready register's clock pin moves its capture about
15 ps later, which does not cover the 27 ps, and the count register, another capture of the same port, gets
none (-19.2 ps on the current flow's layout).

Not checked
-----------

- The changed second ECO round ran once, on the first-round layout of the new outline, and is judged by the
  corrected report only. Sign-off did not run on its result, and the whole flow has not run with it from the
  start.
- Sign-off's shift mode and its typical corner ran in the same ``--only slack`` run but were not compared with
  the flow, which reports neither.
- The route stage reads the constraints before its wires as well, so its repair on global routes counts the
  port budgets from a register chosen without parasitics. It was not changed.
- The slice's stages and its timing views still take the layout tool's extraction (see the slice's figures
  above). Writing the views from the other extraction would change every top stage's inputs, so it waits for
  the next rebuild of both levels.
- The comparison of the views' arcs with flat timing inside the slice was not repeated. Flat timing of both
  levels (run record *Flat timing across the hierarchy*) reads the slice's hold 9.1 ps at FF, as alone.
