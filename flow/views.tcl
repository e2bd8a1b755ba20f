# Hand-off views of the routed block. The Liberty views are written in one session for each corner, with only that
# corner's libraries read: with two corners loaded, the fast view takes the slow corner's clock-to-output, which
# hides hold misses at the top.
set view $::env(VIEW)
source flow/parasitics.tcl

# LIBRARIES
if {$view eq "fast"} {
  set libraries [concat [list $::env(STDCELL_FAST_LIB)] $::env(MACRO_FAST_LIBS)]
} elseif {$view eq "typ"} {
  set libraries [concat [list $::env(STDCELL_TYP_LIB)] $::env(MACRO_TYP_LIBS)]
} else {
  set libraries [concat [list $::env(STDCELL_SLOW_LIB)] $::env(MACRO_SLOW_LIBS)]
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
file mkdir $::env(VIEWS_DIR)

# ABSTRACT, PARASITICS AND CONSTRAINTS
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_TOP).lef
  # Parasitics as sign-off extracts them: the typical corner's, and a copy for the slow and the fast corner.
  extract_corners $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_typ.spef
  foreach corner {slow fast} {
    file rename -force $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_typ_$corner.spef $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef
  }
  file copy -force $::env(FINAL_NETLIST) $::env(VIEWS_DIR)/$::env(DESIGN_TOP).v
  # The functional constraints as the timer read them on the built tree, with the port delays' reference pins
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_func.sdc
  exit
}

# SHIFT MODE CONSTRAINTS
# In a session of their own, since a second read_sdc adds to the first.
if {$view eq "shift"} {
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_shift.sdc
  exit
}

# TIMING MODEL
# The functional constraints without set_driving_cell: the timing model counts the clock port's driving cell into
# every arc, so the chip would read the block's hold about 25 ps better than flat timing does. The chip's own
# drivers come on top of the model's arcs.
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$view.spef
set ::clock_tree_built 1
set channel [open $::env(FUNC_SDC) r]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set model_sdc [file join $::env(VIEWS_DIR) model_$view.sdc]
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $model_sdc
file delete $model_sdc
write_timing_model -library_name $::env(DESIGN_TOP)_$view $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$view.lib
