source flow/vc_slice/setup.tcl
source flow/lib/stage.tcl
source flow/vc_slice/corners.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_corners route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_place
set_placement_padding -global -left $cell_padding -right $cell_padding
set block [ord::get_db_block]
set dir $build_dir/eco
file mkdir $dir

# timing on the routed database's extracted parasitics, one file for each
# corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $dir/${design}_routed.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $dir/${design}_routed.spef
}
report_corners eco_before

# Existing cells are locked, so that only new and resized cells move when
# the placement is legalized.
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
# slew and capacitance first; repair_design skips nets held by case
# analysis, so the scan_en and test_mode trees are repaired with the holds
# lifted
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
# Setup first, on the worst endpoint only: with every failing endpoint the
# repair spent over 12 minutes in its first iteration on the clock stage's
# database, recomputing required times after each move; on the worst
# endpoint it took minutes and resized 488 cells, mostly to a faster Vt.
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_passes 10 -skip_last_gasp -verbose
# The hold cells fall under the dont-use pattern *xp*. With BUFx2 alone the
# tree's hold repair inserted 16,249 buffers and left -124.9 ps at FF (runs 05).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Every signal wire is destroyed and the nets are routed again from their
# guides. On runs 11, with the wires of only the 4,469 nets that the repair
# touched destroyed, the router's first iteration ended with 5,866,911
# violations. The incremental global route gives the touched nets new
# guides, and the others keep those of the route stage.
set destroyed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$destroyed nets lose their wires"
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

set_thread_count 10
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $dir/antennas.txt
if {[check_antennas]} {
  error "antenna violations after the ECO route, see $dir/antennas.txt"
}
global_connect
check_placement -verbose -report_file_name $dir/check_placement.rpt

save_stage eco
set violations [exec sh -c "grep -c '^violation type' $dir/drc.rpt || true"]
puts "ECO detailed route violations $violations"
report_stage eco
