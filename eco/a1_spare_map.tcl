set top $::env(SPARE_TOP)
set stdcell_lib $::env(STDCELL_SLOW_LIB)
set netlist $::env(SPARE_NETLIST)

# SPARE CELL SET
# Every kit cell except those that a spare group holds is kept out of mapping.
set spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_inv_1
  sg13g2_buf_1 sg13g2_dfrbpq_1}
set channel [open $stdcell_lib r]
set text [read $channel]
close $channel
set dont_use {}
foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
  if {[lsearch -exact $spare_cells $cell] < 0} {
    lappend dont_use -dont_use $cell
  }
}

# RTL
yosys read_liberty -lib $stdcell_lib
set parameters {}
if {[info exists ::env(SPARE_PARAMETERS)]} {
  foreach parameter $::env(SPARE_PARAMETERS) {
    lappend parameters -G $parameter
  }
}
yosys read_slang --keep-hierarchy --top $top {*}$parameters eco/a1_patch.sv
yosys hierarchy -check -top $top
# Each module maps on its own, so that abc cannot pull the rank terms into the request path.
yosys synth -top $top -noabc
yosys opt_clean -purge
yosys splitnets
yosys rename -wire t:\$_*DFF*

# MAPPING
yosys dfflibmap -liberty $stdcell_lib {*}$dont_use
yosys opt
# A delay target makes abc balance the cones, which keeps the late request nets shallow.
set delay {}
if {[info exists ::env(SPARE_DELAY_PS)]} {
  set delay [list -D $::env(SPARE_DELAY_PS)]
}
yosys abc -liberty $stdcell_lib {*}$dont_use {*}$delay
yosys opt_clean -purge
yosys flatten
yosys opt_clean -purge

# CHECKS
yosys check -assert -mapped
yosys "select -assert-none t:* t:[join $spare_cells { %d t:}] %d"
yosys tee -q -o [file rootname $netlist]_stat.txt stat -liberty $stdcell_lib
yosys tee -q -o [file rootname $netlist]_depth.txt ltp -noff
yosys write_verilog -noattr -noexpr $netlist
