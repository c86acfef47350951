set kit_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc vt_tag {vt} {
  return [dict get {R RVT L LVT SL SLVT} $vt]
}

proc cell_liberty {corner vts} {
  set files {}
  foreach vt $vts {
    set tag [vt_tag $vt]
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$release
    }
  }
  return $files
}

proc cell_lef {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# the SRAMs carry one typical view, used at every corner
proc macro_liberty {corner} {
  set files {}
  foreach ram $::srams {
    lappend files $::kit_dir/lib/NLDM/$ram.lib
  }
  lappend files $::views_dir/thermal_sensor_[string tolower $corner].lib
  return $files
}

proc macro_lef {} {
  set files {}
  foreach ram $::srams {
    lappend files $::kit_dir/lef/$ram.lef
  }
  lappend files $::views_dir/thermal_sensor.lef
  return $files
}
