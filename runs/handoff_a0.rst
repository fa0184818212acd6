Hand-off views of revision A0
=============================

``make handoff`` ran on copies of the final results of both levels: the slice of commit c5830bc's flow, unchanged
since, and the top as rebuilt for the reference-count fix of commit 4de1a52 (its flow's final report: setup
+24.4 ps at slow, hold +5.2 ps at fast). The copies were made once no top flow was running, and the run pointed
``A0_SLICE_RESULTS`` and ``A0_TOP_RESULTS`` at them. It took 1 minute 25 seconds on two threads and wrote the 22
views and the manifest::

    pktbuf_slice slow: 0.63 V, mean clock-to-output 427.2 ps
    pktbuf_slice typical: 0.70 V, mean clock-to-output 305.0 ps
    pktbuf_slice fast: 0.77 V, mean clock-to-output 236.5 ps
    pktbuf slow: 0.63 V, mean clock-to-output 777.5 ps
    pktbuf typical: 0.70 V, mean clock-to-output 594.7 ps
    pktbuf fast: 0.77 V, mean clock-to-output 499.6 ps
    22 views checked and listed in build/handoff/A0/MANIFEST.tsv

Three things were found on the way and changed the rules:

- The slice's flow extracts its SPEF with the layout tool, which reads about 8% more wire capacitance than
  sign-off's engine. The hand-off extracts the slice again from its final DEF with ``flow/common/extract.tcl``, as
  the top's flow already does. The slice's timing models stay as the flow wrote them, since the top was closed
  against them.
- The top's abstract, written with every used layer blocked, covered all 5,035 of its pin shapes, signal and
  supply. The opened copy leaves none covered. The slice's hand-off abstract is the opened copy that the top
  reads, which also passes.
- Without the driving cell on ``clk`` the top's registers read a mean arrival of 496.1 ps at slow, 15.6 ps less
  than the flow's report with BUFx8 (511.7 ps). That difference would otherwise sit in every arc of the models.

Clock figures of the three view sessions:

===========  ======================  =====================  ==============  =================
corner       top registers, mean     slice clock pins       insertion       skew, both levels
===========  ======================  =====================  ==============  =================
slow         496.1 ps                312.4 to 324.3 ps      548.8 ps        74.7 ps
typical      401.2 ps                260.8 to 271.3 ps      445.6 ps        61.8 ps
fast         351.4 ps                233.9 to 243.5 ps      391.3 ps        54.5 ps
===========  ======================  =====================  ==============  =================

The views read back: the top's netlist linked with the kit's slow cells and the slice's slow model, with the
hand-off ``pktbuf_func.sdc`` and ``pktbuf_slow.spef`` and both abstracts, in OpenROAD, gave the flow's own figures
and no warning beyond the kit's libraries::

    max_delay/setup group clk   u_refcount.u_raise_skid.entry[1][6]$_DFFE_PP_/D   24.25 (MET)
    min_delay/hold group clk    u_rd_engine0.next_handle[5]$_DFFE_PP_/D           19.11 (MET)

In each of the top's model sessions the timer warned that it leaves out exceptions with ``-to``, here the
clock-crossing bounds between ``clk`` and ``pclk``, so a port path across the crossing can read too tight.

``make handoff-b0`` pointed at the same copies (``B0_SLICE_RESULTS``, ``B0_TOP_RESULTS``) wrote the same 22 views in
2 minutes 34 seconds. Every sum matched A0's except those of the slice's SPEF, whose header holds the date of its
extraction.

Layout F
--------

``make handoff`` ran again in the main checkout on ``build/slice`` and ``build/top`` as the flow of commit 63cae38
builds them (the top with the five port-fault mends and its input ports' buffers, run record *Top: five faults
at the pins*). It wrote the 22 views and the manifest in about 2 minutes::

    pktbuf_slice slow: 0.63 V, mean clock-to-output 427.2 ps
    pktbuf_slice typical: 0.70 V, mean clock-to-output 305.0 ps
    pktbuf_slice fast: 0.77 V, mean clock-to-output 236.5 ps
    pktbuf slow: 0.63 V, mean clock-to-output 777.0 ps
    pktbuf typical: 0.70 V, mean clock-to-output 593.9 ps
    pktbuf fast: 0.77 V, mean clock-to-output 498.0 ps
    22 views checked and listed in build/handoff/A0/MANIFEST.tsv

===========  ======================  =====================  ==============  =================
corner       top registers, mean     slice 0 clock pin      insertion       skew, both levels
===========  ======================  =====================  ==============  =================
slow         497.1 ps                310.9 ps               541.3 ps        61.0 ps
typical      402.3 ps                259.1 ps               438.7 ps        52.6 ps
fast         352.4 ps                232.1 ps               384.7 ps        49.5 ps
===========  ======================  =====================  ==============  =================

``make handoff-b0`` on the B0 ECOs of this layout (``build/b0``) wrote the B0 set in the same way::

    pktbuf_slice slow: 0.63 V, mean clock-to-output 427.8 ps
    pktbuf_slice fast: 0.77 V, mean clock-to-output 237.0 ps
    pktbuf slow: 0.63 V, mean clock-to-output 777.0 ps
    pktbuf fast: 0.77 V, mean clock-to-output 498.0 ps
    22 views checked and listed in build/handoff/B0/MANIFEST.tsv

Neither set was read back into a timing session on this layout.

Bad inputs
----------

The manifest check ran on a damaged copy of the slice's views (a GDS without its header, the blocked abstract, a
netlist with one port renamed, a SPEF of another design, a functional SDC with ``scan_en`` at 1, no shift SDC, and
the slow model copied as the fast one) and on the top's blocked abstract. It exited 1 and wrote no manifest::

    HANDOFF FAIL .../pktbuf_slice.gds: no GDSII header
    HANDOFF FAIL .../pktbuf_slice.lef: 2137 pins under an obstruction, VDD first
    HANDOFF FAIL .../pktbuf_slice.lef: pins differ from the netlist's ports: 1 missing (['inject_twice']), 1 not in the netlist (['inject_double'])
    HANDOFF FAIL .../pktbuf_slice_typical.spef: no *DESIGN "pktbuf_slice" in the header
    HANDOFF FAIL .../pktbuf_slice_func.sdc: scan_en is not held at 0 in mode func
    HANDOFF FAIL .../pktbuf_slice_shift.sdc: missing
    HANDOFF FAIL .../pktbuf/pktbuf.lef: 2584 pins under an obstruction, VDD first
    HANDOFF FAIL .../pktbuf_slice_fast.lib: nominal voltage 0.63 V, not above the typical view's 0.7 V
    HANDOFF FAIL .../pktbuf_slice_fast.lib: mean clock-to-output 427.2 ps, not below the typical view's 305.0 ps

In the first run of the check the netlist was empty, and it failed as ``empty``. ``make handoff-b0`` without B0 results stops before any
step and names each of its 16 inputs as missing.

Not checked
-----------

- The abstracts in a router of the chip, and the GDS against the abstracts.
- The top's models against flat timing, and the models at typical against any other run.
