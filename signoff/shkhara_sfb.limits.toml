# Shkhara-SFB sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Targets are at SS, 0.63 V, 100 C, so power and IR drop are judged there too
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 5.0 }

# Core and register-port clocks in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Every clock shifts at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Fabric, west edge
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Die-to-die adapter, east edge
[[timing.port]]
name = ["d2d_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock, reset and test ports in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, with the register port's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_lines_per_flit"
min = 3.0

# First-beat latency of an uncontended line, over every run that measures it
[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 7

# Outline at base RTL freeze: 49% placed utilization, standard cells over the
# core less the RAMs, from about 20,300 um2 of placed standard cells and
# 8,730 um2 of RAM, with a 2.16 um ring, 1.5 times wider than tall
[[goal]]
figure = "die_area_um2"
min = 51000
max = 53500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
