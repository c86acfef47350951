# trial of a second ECO round (runs 13, third trial), not part of the flow.
# it reads the first round's database as eco_first under BUILD_DIR and
# writes eco there.
source flow/vc_slice/setup.tcl
source flow/lib/stage.tcl
source flow/vc_slice/corners.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_corners eco_first
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_place
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set_placement_padding -global -left $cell_padding -right $cell_padding
set block [ord::get_db_block]
set dir $build_dir/eco
file mkdir $dir

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $dir/${design}_rerouted.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $dir/${design}_rerouted.spef
}
report_corners eco_rerouted

# held: the tree's cells (the drivers of the clock nets) and the buffer on
# each port's net
set held {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend held $inst
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend held [$iterm getInst]
    }
  }
}
puts "[llength $held] tree cells and port buffers held"

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Slew and capacitance on the rerouted wires, as in the first round. Its
# estimator also serves the setup repair, which without it crashed in the
# global router's callbacks (trial on the ECO database of runs 12).
set case_held [get_ports {scan_en test_mode}]
set small_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
set_dont_use $small_buffers
unset_case_analysis $case_held
repair_design
set_case_analysis 0 $case_held
unset_dont_use $small_buffers

foreach inst $held {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 5 -repair_tns 5 -max_passes 10 -skip_gate_cloning -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
report_corners eco_second

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "[dict size $changed] cells new, resized or moved; $rerouted nets routed again; $guided nets have guides"
# the global router skips every net that keeps its wires
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3-M7 $route_adjustment
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $dir/congestion_second.rpt

# every other net keeps its guide and loses its wires, so that the detailed
# router routes the whole design again from guides that moved only where
# the repair changed a net
set destroyed 0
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
puts "$destroyed more nets lose their wires and keep their guides"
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
