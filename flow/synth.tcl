set top $::env(DESIGN_TOP)
set stdcell_lib $::env(STDCELL_SLOW_LIB)
set reports $::env(REPORTS_DIR)

# LIBRARIES
yosys read_liberty -lib $stdcell_lib
foreach lib $::env(MACRO_SLOW_LIBS) {
  yosys read_liberty -lib $lib
}

# RTL
yosys read_slang --top $top {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# GENERIC SYNTHESIS
yosys synth -top $top -flatten -noabc
yosys opt_clean -purge

# Flops take the name of the register bit they drive, so that equivalence and scan reports can match them.
yosys splitnets
yosys rename -wire t:\$_*DFF*

# FLOPS
# Only the two reset flops whose scan twins are used later are allowed.
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty $stdcell_lib {*}$dont_use
yosys opt

# LOGIC
set constraints [file join $::env(WORK_DIR) abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel
yosys setundef -zero
yosys abc -D $::env(CLOCK_PERIOD_PS) -liberty $stdcell_lib {*}$dont_use -constr $constraints
yosys splitnets
yosys opt_clean -purge

# TIES AND FEEDTHROUGHS
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean

# CHECKS
yosys check -assert -mapped
# Every flop must have a scan twin.
yosys select -assert-none t:sg13g2_dfrbp_2 t:sg13g2_dfrbpq_2 t:sg13g2_sdf* t:sg13g2_dl*

# REPORTS
set liberty_args [list -liberty $stdcell_lib]
foreach lib $::env(MACRO_SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
yosys tee -q -o [file join $reports synth_stat.txt] stat {*}$liberty_args
yosys tee -q -o [file join $reports synth_check.txt] check

# UNITS
# The module of each cell, by the source file of its RTL, for the floorplan's table of regions.
set units [open $::env(SYNTH_UNITS) w]
foreach path [split [string trim [yosys tee -q -s result.string select -list t:*]] "\n"] {
  set name [string range $path [string length $top/] end]
  if {[rtlil::has_attr $top $name src]} {
    set source [lindex [split [rtlil::get_attr -string $top $name src] "|:"] 0]
    puts $units "$name\t[file rootname [file tail $source]]"
  }
}
close $units

yosys write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
