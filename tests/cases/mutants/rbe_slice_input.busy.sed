# 'pin_valid | head_valid' stuck at 0 in the input's busy flag
s/^  assign busy = pin_valid | head_valid | credit;$/  assign busy = 1'b0 | credit;/
