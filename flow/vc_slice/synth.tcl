yosys -import
package require json
source flow/vc_slice/setup.tcl

set out_dir $build_dir/synth
file mkdir $out_dir

set fh [open $design_json]
set design_info [json::json2dict [read $fh]]
close $fh
set top [dict get $design_info top]

# black boxes and cells
foreach lib [macro_liberty $slow_corner] {
  read_liberty -lib $lib
}
set slow_libs [cell_liberty $slow_corner $vt_flavours]
foreach lib $slow_libs {
  read_liberty -lib $lib
}

set blackbox_args {}
foreach macro [dict get $design_info macros] {
  lappend blackbox_args --blackboxed-module $macro
}
read_slang --ignore-assertions --top $top -G MHU_ENTRIES=$mhu_entries {*}$blackbox_args {*}[dict get $design_info files]
hierarchy -check -top $top

# a register on a keep wire stays apart from an equal register
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

synth -top $top -flatten -run :fine
synth -top $top -run fine: -noabc

# flops are named after the register bit they hold
splitnets
yosys rename -wire t:*DFF*
opt -purge

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

set flop_lib [lsearch -inline [cell_liberty $slow_corner [lindex $vt_flavours 0]] *_SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constr $out_dir/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell [lindex $port_buffer 0]"
puts $fh "set_load 3.898"
close $fh

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps -constr $constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
insbuf -buf {*}$port_buffer
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $out_dir/check.txt check -assert -mapped
tee -q -o $out_dir/stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# cell, flop and threshold report
# the log lines that read_liberty adds ahead of the json are skipped
set fh [open $out_dir/stat.json]
set text [read $fh]
close $fh
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]
set module [dict get [dict get $stat modules] \\$top]
set counts [dict get $module num_cells_by_type]
set total 0
set flops 0
set macros 0
set by_vt [dict create R 0 L 0 SL 0]
foreach {type count} $counts {
  if {[regexp {^(fakeram|thermal_sensor)} $type]} {
    incr macros $count
    continue
  }
  incr total $count
  if {[regexp {^(DFF|SDF|DLL|DHL)} $type]} {
    incr flops $count
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> vt]} {
    dict incr by_vt $vt $count
  }
}
set slvt_pct [expr {100.0 * [dict get $by_vt SL] / $total}]

set fh [open $out_dir/synth_report.txt w]
puts $fh [format "%-24s %s" design $top]
puts $fh [format "%-24s %d" mhu_entries $mhu_entries]
puts $fh [format "%-24s %d" cells $total]
puts $fh [format "%-24s %d" flops $flops]
puts $fh [format "%-24s %d" macros $macros]
foreach vt {R L SL} {
  set count [dict get $by_vt $vt]
  puts $fh [format "%-24s %d (%.1f%%)" "cells_[string tolower [vt_tag $vt]]" $count [expr {100.0 * $count / $total}]]
}
puts $fh [format "%-24s %.1f" area_um2 [dict get $module area]]
foreach {type count} [lsort -stride 2 -index 0 $counts] {
  puts $fh [format "  %-30s %d" $type $count]
}
close $fh
puts [exec cat $out_dir/synth_report.txt]

# hold the threshold mix and the flop types to what the scan swap expects
if {$slvt_pct > $slvt_max_pct} {
  error [format "SLVT is %.1f%% of cells, above %d%%" $slvt_pct $slvt_max_pct]
}
foreach {type count} $counts {
  if {[regexp {^DFF} $type] && ![regexp {^DFF(HQNx1|ASRHQNx1)_} $type]} {
    error "$count flops mapped to $type, which has no scan twin"
  }
}
foreach cell [tee -q -s result.string select -list t:DFFASRHQNx1*] {
  if {![string match *reset_sync* $cell]} {
    error "asynchronous-clear flop outside a reset synchronizer: $cell"
  }
}
