source flow/vc_slice/setup.tcl

read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The sensor sits midway between a VDD site and the VSS site diagonally
# above it, so the two lattices are offset by half a pitch in x and y.
set sensor [[$block findInst u_sensor] getBBox]
set sensor_cx [expr {([$sensor xMin] + [$sensor xMax]) / 2.0 / $dbu}]
set sensor_cy [expr {([$sensor yMin] + [$sensor yMax]) / 2.0 / $dbu}]
set quarter [expr {$bump_pitch / 4}]
set origins [dict create \
  VDD [list [expr {$sensor_cx - $quarter}] [expr {$sensor_cy - $quarter}]] \
  VSS [list [expr {$sensor_cx + $quarter}] [expr {$sensor_cy + $quarter}]]]

set lines {}
lappend lines "# bump model: $bump_pitch um lattice per rail, $bump_pad um pads, points on the M9 straps under each pad"
lappend lines {[power]}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDX] >= round($strap_width * $dbu)} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  lassign [dict get $origins $net_name] origin_x origin_y
  set first_x [expr {$origin_x - floor($origin_x / $bump_pitch) * $bump_pitch - $bump_pitch}]
  set first_y [expr {$origin_y - floor($origin_y / $bump_pitch) * $bump_pitch - $bump_pitch}]
  set points {}
  set sites 0
  # pads that overhang the edge keep the points that land on the core's straps
  for {set bump_x $first_x} {$bump_x - $bump_pad / 2 < double([$core xMax]) / $dbu} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_y} {$bump_y - $bump_pad / 2 < double([$core yMax]) / $dbu} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set found 0
      foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x_low y_low x_high y_high
        set x [expr {($x_low + $x_high) / 2.0 / $dbu}]
        if {abs($x - $bump_x) > $bump_pad / 2} {
          continue
        }
        for {set j 0} {$j < $bump_points_y} {incr j} {
          set y [expr {$bump_y - $bump_pad / 2 + $bump_pad * ($j + 0.5) / $bump_points_y}]
          if {$y * $dbu > $y_low && $y * $dbu < $y_high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            set found 1
          }
        }
      }
      incr sites $found
    }
  }
  if {[llength $points] == 0} {
    error "no $net_name strap lies under any bump"
  }
  lappend lines "# $net_name: $sites sites, [llength $points] points"
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}

set fh [open $build_dir/floorplan/power_sources.toml w]
puts $fh [join $lines "\n"]
close $fh
puts [join $lines "\n"]
