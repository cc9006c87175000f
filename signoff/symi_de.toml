# Symi-DE revision A, 870 MHz

include = "signoff/symi_de.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[routing]
top_supply_layer = "M8"   # straps on M7 and M8, block supply pins on M8

# scan, added after synthesis
# The flops take their scan twins before placement and the chains are
# stitched after global placement, so scan_en stays low in every comparison.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# power, from the bench's workload run
# The memories' own power is an estimate at 900 MHz: 3 mW for each 256x64
# or 128x64 macro and 1.5 mW for each smaller one.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_32x46 = 1.5
macro_mw.fakeram7_64x28 = 1.5

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# scan ports in functional mode, where the specification gives none
# The chains are stitched, so scan_in and scan_out reach registers in every
# mode. The SDC gives them 40% of their chain's clock, as for the DMA ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# port budgets in scan shift, where the specification gives none
# Scan shift moves only the chains, at 100 MHz. The functional ports keep the
# shares of the shift period that the shift SDC gives them, at least 40%.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
