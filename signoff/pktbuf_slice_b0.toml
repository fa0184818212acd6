include = "signoff/pktbuf_slice.limits.toml"
design = "designs/pktbuf_slice_b0.json"

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pktbuf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pktbuf_slice.sdc"]

# MACROS
# The function checks simulate the B0 RTL. The layout files, the supply feed and the [frozen]
# table follow the B0 layout ECO and come with it.
[[macro]]
name = "fakeram_256x128"
model = ["build/b0/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b0/rtl/models/fakeram_256x64.sv"]

# The slice is tested inside the top's bench, whose refcount unit holds this register file.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"
