First whole sign-off of the slice
=================================

The whole sign-off ran once on the routed slice (``build/slice/6_final.def``, ``build/slice/pktbuf_slice.gds``),
with the supply fed at the crossings of the top's M7 straps with the slice's M6 supply pins. It took 37 minutes,
most of them in the timing audits at SS. The verdict::

    SIGNOFF FAIL pktbuf_slice (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure,
    power, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The layout checks passed: placement, macros, grid, routing (no router violation), drc (94 of 468 windows, 37,314
markers in the 12 rules that stock blocks break too), lvs, parasitics, and every timing check in both modes at
SS, TT and FF.

========================  =======================  ================================
figure                    sign-off                 target
========================  =======================  ================================
setup slack, SS           +52.2 ps                 0
hold slack, FF            +1.4 ps                  0, with 4 to 6 ps kept in hand
clock insertion, SS       208 ps (mean)            250 ps in the slice
clock skew                32 ps                    60 ps
clock slew, TT            29.5 ps                  60 ps
port skew                 11 ps                    37 ps (5% of the period)
router violations         0                        0
========================  =======================  ================================

Failing items:

=============  ============  ===========================================================================
check          item          figure or message
=============  ============  ===========================================================================
bench          run           the bench does not build: ``pktbuf_config_pkg`` not found (rtl/pktbuf.sv:3)
coverage       run           same build error
mutants        run           same build error
gatesim        synth, final  same build error
power          run           same build error, so no activity and no power figure
ir             run           same build error, so the static drop was not computed
structure      drivers       8 nets with drivers that can fight: ``scan_out[0]`` to ``scan_out[7]``
record         run           runs/signoff.csv has no row for pktbuf_slice
=============  ============  ===========================================================================

Causes and fixes:

- The bench's file list in the design description lacks ``rtl/pktbuf_config_pkg.sv``, which the top RTL now
  imports. Bench, coverage, mutants, gate simulation, power and IR drop were therefore not judged. The list is
  not part of the layout flow and is left to its owner.
- Synthesis ties each ``scan_out[k]`` low through a BUFx2. Stitching joined the port to its chain and left the
  buffer driving a net named ``scan_out[k]`` with no load, which the netlist written from the DEF reads as a
  second driver of the port. The clock-tree stage now removes those eight buffers and their tie cell before the
  tree.
- Hold at FF read 1.4 ps here against 5.2 ps in the flow's own extraction, on the path from
  ``g_bank[2].u_bank.command_codeword[258]`` to ``wd_in[2]`` of its macro (clock 20 ps later at the macro,
  50 ps of hold). The post-route repair now aims at 9 ps. It added 172 hold cells and read 9.1 ps in the flow.

Both fixes were rebuilt from the clock tree on and checked with ``--only structure,slack`` (verdict PARTIAL)::

    PASS  structure    6 of 6 items passed, 64 s
    PASS  slack        36 of 36 items passed, 330 s
    figures: period_ns=0.7407 setup_slack_ns=0.050135 hold_slack_ns=0.004024

==================  ===========  ============
figure              first run    after fixes
==================  ===========  ============
structure           5 of 6       6 of 6
setup slack, SS     +52.2 ps     +50.1 ps
hold slack, FF      +1.4 ps      +4.0 ps
==================  ===========  ============

Sign-off still reads hold about 5 ps under the flow, so the 4.0 ps left is at the low end of the margin that
the top's flat timing needs. The other checks were not run again on the rebuilt layout.
- ``record`` needs a run with ``--record`` once the slice passes, and the file committed.

The SRAM paths rest on their typical-only views with the 10% derate, so their slacks are estimates.
