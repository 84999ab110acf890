# Alphecca-CQT top level (cqt_top): four cqt_port partitions, the write-data
# buffer, the HDM decoders and the head of the register ring.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 top-level cells

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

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

# Home-agent lanes, north edge
[[timing.port]]
name = "ha_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Link-layer ports, south edge
[[timing.port]]
name = "ll*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Register ring, west edge: 45% of the 5 ns ring period
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.25]

# Scan ports in shift mode: 30% of the 10 ns shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_sustained_mreq_per_s"   # FIGURE sustained_mreq_per_s: both lanes, four ports
min = 1700

# Outline at RTL freeze: the partitions at 54% utilization with the measured
# channels and strip give a 420.672 x 382.080 um bounding box (L area 121,858 um2)
[[goal]]
figure = "die_area_um2"
max = 160731
