source flow/parasitics.tcl

# LIBRARIES
# Sign-off gives power at the typical corner.
read_liberty $::env(STDCELL_TYP_LIB)
foreach lib $::env(MACRO_TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# PARASITICS
# The flow's placement estimates, at the typical corner's nominal capacitance. No wire of the database is read, so
# a clock tree and a global route database are estimated alike.
dict set corner_capacitance typ 1.0
set_estimate_rc typ
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ACTIVITY
set annotated 0
proc annotate_net {name activity duty} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "no net $name"
    return
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $activity -duty $duty -clock $::activity_clock
    incr ::annotated [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity $activity -duty $duty -clock $::activity_clock
  }
}
source $::env(POWER_ACTIVITY)
puts "pins annotated: $annotated"
report_activity_annotation > $::env(POWER_DIR)/annotation.txt

# REPORTS
report_power -digits 6 > $::env(POWER_DIR)/power.txt
set table [open $::env(POWER_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] "\t"]
}
close $table
