# Flow settings by stage

# Platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set sdc_library_dir /opt/signoff
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Slow-corner Liberty, LVT first and SLVT last, macros after the cells
set vt_list {LVT RVT SLVT}
set slow_libs {}
set cell_lefs {}
foreach vt $vt_list {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

# Synthesis
# DFFHQx4 has no scan twin, and scan flops go in by swap after the floorplan.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DFFLQ*_ASAP7_75t_*}

# Bound on paths into the delimiter's registers in synthesis, in ps, near what they reach
set synth_parser_bound 3200

# Floorplan
set target_utilization 0.62
set aspect_ratio 5.0
# Outline fixed at RTL freeze, die width and height in um
# The mended RTL of commit cb18c85 synthesizes about 17,000 cells larger than the first freeze (commit 16188b3,
# 694.332 by 138.780 um), so the outline was derived again at 62% from its synthesis.
set frozen_outline {706.536 141.480}
set core_margin 2.16
set channel_width 9.72
set regfile_gap 2.16
# Keep abutting and stacked macros 1.08 um apart, because their M4 edges break the spacing rule when they touch.
set macro_gap 1.08
# Rows stop 5 um from a macro's sides, which clears the 9.72 um channels of rows.
set macro_halo 2.16
set macro_halo_x 5.0

# Pins by edge
set pin_layer_vertical M5
set pin_layer_horizontal M6
set pin_edges {
  tcp       top    {^tcp_(valid|first|last|data|session|bytes|ready)(\[|$)}
  desc      top    {^desc_}
  rec       bottom {^rec_}
  ring_out  right  {^ring_out_}
  west      left   {^(core_clk|tcp_clk|ring_clk|scan_clk|core_rst_n|tcp_rst_n|ring_rst_n|test_mode|scan_en|scan_in|scan_out|ring_in_)}
}

# Layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chain_count 16
set scan_strip_height 2.7
set scan_enable_fanout 24
set scan_enable_branching 10
set scan_enable_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set scan_output_inverter INVx2_ASAP7_75t_R
set scan_clock_buffer BUFx16f_ASAP7_75t_SL
set scan_clock_inverter INVx13_ASAP7_75t_SL
set scan_balance_cell HB4xp67_ASAP7_75t_R
set scan_balance_limit 24
set shift_setup_margin 100
set scan_input_hold_guard 40
set scan_exclude_rules {
  {(^|[./])(meta|sync)(\\?\[[0-9]+\\?\])?(\$[_A-Za-z0-9]*)?$} "two-flop synchronizer stage (fse_sync), must stay a plain flop pair"
  {(reset_sync|rst_sync)[^./]*[./]} "reset synchronizer, asynchronous set and held inactive in shift"
}

# Placement
# Place at 0.60 of each bin, well above the 42% that the cells fill of the free rows. At 0.70 the parser's
# east end packed to 141% of what detailed routing can fill and the router did not converge (run 49).
set place_density 0.60
set place_padding 1
set global_route_adjustment 0.25
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_*}
set port_buffer BUFx4f_ASAP7_75t_R
set reset_repeater BUFx12f_ASAP7_75t_R
set reset_repeater_spacing 80
set handshake_ports {tcp_valid tcp_ready desc_valid desc_ready rec_valid rec_ready ring_in_valid ring_out_valid}
set test_ports {scan_en test_mode}

# Fetch mux halves, held above the middle of their banks, in um
set fetch_region_width 40
set fetch_region_gap 4
set fetch_cone_depth 3

# Fast-corner Liberty, in the same order
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set macro_clock_buffer BUFx12_ASAP7_75t_SL
set macro_clock_levels 3
set context_macro_pattern {^u_context\.u_ctx_bank[0-9]+_(lo|hi)\.u_macro$}
set context_clock_offset 50
set context_branch_level 3
set clock_offset_limit 100
set clock_offset_guard 15
set context_clock_reason "context bank read ahead of the fetch path, and hold on its inputs"
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5
set ring_input_hold_guard 50

# Routing and ECO
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set rc_rules $platform_dir/rcx_patterns.rules
set signoff_corners {slow SS fast FF}
set slew_driver_buffer BUFx12f_ASAP7_75t_SL
set eco_slew_limit 288
