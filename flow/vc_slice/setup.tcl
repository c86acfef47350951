source flow/lib/kit.tcl

# block
set design vc_slice
set build_dir [env_or BUILD_DIR build/vc_slice]
set design_json [env_or DESIGN_JSON design.json]
set views_dir [env_or VIEWS_DIR views]
set sdc_file [env_or SDC constraints/vc_slice_func.sdc]
set threads 8
set srams {fakeram_256x64 fakeram_32x46}

# corners
set slow_corner SS
set typical_corner TT
set fast_corner FF

# synthesis
set mhu_entries [env_or MHU_ENTRIES 16]
set vt_flavours {R L SL}
set slvt_max_pct 35
set synth_period_ps 941
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer {BUFx2_ASAP7_75t_R A Y}

# floorplan
set utilization 0.53
set aspect_ratio 1.6
set core_margin 2.16
set die_height 179.55
set site asap7sc7p5t
set sram_halo 2.0
set trunk_gap 5.4
set channel_min 18.0
set mouth_depth 8.0
set sensor_centre_y 40.0
set sensor_halo 4.0
set sensor_edge_min 20.0
set sensor_blocked_layers {M1 M2 M3 M4 M5}
set tap_cell TAPCELL_ASAP7_75t_R
# every cell must be within 30 um of a tap; taps stagger by half of this
set tap_distance 25
set row_min_width 4.0

# pins
set south_layers {M5 M7}
set side_layers {M4 M6}
set north_layers {M5 M7}
set pin_depth 0.5
set pin_corner_keepout 4.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# track share kept free for the detailed router, the platform's 0.25 and
# twice that on M2 where the pins are reached
set route_adjustment_m2 0.5
set route_adjustment 0.25
set supply_layers {M8 M9}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 1.6
set strap_pitch 8.0
set m8_strap_width 0.2
set tag_strap_inset 0.24
set stack_cut_pitch 0.114
# the sensor's M6 to M9 stacks: three columns of cuts keep their M7 landings
# to 260 nm (runs 12: 1.5 um landings broke M7.W.2)
set sensor_stack_columns 3
set bump_pitch 50.0
set bump_pad 16.0
set bump_points_y 3

# placement
# ASAP7 cells reach their pins on M2, so every cell keeps one free site on
# each side (runs 07: 21,417 M2 end-of-line markers)
set place_density 0.65
set cell_padding 1
# Each timing-driven reweight rebuffers every net single-threaded, about
# 30 minutes at 110,000 cells, so placement is routability-driven only and
# setup is repaired after it.
set place_timing_driven [env_or PLACE_TIMING_DRIVEN 0]
set place_repair_timing [env_or PLACE_REPAIR_TIMING 1]
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL*}

# scan
set scan_chains 16
set scan_balance_pct 5.0
set scan_flop DFFHQNx1
set scan_twin SDFHx1
set lockup_latch DLLx1_ASAP7_75t_R
set scan_column 4.0
