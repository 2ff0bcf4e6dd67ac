# Rebuild engine top settings
set design rbe_top
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set slice_views $::env(SLICE_VIEWS)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef \
  $slice_views/rbe_slice.lef]
set slow_libs [list \
  $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeram7_256x32.lib \
  $slice_views/rbe_slice_SS.lib]

# The RVT buffers are read only for the port driver that the constraints name.
set dont_use_cells [list {*x1p*_ASAP7*} {*xp*_ASAP7*} DFFHQx4_* DFFLQ* {*_ASAP7_75t_R}]

set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# outline
set slice_master rbe_slice
set slice_places {
  u_slice0 {west north MY}
  u_slice1 {east north R0}
  u_slice2 {west south MY}
  u_slice3 {east south R0}
}
set max_channel 12.0
set margin_x 4.968
set margin_y 4.32
set spine_density 0.45
set macro_halo 2.0

# spine macros
set tile_master fakeram_256x64
set tile_pattern {^u_mapper\.g_tile\\?\[(\d)\\?\]\.}
set map_master fakeram7_256x32
set map_pattern {^u_spare_path\.g_map\\?\[(\d)\\?\]\.}
set north_band 10.8
set least_lane 8.0

# pins, west to east along each edge
set pin_pitch 0.384
set pin_layers {M5 M7}
set north_pins {
  scan {scan_en test_mode scan_in* scan_out*}
  register {reg_*}
  core {core_clk core_rst_n}
  descriptor {desc_*}
  completion {cpl_*}
}
set south_pins {
  spare0 {spare0_*}
  rdata0 {rdata0_*}
  rdreq {rdreq_*}
  rdata1 {rdata1_*}
  spare1 {spare1_*}
}

# scan: chains 0 to 2 hold the core_clk flops and chain 3 the reg_clk ones
set scan_core_chains {0 1 2}
set scan_register_chain 3
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
# The three flops of each reset synchronizer clear asynchronously and have
# no scan twin.
set scan_exclude {*_reset.stage1* *_reset.stage2* *_reset.port_stage*}
set scan_no_chain_end {*_reset.stage1* *.meta*}

# placement
set place_density 0.55

# clock tree
# Clock wires are estimated at M5's resistance, not the platform's 51 ohm/um,
# which would size the tree for twice the wire it gets on M4 to M7.
set clock_wire_layer M5
# As at the slice, a limit below the builder's reserve for routing costs
# latency: 30 ps gave 499 ps and 40 ps gave 460 ps on the same views.
set clock_max_skew 40
set clock_max_slew 55
# clock gates too weak to drive a tree buffer's load
set weak_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set sram_clock_pin clk
# The slices' own trees take about 250 ps at SS, so the top's registers wait
# for them. Strong buffers keep the way to the slices' clock pins short, and
# with it the latency that the top's registers must match.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_tap_buffer BUFx16f_ASAP7_75t_L
set setup_margin 20
set hold_margin 10
# Hold is repaired on extracted wires after detailed routing.
set route_hold_margin 10
set extraction_rules $platform/rcx_patterns.rules
# Hold takes more buffers than the repair's default cap of a fifth of the
# cells, most of them in front of scan inputs, and stopped at that cap once.
set hold_buffer_percent 100

# routing
set port_buffer BUFx2_ASAP7_75t_L
set gate_delay_buffer BUFx4_ASAP7_75t_L
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
