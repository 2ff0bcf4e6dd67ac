# Synthesis of one level; settings come from the environment that tools.mk exports
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries: SS standard cells first (they set the units), macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Scan swaps plain DFFHQN for SDFH after the floorplan, so only flops with a
# scan twin may be chosen. The x1p and xp cells are barred as in the platform.
# The RVT buffers are read only for the port driver that the constraints name.
set_dont_use [list {*x1p*_ASAP7*} {*xp*_ASAP7*} DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG* {*_ASAP7_75t_R}]
foreach pattern $::env(SYNTH_ALLOW_CELLS) {
  unset_dont_use -quiet $pattern
}

# registers stay as named in the RTL, holding the same polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of 32 bits and more become clock gates rather than hold multiplexers.
# ASAP7 has no enable flop, so each hold mux costs a cell per bit; the gates
# also stop idle words from toggling.
# Registers named in SYNTH_UNGATED keep their hold multiplexer: their enable
# follows an input port in the same cycle, too late for a gate's early clock.
unset_dont_use ICGx2_ASAP7_75t_L
set gating_options [list -cells ICGx2_ASAP7_75t_L -min_bits 32]
if {[llength $::env(SYNTH_UNGATED)] > 0} {
  lappend gating_options -except $::env(SYNTH_UNGATED)
}
set_clock_gating {*}$gating_options

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Nets named in SYNTH_KEEP_NETS keep their names, so that a later change of
# the logic behind them can be patched there
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

synthesize -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
