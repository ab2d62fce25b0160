# ----------------------------------------------------------------------------
# bromyard_lbt_eco2.toml : sign-off configuration of ECO 2
# ----------------------------------------------------------------------------

include  = "signoff/bromyard_lbt.limits.toml"
name     = "bromyard_lbt-$variant"
design   = "build/eco2/design.json"
patience = 4

related_clocks = [["core_clk", "axi_clk"]]

[vars]
variant = "eco2"

# The patched RTL is synthesized on its own, so that equivalence proves the
# ECO netlist against it. The shift mode reads the patched constraints, which
# time scan_en.
[files]
synth = "build/eco2/synth/bromyard_lbt.v"
odb   = "build/eco2/final/bromyard_lbt.odb"
gds   = "build/eco2/final/bromyard_lbt.gds"

# ----------------------------------------------------------------------------
# Frozen base layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco1/final/bromyard_lbt.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c05_r04_flop"]
reason = "ECO 2 clocks one spare flop, the write-pending register, from an ungated axi_clk leaf, so the clock tree gains that sink"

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
sdc  = ["build/eco2/src/constraints/bromyard_lbt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco2/src/constraints/bromyard_lbt_shift.sdc"]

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
