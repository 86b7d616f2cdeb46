# Lumajang-HTE sign-off limits of release 1.3, a metal-only fix on release 1.2's spare cells, equal to those of release 1.0
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 0.9
fakeregfile_64x64 = 1.2

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.376]

# north edge, AXI4-Lite on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# every port in every mode
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_throughput_gbps"
min = 544

# outline fixed at RTL freeze: die 139.86 x 209.79 um (1.5:1, 52% at floorplan)
[[goal]]
figure = "die_area_um2"
max = 29341.3
