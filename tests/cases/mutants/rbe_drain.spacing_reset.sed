# bit 0 of the reset value of spacing inverted
s/^      spacing <= '0;$/      spacing <= 2'd1;/
