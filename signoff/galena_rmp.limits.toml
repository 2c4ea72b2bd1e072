# Galena-RMP sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size, about 42,000 synthesized cells at 48 hazard entries (the first
# synthesis gave 41,781); sign-off's size check allows 1.5 times this
cells = 42000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.6

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# forwarded clocks leave the same core_clk edge as their data, so jitter is
# common to both; hold keeps the 8 ps of every clock
[[timing.clock]]
name = "tx_fclk*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.008]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# fabric, north neighbour abuts and shares the tree
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# RX lanes, data changes 150 to 550 ps after its lane clock at the pins
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.150, 0.550]
against = "pin"

# TX lanes, data within 60 ps of the forwarded clock's falling edge
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.060, -0.060]
against = "pin"

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_64x28 = 3.0

# sustained rate: one read return and one write every 6 cycles
[[goal]]
figure = "bench_read_cycles_per_100_lines"
max = 600

[[goal]]
figure = "bench_write_cycles_per_100_lines"
max = 600

# the rate must be shown at a round trip just under 3 cycles per hazard entry
[[goal]]
figure = "round_trip_margin_cycles"
value = "bench_round_trip_cycles - 3 * bench_hazard_entries"
min = -4

# outline at RTL freeze: 54% utilization at start gave 197.64 x 98.82 um
[[goal]]
figure = "die_area_um2"
max = 19531

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
