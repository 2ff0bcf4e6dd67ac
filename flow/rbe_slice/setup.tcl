# Stripe-buffer slice settings
set design rbe_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set slow_libs [list \
  $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/fakeram_256x128.lib]

# The RVT buffers are read only for the port driver that the constraints name.
set dont_use_cells [list {*x1p*_ASAP7*} {*xp*_ASAP7*} DFFHQx4_* DFFLQ* {*_ASAP7_75t_R}]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer M4

# outline
set target_utilization 0.52
set aspect_ratio 1.5
set pin_column_width 18.0
set macro_halo 2.0
set macro_track_pitch 0.048

# macros: two per bank, found by master and numbered by the bank in their
# names, whose brackets the database may escape
set macro_master fakeram_256x128
set bank_pattern {^g_bank\\?\[(\d)\\?\]\.}
# P banks in the west column and Q banks in the east one, so that only the
# Q side of a fold or a drain crosses the middle of the band
set north_banks {0 2}
set south_banks {1 3}

# Room for the arbiter's late change. The arbiter is logic alone, so its
# place is taken from the bank's control registers that its grants load.
set arbiter_pattern {^g_bank\\?\[(\d)\\?\]\.u_bank\.(macro_enable|macro_write|read_pending|last_write)}
set change_room_um2 30.0

# pin groups on the west edge, from the middle outwards
set beat_ports {wake beat_valid beat_cmd beat_slot* beat_num* beat_coef* beat_fold_p beat_fold_q beat_data*}
set credit_ports {beat_credit}
set drain_ports {drain_valid drain_ready drain_slot* drain_which drain_beat* drain_last drain_data*}
set done_ports {done_valid done_ready done_slot*}
set control_ports {core_clk core_rst_n}
set scan_ports {scan_en test_mode scan_in* scan_out*}

# scan
set scan_chains 4
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
# Every flop of the reset synchronizer stays off the chains. Three of them
# clear asynchronously and have no scan twin, and the interface keeps the
# fourth with them.
set scan_exclude {*u_reset_sync.*}
set scan_no_chain_end {*u_reset_sync.* *.meta*}

# placement
set place_density 0.60

# clock tree
# Clock wires are estimated on M5, where the tree's upper levels run, since
# the platform's default resistance is about two and a half times M5's.
set clock_wire_layer M5
# The larger buffers span the slice in fewer stages, about 30 ps each at SS.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The builder keeps about 50 ps of its skew limit back for routing. Below
# that it balances with more stages, and 25 ps cost about 50 ps of latency.
# A port register stays within 5% of the period of the mean at 40 ps.
set clock_max_skew 40
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_tap_buffer BUFx16f_ASAP7_75t_L
set macro_clock_late 20
# The SRAMs' data pins ask for about 50 ps of hold, and the write data comes
# from registers at the mean, so the SRAMs aim this far ahead of it.
set macro_clock_early 15

# Margins kept in hand from the tree on. Flat timing at the top reads hold
# inside a block a few ps worse than the block alone.
set setup_margin 15
set hold_margin 10

# routing
set port_buffer BUFx2_ASAP7_75t_L

# Slew read after extraction came out up to 27% above the estimate on global
# routes (434 ps against the 320 ps limit), so design repair keeps a margin.
set slew_margin 30
set cap_margin 10

# Detailed routing starts only within this much of met setup on global routes.
set route_wns_limit 30
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules
