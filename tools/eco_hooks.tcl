# laypnr's own commands for the slice ECO, sourced by flow/rbe_slice/eco.tcl
# after tools/layout_hooks.tcl (ECO_HOOKS)

# Repair on extracted parasitics, as routed_repair does, with the setup margin
# of the stages from the clock tree on. Repair moves no cell, because the
# placement outside the change is frozen; the ECO script holds the cells of
# the routed slice with dont_touch meanwhile.
proc eco_routed_repair {setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -repair_args {-skip_cell_moves} -hold_args {-skip_cell_moves}
}
