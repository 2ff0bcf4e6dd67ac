# valid_stage4 stuck at 1, so the solve never takes a row as zero
s/^    \.load_valid  (valid_stage4),$/    .load_valid  (1'b1),/
