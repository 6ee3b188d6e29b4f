# ulmac.die.toml  Die-area goal of the RTL freeze
#
# The outline that 52% starting utilization at 1.4:1 gives for the frozen RTL
# (specification, section RTL freeze): die 282.528 x 203.040 um. Later
# changes may not grow it.
[[goal]]
figure = "die_area_um2"
max    = 57364.5
