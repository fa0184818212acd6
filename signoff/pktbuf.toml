include = "signoff/pktbuf.limits.toml"
design = "designs/pktbuf.json"
# The top's GDS holds the four slices flat, about 5.2 million instances, so every tool gets three times its time.
patience = 3

[vars]
slice_views = "build/slice/abstract"

[files]
synth = "build/top/synth.v"
def = "build/top/6_final.def"
gds = "build/top/pktbuf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pktbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pktbuf.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The top is laid out with a copy of the slice's abstract whose obstructions leave each pin and the pin strip
# open (flow/top/open_pins.py), so the layout is checked against that copy.
[[macro]]
name = "pktbuf_slice"
lef = "build/top/pktbuf_slice.lef"
gds = "build/slice/pktbuf_slice.gds"
lib = { slow = "$slice_views/pktbuf_slice_slow.lib", typical = "$slice_views/pktbuf_slice_typical.lib", fast = "$slice_views/pktbuf_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "asynchronous reset pins, each taken as data by the pin synchronizer of its reset stretchers on clk and apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "APB request, held high until acknowledged, into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_register", "u_apb_regs.request_write", "u_apb_regs.request_data"]
reason = "request words, held from the APB setup phase until the acknowledge; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.acknowledge", "top_reset_n"]
reason = "status flags into the APB domain: the handshake acknowledge and the core-out-of-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.response_data"]
reason = "response word, held while acknowledge is high; the APB side takes it only behind the synchronized acknowledge"

# UNREAD INPUTS
# The register block takes an access up in its setup phase, and its only writable bits are CONTROL bits 0 and 1
# and STATUS bits 0 to 3 (interface notes, APB registers).
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an APB access is taken up in its setup phase and ended by pready, so the access phase's enable is never needed"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
    "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
    "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has a writable bit above bit 3, so the upper write data bits are never stored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# SUPPLY FEED
# Bumps stand on a 50 um grid over the whole die, VDD and VSS in a checkerboard, with 16 um pads. Each pad
# lands on the two M9 straps of its own net under it (8 um apart for each net), so each bump feeds two points.
# The slices' own power comes from their own sign-off run.
[power]
sources.VDD = [
    ["M9", 13.2, 15.0], ["M9", 21.2, 15.0], ["M9", 13.2, 115.0], ["M9", 21.2, 115.0], ["M9", 13.2, 215.0], ["M9", 21.2, 215.0], ["M9", 13.2, 315.0], ["M9", 21.2, 315.0],
    ["M9", 69.2, 65.0], ["M9", 77.2, 65.0], ["M9", 69.2, 165.0], ["M9", 77.2, 165.0], ["M9", 69.2, 265.0], ["M9", 77.2, 265.0], ["M9", 69.2, 365.0], ["M9", 77.2, 365.0],
    ["M9", 117.2, 15.0], ["M9", 125.2, 15.0], ["M9", 117.2, 115.0], ["M9", 125.2, 115.0], ["M9", 117.2, 215.0], ["M9", 125.2, 215.0], ["M9", 117.2, 315.0], ["M9", 125.2, 315.0],
    ["M9", 165.2, 65.0], ["M9", 173.2, 65.0], ["M9", 165.2, 165.0], ["M9", 173.2, 165.0], ["M9", 165.2, 265.0], ["M9", 173.2, 265.0], ["M9", 165.2, 365.0], ["M9", 173.2, 365.0],
    ["M9", 213.2, 15.0], ["M9", 221.2, 15.0], ["M9", 213.2, 115.0], ["M9", 221.2, 115.0], ["M9", 213.2, 215.0], ["M9", 221.2, 215.0], ["M9", 213.2, 315.0], ["M9", 221.2, 315.0],
    ["M9", 269.2, 65.0], ["M9", 277.2, 65.0], ["M9", 269.2, 165.0], ["M9", 277.2, 165.0], ["M9", 269.2, 265.0], ["M9", 277.2, 265.0], ["M9", 269.2, 365.0], ["M9", 277.2, 365.0],
    ["M9", 317.2, 15.0], ["M9", 325.2, 15.0], ["M9", 317.2, 115.0], ["M9", 325.2, 115.0], ["M9", 317.2, 215.0], ["M9", 325.2, 215.0], ["M9", 317.2, 315.0], ["M9", 325.2, 315.0],
    ["M9", 365.2, 65.0], ["M9", 373.2, 65.0], ["M9", 365.2, 165.0], ["M9", 373.2, 165.0], ["M9", 365.2, 265.0], ["M9", 373.2, 265.0], ["M9", 365.2, 365.0], ["M9", 373.2, 365.0],
    ["M9", 413.2, 15.0], ["M9", 421.2, 15.0], ["M9", 413.2, 115.0], ["M9", 421.2, 115.0], ["M9", 413.2, 215.0], ["M9", 421.2, 215.0], ["M9", 413.2, 315.0], ["M9", 421.2, 315.0],
    ["M9", 469.2, 65.0], ["M9", 477.2, 65.0], ["M9", 469.2, 165.0], ["M9", 477.2, 165.0], ["M9", 469.2, 265.0], ["M9", 477.2, 265.0], ["M9", 469.2, 365.0], ["M9", 477.2, 365.0],
    ["M9", 517.2, 15.0], ["M9", 525.2, 15.0], ["M9", 517.2, 115.0], ["M9", 525.2, 115.0], ["M9", 517.2, 215.0], ["M9", 525.2, 215.0], ["M9", 517.2, 315.0], ["M9", 525.2, 315.0],
    ["M9", 565.2, 65.0], ["M9", 573.2, 65.0], ["M9", 565.2, 165.0], ["M9", 573.2, 165.0], ["M9", 565.2, 265.0], ["M9", 573.2, 265.0], ["M9", 565.2, 365.0], ["M9", 573.2, 365.0],
    ["M9", 613.2, 15.0], ["M9", 621.2, 15.0], ["M9", 613.2, 115.0], ["M9", 621.2, 115.0], ["M9", 613.2, 215.0], ["M9", 621.2, 215.0], ["M9", 613.2, 315.0], ["M9", 621.2, 315.0],
    ["M9", 669.2, 65.0], ["M9", 677.2, 65.0], ["M9", 669.2, 165.0], ["M9", 677.2, 165.0], ["M9", 669.2, 265.0], ["M9", 677.2, 265.0], ["M9", 669.2, 365.0], ["M9", 677.2, 365.0],
    ["M9", 717.2, 15.0], ["M9", 725.2, 15.0], ["M9", 717.2, 115.0], ["M9", 725.2, 115.0], ["M9", 717.2, 215.0], ["M9", 725.2, 215.0], ["M9", 717.2, 315.0], ["M9", 725.2, 315.0],
    ["M9", 765.2, 65.0], ["M9", 773.2, 65.0], ["M9", 765.2, 165.0], ["M9", 773.2, 165.0], ["M9", 765.2, 265.0], ["M9", 773.2, 265.0], ["M9", 765.2, 365.0], ["M9", 773.2, 365.0],
]
sources.VSS = [
    ["M9", 17.2, 65.0], ["M9", 25.2, 65.0], ["M9", 17.2, 165.0], ["M9", 25.2, 165.0], ["M9", 17.2, 265.0], ["M9", 25.2, 265.0], ["M9", 17.2, 365.0], ["M9", 25.2, 365.0],
    ["M9", 65.2, 15.0], ["M9", 73.2, 15.0], ["M9", 65.2, 115.0], ["M9", 73.2, 115.0], ["M9", 65.2, 215.0], ["M9", 73.2, 215.0], ["M9", 65.2, 315.0], ["M9", 73.2, 315.0],
    ["M9", 113.2, 65.0], ["M9", 121.2, 65.0], ["M9", 113.2, 165.0], ["M9", 121.2, 165.0], ["M9", 113.2, 265.0], ["M9", 121.2, 265.0], ["M9", 113.2, 365.0], ["M9", 121.2, 365.0],
    ["M9", 169.2, 15.0], ["M9", 177.2, 15.0], ["M9", 169.2, 115.0], ["M9", 177.2, 115.0], ["M9", 169.2, 215.0], ["M9", 177.2, 215.0], ["M9", 169.2, 315.0], ["M9", 177.2, 315.0],
    ["M9", 217.2, 65.0], ["M9", 225.2, 65.0], ["M9", 217.2, 165.0], ["M9", 225.2, 165.0], ["M9", 217.2, 265.0], ["M9", 225.2, 265.0], ["M9", 217.2, 365.0], ["M9", 225.2, 365.0],
    ["M9", 265.2, 15.0], ["M9", 273.2, 15.0], ["M9", 265.2, 115.0], ["M9", 273.2, 115.0], ["M9", 265.2, 215.0], ["M9", 273.2, 215.0], ["M9", 265.2, 315.0], ["M9", 273.2, 315.0],
    ["M9", 313.2, 65.0], ["M9", 321.2, 65.0], ["M9", 313.2, 165.0], ["M9", 321.2, 165.0], ["M9", 313.2, 265.0], ["M9", 321.2, 265.0], ["M9", 313.2, 365.0], ["M9", 321.2, 365.0],
    ["M9", 369.2, 15.0], ["M9", 377.2, 15.0], ["M9", 369.2, 115.0], ["M9", 377.2, 115.0], ["M9", 369.2, 215.0], ["M9", 377.2, 215.0], ["M9", 369.2, 315.0], ["M9", 377.2, 315.0],
    ["M9", 417.2, 65.0], ["M9", 425.2, 65.0], ["M9", 417.2, 165.0], ["M9", 425.2, 165.0], ["M9", 417.2, 265.0], ["M9", 425.2, 265.0], ["M9", 417.2, 365.0], ["M9", 425.2, 365.0],
    ["M9", 465.2, 15.0], ["M9", 473.2, 15.0], ["M9", 465.2, 115.0], ["M9", 473.2, 115.0], ["M9", 465.2, 215.0], ["M9", 473.2, 215.0], ["M9", 465.2, 315.0], ["M9", 473.2, 315.0],
    ["M9", 513.2, 65.0], ["M9", 521.2, 65.0], ["M9", 513.2, 165.0], ["M9", 521.2, 165.0], ["M9", 513.2, 265.0], ["M9", 521.2, 265.0], ["M9", 513.2, 365.0], ["M9", 521.2, 365.0],
    ["M9", 569.2, 15.0], ["M9", 577.2, 15.0], ["M9", 569.2, 115.0], ["M9", 577.2, 115.0], ["M9", 569.2, 215.0], ["M9", 577.2, 215.0], ["M9", 569.2, 315.0], ["M9", 577.2, 315.0],
    ["M9", 617.2, 65.0], ["M9", 625.2, 65.0], ["M9", 617.2, 165.0], ["M9", 625.2, 165.0], ["M9", 617.2, 265.0], ["M9", 625.2, 265.0], ["M9", 617.2, 365.0], ["M9", 625.2, 365.0],
    ["M9", 665.2, 15.0], ["M9", 673.2, 15.0], ["M9", 665.2, 115.0], ["M9", 673.2, 115.0], ["M9", 665.2, 215.0], ["M9", 673.2, 215.0], ["M9", 665.2, 315.0], ["M9", 673.2, 315.0],
    ["M9", 713.2, 65.0], ["M9", 721.2, 65.0], ["M9", 713.2, 165.0], ["M9", 721.2, 165.0], ["M9", 713.2, 265.0], ["M9", 721.2, 265.0], ["M9", 713.2, 365.0], ["M9", 721.2, 365.0],
    ["M9", 769.2, 15.0], ["M9", 777.2, 15.0], ["M9", 769.2, 115.0], ["M9", 777.2, 115.0], ["M9", 769.2, 215.0], ["M9", 777.2, 215.0], ["M9", 769.2, 315.0], ["M9", 777.2, 315.0],
]

# RTL FREEZE
# The outline fixed at RTL freeze: 790.02 x 379.89 um.
[[goal]]
figure = "die_area_um2"
max = 300121
