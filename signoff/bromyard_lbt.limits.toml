# Bromyard-LBT sign-off limits, from the requirements (partition hand-off sheet)

kind = "block"
kit  = "asap7"

# Planned size is about 52,000 placed cells. This is a ceiling at twice
# that estimate, because synthesis settings alone move the count by half.
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------

# East edge: MAC slot scheduler
[[timing.port]]
name      = "mac_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# West edge: DFE samples
[[timing.port]]
name      = "dfe_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# North edge: NAV link
[[timing.port]]
name      = "nav_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# North edge: AXI4-Lite on axi_clk, 900 ps of its 2 ns
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# North edge: tick, resets and scan ports take the NAV link's budget
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------
# Ports, scan shift at 100 MHz
# ----------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------
# Memories, power for IR analysis
# ----------------------------------------------------------------------

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeregfile_64x64  = 1.5
fakeram_256x64     = 2.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained input rate of the workload run, every output checked
[[goal]]
figure = "bench_throughput_msps"
min    = 320

# NAV update accepted to that channel's grant dropped, in core cycles
[[goal]]
figure = "bench_nav_grant_cycles"
max    = 6

# Outline fixed at RTL freeze: 188.325 x 125.550 um, a 3:2 die at 54%
# starting utilization with every flop at scan-flop area
[[goal]]
figure = "die_area_um2"
min    = 23643
max    = 23645
