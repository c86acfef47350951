add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps, one single-cut via stack at every crossing
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# sensor supply bars on M6
define_pdn_grid -name sensor -macro -instances u_sensor -voltage_domains CORE -halo "$sensor_halo $sensor_halo $sensor_halo $sensor_halo"
add_pdn_connect -grid sensor -layers {M6 M9} -cut_pitch $stack_cut_pitch -max_columns $sensor_stack_columns

pdngen

# M8 straps follow the rails, 0.2 um over each. pdngen will not pass a via
# stack through a strap of its own grid, so they are drawn afterwards over
# the stacks' own M8 landing pads, which join them to M9. Above the bottom of
# the SRAM array every strap runs the whole width of the core, over the
# SRAMs and their halos, so that the array has the same east-west mesh as
# the band.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set half [expr {round($m8_strap_width * $dbu / 2)}]
set core [$block getCoreArea]
set array_low [$core yMax]
foreach inst [$block getInsts] {
  if {[lsearch $srams [[$inst getMaster] getName]] >= 0} {
    set array_low [expr {min($array_low, [[$inst getBBox] yMin] - round($sram_halo * $dbu))}]
  }
}

set full_width {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set m9_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2"} {
        lappend rails [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax]]
      } elseif {$layer eq "M9"} {
        lappend m9_straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set drawn {}
  foreach rail $rails {
    lassign $rail x_low y x_high
    if {$y < $array_low} {
      odb::dbSBox_create $swire $m8 $x_low [expr {$y - $half}] $x_high [expr {$y + $half}] STRIPE
    } elseif {[lsearch -exact $drawn $y] < 0} {
      odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
      lappend drawn $y
    }
  }
  foreach y $drawn {
    lappend full_width [list $net_name $y]
  }
  dict set array_rails $net_name $rails
  dict set array_m9 $net_name $m9_straps
}

# the sensor gets an M8 pair over its own supply bars
lassign [$sensor getLocation] sensor_origin_x sensor_origin_y
foreach mterm [[$sensor getMaster] getMTerms] {
  set net_name [$mterm getName]
  if {[lsearch {VDD VSS} $net_name] < 0} {
    continue
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "M6"} {
        odb::dbSBox_create $swire $m8 \
          [expr {$sensor_origin_x + [$geometry xMin]}] [expr {$sensor_origin_y + [$geometry yMin]}] \
          [expr {$sensor_origin_x + [$geometry xMax]}] [expr {$sensor_origin_y + [$geometry yMax]}] STRIPE
      }
    }
  }
}

# vias drawn by this script, from the parameters of one that pdngen made
proc array_via {name bottom cut top cut_x cut_y spacing columns bottom_x bottom_y top_x top_y} {
  set params [[lindex [$::block getVias] 0] getViaParams]
  $params setBottomLayer [$::tech findLayer $bottom]
  $params setCutLayer [$::tech findLayer $cut]
  $params setTopLayer [$::tech findLayer $top]
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows 1
  $params setNumCutCols $columns
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  return $via
}

# Where an array strap crosses an M9 strap of its net away from the rails,
# no stack lands there, so a row of V8 cuts joins them.
set via8 [array_via array_v89 M8 V8 M9 40 40 74 14 0 0 39 20]
set joined 0
foreach strap $full_width {
  lassign $strap net_name y
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach m9 [dict get $array_m9 $net_name] {
    lassign $m9 m9_low m9_high
    set stacked 0
    foreach rail [dict get $array_rails $net_name] {
      lassign $rail x_low rail_y x_high
      if {$rail_y == $y && $x_low <= $m9_low && $x_high >= $m9_high} {
        set stacked 1
        break
      }
    }
    if {!$stacked} {
      odb::dbSBox_create $swire $via8 [expr {($m9_low + $m9_high) / 2}] $y STRIPE
      incr joined
    }
  }
}

# Each SRAM supply bar that lies under an M8 strap of its net is joined to
# it by stacks of four cuts a level, one every 2 um along the bar. The M6
# pads of V5 and V6 are the same rectangle, because two different pads
# merge into a cross whose inner corners break M6.AUX.3 (runs 09).
set stack_vias [list \
  [array_via array_v45 M4 V4 M5 24 24 90 4 47 36 0 11] \
  [array_via array_v56 M5 V5 M6 24 32 90 4 11 11 15 0] \
  [array_via array_v67 M6 V6 M7 32 32 82 4 11 0 0 11] \
  [array_via array_v78 M7 V7 M8 32 32 82 4 0 0 11 0]]
set stack_step [expr {round(2.0 * $dbu)}]
set reach [expr {$half - 16}]
set stacks 0
foreach inst [$block getInsts] {
  if {[lsearch $srams [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set flipped [expr {[lsearch {MX R180} [$inst getOrient]] >= 0}]
  set mirrored [expr {[lsearch {MY R180} [$inst getOrient]] >= 0}]
  set master [$inst getMaster]
  foreach net_name {VDD VSS} {
    set ys [lmap strap $full_width {expr {[lindex $strap 0] eq $net_name ? [lindex $strap 1] : [continue]}}]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        if {$flipped} {
          set centre [expr {[$master getHeight] - $centre}]
        }
        set y [expr {[$box yMin] + $centre}]
        set under 0
        foreach strap_y $ys {
          if {abs($strap_y - $y) <= $reach} {
            set under 1
            break
          }
        }
        if {!$under} {
          continue
        }
        set bar_low [$geometry xMin]
        set bar_high [$geometry xMax]
        if {$mirrored} {
          lassign [list [expr {[$master getWidth] - $bar_high}] [expr {[$master getWidth] - $bar_low}]] bar_low bar_high
        }
        set bar_low [expr {[$box xMin] + $bar_low}]
        set bar_high [expr {[$box xMin] + $bar_high}]
        for {set x [expr {$bar_low + $stack_step / 2}]} {$x + 300 < $bar_high} {incr x $stack_step} {
          foreach via $stack_vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
          incr stacks
        }
      }
    }
  }
}
puts "array M8 straps [llength $full_width], V8 rows $joined, SRAM stacks $stacks"
