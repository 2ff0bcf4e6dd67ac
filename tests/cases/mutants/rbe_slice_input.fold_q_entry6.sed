# the pop that shifts entry 7 of order_fold_q into entry 6 stuck at 0
s/order_fold_q\[index\] <= order_fold_q\[(index + 1) % DEPTH\];/order_fold_q[index] <= (index == 6) ? order_fold_q[index] : order_fold_q[(index + 1) % DEPTH];/
