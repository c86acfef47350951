# scan_replace crashes on this kit, so flops are swapped and stitched here

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# DFFHQNx1 of any threshold becomes the SDFHx1 of the same threshold, with
# SE on scan_en and SI left for the stitch
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${::scan_flop}_(ASAP7_75t_\[A-Z\]+)\$" $master -> suffix]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${::scan_twin}_$suffix]
    if {$twin eq "NULL"} {
      error "no ${::scan_twin}_$suffix for $master"
    }
    set name [$inst getName]
    set data [net_of $inst D]
    set clock [net_of $inst CLK]
    set output [net_of $inst QN]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  global_connect
  puts "swapped $count flops to $::scan_twin"
}

# the port whose clock reaches this pin, through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The RTL ties scan_out low. The tie cell, and any buffer between it and
# the port, is removed so that the port can take the chain's tail.
proc release_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "$name was driven by nothing"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next [net_of $inst A]
    } elseif {[string match TIE* $master]} {
      set next "NULL"
    } else {
      error "$name was driven by $master, not by a tie"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc serpentine {flops column} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    lappend keyed [list $slot [expr {$slot % 2 == 0 ? $y : -$y}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flops are cut into horizontal bands of equal count, one chain a band,
# and run west to east up and down narrow columns, so that each chain
# starts near its scan_in pin on the west edge and ends near scan_out on
# the east edge. The ring-domain flops sit in the middle of the chain of
# the band at their mean height, between two lockup latches, each clocked
# by the domain it leaves, so that no scan port meets a ring flop.
# SDFHx1 has only QN, so every hop inverts the shifted data.
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set source [clock_source [$inst findITerm CLK]]
    switch $source {
      clk {lappend core [list $inst $x $y]}
      ring_clk {lappend ring [list $inst $x $y]}
      default {error "[$inst getName] is clocked from '$source'"}
    }
  }
  set core [lsort -integer -index 2 $core]
  set total [expr {[llength $core] + [llength $ring]}]
  set chains $::scan_chains

  set ring_chain -1
  if {[llength $ring] > 0} {
    set ring_y 0
    foreach flop $ring {
      set ring_y [expr {$ring_y + [lindex $flop 2]}]
    }
    set ring_y [expr {$ring_y / [llength $ring]}]
    set below 0
    foreach flop $core {
      if {[lindex $flop 2] < $ring_y} {
        incr below
      }
    }
    set ring_chain [expr {min($chains - 1, $below * $chains / [llength $core])}]
  }

  set column [expr {round($::scan_column * [$block getDbUnitsPerMicron])}]
  set start 0
  set fh [open $report w]
  for {set i 0} {$i < $chains} {incr i} {
    set size [expr {($i + 1) * $total / $chains - $i * $total / $chains}]
    if {$i == $ring_chain} {
      set size [expr {$size - [llength $ring]}]
    }
    set members [serpentine [lrange $core $start [expr {$start + $size - 1}]] $column]
    incr start $size
    set latches_after {}
    if {$i == $ring_chain} {
      set half [expr {[llength $members] / 2}]
      set ring_members [serpentine [lsort -integer -index 2 $ring] $column]
      lappend latches_after [lindex $members [expr {$half - 1}]] [lindex $ring_members end]
      set members [concat [lrange $members 0 [expr {$half - 1}]] $ring_members [lrange $members $half end]]
    }

    # a synchronizer stage must not end a chain, where it would drive scan_out
    set last [llength $members]
    while {[string match *_sync* [[lindex $members [incr last -1]] getName]]} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net "scan_in\[$i\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [net_of $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$flop getName]]
        [$flop findITerm QN] connect $previous
      }
      set latch_index [lsearch -exact $latches_after $flop]
      if {$latch_index >= 0} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] scan_lockup_${i}_$latch_index]
        $latch setLocation {*}[$flop getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [net_of $flop CLK]
        set previous [odb::dbNet_create $block scan_lockup_${i}_${latch_index}_q]
        [$latch findITerm Q] connect $previous
      }
    }
    release_port "scan_out\[$i\]"
    [$block findBTerm "scan_out\[$i\]"] connect $previous

    puts $fh "chain $i length [llength $members] from scan_in\[$i\] to scan_out\[$i\]"
    foreach flop $members {
      puts $fh "  [$flop getName]"
      set latch_index [lsearch -exact $latches_after $flop]
      if {$latch_index >= 0} {
        puts $fh "  scan_lockup_${i}_$latch_index (lockup latch)"
      }
    }
  }
  close $fh
  global_connect
}
