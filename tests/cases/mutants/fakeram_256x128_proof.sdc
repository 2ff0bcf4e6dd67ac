# Proof view of the macro: the clock alone
create_clock -name clk -period 889 [get_ports clk]
