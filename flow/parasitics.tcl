# PARASITICS AS SIGN-OFF READS THEM
# Sign-off extracts with the kit's rules and 20 ohm cuts, then scales capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. On the routed database of run route_detail, the flow's nominal extraction read setup
# 0.42 ns better than sign-off, and this one reads the same slack (run correlation).
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88}

proc extract_corners {spef} {
  foreach {layer ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  foreach {corner scale} $::corner_capacitance {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > [file rootname $spef]_$corner.spef
  }
}

proc read_corner_parasitics {spef} {
  foreach {corner scale} $::corner_capacitance {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Estimates before routing take the same scale and cut resistance at each corner, and COUPLING_SCALE on top. The
# estimates carry no coupling, which is over half of the extracted capacitance here, and on the same routed
# database they read nets of over 0.1 pF 19% light at the median and 53% at the 90th percentile. The layers'
# figures are the platform's, read from its own file. Without corners, the slow corner's figures apply.
proc set_estimate_rc {{corners {slow fast}}} {
  set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $rules] "\n"]
  close $rules
  foreach corner $corners {
    set scale [expr {[dict get $::corner_capacitance $corner] * $::env(COUPLING_SCALE)}]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set layer_rc [dict create]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc {*}$option -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
        dict set layer_rc $layer [list $ohms [expr {$farads * $scale}]]
      } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> ohms farads]} {
        set_wire_rc {*}$option -signal -resistance $ohms -capacitance [expr {$farads * $scale}]
      }
    }
    # Clock nets are routed on Metal4 and Metal5.
    lassign [dict get $layer_rc Metal4] metal4_ohms metal4_farads
    lassign [dict get $layer_rc Metal5] metal5_ohms metal5_farads
    set_wire_rc {*}$option -clock -resistance [expr {($metal4_ohms + $metal5_ohms) / 2}] \
      -capacitance [expr {($metal4_farads + $metal5_farads) / 2}]
    foreach {layer ohms} $::cut_ohms {
      if {[string match *Via* $layer]} {
        set_layer_rc {*}$option -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
}
