# done_taken stuck at 1 as the condition that clears slot_busy
s/^      if (done_taken) begin$/      if (1'b1) begin/
