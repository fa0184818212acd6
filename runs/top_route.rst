Top routing into the slice pins
===============================

The top routes on M2 to M7 over the placed spine and the tree of the top's clock record, with the slices as
blocks by their routed abstract. Global routing ends without overflow in every run below (18 to 19% of the
tracks used, the tightest gcell at 117% beside the north edge over the handle table). Detailed routing does not
close, and most of what is left stands where the wires enter the slices' pins.

Slice pins shut in
------------------

The first detailed route stopped before its first round::

    [ERROR DRT-0073] No access point for u_slice0/wr0_commit (pktbuf_slice). 4268 pins have none
    (pktbuf_slice/inject_double FS: 2, pktbuf_slice/inject_double N: 2, pktbuf_slice/rd0_index[0] FS: 2, ...)

The slice's abstract covers each of M1 to M6 with one obstruction over the whole outline, which also covers
every pin and reaches 23 nm past the pin edge. All 1,067 M3 pins of each slice were shut in. The top now reads a
copy of the abstract (``flow/top/open_pins.py``) in which each pin is cut out of the obstruction of its own
layer, with one spacing around it and open to the edge, and the obstruction is clipped to the outline. The
opening holds no metal of the slice but the pin's own, so the copy describes the same layout, and
``signoff/pktbuf.toml`` names it as the slice's LEF.

Vias onto the pins
------------------

With the pins open, the router still lands a via on most M5 pins, and its M6 pad falls inside the slice's M6
obstruction. About 7,000 violations stood along the four pin edges in each of three runs, the same ones each
time::

    violation type: Short
        srcs: net:net96140 inst:u_slice2
        bbox = (0.2290, 112.2560) - (0.2990, 112.2880) on Layer M6

    slice edges: M6 short 4,144, M5 spacing 1,060, M6 end of line 902, V6 and V5 cut spacing 805

Neither a rule that keeps vias inside pins to M1 and M2, nor four rows kept free of cells along the edges,
changed that count. The routed slice has almost no M6 within 0.14 um of its pin edge (one wire, from x = 216.9
to 240.1 um), so the copy now also opens the layer above each pin, less the slice's own wires and vias there
read from its routed DEF.

Results
-------

======================================  ==============  ==============  ==============  ==============
figure                                  stand-in        pins open       edge rows free  above pins open
======================================  ==============  ==============  ==============  ==============
setup WNS at global route, slow         -127.4 ps       -168.5 ps       -161.6 ps       see below
setup TNS at global route, slow         -11,552 ps      -7,309 ps       -62,927 ps
hold WNS at global route, fast          +5.4 ps         +5.2 ps         +5.3 ps
global route overflow                   0               0               0
router violations                       12,256          10,149          15,425
of them at the slice pin edges          6,960           6,959           6,963
======================================  ==============  ==============  ==============  ==============

The stand-in was the same opened copy in a scratch run of the same flow, before the vias inside pins were
limited. The run with free edge rows also limited vias inside pins and called the router twice. Its spine
violations grew from about 3,200 to 8,500, most of them where the seam channels' pins enter the spine (x = 350
to 450 um at both edges), so the free rows were taken out again.

Setup at global route
---------------------

Setup reads 130 to 170 ps worse at global route than on the tree stage's estimates, where it met within 2 ps.
The worst paths are long buses whose repair buffers each take 40 to 90 ps once the wires have layers, and the
clock spread at the top's registers grows from 24 ps to 55 to 70 ps::

    wr_east_data_q[548] -> u_slice3/wr1_data[36]     -160.2 ps, 16 buffers after the register
    u_wr_engine0.line_count[0] -> record_wait[0][6]  -168.5 ps, launch clock 599 ps, capture 466 ps

Not done: the routed layout has not been extracted (extraction refuses a layout with shorts, RCX-0577), so
there is no timing on extracted wires and no sign-off slack run. The slow wires at global route, the clock
spread after routing and the pin entry into the slices are open.
