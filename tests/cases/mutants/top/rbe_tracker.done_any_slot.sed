# the slot compare of write_done stuck at 1, so a done report marks every slot of its slice
s/write_done\[i\]    = done_event\[i\/16\] & (done_event_slot\[i\/16\] == 4'(i % 16));/write_done[i]    = done_event[i\/16];/
