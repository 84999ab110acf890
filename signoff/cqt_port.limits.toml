# Alphecca-CQT root-port partition (cqt_port), placed four times in cqt_top.
# Specification limits; port budgets of the partition are the design's own.
kind = "block"
kit = "asap7"
cells = 46000                  # ceiling: twice the planned 23,000 cells

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 1.176           # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_port_mreq_per_s"   # FIGURE port_mreq_per_s: one port issuing from a non-empty window
min = 850

# Outline at RTL freeze: the partition sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 13153
