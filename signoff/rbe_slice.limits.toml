# Stripe-buffer slice of the rebuild engine: a hardened partition, four copies at the top.
kind = "block"
kit = "asap7"
cells = 50000                    # ceiling: twice the planned 25,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of the 2.5% static budget; the top has 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline kept from RTL freeze: 52% utilization of the first synthesis's cells, taps and
# macros gives 32,097 um2 (146.3 x 219.4 um at 3:2).
[[goal]]
figure = "die_area_um2"
max = 32100
