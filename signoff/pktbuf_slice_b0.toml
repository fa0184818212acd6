include = "signoff/pktbuf_slice.limits.toml"
design = "designs/pktbuf_slice_b0.json"

[files]
synth = "build/b0/slice/synth.v"
def = "build/b0/slice/6_final.def"
gds = "build/b0/slice/pktbuf_slice.gds"

# ECO ON THE A0 LAYOUT
# The start is the routed A0 slice as the ECO copied it. Every A0 register keeps its name, place and clock
# leaf. The eight age registers are new sinks on existing leaves.
[frozen]
start = "build/b0/slice/start/6_final.def"
keep = ["pins", "outline", "clock_tree"]
except = ["u_arbiter.bank_age*"]
reason = "the B0 arbiter's eight age registers are new sinks, each on the nearest existing leaf of the core clock"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 400

[[goal]]
figure = "cells_moved"
max = 2000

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
# The function checks simulate the B0 RTL.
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

# SUPPLY FEED
# The slice has no bumps. The top's M7 straps (VSS at x = 5.4 + 10.8k, VDD at x = 10.8k, in a west slice's frame)
# cross the slice's M6 supply pins and drop onto them, so the feed points are those crossings.
[power]
sources.VDD = [
    ["M6", 10.8, 2.7], ["M6", 21.6, 2.7], ["M6", 32.4, 2.7], ["M6", 43.2, 2.7], ["M6", 54.0, 2.7], ["M6", 64.8, 2.7],
    ["M6", 75.6, 2.7], ["M6", 86.4, 2.7], ["M6", 97.2, 2.7], ["M6", 108.0, 2.7], ["M6", 118.8, 2.7], ["M6", 129.6, 2.7],
    ["M6", 140.4, 2.7], ["M6", 151.2, 2.7], ["M6", 162.0, 2.7], ["M6", 172.8, 2.7], ["M6", 183.6, 2.7], ["M6", 194.4, 2.7],
    ["M6", 205.2, 2.7], ["M6", 216.0, 2.7], ["M6", 226.8, 2.7], ["M6", 237.6, 2.7], ["M6", 248.4, 2.7], ["M6", 259.2, 2.7],
    ["M6", 270.0, 2.7], ["M6", 280.8, 2.7], ["M6", 291.6, 2.7], ["M6", 302.4, 2.7], ["M6", 313.2, 2.7], ["M6", 324.0, 2.7],
    ["M6", 334.8, 2.7], ["M6", 345.6, 2.7], ["M6", 356.4, 2.7], ["M6", 367.2, 2.7], ["M6", 378.0, 2.7], ["M6", 388.8, 2.7],
    ["M6", 10.8, 13.5], ["M6", 21.6, 13.5], ["M6", 32.4, 13.5], ["M6", 43.2, 13.5], ["M6", 54.0, 13.5], ["M6", 64.8, 13.5],
    ["M6", 75.6, 13.5], ["M6", 86.4, 13.5], ["M6", 97.2, 13.5], ["M6", 108.0, 13.5], ["M6", 118.8, 13.5], ["M6", 129.6, 13.5],
    ["M6", 140.4, 13.5], ["M6", 151.2, 13.5], ["M6", 162.0, 13.5], ["M6", 172.8, 13.5], ["M6", 183.6, 13.5], ["M6", 194.4, 13.5],
    ["M6", 205.2, 13.5], ["M6", 216.0, 13.5], ["M6", 226.8, 13.5], ["M6", 237.6, 13.5], ["M6", 248.4, 13.5], ["M6", 259.2, 13.5],
    ["M6", 270.0, 13.5], ["M6", 280.8, 13.5], ["M6", 291.6, 13.5], ["M6", 302.4, 13.5], ["M6", 313.2, 13.5], ["M6", 324.0, 13.5],
    ["M6", 334.8, 13.5], ["M6", 345.6, 13.5], ["M6", 356.4, 13.5], ["M6", 367.2, 13.5], ["M6", 378.0, 13.5], ["M6", 388.8, 13.5],
    ["M6", 10.8, 24.3], ["M6", 21.6, 24.3], ["M6", 32.4, 24.3], ["M6", 43.2, 24.3], ["M6", 54.0, 24.3], ["M6", 64.8, 24.3],
    ["M6", 75.6, 24.3], ["M6", 86.4, 24.3], ["M6", 97.2, 24.3], ["M6", 108.0, 24.3], ["M6", 118.8, 24.3], ["M6", 129.6, 24.3],
    ["M6", 140.4, 24.3], ["M6", 151.2, 24.3], ["M6", 162.0, 24.3], ["M6", 172.8, 24.3], ["M6", 183.6, 24.3], ["M6", 194.4, 24.3],
    ["M6", 205.2, 24.3], ["M6", 216.0, 24.3], ["M6", 226.8, 24.3], ["M6", 237.6, 24.3], ["M6", 248.4, 24.3], ["M6", 259.2, 24.3],
    ["M6", 270.0, 24.3], ["M6", 280.8, 24.3], ["M6", 291.6, 24.3], ["M6", 302.4, 24.3], ["M6", 313.2, 24.3], ["M6", 324.0, 24.3],
    ["M6", 334.8, 24.3], ["M6", 345.6, 24.3], ["M6", 356.4, 24.3], ["M6", 367.2, 24.3], ["M6", 378.0, 24.3], ["M6", 388.8, 24.3],
    ["M6", 10.8, 35.1], ["M6", 21.6, 35.1], ["M6", 32.4, 35.1], ["M6", 43.2, 35.1], ["M6", 54.0, 35.1], ["M6", 64.8, 35.1],
    ["M6", 75.6, 35.1], ["M6", 86.4, 35.1], ["M6", 97.2, 35.1], ["M6", 108.0, 35.1], ["M6", 118.8, 35.1], ["M6", 129.6, 35.1],
    ["M6", 140.4, 35.1], ["M6", 151.2, 35.1], ["M6", 162.0, 35.1], ["M6", 172.8, 35.1], ["M6", 183.6, 35.1], ["M6", 194.4, 35.1],
    ["M6", 205.2, 35.1], ["M6", 216.0, 35.1], ["M6", 226.8, 35.1], ["M6", 237.6, 35.1], ["M6", 248.4, 35.1], ["M6", 259.2, 35.1],
    ["M6", 270.0, 35.1], ["M6", 280.8, 35.1], ["M6", 291.6, 35.1], ["M6", 302.4, 35.1], ["M6", 313.2, 35.1], ["M6", 324.0, 35.1],
    ["M6", 334.8, 35.1], ["M6", 345.6, 35.1], ["M6", 356.4, 35.1], ["M6", 367.2, 35.1], ["M6", 378.0, 35.1], ["M6", 388.8, 35.1],
    ["M6", 10.8, 45.9], ["M6", 21.6, 45.9], ["M6", 32.4, 45.9], ["M6", 43.2, 45.9], ["M6", 54.0, 45.9], ["M6", 64.8, 45.9],
    ["M6", 75.6, 45.9], ["M6", 86.4, 45.9], ["M6", 97.2, 45.9], ["M6", 108.0, 45.9], ["M6", 118.8, 45.9], ["M6", 129.6, 45.9],
    ["M6", 140.4, 45.9], ["M6", 151.2, 45.9], ["M6", 162.0, 45.9], ["M6", 172.8, 45.9], ["M6", 183.6, 45.9], ["M6", 194.4, 45.9],
    ["M6", 205.2, 45.9], ["M6", 216.0, 45.9], ["M6", 226.8, 45.9], ["M6", 237.6, 45.9], ["M6", 248.4, 45.9], ["M6", 259.2, 45.9],
    ["M6", 270.0, 45.9], ["M6", 280.8, 45.9], ["M6", 291.6, 45.9], ["M6", 302.4, 45.9], ["M6", 313.2, 45.9], ["M6", 324.0, 45.9],
    ["M6", 334.8, 45.9], ["M6", 345.6, 45.9], ["M6", 356.4, 45.9], ["M6", 367.2, 45.9], ["M6", 378.0, 45.9], ["M6", 388.8, 45.9],
    ["M6", 10.8, 56.7], ["M6", 21.6, 56.7], ["M6", 32.4, 56.7], ["M6", 43.2, 56.7], ["M6", 54.0, 56.7], ["M6", 64.8, 56.7],
    ["M6", 75.6, 56.7], ["M6", 86.4, 56.7], ["M6", 97.2, 56.7], ["M6", 108.0, 56.7], ["M6", 118.8, 56.7], ["M6", 129.6, 56.7],
    ["M6", 140.4, 56.7], ["M6", 151.2, 56.7], ["M6", 162.0, 56.7], ["M6", 172.8, 56.7], ["M6", 183.6, 56.7], ["M6", 194.4, 56.7],
    ["M6", 205.2, 56.7], ["M6", 216.0, 56.7], ["M6", 226.8, 56.7], ["M6", 237.6, 56.7], ["M6", 248.4, 56.7], ["M6", 259.2, 56.7],
    ["M6", 270.0, 56.7], ["M6", 280.8, 56.7], ["M6", 291.6, 56.7], ["M6", 302.4, 56.7], ["M6", 313.2, 56.7], ["M6", 324.0, 56.7],
    ["M6", 334.8, 56.7], ["M6", 345.6, 56.7], ["M6", 356.4, 56.7], ["M6", 367.2, 56.7], ["M6", 378.0, 56.7], ["M6", 388.8, 56.7],
    ["M6", 10.8, 67.5], ["M6", 21.6, 67.5], ["M6", 32.4, 67.5], ["M6", 43.2, 67.5], ["M6", 54.0, 67.5], ["M6", 64.8, 67.5],
    ["M6", 75.6, 67.5], ["M6", 86.4, 67.5], ["M6", 97.2, 67.5], ["M6", 108.0, 67.5], ["M6", 118.8, 67.5], ["M6", 129.6, 67.5],
    ["M6", 140.4, 67.5], ["M6", 151.2, 67.5], ["M6", 162.0, 67.5], ["M6", 172.8, 67.5], ["M6", 183.6, 67.5], ["M6", 194.4, 67.5],
    ["M6", 205.2, 67.5], ["M6", 216.0, 67.5], ["M6", 226.8, 67.5], ["M6", 237.6, 67.5], ["M6", 248.4, 67.5], ["M6", 259.2, 67.5],
    ["M6", 270.0, 67.5], ["M6", 280.8, 67.5], ["M6", 291.6, 67.5], ["M6", 302.4, 67.5], ["M6", 313.2, 67.5], ["M6", 324.0, 67.5],
    ["M6", 334.8, 67.5], ["M6", 345.6, 67.5], ["M6", 356.4, 67.5], ["M6", 367.2, 67.5], ["M6", 378.0, 67.5], ["M6", 388.8, 67.5],
    ["M6", 10.8, 78.3], ["M6", 21.6, 78.3], ["M6", 32.4, 78.3], ["M6", 43.2, 78.3], ["M6", 54.0, 78.3], ["M6", 64.8, 78.3],
    ["M6", 75.6, 78.3], ["M6", 86.4, 78.3], ["M6", 97.2, 78.3], ["M6", 108.0, 78.3], ["M6", 118.8, 78.3], ["M6", 129.6, 78.3],
    ["M6", 140.4, 78.3], ["M6", 151.2, 78.3], ["M6", 162.0, 78.3], ["M6", 172.8, 78.3], ["M6", 183.6, 78.3], ["M6", 194.4, 78.3],
    ["M6", 205.2, 78.3], ["M6", 216.0, 78.3], ["M6", 226.8, 78.3], ["M6", 237.6, 78.3], ["M6", 248.4, 78.3], ["M6", 259.2, 78.3],
    ["M6", 270.0, 78.3], ["M6", 280.8, 78.3], ["M6", 291.6, 78.3], ["M6", 302.4, 78.3], ["M6", 313.2, 78.3], ["M6", 324.0, 78.3],
    ["M6", 334.8, 78.3], ["M6", 345.6, 78.3], ["M6", 356.4, 78.3], ["M6", 367.2, 78.3], ["M6", 378.0, 78.3], ["M6", 388.8, 78.3],
    ["M6", 10.8, 89.1], ["M6", 21.6, 89.1], ["M6", 32.4, 89.1], ["M6", 43.2, 89.1], ["M6", 54.0, 89.1], ["M6", 64.8, 89.1],
    ["M6", 75.6, 89.1], ["M6", 86.4, 89.1], ["M6", 97.2, 89.1], ["M6", 108.0, 89.1], ["M6", 118.8, 89.1], ["M6", 129.6, 89.1],
    ["M6", 140.4, 89.1], ["M6", 151.2, 89.1], ["M6", 162.0, 89.1], ["M6", 172.8, 89.1], ["M6", 183.6, 89.1], ["M6", 194.4, 89.1],
    ["M6", 205.2, 89.1], ["M6", 216.0, 89.1], ["M6", 226.8, 89.1], ["M6", 237.6, 89.1], ["M6", 248.4, 89.1], ["M6", 259.2, 89.1],
    ["M6", 270.0, 89.1], ["M6", 280.8, 89.1], ["M6", 291.6, 89.1], ["M6", 302.4, 89.1], ["M6", 313.2, 89.1], ["M6", 324.0, 89.1],
    ["M6", 334.8, 89.1], ["M6", 345.6, 89.1], ["M6", 356.4, 89.1], ["M6", 367.2, 89.1], ["M6", 378.0, 89.1], ["M6", 388.8, 89.1],
    ["M6", 10.8, 99.9], ["M6", 21.6, 99.9], ["M6", 32.4, 99.9], ["M6", 43.2, 99.9], ["M6", 54.0, 99.9], ["M6", 64.8, 99.9],
    ["M6", 75.6, 99.9], ["M6", 86.4, 99.9], ["M6", 97.2, 99.9], ["M6", 108.0, 99.9], ["M6", 118.8, 99.9], ["M6", 129.6, 99.9],
    ["M6", 140.4, 99.9], ["M6", 151.2, 99.9], ["M6", 162.0, 99.9], ["M6", 172.8, 99.9], ["M6", 183.6, 99.9], ["M6", 194.4, 99.9],
    ["M6", 205.2, 99.9], ["M6", 216.0, 99.9], ["M6", 226.8, 99.9], ["M6", 237.6, 99.9], ["M6", 248.4, 99.9], ["M6", 259.2, 99.9],
    ["M6", 270.0, 99.9], ["M6", 280.8, 99.9], ["M6", 291.6, 99.9], ["M6", 302.4, 99.9], ["M6", 313.2, 99.9], ["M6", 324.0, 99.9],
    ["M6", 334.8, 99.9], ["M6", 345.6, 99.9], ["M6", 356.4, 99.9], ["M6", 367.2, 99.9], ["M6", 378.0, 99.9], ["M6", 388.8, 99.9],
    ["M6", 10.8, 110.7], ["M6", 21.6, 110.7], ["M6", 32.4, 110.7], ["M6", 43.2, 110.7], ["M6", 54.0, 110.7], ["M6", 64.8, 110.7],
    ["M6", 75.6, 110.7], ["M6", 86.4, 110.7], ["M6", 97.2, 110.7], ["M6", 108.0, 110.7], ["M6", 118.8, 110.7], ["M6", 129.6, 110.7],
    ["M6", 140.4, 110.7], ["M6", 151.2, 110.7], ["M6", 162.0, 110.7], ["M6", 172.8, 110.7], ["M6", 183.6, 110.7], ["M6", 194.4, 110.7],
    ["M6", 205.2, 110.7], ["M6", 216.0, 110.7], ["M6", 226.8, 110.7], ["M6", 237.6, 110.7], ["M6", 248.4, 110.7], ["M6", 259.2, 110.7],
    ["M6", 270.0, 110.7], ["M6", 280.8, 110.7], ["M6", 291.6, 110.7], ["M6", 302.4, 110.7], ["M6", 313.2, 110.7], ["M6", 324.0, 110.7],
    ["M6", 334.8, 110.7], ["M6", 345.6, 110.7], ["M6", 356.4, 110.7], ["M6", 367.2, 110.7], ["M6", 378.0, 110.7], ["M6", 388.8, 110.7],
]
sources.VSS = [
    ["M6", 5.4, 8.1], ["M6", 16.2, 8.1], ["M6", 27.0, 8.1], ["M6", 37.8, 8.1], ["M6", 48.6, 8.1], ["M6", 59.4, 8.1],
    ["M6", 70.2, 8.1], ["M6", 81.0, 8.1], ["M6", 91.8, 8.1], ["M6", 102.6, 8.1], ["M6", 113.4, 8.1], ["M6", 124.2, 8.1],
    ["M6", 135.0, 8.1], ["M6", 145.8, 8.1], ["M6", 156.6, 8.1], ["M6", 167.4, 8.1], ["M6", 178.2, 8.1], ["M6", 189.0, 8.1],
    ["M6", 199.8, 8.1], ["M6", 210.6, 8.1], ["M6", 221.4, 8.1], ["M6", 232.2, 8.1], ["M6", 243.0, 8.1], ["M6", 253.8, 8.1],
    ["M6", 264.6, 8.1], ["M6", 275.4, 8.1], ["M6", 286.2, 8.1], ["M6", 297.0, 8.1], ["M6", 307.8, 8.1], ["M6", 318.6, 8.1],
    ["M6", 329.4, 8.1], ["M6", 340.2, 8.1], ["M6", 351.0, 8.1], ["M6", 361.8, 8.1], ["M6", 372.6, 8.1], ["M6", 383.4, 8.1],
    ["M6", 5.4, 18.9], ["M6", 16.2, 18.9], ["M6", 27.0, 18.9], ["M6", 37.8, 18.9], ["M6", 48.6, 18.9], ["M6", 59.4, 18.9],
    ["M6", 70.2, 18.9], ["M6", 81.0, 18.9], ["M6", 91.8, 18.9], ["M6", 102.6, 18.9], ["M6", 113.4, 18.9], ["M6", 124.2, 18.9],
    ["M6", 135.0, 18.9], ["M6", 145.8, 18.9], ["M6", 156.6, 18.9], ["M6", 167.4, 18.9], ["M6", 178.2, 18.9], ["M6", 189.0, 18.9],
    ["M6", 199.8, 18.9], ["M6", 210.6, 18.9], ["M6", 221.4, 18.9], ["M6", 232.2, 18.9], ["M6", 243.0, 18.9], ["M6", 253.8, 18.9],
    ["M6", 264.6, 18.9], ["M6", 275.4, 18.9], ["M6", 286.2, 18.9], ["M6", 297.0, 18.9], ["M6", 307.8, 18.9], ["M6", 318.6, 18.9],
    ["M6", 329.4, 18.9], ["M6", 340.2, 18.9], ["M6", 351.0, 18.9], ["M6", 361.8, 18.9], ["M6", 372.6, 18.9], ["M6", 383.4, 18.9],
    ["M6", 5.4, 29.7], ["M6", 16.2, 29.7], ["M6", 27.0, 29.7], ["M6", 37.8, 29.7], ["M6", 48.6, 29.7], ["M6", 59.4, 29.7],
    ["M6", 70.2, 29.7], ["M6", 81.0, 29.7], ["M6", 91.8, 29.7], ["M6", 102.6, 29.7], ["M6", 113.4, 29.7], ["M6", 124.2, 29.7],
    ["M6", 135.0, 29.7], ["M6", 145.8, 29.7], ["M6", 156.6, 29.7], ["M6", 167.4, 29.7], ["M6", 178.2, 29.7], ["M6", 189.0, 29.7],
    ["M6", 199.8, 29.7], ["M6", 210.6, 29.7], ["M6", 221.4, 29.7], ["M6", 232.2, 29.7], ["M6", 243.0, 29.7], ["M6", 253.8, 29.7],
    ["M6", 264.6, 29.7], ["M6", 275.4, 29.7], ["M6", 286.2, 29.7], ["M6", 297.0, 29.7], ["M6", 307.8, 29.7], ["M6", 318.6, 29.7],
    ["M6", 329.4, 29.7], ["M6", 340.2, 29.7], ["M6", 351.0, 29.7], ["M6", 361.8, 29.7], ["M6", 372.6, 29.7], ["M6", 383.4, 29.7],
    ["M6", 5.4, 40.5], ["M6", 16.2, 40.5], ["M6", 27.0, 40.5], ["M6", 37.8, 40.5], ["M6", 48.6, 40.5], ["M6", 59.4, 40.5],
    ["M6", 70.2, 40.5], ["M6", 81.0, 40.5], ["M6", 91.8, 40.5], ["M6", 102.6, 40.5], ["M6", 113.4, 40.5], ["M6", 124.2, 40.5],
    ["M6", 135.0, 40.5], ["M6", 145.8, 40.5], ["M6", 156.6, 40.5], ["M6", 167.4, 40.5], ["M6", 178.2, 40.5], ["M6", 189.0, 40.5],
    ["M6", 199.8, 40.5], ["M6", 210.6, 40.5], ["M6", 221.4, 40.5], ["M6", 232.2, 40.5], ["M6", 243.0, 40.5], ["M6", 253.8, 40.5],
    ["M6", 264.6, 40.5], ["M6", 275.4, 40.5], ["M6", 286.2, 40.5], ["M6", 297.0, 40.5], ["M6", 307.8, 40.5], ["M6", 318.6, 40.5],
    ["M6", 329.4, 40.5], ["M6", 340.2, 40.5], ["M6", 351.0, 40.5], ["M6", 361.8, 40.5], ["M6", 372.6, 40.5], ["M6", 383.4, 40.5],
    ["M6", 5.4, 51.3], ["M6", 16.2, 51.3], ["M6", 27.0, 51.3], ["M6", 37.8, 51.3], ["M6", 48.6, 51.3], ["M6", 59.4, 51.3],
    ["M6", 70.2, 51.3], ["M6", 81.0, 51.3], ["M6", 91.8, 51.3], ["M6", 102.6, 51.3], ["M6", 113.4, 51.3], ["M6", 124.2, 51.3],
    ["M6", 135.0, 51.3], ["M6", 145.8, 51.3], ["M6", 156.6, 51.3], ["M6", 167.4, 51.3], ["M6", 178.2, 51.3], ["M6", 189.0, 51.3],
    ["M6", 199.8, 51.3], ["M6", 210.6, 51.3], ["M6", 221.4, 51.3], ["M6", 232.2, 51.3], ["M6", 243.0, 51.3], ["M6", 253.8, 51.3],
    ["M6", 264.6, 51.3], ["M6", 275.4, 51.3], ["M6", 286.2, 51.3], ["M6", 297.0, 51.3], ["M6", 307.8, 51.3], ["M6", 318.6, 51.3],
    ["M6", 329.4, 51.3], ["M6", 340.2, 51.3], ["M6", 351.0, 51.3], ["M6", 361.8, 51.3], ["M6", 372.6, 51.3], ["M6", 383.4, 51.3],
    ["M6", 5.4, 62.1], ["M6", 16.2, 62.1], ["M6", 27.0, 62.1], ["M6", 37.8, 62.1], ["M6", 48.6, 62.1], ["M6", 59.4, 62.1],
    ["M6", 70.2, 62.1], ["M6", 81.0, 62.1], ["M6", 91.8, 62.1], ["M6", 102.6, 62.1], ["M6", 113.4, 62.1], ["M6", 124.2, 62.1],
    ["M6", 135.0, 62.1], ["M6", 145.8, 62.1], ["M6", 156.6, 62.1], ["M6", 167.4, 62.1], ["M6", 178.2, 62.1], ["M6", 189.0, 62.1],
    ["M6", 199.8, 62.1], ["M6", 210.6, 62.1], ["M6", 221.4, 62.1], ["M6", 232.2, 62.1], ["M6", 243.0, 62.1], ["M6", 253.8, 62.1],
    ["M6", 264.6, 62.1], ["M6", 275.4, 62.1], ["M6", 286.2, 62.1], ["M6", 297.0, 62.1], ["M6", 307.8, 62.1], ["M6", 318.6, 62.1],
    ["M6", 329.4, 62.1], ["M6", 340.2, 62.1], ["M6", 351.0, 62.1], ["M6", 361.8, 62.1], ["M6", 372.6, 62.1], ["M6", 383.4, 62.1],
    ["M6", 5.4, 72.9], ["M6", 16.2, 72.9], ["M6", 27.0, 72.9], ["M6", 37.8, 72.9], ["M6", 48.6, 72.9], ["M6", 59.4, 72.9],
    ["M6", 70.2, 72.9], ["M6", 81.0, 72.9], ["M6", 91.8, 72.9], ["M6", 102.6, 72.9], ["M6", 113.4, 72.9], ["M6", 124.2, 72.9],
    ["M6", 135.0, 72.9], ["M6", 145.8, 72.9], ["M6", 156.6, 72.9], ["M6", 167.4, 72.9], ["M6", 178.2, 72.9], ["M6", 189.0, 72.9],
    ["M6", 199.8, 72.9], ["M6", 210.6, 72.9], ["M6", 221.4, 72.9], ["M6", 232.2, 72.9], ["M6", 243.0, 72.9], ["M6", 253.8, 72.9],
    ["M6", 264.6, 72.9], ["M6", 275.4, 72.9], ["M6", 286.2, 72.9], ["M6", 297.0, 72.9], ["M6", 307.8, 72.9], ["M6", 318.6, 72.9],
    ["M6", 329.4, 72.9], ["M6", 340.2, 72.9], ["M6", 351.0, 72.9], ["M6", 361.8, 72.9], ["M6", 372.6, 72.9], ["M6", 383.4, 72.9],
    ["M6", 5.4, 83.7], ["M6", 16.2, 83.7], ["M6", 27.0, 83.7], ["M6", 37.8, 83.7], ["M6", 48.6, 83.7], ["M6", 59.4, 83.7],
    ["M6", 70.2, 83.7], ["M6", 81.0, 83.7], ["M6", 91.8, 83.7], ["M6", 102.6, 83.7], ["M6", 113.4, 83.7], ["M6", 124.2, 83.7],
    ["M6", 135.0, 83.7], ["M6", 145.8, 83.7], ["M6", 156.6, 83.7], ["M6", 167.4, 83.7], ["M6", 178.2, 83.7], ["M6", 189.0, 83.7],
    ["M6", 199.8, 83.7], ["M6", 210.6, 83.7], ["M6", 221.4, 83.7], ["M6", 232.2, 83.7], ["M6", 243.0, 83.7], ["M6", 253.8, 83.7],
    ["M6", 264.6, 83.7], ["M6", 275.4, 83.7], ["M6", 286.2, 83.7], ["M6", 297.0, 83.7], ["M6", 307.8, 83.7], ["M6", 318.6, 83.7],
    ["M6", 329.4, 83.7], ["M6", 340.2, 83.7], ["M6", 351.0, 83.7], ["M6", 361.8, 83.7], ["M6", 372.6, 83.7], ["M6", 383.4, 83.7],
    ["M6", 5.4, 94.5], ["M6", 16.2, 94.5], ["M6", 27.0, 94.5], ["M6", 37.8, 94.5], ["M6", 48.6, 94.5], ["M6", 59.4, 94.5],
    ["M6", 70.2, 94.5], ["M6", 81.0, 94.5], ["M6", 91.8, 94.5], ["M6", 102.6, 94.5], ["M6", 113.4, 94.5], ["M6", 124.2, 94.5],
    ["M6", 135.0, 94.5], ["M6", 145.8, 94.5], ["M6", 156.6, 94.5], ["M6", 167.4, 94.5], ["M6", 178.2, 94.5], ["M6", 189.0, 94.5],
    ["M6", 199.8, 94.5], ["M6", 210.6, 94.5], ["M6", 221.4, 94.5], ["M6", 232.2, 94.5], ["M6", 243.0, 94.5], ["M6", 253.8, 94.5],
    ["M6", 264.6, 94.5], ["M6", 275.4, 94.5], ["M6", 286.2, 94.5], ["M6", 297.0, 94.5], ["M6", 307.8, 94.5], ["M6", 318.6, 94.5],
    ["M6", 329.4, 94.5], ["M6", 340.2, 94.5], ["M6", 351.0, 94.5], ["M6", 361.8, 94.5], ["M6", 372.6, 94.5], ["M6", 383.4, 94.5],
    ["M6", 5.4, 105.3], ["M6", 16.2, 105.3], ["M6", 27.0, 105.3], ["M6", 37.8, 105.3], ["M6", 48.6, 105.3], ["M6", 59.4, 105.3],
    ["M6", 70.2, 105.3], ["M6", 81.0, 105.3], ["M6", 91.8, 105.3], ["M6", 102.6, 105.3], ["M6", 113.4, 105.3], ["M6", 124.2, 105.3],
    ["M6", 135.0, 105.3], ["M6", 145.8, 105.3], ["M6", 156.6, 105.3], ["M6", 167.4, 105.3], ["M6", 178.2, 105.3], ["M6", 189.0, 105.3],
    ["M6", 199.8, 105.3], ["M6", 210.6, 105.3], ["M6", 221.4, 105.3], ["M6", 232.2, 105.3], ["M6", 243.0, 105.3], ["M6", 253.8, 105.3],
    ["M6", 264.6, 105.3], ["M6", 275.4, 105.3], ["M6", 286.2, 105.3], ["M6", 297.0, 105.3], ["M6", 307.8, 105.3], ["M6", 318.6, 105.3],
    ["M6", 329.4, 105.3], ["M6", 340.2, 105.3], ["M6", 351.0, 105.3], ["M6", 361.8, 105.3], ["M6", 372.6, 105.3], ["M6", 383.4, 105.3],
]
