# ulmac.limits.toml: the specification's sign-off limits for ulmac

kind = "block"
kit  = "asap7"

# planned size: twice the 50,000-instance estimate, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis: 4 mW per 256x128, 2 mW per 256x64 and 1 mW
# for the 32x46. The analysis adds macro_mw to the power that the SRAM
# Liberty gives each instance, and the kit's SRAM Liberty gives every size
# the same clock energy (1.345 pJ per edge), about 3.09 mW at 909 ps. The
# 256x128 is therefore brought up to 4 mW. The 256x64 and the 32x46 take
# their Liberty power alone, which is above their specified power, so they
# have no entry (a macro_mw entry must be above zero).
[power]
macro_mw.fakeram_256x128 = 0.91

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- port budgets, functional mode
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["cipher_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["encoder_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["grant_*", "descriptor_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan pins in functional mode: 40% of the clock's period
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- port budgets, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------- drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------- throughput
# payload rate in proportion to the tracker depth: 12 bytes per cycle at 32 entries
[[goal]]
figure = "bench_peak_outstanding_reads"
min    = 24
max    = 36

[[goal]]
figure = "throughput_margin_bytes_per_cycle"
value  = "bench_payload_bytes_per_cycle - 0.375 * bench_peak_outstanding_reads"
min    = 0.0
