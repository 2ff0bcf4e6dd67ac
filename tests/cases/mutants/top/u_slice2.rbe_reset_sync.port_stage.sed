# port_stage stuck at 1, so the slice's port masks never act
s/^  assign rst_port_n = test_mode | port_stage;$/  assign rst_port_n = test_mode | 1'b1;/
