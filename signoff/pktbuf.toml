include = "signoff/pktbuf.limits.toml"
design = "designs/pktbuf.json"

[vars]
slice_views = "build/slice/abstract"

[files]
synth = "build/top/synth.v"
def = "build/top/3_place.def"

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

[[macro]]
name = "pktbuf_slice"
lef = "$slice_views/pktbuf_slice.lef"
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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"
