source flow/vc_slice/setup.tcl
source flow/lib/stage.tcl
source flow/vc_slice/corners.tcl
set_thread_count $threads

load_corners place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/cts

# The platform estimates clock wires at 51 ohm/um, more than any layer has.
# The tree is routed on M4 to M7, so it takes the M5 figures (19 ohm/um).
set_wire_rc -clock -layer M5

# trunk gap between bank columns 3 and 4
set die_centre [expr {[[$block getDieArea] xCenter]}]
set gap_lx 0
set gap_ux [[$block getDieArea] xMax]
set array_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[lsearch $srams [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set array_bottom [expr {min($array_bottom, [$box yMin])}]
  if {[$box xMax] <= $die_centre} {
    set gap_lx [expr {max($gap_lx, [$box xMax])}]
  } elseif {[$box xMin] >= $die_centre} {
    set gap_ux [expr {min($gap_ux, [$box xMin])}]
  }
}
set trunk_x [expr {($gap_lx + $gap_ux) / 2.0 / $dbu}]
puts [format "trunk gap %.2f to %.2f um, array bottom %.2f um" \
  [expr {double($gap_lx) / $dbu}] [expr {double($gap_ux) / $dbu}] [expr {double($array_bottom) / $dbu}]]

# The port drives a bare wire down the gap, where no rows fit, to the trunk
# buffer at the top of the crossbar band. The tree is built below it. The
# trunk buffer must not be a master of the tree, or the builder takes the
# net as built already and skips it (CTS-0105).
set root_y [expr {double($array_bottom) / $dbu - $sram_halo - 1.0}]
insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_L -location "$trunk_x $root_y" \
  -buffer_name clk_trunk -net_name clk_tree

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers that drive and capture them. Their clock
# pins come off before the tree and go back on beside its leaves.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch $srams [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the tree"

# With two corners loaded the builder finds no layout for its dummy loads
# (CTS-0118), so it runs without them.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# leaf buffers of the ungated tree, found from the trunk buffer since
# insert_buffer numbers the names it is given
set trunk [[lindex [[$block findNet clk] getITerms] 0] getInst]
set leaves {}
set nets [list [[$trunk getFirstOutput] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      set has_register 1
    }
  }
  if {$has_register} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
}
puts "[llength $leaves] leaf buffers on the ungated tree"

# Each SRAM gets a copy of its nearest leaf buffer, fed from the same net,
# so that it is clocked with the registers around it.
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  $iterm connect $feed
  set name [[$iterm getInst] getName]
  set buffer_x [expr {double($pin_x) / $dbu}]
  set buffer_y [expr {double($pin_y) / $dbu}]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $name/clk] \
    -location "$buffer_x $buffer_y" -buffer_name clkbuf_sram_[regsub -all {\W} $name _]
}

# port budgets now count from the propagated tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_before_repair

# Setup repair here is aimed at the worst endpoints (-repair_tns 0). A pass
# over thousands of failing endpoints outlasts the rest of the stage, and
# placement repair ahead of the tree is where those belong.
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 10 -verbose

# Hold is repaired 15 ps past zero because flat timing at the top reads a
# block's hold a few ps worse than the block alone.
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/cts/check_placement.rpt
global_connect

save_stage cts
estimate_parasitics -placement
report_stage cts
report_corners cts
report_cts -out_file $build_dir/cts/cts.txt
