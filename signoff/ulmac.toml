# ----------------------------------------------------------------------------
# ulmac.toml  Sign-off configuration of the ulmac block
# ----------------------------------------------------------------------------

include = ["signoff/ulmac.limits.toml", "signoff/ulmac.power.toml", "$die_goal"]
design  = "design.json"

# The die-area goal of the RTL freeze needs a layout. The function checks,
# which run without one (make function, in CI), name the file that holds
# no goal; the whole run judges the goal.
# About 100,000 cells flat with 13 macros: every tool's time-out times four
patience = 4

# A trial layout is judged from its own results folder (-D results=...)
[vars]
die_goal = "signoff/ulmac.die.toml"
results  = "build/flow/results/asap7/ulmac/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ---------------------------------------------------------------- timing
# The longest bound is presetn to apb_pready, one pclk period
[timing]
max_delay_ns = 10.0

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/ulmac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ulmac_shift.sdc"]

# ---------------------------------------------------------------- macros
# The kit's fakeram models OR each write into the old word; these replace it.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts each transfer in its setup phase and completes it with a registered pready, so the access phase adds no information"

[[allow]]
what   = "unread_input"
names  = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
    "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
    "apb_pwdata[30]", "apb_pwdata[31]", "grant_data[38]", "grant_data[39]", "grant_data[40]",
    "grant_data[41]", "grant_data[42]", "grant_data[43]", "grant_data[44]", "grant_data[45]",
    "grant_data[46]", "grant_data[47]", "grant_data[48]", "grant_data[49]", "grant_data[50]",
    "grant_data[51]", "grant_data[52]", "grant_data[53]", "grant_data[54]", "grant_data[55]",
    "grant_data[56]", "grant_data[57]", "grant_data[58]", "grant_data[59]", "grant_data[60]",
    "grant_data[61]", "grant_data[62]", "grant_data[63]", "descriptor_data[61]",
    "descriptor_data[62]", "descriptor_data[63]",
]
reason = "registers are word-addressed and at most 17 bits wide; grant bits 63:38 and descriptor bits 63:61 are reserved and ignored"

[[allow]]
what   = "constant_output"
names  = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
    "axi_araddr[5]", "axi_araddr[6]", "axi_arlen", "axi_arsize", "axi_arburst",
    "axi_arid[5]",
]
reason = "every read is a 128-byte-aligned INCR burst of four 32-byte beats, and 24 tracker entries need only IDs 0 to 23"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.request", "u_apb_registers.acknowledge", "u_apb_registers.core_active", "u_apb_registers.core_up", "u_apb_registers.irq_level"]
reason = "four-phase request and acknowledge of the register access, core state and interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.hold_address", "u_apb_registers.hold_write", "u_apb_registers.hold_wdata"]
reason = "access held in pclk while request is high, taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.response_data", "u_apb_registers.response_error"]
reason = "response held in clk while acknowledge is high, taken in pclk only after the synchronized acknowledge"

