set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_flavor_tags {LVT L RVT R SLVT SL}

proc kit_tag {flavor} {
  return [dict get $::kit_flavor_tags $flavor]
}

# the library versions that the platform's own configuration names
proc kit_liberty {corner flavors} {
  set files {}
  foreach flavor $flavors {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$version
    }
  }
  return $files
}

proc kit_lefs {flavors} {
  set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $flavors {
    lappend files $::kit_dir/lef/asap7sc7p5t_28_[kit_tag $flavor]_1x_220121a.lef
  }
  return $files
}

# the fakeram views are typical only and serve every corner
proc macro_lef {name} {
  if {[dict exists $::block_views $name]} {
    return [dict get $::block_views $name lef]
  }
  return $::kit_dir/lef/$name.lef
}

proc macro_liberty {name corner} {
  if {[dict exists $::block_views $name]} {
    return [dict get $::block_views $name lib $corner]
  }
  return $::kit_dir/lib/NLDM/$name.lib
}

proc read_kit {corner} {
  # the kit's liberty has timing groups on output pins, which the timer ignores
  suppress_message STA 1212
  foreach lef [kit_lefs $::flavors] {
    read_lef $lef
  }
  foreach name $::macros {
    read_lef [macro_lef $name]
  }
  foreach lib [kit_liberty $corner $::flavors] {
    read_liberty $lib
  }
  foreach name $::macros {
    read_liberty [macro_liberty $name $corner]
  }
}

proc set_kit_rc {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc primary_tag {} {
  return [kit_tag [lindex $::flavors 0]]
}
