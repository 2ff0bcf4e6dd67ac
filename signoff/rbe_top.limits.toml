# Top level of the rebuild engine: mapper, completion tracker, crossbar, spare-write path
# and register port, with four hardened slices.
kind = "block"
kit = "asap7"
cells = 34000                    # ceiling: twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # the top's share of the 2.5% static budget; each slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_256x32 = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional port budgets, as outside delay against the mean clock arrival.
# Each interface's figure holds for both directions, so a ready signal has its stream's budget.
[[timing.port]]
name = ["rdata*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["spare*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift at 100 MHz: the tester takes 40% of the shift period on each side.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in every mode: a mid-size driver and a short wire to the next block.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_rebuild_beats_per_cycle"
min = 1.6

# Outline kept from RTL freeze: the four slices 2x2 around the spine, channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 168400
