source flow/vc_slice/setup.tcl

set stage [env_or CHECK_STAGE place]
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

set case [env_or CHECK_CASE ""]
if {$case ne ""} {
  puts "applying case $case"
  source $case
}

# open items, rows of 'targets/ITEM  reason' in the list that sign-off reads
set pending [dict create]
set failures 0
set lists {}
foreach name {tb/pending signoff/pending} {
  if {[file exists $name]} {
    lappend lists $name
  }
}
if {[llength $lists] > 1} {
  puts "FAIL pending: there are two lists of open items, $lists"
  incr failures
}
# A bad input is judged without the list unless one is given, so that a
# listed miss can't hide the fault that the case plants.
set pending_file [env_or CHECK_PENDING [expr {$case eq "" ? [lindex $lists 0] : ""}]]
if {$pending_file ne "" && [file exists $pending_file]} {
  set fh [open $pending_file]
  foreach line [split [read $fh] \n] {
    if {![regexp {^\s*(targets/\S+)\s*(.*)$} $line -> key reason]} {
      continue
    }
    set reason [string trim $reason " \t\r|#"]
    if {[regexp -all {\S+} $reason] < 3} {
      puts "FAIL pending: $key needs its reason, in three words or more"
      incr failures
      continue
    }
    dict set pending $key $reason
  }
  close $fh
}

set judged {}
set open_rows {}
proc result {item ok detail} {
  lappend ::judged $item
  if {$ok} {
    puts "PASS $item: $detail"
    return
  }
  dict for {key reason} $::pending {
    if {[string match [string range $key 8 end] $item]} {
      lappend ::open_rows $key
      puts "OPEN $item: $detail \[pending: $reason\]"
      return
    }
  }
  puts "FAIL $item: $detail"
  incr ::failures
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

# utilization at synthesis
set sizing [dict create]
set fh [open $build_dir/floorplan/sizing.txt]
foreach line [split [read $fh] \n] {
  if {[llength $line] == 2} {
    dict set sizing {*}$line
  }
}
close $fh
set synth_utilization [dict get $sizing utilization_pct]
result utilization [expr {abs($synth_utilization - 100 * $utilization) <= 1.0}] \
  [format "%.1f%% of the core at synthesis, target %.0f%%" $synth_utilization [expr {100 * $utilization}]]
set rectangle [expr {[[$block getDieAreaPolygon] isRect] && [$die xMin] == 0 && [$die yMin] == 0}]
result aspect_ratio [expr {$rectangle && $die_w > $die_h && abs($die_w / $die_h - $aspect_ratio) < 0.001}] \
  [format "die %.3f x %.3f um, %.3f:1, rectangle %s, long side south %s" $die_w $die_h [expr {$die_w / $die_h}] \
  [expr {$rectangle ? "yes" : "no"}] [expr {$die_w > $die_h ? "yes" : "no"}]]

# threshold voltage mix
# Counted are the standard cells of LEF class CORE, tie cells included:
# logic, flops, latches, clock gates and every buffer that repair or the
# clock tree added. Fill and decap (CORE SPACER), taps (CORE WELLTAP),
# the SRAMs and the sensor are not counted.
set flavours [dict create R 0 L 0 SL 0]
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend strangers [$master getName]
  }
}
set counted [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL] + [llength $strangers]}]
set slvt_pct [expr {$counted > 0 ? 100.0 * [dict get $flavours SL] / $counted : 100.0}]
result slvt_share [expr {$counted > 0 && [llength $strangers] == 0 && $slvt_pct <= $slvt_max_pct}] \
  [format "%.1f%% SLVT of %d standard cells (RVT %d, LVT %d, SLVT %d, other %d), limit %d%% %s" $slvt_pct $counted \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [llength $strangers] $slvt_max_pct \
  [lrange [lsort -unique $strangers] 0 3]]

# sensor
set sensor [$block findInst u_sensor]
lassign [box_um [$sensor getBBox]] sx1 sy1 sx2 sy2
set edge [expr {min($sx1, $sy1, $die_w - $sx2, $die_h - $sy2)}]
result sensor_edge [expr {$edge >= $sensor_edge_min}] [format "%.2f um from the outline" $edge]
set centre_line [expr {$die_w / 2}]
result sensor_centre_line [expr {$sx2 + $sensor_halo <= $centre_line || $sx1 - $sensor_halo >= $centre_line}] \
  [format "keep-out spans x %.2f to %.2f, centre line at %.2f" [expr {$sx1 - $sensor_halo}] [expr {$sx2 + $sensor_halo}] $centre_line]

set keepout [list [expr {$sx1 - $sensor_halo}] [expr {$sy1 - $sensor_halo}] [expr {$sx2 + $sensor_halo}] [expr {$sy2 + $sensor_halo}]]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < [lindex $keepout 2] && $x2 > [lindex $keepout 0] && $y1 < [lindex $keepout 3] && $y2 > [lindex $keepout 1]} {
    lappend intruders [$inst getName]
  }
}
result sensor_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $sensor_halo um of the sensor [lrange $intruders 0 4]"

foreach layer $sensor_blocked_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    lassign [box_um $box] x1 y1 x2 y2
    if {$x1 <= [lindex $keepout 0] + 1e-6 && $y1 <= [lindex $keepout 1] + 1e-6 && $x2 >= [lindex $keepout 2] - 1e-6 && $y2 >= [lindex $keepout 3] - 1e-6} {
      set covered 1
    }
  }
  result routing_blockage_$layer $covered "sensor and halo blocked on $layer"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {$x1 < 0 || $y1 < 0 || $x2 > $die_w || $y2 > $die_h} {
    lappend illegal "[$inst getName] outside the die"
  }
  set grid [$tech getManufacturingGrid]
  foreach value [$inst getLocation] {
    if {$value % $grid != 0} {
      lappend illegal "[$inst getName] off the manufacturing grid"
    }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {[llength $illegal] == 0}] "[llength $macros] macros [lrange $illegal 0 4]"

# Every SRAM has its pins on its left edge in R0, so R0 and MX face west
# and MY and R180 face east. Way SRAMs face the channel beside them, way 0
# above way 1, and a tag faces the column of its own bank.
proc faces_east {inst} {
  return [expr {[lsearch {MY R180} [$inst getOrient]] >= 0}]
}
set banks [dict create]
foreach inst $macros {
  if {[regexp {bank\D{0,2}(\d+)} [$inst getName] -> bank] && [lsearch $srams [[$inst getMaster] getName]] >= 0} {
    if {[string match fakeram_32x46 [[$inst getMaster] getName]]} {
      dict set banks $bank tag $inst
    } elseif {[regexp {way_?(\d)} [$inst getName] -> way]} {
      dict set banks $bank way$way $inst
    }
  }
}
set wrong {}
dict for {bank roles} $banks {
  set pair_left [expr {$bank % 2 == 0}]
  foreach role {way0 way1} {
    set inst [dict get $roles $role]
    if {[faces_east $inst] != $pair_left} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set way0 [dict get $roles way0]
  set way1 [dict get $roles way1]
  set middle [expr {double([[$way0 getBBox] yMin]) / $dbu}]
  if {[lsearch {R0 MY} [$way0 getOrient]] < 0 || [lsearch {MX R180} [$way1 getOrient]] < 0 || [[$way1 getBBox] yMax] > [[$way0 getBBox] yMin]} {
    lappend wrong "bank $bank ways not stacked with read data at mid-height"
  }
  set tag [dict get $roles tag]
  lassign [box_um [$tag getBBox]] tx1 ty1 tx2 ty2
  if {[faces_east $tag] == $pair_left || abs($ty1 - $middle) > 0.1 && abs($ty2 - $middle) > 0.1} {
    lappend wrong "[$tag getName] [$tag getOrient] at y $ty1"
  }
}
result macro_orientation [expr {[dict size $banks] == 8 && [llength $wrong] == 0}] "[dict size $banks] banks [lrange $wrong 0 3]"

# pins
proc bus_bits {name} {
  set prefix "$name\["
  set bits {}
  foreach bterm [$::block getBTerms] {
    set pin [$bterm getName]
    if {[string first $prefix $pin] == 0} {
      lappend bits [list [string range $pin [string length $prefix] end-1] $pin]
    }
  }
  if {[llength $bits] == 0} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set layer [[$box getTechLayer] getName]
  set side centre
  if {$y1 <= 1e-6} {
    set side south
  } elseif {$y2 >= $::die_h - 1e-6} {
    set side north
  } elseif {$x1 <= 1e-6} {
    set side west
  } elseif {$x2 >= $::die_w - 1e-6} {
    set side east
  }
  return [list $side $x $y $layer]
}

set south {}
foreach group {mreq fill req0 rsp0 req1 rsp1 req2 rsp2 req3 rsp3} {
  set south [concat $south ${group}_valid ${group}_ready [bus_bits ${group}_payload]]
}
set sides [dict create south $south \
  west [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_payload] [bus_bits scan_in]] \
  east [concat ring_out_valid [bus_bits ring_out_payload] thermal_alert [bus_bits scan_out]] \
  north {clk rst_n test_mode scan_en}]
set misplaced {}
set listed 0
dict for {side names} $sides {
  foreach name $names {
    incr listed
    set place [pin_place $name]
    if {[lindex $place 0] ne $side} {
      lappend misplaced "$name on '[lindex $place 0]'"
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && $listed == $signal_ports}] \
  "$listed of $signal_ports signal ports listed [lrange $misplaced 0 4]"

set out_of_order {}
set layers_wrong {}
set previous -1
set previous_layer ""
foreach name $south {
  lassign [pin_place $name] side x y layer
  if {$x <= $previous} {
    lappend out_of_order $name
  }
  if {[lsearch $south_layers $layer] < 0 || $layer eq $previous_layer} {
    lappend layers_wrong "$name $layer"
  }
  set previous $x
  set previous_layer $layer
}
result pin_order [expr {[llength $out_of_order] == 0}] "[llength $south] south pins west to east [lrange $out_of_order 0 4]"
result pin_layers [expr {[llength $layers_wrong] == 0}] "south pins alternate $south_layers [lrange $layers_wrong 0 4]"

set far {}
foreach name [dict get $sides north] {
  lassign [pin_place $name] side x y layer
  if {abs($x - $die_w / 2) > $trunk_gap / 2} {
    lappend far $name
  }
}
result north_pins [expr {[llength $far] == 0}] "clock and test pins over the trunk gap [lrange $far 0 3]"

# routing layers
set top [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top] getRoutingLevel]
set m7_level [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result signal_layers [expr {$top_level <= $m7_level && [llength $high_pins] == 0}] "signals on $signal_layers, pins at or below M7 [lrange $high_pins 0 3]"

set stray {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      # via landing pads are DRCFILL shapes and may sit on any layer
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[lsearch [concat M1 M2 $supply_layers] $layer] < 0} {
        lappend stray "$net_name $layer"
      }
    }
  }
}
result supply_layers [expr {[llength $stray] == 0}] "supply wires on M1, M2 and $supply_layers [lrange [lsort -unique $stray] 0 3]"

# scan chains, traced from scan_in through SI and QN to scan_out

# The next scan flop or lockup latch after a net, or the ports that end
# the chain. Hold repair puts buffers into the shift path after the clock
# tree is built, so the search runs through buffers.
proc scan_successor {net} {
  set nets [list $net]
  set ports {}
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          return [list $inst {}]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
    }
    set nets $further
  }
  return [list "" $ports]
}

set chained [dict create]
set lengths {}
set chain_faults {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    lassign [scan_successor $net] next ends
    if {$next eq ""} {
      break
    }
    if {[string match SDFH* [[$next getMaster] getName]]} {
      incr length
      set last $next
      dict incr chained [$next getName]
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
    if {$length > 100000} {
      break
    }
  }
  if {[lsearch -exact $ends "scan_out\[$i\]"] < 0} {
    lappend chain_faults "chain $i ends at '$ends'"
  }
  if {$last ne "" && [string match *_sync* [$last getName]]} {
    lappend chain_faults "chain $i ends on [$last getName]"
  }
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]] || [dict get $chained [$inst getName]] != 1} {
      lappend chain_faults "[$inst getName] is not on exactly one chain"
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result scan_chains [expr {[llength $lengths] == $scan_chains && $shortest > 0 && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains over $flops scan flops [lrange $chain_faults 0 3]"
result scan_balance [expr {$spread <= $scan_balance_pct}] [format "lengths %d to %d, %.2f%% apart" $shortest $longest $spread]

# region of each unit, from the flops that keep its name
set regions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDFH|DFF)} [$master getName]] || ![regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {![dict exists $regions $unit]} {
    dict set regions $unit [list $x1 $y1 $x2 $y2 0 0.0]
  }
  lassign [dict get $regions $unit] rx1 ry1 rx2 ry2 count area
  dict set regions $unit [list [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}] [expr {max($rx2, $x2)}] [expr {max($ry2, $y2)}] \
    [expr {$count + 1}] [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]]
}
dict for {unit region} $regions {
  lassign $region x1 y1 x2 y2 count area
  puts [format "REGION %-20s flops %5d  x %6.1f to %6.1f  y %6.1f to %6.1f  flop density %.2f" \
    $unit $count $x1 $x2 $y1 $y2 [expr {$area / max(1e-3, ($x2 - $x1) * ($y2 - $y1))}]]
}

# routed wires and supply drop, judged on the database that sign-off reads
if {$stage in {final eco}} {
  source scripts/check_targets.tcl
}

# every pending row must cover a failing check
foreach key [dict keys $pending] {
  set pattern [string range $key 8 end]
  if {[lsearch -exact $open_rows $key] >= 0} {
    continue
  }
  if {[lsearch -glob $judged $pattern] >= 0} {
    puts "FAIL pending/$pattern: nothing fails under the pending row $key, so the row must be removed"
    incr failures
  } elseif {$stage in {final eco}} {
    puts "FAIL pending/$pattern: the pending row $key names no check"
    incr failures
  } else {
    puts "NOTE pending/$pattern: not judged on the $stage database"
  }
}

if {$failures > 0} {
  error "$failures target checks failed"
}
