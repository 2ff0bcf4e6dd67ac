# bit 9 of slot_busy stuck at 1 after the fold's update
/^        slot_busy\[fold_slot\] <= 1'b1;$/{
n
s/$/\n      slot_busy[9] <= 1'b1;/
}
