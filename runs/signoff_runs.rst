Whole sign-off of both levels
=============================

``runs/signoff.csv`` holds the figures of the last recorded run of each level. The lines below are excerpts of
each run's summary, as printed.

Layouts of commit f5f437b
-------------------------

The top was laid out again from its tree stage with every clock buffer on a supply point (layout H, run record
*Top: clock buffers on supply points*). The slice keeps its layout and its run at commit 7b8eca9 stands, since
nothing that it reads has changed.

Top
~~~

The top ran whole with ``--record`` on 11 cores at commit f5f437b and gave SIGNOFF OPEN in 3 hours 31 minutes
with only the static drop open. Three B0 runs beside it were stopped when the free memory fell under 6 GB (the
sign-off's own process held 19.5 GB in its last hour) and ran again afterwards. Excerpts, as printed::

    PASS  mutants      2 of 2 items passed, 807 s
    PASS  lvs          7 of 7 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2204 s
    PASS  power        4 of 4 items passed, 3732 s
    OPEN  ir           0 of 2 items passed, 5440 s
            fail drop/VDD: 4.0947 % (at most 2), 28.7 mV at u_slice3 (595.026, 93.007)
            fail drop/VSS: 6.5969 % (at most 2), 46.2 mV at u_slice0 (194.994, 290.651)
    PASS  electrical   13 of 13 items passed, 6679 s
    PASS  slack        36 of 36 items passed, 6683 s
    PASS  clocks       16 of 16 items passed, 12394 s
    PASS  routing      6 of 6 items passed, 12672 s
    SIGNOFF OPEN pktbuf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults,
    record

Items from its reports: setup +10.5 ps at SS (``credit_q[0]`` to ``u_rd_engine0.egress_count[5]``), hold
+5.2 ps at FF (``lane_data[191]`` to ``u_rd_return0.return_data[191]``), worst slew 292 ps at SS
(``rebuffer6102/A``), 660.0 mW, mutants 29/30 and 18/20 with the same three survivors, coverage 99.7% of lines
and 99.0% of branches. The drop at the slices' nodes reads as on layout G, and the pending row's figures stand.
Read from the run's voltage files, the top's own cells reach 1.87% on VDD (``clock_u_slice0_3``, the last
buffer of slice 0's branch, beside that slice's node) and 1.60% on VSS, and no top cell is over 2%.

Layouts of commit 7b8eca9
-------------------------

The top's RTL changed for the APB side's release from reset (run record *Top: the APB side's release from
reset*), and the top was laid out again (layout G). The slice keeps its layout, and its bench is the top's.

Slice
~~~~~

The slice ran whole with ``--record`` at commit 7b8eca9 on 7 cores, in 18 minutes, and gave SIGNOFF PASS with
all 17 recorded figures unchanged (setup +83.3 ps, hold +6.7 ps, 124.98 mW, mutants 27/30 and 14/20)::

    PASS  slack        36 of 36 items passed, 333 s
    PASS  bench        15 of 15 items passed, 467 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1079 s
    PASS  mutants      2 of 2 items passed, 1232 s
    SIGNOFF PASS pktbuf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
~~~

The top ran whole with ``--record`` on 12 cores at commit 7b8eca9, after the slice, and gave SIGNOFF OPEN in
3 hours 3 minutes with only the static drop open. A B0 timing run beside it was stopped when the free memory
fell under 6 GB, and ran again afterwards. Excerpts, as printed::

    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  mutants      2 of 2 items passed, 684 s
    PASS  electrical   13 of 13 items passed, 3658 s
    PASS  slack        36 of 36 items passed, 3674 s
    PASS  lvs          7 of 7 items passed, 3866 s
    PASS  drc          3 of 3 items passed, 4334 s
    PASS  clocks       16 of 16 items passed, 8621 s
    PASS  power        4 of 4 items passed, 9027 s
    OPEN  ir           0 of 2 items passed, 9900 s
            fail drop/VDD: 4.0946 % (at most 2), 28.7 mV at u_slice3 (595.026, 93.007)
            fail drop/VSS: 6.5971 % (at most 2), 46.2 mV at u_slice0 (194.994, 290.651)
    PASS  routing      6 of 6 items passed, 10819 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN pktbuf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults,
    record

Items from its timing reports: setup +20.4 ps at SS (``u_wr_engine1.current_page[0]`` to
``u_wr_engine1.u_ingress.count[1]``), hold +4.8 ps at FF (``wr1_tdata[262]`` to
``u_wr_engine1.u_ingress.entry[1][262]``). The top's own cells read 1.99% on VDD and 2.14% on VSS in the
run's voltage files, at four clock leaf buffers near the spine's east end (``signoff/pending``, rows
``pktbuf:ir`` and ``top-drop``).

The pending rows of the top were brought to this run's figures after it ended, so ``make signoff`` takes the
top's inputs as changed and would run the top again.

Layouts of commit 63cae38
-------------------------

Slice
~~~~~

The slice's RTL and flow have not changed since commit 4de1a52, and its layout was rebuilt from them. The
bench has five more runs (run record *Top: five faults at the pins*), so the slice ran whole again with
``--record`` at commit 63cae38 on 7 cores, in 18 minutes, and gave SIGNOFF PASS. The bench's workload now reads
99.8% throughput and 124.98 mW, against 99.9% and 124.6 mW before, and the other 15 recorded figures are
unchanged::

    PASS  slack        36 of 36 items passed, 253 s
    PASS  bench        15 of 15 items passed, 542 s
    PASS  power        3 of 3 items passed, 639 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  drc          3 of 3 items passed, 997 s
    PASS  mutants      2 of 2 items passed, 1089 s
    SIGNOFF PASS pktbuf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
~~~

The top ran whole with ``--record`` on 15 cores at commit 42332d9, on the layout that the flow of commit 63cae38
builds (the five port-fault mends and the input ports' buffers, run record *Top: five faults at the pins*). It
ended in 3 hours 8 minutes and gave SIGNOFF OPEN, with only the static drop open, as the ``pktbuf:ir`` row
lists. Our handoff views, drop stand-in and the B0 ECO checks ran beside it in its first hour, and a clone's CI
run in its third. Excerpts, as printed::

    PASS  bench        16 of 16 items passed, 132 s
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  crossings    9 of 9 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 783 s
    PASS  drc          3 of 3 items passed, 1883 s
    PASS  power        4 of 4 items passed, 2663 s
    PASS  lvs          7 of 7 items passed, 4137 s
    PASS  electrical   13 of 13 items passed, 4586 s
    PASS  slack        36 of 36 items passed, 4599 s
    PASS  grid         7 of 7 items passed, 7459 s
    PASS  clocks       16 of 16 items passed, 9854 s
    PASS  sdc          21 of 21 items passed, 9857 s
    OPEN  ir           0 of 2 items passed, 10682 s
            fail drop/VDD: 4.096 % (at most 2), 28.7 mV at u_slice3 (595.026, 93.007)
            fail drop/VSS: 6.5964 % (at most 2), 46.2 mV at u_slice0 (194.994, 290.651)
    PASS  macros       15 of 15 items passed, 10759 s
    PASS  routing      6 of 6 items passed, 11276 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN pktbuf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults,
    record

Items from its report::

    setup/func/SS         0.036582 ns (at least 0), rd0_credit to credit_q[0]$_DFF_P_/D
    output_setup/func/SS  0.053224 ns (at least 0), publish_length[0]$_DFFE_PP_/QN to qm_hnd0_length[0]
    hold/func/FF          0.005193 ns (at least 0)
    slew/func/SS          0 pins over; worst _080694_/A 0.285 ns (at most 0.32)
    total                 659.9 mW on the run test=workload, mode func, corner TT
    all                   93.333 % (at least 85), 28 of 30 caught
    control               90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    lines                 99.702 % (at least 90), 1004 of 1007 covered
    branches              98.995 % (at least 90), 394 of 398 covered

The electrical check, which failed layout E on the two unbuffered reset pins, passes. The drop at the top's own
cells, read from the run's voltage files, is at most 2.01% on VDD (``clock_u_slice0_3``, 23 um from slice 0's
node) and 1.79% on VSS. ``make top-drop`` on the same layout and power reads the top's cells at 1.68% (VDD) and
1.64% (VSS) and passes, and ``make summed-drop`` with sign-off's figures at the slices' nodes fails at up to
4.72% (VDD) and 7.30% (VSS), as the ``summed-drop`` row lists.

Both whole runs read the bench before the room-of-one-slice case of the contention run (run record *Top mutants:
the four survivors of the draw*). On the bench with it, CI's function runs of both levels (bench, mutants,
coverage) pass, the top's mutants at 29 of 30 and 18 of 20 in control.

Slice of the 114.48 um outline
------------------------------

The slice ran whole with ``--record`` on 6 cores (``-j 6``) on the layout that the flow of commit e60cc5d builds
(outline 389.988 x 114.48 um; the slice's inputs are those of commit a943c93), beside the top's layout stages,
in 32 minutes. It gave SIGNOFF PASS. Excerpts, as printed::

    PASS  lvs          7 of 7 items passed, 240 s
    PASS  grid         7 of 7 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 401 s
    PASS  electrical   13 of 13 items passed, 500 s
    PASS  slack        36 of 36 items passed, 502 s
    PASS  routing      6 of 6 items passed, 741 s
    PASS  bench        15 of 15 items passed, 1025 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1764 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1931 s
    SIGNOFF PASS pktbuf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from its report::

    setup/func/SS   0.083348 ns (at least 0), wr0_valid to wr_data_q[500]$_DFFE_PP_/D
    hold/func/FF    0.006695 ns (at least 0), g_bank[1].u_bank.check_data[73]$_DFF_P_/QN to
                    g_bank[0].u_bank.out_data[91]$_DFF_P_/SI
    slew/func/SS    0 pins over; worst out_data_q[654]$_DFF_P_/SI 0.2825 ns (at most 0.32)
    drop/VDD        0.61857 % (at most 1), 4.33 mV at clkbuf_leaf_1_clk (205.632, 28.89)
    drop/VSS        0.70271 % (at most 1), 4.92 mV at clkbuf_5_0__f_clk (148.5, 89.64)
    all             90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
    control         70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
    total           124.6 mW on the run test=workload, mode func, corner TT

==========================  ============  ============  =========================================
figure                      085aff8       e60cc5d       bar
==========================  ============  ============  =========================================
setup slack, SS             +51.6 ps      +83.3 ps      0
hold slack, FF              +5.5 ps       +6.7 ps       0
clock skew (flow's report)  31 ps         30.7 ps       60 ps
power (bench workload)      124 mW        124.6 mW      macros 87 mW, from their Liberty
static IR drop              0.63% VDD,    0.62% VDD,    1%
                            0.68% VSS     0.70% VSS
mutants caught              26/30, 10/20  27/30, 14/20  at least 85% and 70%
==========================  ============  ============  =========================================

The taller outline gave the timing repair more room (setup +31.7 ps), and the bench's contention rounds, three
reads of one port and full write queues in slice 0 (run record *Slice mutants: the write order at the banks*) brought the control
mutants to the bar. Its drc sample is the whole run's default draw, 94 of 468 windows; no other draw ran on this
layout.

Layouts of commit 4de1a52
-------------------------

The RTL of commit 4de1a52 gives raises priority over releases in the refcount unit. The flow of commit c5830bc
built both levels on it; the slice's synthesis gave the same netlist, so its layout is the one before, byte for
byte.

Slice
~~~~~

The bench and the refcount unit that the slice's function checks read changed, so the slice ran whole again with
``--record`` at commit 9b15f5c on 7 cores, in 18 minutes, and gave SIGNOFF PASS with the same figures::

    PASS  lvs          7 of 7 items passed, 165 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  bench        15 of 15 items passed, 423 s
    PASS  routing      6 of 6 items passed, 606 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  sdc          20 of 20 items passed, 1098 s
    SIGNOFF PASS pktbuf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
~~~

The top's whole run started at commit ded9b8e on 12 cores with ``--record``. Its checks reported in this order
before the kernel ended the sign-off process for memory at about 156 minutes, while our own ``--only
power,ir,macros`` run and a B0 timing run shared the machine (the process held 19.3 GB; the three timing sessions
beside it about 30 GB)::

    PASS  bench        16 of 16 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  rtl          6 of 6 items passed, 356 s
    PASS  placement    4 of 4 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  crossings    7 of 7 items passed, 1076 s
    PASS  lvs          7 of 7 items passed, 2560 s
    PASS  drc          3 of 3 items passed, 3335 s
    PASS  grid         7 of 7 items passed, 4360 s
    PASS  electrical   13 of 13 items passed, 6007 s
    PASS  parasitics   3 of 3 items passed, 6010 s
    PASS  slack        36 of 36 items passed, 6013 s
    PASS  corners      11 of 11 items passed, 6013 s
    PASS  power        4 of 4 items passed, 8785 s

Size, structure, design and lock passed as well. Its worst slacks, read from its reports: setup +24.9 ps at SS
and hold +5.2 ps at FF in the func mode, and hold +5.2 ps at FF in the shift mode. The mutants: 28 of 30 caught,
17 of 20 in control logic. The run had written no report when it was ended, so nothing was recorded.

The checks that it had not reported ran afterwards with ``--only``, each in its own folder, at commit a40252e:

==============================================  ================================================================
run                                             result
==============================================  ================================================================
``--only power,ir,macros``                      power PASS (657.8 mW), macros PASS, ir OPEN at 4.08% (VDD) and
                                                6.58% (VSS), the ``pktbuf:ir`` row
``--only clocks,sdc,constrained,``              PASS, all six; the two clock audits took 42 and 45 minutes, one after
``exceptions,routing,levels``                    the other, and routing ended at 145 minutes
``--only lock,design,bench,coverage``           PASS, lines 99.6%, branches 98.7%
==============================================  ================================================================

Top of commit c5830bc
---------------------

The top's layout on the 114.48 um slice had no whole run, which takes about six and a half hours here. Its checks
ran one group at a time with ``--only`` (run record *Top closure on the 790.02 x 384.21 um outline*): slack,
corners, electrical, lvs, grid, routing, size, design, structure, equiv, rtl, crossings, placement, macros,
gatesim and power pass, drc passes in each of the draws listed in the run record *DRC of the top*, and ir stays
open at 4.08% (VDD) and 6.58% (VSS). The clock audits, the constraint checks and the levels check did not run to
an end.

Layouts of commit 085aff8
-------------------------

Both levels ran whole with ``--record`` on the layouts that the flow of commit 085aff8 builds (the slice's M5
straps set from its channel centres, the top's V1 keep-outs during routing and its net rename), the slice first.

Slice
~~~~~

The slice ran in 36 minutes on 12 cores and gave SIGNOFF OPEN::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail control: 50 % (at least 70), 10 of 20 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF OPEN pktbuf_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ============  =========================================
figure                      sign-off      bar
==========================  ============  =========================================
setup slack, SS             +51.6 ps      0
hold slack, FF              +5.5 ps       0
clock insertion (mean, SS)  205 ps        250 ps in the slice
clock skew                  31 ps         60 ps
power (bench workload)      124 mW        macros 87 mW, from their Liberty
static IR drop              0.63% VDD,    1%
                            0.68% VSS
mutants caught              26/30, 10/20  26/30, 14/20
==========================  ============  =========================================

The new M5 straps took the slice's drop from 1.39%/1.67% to 0.63%/0.68%, and its drc sample and routing pass.
The one open item is the mutant score in control logic, as before (``signoff/pending``).

Top
~~~

The top's whole run (``patience = 3``, 12 cores) started after the slice's had ended and ran for 6 hours and
26 minutes; it gave SIGNOFF FAIL. Excerpts, as printed::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.3: 64 of 'Min. corner-to-corner spacing between two V1 instances—both without a
            5 nm M2 end-cap : 30nm' at (91.98, 252.20) in pktbuf, (91.98, 255.40) in pktbuf, (480.78, 155.54)
            in pktbuf and 61 more; stock blocks have none
            note: the deck ran on 608 of the die's 3040 windows; --seed draws others
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 10 pins over; worst rebuffer30907/A 0.3959 ns (at most 0.32), rebuffer7260/A
            0.3646 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.026948 ns (at least 0), qm_release_valid to
            u_refcount.u_release_skid.in_ready$_DFF_P_/D; 4 of 42762 endpoints miss, by 0.04057 ns in all
            fail hold/func/FF: -0.004375 ns (at least 0), u_handle_table.free_row[89]$_DFFE_PP_/QN to
            u_free_engine.u_row_buffer.entry[0][89]$_DFFE_PP_/D; 11 of 42756 endpoints miss, by 0.02226 ns in all
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 46.884 % (at most 2), 328 mV at u_slice0 (194.994, 288.555)
            fail drop/VSS: 39.52 % (at most 2), 277 mV at u_slice2 (194.994, 91.943)
    PASS  routing      6 of 6 items passed
    OPEN  levels       0 of 1 items passed
            fail pktbuf_slice: build/signoff/pktbuf_slice/report.json says OPEN [open: listed at the block's level]
    PASS  goals        2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pktbuf (not signed off): 24 passed; failed: drc; open: ir, slack, electrical, levels; not
    applicable: frozen, antenna, rebuilt, faults, record

The drc failure is a fail rather than an open item only because its row had been taken off the pending list
before the run (below); it is listed again. Power at the workload is 647.6 mW, with the slices' own runs.

The deck alone on the current flow's top (``--only drc``, the same 608 windows), with 60 nm keep-outs::

    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.3: 39 of 'Min. corner-to-corner spacing between two V1 instances—both without a
            5 nm M2 end-cap : 30nm' at (394.02, 146.32) in pktbuf, (728.82, 164.68) in pktbuf, (675.18, 207.88)
            in pktbuf and 36 more; stock blocks have none

(OPEN there, since that run read the pending list of its own checkout, which still had a drc row.) The markers
are of the same kind; one, at (91.98, 169.04), is a signal cut 33 nm inside the stack's obstruction, so the
router does not hold these obstructions for every cut.

What each miss is, as far as we read it:

- ir: the same 46.9%/39.5% as on commit b491b46's layout, at the slices' supply pins, with the grid that has
  no M8 over the slices (``runs/top_ir.rst``).
- drc, V1.S.3: each marker is a signal V1 cut whose edge stands 1 nm across from a supply stack's cut and
  27 nm above or below it, 3 nm inside the 30 nm routing obstruction around the stack. The pktbuf:drc row had
  been taken out of the pending list before this run, since the earlier count of such cuts in the routed DEF
  had found none; that count missed this case, so the check fails rather than stands open.
- electrical: the same long rebuffered nets at the spine's edges as before, 10 pins at SS.
- slack: setup 20 ps and hold 9 ps worse than the flow's own final figures of the same layout (-6.9 and
  +4.8 ps). The setup path is the release port's: its input budget counts from a register that this run's
  extraction clocks 15 ps later than the flow's mean. The hold misses are free rows into the free engine's row
  buffer at FF. The run record *Top timing against sign-off* traces the gap to the flow reading its
  constraints before its wires and to its extraction, and the corrected report reads -26.5 and -4.3 ps.

Layouts of commit b491b46
-------------------------

Each level ran whole with ``--record``, the slice first. The slice ran on its layout of commit fa9153e (with
its pin strip, unchanged up to commit b491b46) and the testbench of commit f6f6868; the top ran on the layout of
commit b491b46 (after its two ECO rounds and the net rename) and the testbench of commit cd5c83d.
``runs/signoff.csv`` holds the recorded figures. The lines below are excerpts of each run's summary, as printed.

Slice, layout of commit fa9153e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice ran in 43 minutes::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      0 of 2 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 1.3866 % (at most 1), 9.71 mV at clkbuf_6_16__f_clk (365.04, 90.45)
            fail drop/VSS: 1.6664 % (at most 1), 11.7 mV at clkbuf_5_1__f_clk (24.948, 70.74)
    PASS  clocks       10 of 10 items passed
    SIGNOFF OPEN pktbuf_slice (not signed off): 26 passed; open: mutants, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ============  =========================================
figure                      sign-off      bar
==========================  ============  =========================================
setup slack, SS             +52.9 ps      0
hold slack, FF              +0.5 ps       0
clock insertion (mean)      208 ps        250 ps in the slice
clock skew                  30 ps         60 ps
power (bench workload)      124 mW        macros 87 mW, from their Liberty
static IR drop              1.39% VDD,    1%
                            1.67% VSS
mutants caught              18/30, 10/20  26/30, 14/20
==========================  ============  =========================================

The drop is highest in the macro channels (y = 50 to 110 um), where the channel cells and the macros draw
through the M2-to-M5 via stacks under the M5 straps, while the mean drop is 0.26%. The power of the SRAMs, and
so the drop, rests on their Liberty alone and is an estimate. The hold slack at FF (+0.5 ps) is 8.6 ps under
the flow's own (+9.1 ps), more than the 4 to 6 ps that earlier runs showed between the two extractions.

Top, layout of commit b491b46
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's whole run (``patience = 3``, 10 cores) started at 19:55 on the layout of commit b491b46 and ran for
over four hours, most of it in drc, the six timing runs (two modes at three corners, about 15 minutes each) and
their audits. Excerpts::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": apb_penable,
            apb_pwdata[10], apb_pwdata[11], apb_pwdata[12], apb_pwdata[13] and 24 more
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  drc          3 of 5 items passed
            fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (276.74, 69.21) in pktbuf, ...
            fail rule/V1.S.3: 289 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm' at
            (26.82, 223.58) in pktbuf, ...
            note: the deck ran on 608 of the die's 3040 windows; --seed draws others
    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 41 pins over; worst rebuffer30170/A 0.6098 ns (at most 0.32), rebuffer30163/A
            0.5829 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 46.875 % (at most 2), 328 mV at u_slice0 (194.994, 288.555)
            fail drop/VSS: 39.521 % (at most 2), 277 mV at u_slice2 (194.994, 91.943)

The run was stopped after four hours and 16 minutes, in the clock audit of the shift mode at SS (51 minutes in
by then). The clock audits (``clocks``), ``routing``, ``macros`` and ``levels`` had not ended, so the run printed
no verdict and recorded no figures; the lines above were printed by then. Its failed checks alone rule out a
pass.

The structure check, run alone on the same layout after the unread inputs were listed (``--only structure``)::

    PASS  structure    7 of 7 items passed
            note: unread inputs that are listed: 29

What each miss is, as far as we read it:

- structure: the register block takes an access up in its setup phase, so ``apb_penable`` is never read, and
  no register has a writable bit above bit 3 (interface notes, APB registers). These inputs are now listed under
  ``[[allow]]`` in ``signoff/pktbuf.toml`` with that reason.
- drc, M4.S.2: every marker lies at a slice's SRAM pin edge, between the M4 pad of one of the slice grid's
  M4-to-M5 vias and an SRAM signal pin 24 nm away (for example the via at (276.713, 43.104) in the slice's frame,
  at the east pin edge of the macro at x = 260.064). The slice's own run had not drawn those windows. The slice's
  new M5 straps keep 1.8 um from every pin edge, and the floorplan log now counts such vias (33 before, 0 now).
- drc, V1.S.3: each marker is a signal via's cut about 27 nm from the corner of a V1 cut of the spine's M1-to-M7
  supply stacks, which stand bare because the spine has M1 rails only. The router's technology file has no such
  rule. M2 rails over them cost too many tracks (``runs/top_route.rst``); V1 keep-outs around the stacks during
  routing left no such cut in the current flow's route.
- electrical: the slowest slews are on nets that the repair buffered along long detours at the spine's edges
  (the worst, 627 ps in the flow's own report). No slew repair runs after detailed routing.
- ir: the check's voltage file has one row for each slice, at a single M1 node (u_slice0 at (194.994,
  288.555), 0.372 V), which is where each slice's 124 mW enters its model, although the slices' supply pins are
  their M6 straps, which the top's M7 straps cross every 5.4 um. The worst drops are at those four nodes, spine
  cells next to them read up to 241 mV, and the mean drop is 66 mV. The item was first listed as a tool item.
  The later analysis in ``runs/top_ir.rst`` shows that the model spreads each slice's current over the M6-to-M7
  vias on its pins, and that the top's grid alone drops about 15% with the single nodes left out, so the item
  is now listed as a miss of the design.
- An earlier start of the same run, before the net rename of commit b491b46, could not read the top's netlist
  (71 clock nets that shared their names with their buffers), so its logic, gate-level, power and IR checks
  ended in errors.
