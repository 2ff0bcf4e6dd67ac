# Slice proof environment: the clock alone, since only the logic is compared
create_clock -name core_clk -period 889 [get_ports core_clk]
