source flow/vc_slice/setup.tcl
source flow/lib/stage.tcl

set corner [env_or CORNER $slow_corner]
if {$corner ni [list $slow_corner $typical_corner $fast_corner]} {
  error "CORNER is $corner, not one of $slow_corner, $typical_corner or $fast_corner"
}
set stage [env_or FIGURES_STAGE final]

# one corner
read_db $build_dir/$stage/$design.odb
suppress_message STA 1212
foreach lib [concat [cell_liberty $corner $vt_flavours] [macro_liberty $corner]] {
  read_liberty $lib
}

# Parasitics go in before the SDC, because at_mean_arrival picks each budget's
# reference register from the arrivals that it sees when the SDC is read.
set spef [env_or FIGURES_SPEF ""]
if {$spef eq "" && $stage eq "final" && [file exists $build_dir/final/$design.spef]} {
  set spef $build_dir/final/$design.spef
}
if {$spef ne ""} {
  read_spef $spef
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::redirectStringEnd]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $log - drivers partial]} {
    error "report_parasitic_annotation gave no count for $spef"
  }
  # A driver without a load has no wire, so the extractor writes no net for
  # it. Every other driver must be annotated.
  foreach name [split [string trim $drivers] "\n"] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      error "$spef leaves the net driven by $name unannotated"
    }
  }
  if {$partial > 0} {
    error "$spef annotates $partial nets only in part"
  }
  set parasitics $spef
} else {
  set_parasitics_model
  set_wire_rc -signal -resistance 3.68e-2 -capacitance 2.03e-1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_constraints

set lines {}
proc emit {line} {
  puts $line
  lappend ::lines $line
}
emit "$design $stage $corner, parasitics from $parasitics"

# registers on input paths
set input_captures {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]} {
    continue
  }
  set end [get_property $path_end endpoint]
  if {![get_property $end is_port]} {
    dict set input_captures [get_name $capture] [get_full_name [get_cells -of_objects $end]] 1
  }
}

# registers on output paths
set output_launches {}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {![get_property $start is_port]} {
    dict set output_launches [get_full_name [get_cells -of_objects $start]] 1
  }
}

# clock arrival at the registers
emit ""
emit [format "%-10s %-6s %6s %8s %9s %9s %8s %14s %10s  %s" clock corner sinks min_ps mean_ps budget_ps max_ps port_registers within_ps farthest]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram_* $master] || $master eq "thermal_sensor"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    # OpenSTA passes no edge through a clock gate whose test pin is held at 1,
    # so in shift most registers see no clock here at all
    if {$arrival eq "-INF"} {
      error "$name reaches [get_full_name $pin] with no arrival"
    }
    dict set arrivals [get_full_name $cell] $arrival
  }
  if {[dict size $arrivals] == 0} {
    error "$name reaches no register or latch clock pin"
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  # mean over every sink of the tree, the budgets' reference
  set budget_mean [mean_clock_arrival $name]

  set port_registers 0
  set within 0.0
  set farthest ""
  dict for {cell time} $arrivals {
    if {![dict exists $input_captures $name $cell] && ![dict exists $output_launches $cell]} {
      continue
    }
    incr port_registers
    if {abs($time - $mean) >= $within} {
      set within [expr {abs($time - $mean)}]
      set farthest $cell
    }
  }
  if {$port_registers == 0} {
    error "$name has no register that captures from an input or launches to an output"
  }
  emit [format "%-10s %-6s %6d %8.1f %9.1f %9.1f %8.1f %14d %10.1f  %s" $name $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean $budget_mean [tcl::mathfunc::max {*}$times] $port_registers $within $farthest]
}

# worst path at every endpoint
proc endpoint_worst {side} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $worst
}
set worst(setup) [endpoint_worst max]
set worst(hold) [endpoint_worst min]

# port slack by interface
set interfaces {
  "network stop" {req* rsp*}
  "memory side" {mreq* fill*}
  "register ring" {ring_in* ring_out*}
  "power manager" thermal_alert
  "scan" {scan_in* scan_out*}
}
emit ""
emit [format "%-14s %-3s %-5s %5s %8s %9s %7s  %s" interface dir check ports endpoints slack_ps failing "worst endpoint (startpoint)"]
foreach {interface patterns} $interfaces {
  foreach pattern $patterns {
    if {[llength [get_ports -quiet $pattern]] == 0} {
      error "$pattern matches no port"
    }
  }
  foreach {direction label} {input in output out} {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
      dict set ports [get_full_name $port] 1
    }
    if {[dict size $ports] == 0} {
      continue
    }
    foreach check {setup hold} {
      set slack ""
      set endpoints 0
      set failing 0
      set where ""
      dict for {end path} $worst($check) {
        lassign $path path_slack start
        if {$direction eq "input" && ![dict exists $ports $start]} {
          continue
        }
        if {$direction eq "output" && ![dict exists $ports $end]} {
          continue
        }
        incr endpoints
        if {$path_slack < 0} {
          incr failing
        }
        if {$slack eq "" || $path_slack < $slack} {
          set slack $path_slack
          set where "$end ($start)"
        }
      }
      if {$endpoints == 0} {
        emit [format "%-14s %-3s %-5s %5d %8d %9s %7d" $interface $label $check [dict size $ports] 0 none 0]
        continue
      }
      emit [format "%-14s %-3s %-5s %5d %8d %+9.1f %7d  %s" $interface $label $check [dict size $ports] $endpoints \
        $slack $failing $where]
    }
  }
}

# worst path of one check
proc worst_path {what args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "$what has no timed path"
  }
  return $worst
}

# sensor interface
set sensor [get_cells -quiet -filter "ref_name == thermal_sensor" *]
if {[llength $sensor] != 1} {
  error "found [llength $sensor] thermal_sensor instances, not one"
}
set sensor_name [get_full_name $sensor]
set controls [get_pins [list $sensor_name/en $sensor_name/trim*]]
set codes [get_pins $sensor_name/code*]
# the alert pin has no arc (STA-1554) but still starts its set_max_delay paths
set alert [get_pins $sensor_name/alert]
emit ""
emit [format "%-18s %9s  %s" check slack_ps "worst endpoint"]
foreach {check what args} [list \
    "en trim setup" "$sensor_name/en and trim setup" [list -to $controls -path_delay max] \
    "en trim hold" "$sensor_name/en and trim hold" [list -to $controls -path_delay min] \
    "code setup" "$sensor_name/code capture" [list -from $codes -path_delay max] \
    "alert max delay" "$sensor_name/alert" [list -from $alert -path_delay max]] {
  lassign [worst_path $what {*}$args] slack end
  emit [format "%-18s %+9.1f  %s" $check $slack $end]
}

# lockup latches
set latches [get_cells -quiet scan_lockup_*]
if {[llength $latches] == 0} {
  error "no scan_lockup_* latch in $design"
}
emit ""
emit [format "%-18s %-18s %9s %9s" latch cell setup_ps hold_ps]
foreach latch $latches {
  set name [get_full_name $latch]
  set data [get_pins $name/D]
  set setup [lindex [worst_path "$name/D setup" -to $data -path_delay max] 0]
  set hold [lindex [worst_path "$name/D hold" -to $data -path_delay min] 0]
  emit [format "%-18s %-18s %+9.1f %+9.1f" $name [get_property $latch ref_name] $setup $hold]
}

set out_dir [env_or FIGURES_OUT $build_dir/$stage]
file mkdir $out_dir
set report [open $out_dir/integration_$corner.txt w]
puts $report [join $lines "\n"]
close $report
