# stage2_valid inverted in the fold term of the slice's gate enable
s/(stage2_valid | stage3_valid | term_busy)/(!stage2_valid | stage3_valid | term_busy)/
