include = "signoff/pktbuf.limits.toml"
design = "designs/pktbuf_b0.json"
# The top's GDS holds the four slices flat, about 5.2 million instances, so every tool gets three times its time.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pktbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pktbuf.sdc"]

# MACROS
# The function checks simulate the slice from the B0 RTL. Its views, the layout files, the supply feed and the
# [frozen] table follow the B0 layout ECO and come with it.
[[macro]]
name = "fakeram_256x128"
model = ["build/b0/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b0/rtl/models/fakeram_256x64.sv"]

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
# and STATUS bits 0 to 4 (interface notes, APB registers).
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an APB access is taken up in its setup phase and ended by pready, so the access phase's enable is never needed"

[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
    "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no register has a writable bit above bit 4, so the upper write data bits are never stored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"
