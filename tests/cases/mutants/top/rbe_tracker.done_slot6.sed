# the slot compare of write_done stuck at 1 for slot 6, so every done report of slice 0 marks slot 6
s/write_done\[i\]    = done_event\[i\/16\] & (done_event_slot\[i\/16\] == 4'(i % 16));/write_done[i]    = done_event[i\/16] \& ((i == 6) || (done_event_slot[i\/16] == 4'(i % 16)));/
