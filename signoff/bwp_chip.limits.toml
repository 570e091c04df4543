# Spunbond basis-weight and formation processor: the specification's limits for the chip level.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the sustained-workload power

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # the grid on TopMetal1 and TopMetal2

[decks]
density = true                     # the kit's density rules, after fill

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 8.5                 # crossings and the asynchronous reset: within one core period

# Clocks. The first entry that matches a clock and a mode binds.
[[timing.clock]]
name = ["out_clk"]                 # forwarded output clock, generated at core/2
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pix_clk"]                 # forwarded by the AFE, asynchronous to the core clock
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]                     # core clock from its pad, 117.5 MHz
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["out_clk"]                 # in scan shift, if the SDC keeps the divided clock: core/2
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["*"]                       # scan shift at 25 MHz on the core clock pad
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Ports. Named entries first; each has its modes.
[[timing.port]]
name = ["pix_*"]                   # pixel bus against the forwarded pixel clock at its pin
modes = ["func"]
input_ns = [0.0, 4.5]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["out_*"]                   # output bus against the forwarded output clock at its pin
modes = ["func"]
output_ns = [-1.0, 7.7]
against = "pin"
load_ff = 5000

[[timing.port]]
name = ["alarm"]                   # 12 ns clock-to-out over a two-cycle multicycle: 2 x 8.51 - 12
modes = ["func"]
output_ns = [0.0, 5.02]
against = "pin"
load_ff = 5000

[[timing.port]]
name = ["*"]                       # any other port in the functional mode, against the core clock
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = ["*"]                       # scan shift, against the core clock pad at 40 ns
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# Throughput: a 1,024-pixel line in 512 core cycles, from the workload's 'FIGURE line_cycles N'.
[[goal]]
figure = "bench_line_cycles"
max = 512

# Outline at RTL freeze: a 2,920 um square die, the pad ring around a core sized for 52% utilization (51.3% routed).
[[goal]]
figure = "die_area_um2"
max = 8526400
