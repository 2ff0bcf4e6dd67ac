# the pop that shifts entry 7 of order_slot into entry 6 stuck at 0
s/order_slot\[index\]   <= order_slot\[(index + 1) % DEPTH\];/order_slot[index]   <= (index == 6) ? order_slot[index] : order_slot[(index + 1) % DEPTH];/
