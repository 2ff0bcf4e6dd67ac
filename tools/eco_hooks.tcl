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

# Repair of the new cells on their placement, before their wires are routed:
# on the routed slice the band's crowding sends most changes of a routed
# repair back (RCX-0953). The ECO script holds the routed slice's cells with
# dont_touch and locks their places, so only new cells are sized. Setup is
# mended by sizes and pin swaps alone, since every buffer counts against the
# ECO's budget of added cells; hold is left to the routed repair, which sees
# the real wires.
proc eco_placed_repair {setup_margin hold_margin} {
  set_opt_config -area_per_period 30
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin -sequence {size swap buffer}
}
