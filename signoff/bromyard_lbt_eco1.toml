# ----------------------------------------------------------------------------
# bromyard_lbt_eco1.toml : sign-off configuration of ECO 1
# ----------------------------------------------------------------------------

include  = "signoff/bromyard_lbt.limits.toml"
name     = "bromyard_lbt-$variant"
design   = "build/eco1/design.json"
patience = 4

related_clocks = [["core_clk", "axi_clk"]]

[vars]
variant = "eco1"

# The patched RTL is synthesized on its own, so that equivalence proves the
# ECO netlist against it
[files]
synth = "build/eco1/synth/bromyard_lbt.v"
odb   = "build/eco1/final/bromyard_lbt.odb"
gds   = "build/eco1/final/bromyard_lbt.gds"

# ----------------------------------------------------------------------------
# Frozen base layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/bromyard_lbt.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c08_r03_flop", "spare_c07_r03_flop"]
reason = "ECO 1 clocks two spare flops, the STATUS bit 2 flop from an ungated core_clk leaf and the clear mask bit 2 flop from the AXI register clock, so the clock tree gains those two sinks"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bromyard_lbt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bromyard_lbt_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mac_req[20]", "mac_req[21]", "mac_req[22]", "mac_req[23]", "mac_req[24]", "mac_req[25]", "mac_req[26]", "mac_req[27]", "mac_req[28]", "mac_req[29]", "mac_req[30]", "mac_req[31]"]
reason = "reserved bits of the MAC request word, ignored by definition"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every AXI4-Lite response is OKAY"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The patched design file gives every run +case_dir, which the run's name
# keeps
[power]
workload = "test=workload,case_dir=cases"
