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

# ICGx1 drove its subtree root at 260 ps of slew, so every clock gate
# takes the x4 size before the tree
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  }
}
detailed_placement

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

# The SRAMs stay on the builder's macro tree with the clock gates. Only
# 1,149 registers are ungated, none of them near the banks, so SRAM clock
# pins hung on the ungated register tree were clocked 680 ps late, against
# 257 ps for the earliest register.

# With two corners loaded the builder finds no layout for its dummy loads
# (CTS-0118), so it runs without them.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# port budgets now count from the propagated tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_before_repair

# No setup repair here. With propagated clocks each repair iteration took
# about 5 s, and 20 minutes moved the worst slack from -271 to -248 ps,
# because the tree's register latency spreads over 380 ps (runs 05).

# The hold cells fall under the dont-use pattern *xp*. With BUFx2 alone hold
# repair took 16,249 buffers and left -123.5 ps at FF; with the RVT hold cells
# 13,318 cells and -74.1 ps (runs 07).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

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
