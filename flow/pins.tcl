set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# EDGES
# Descriptor ports on the lower west edge beside the queues, the reconstruction stream on the upper east edge
# beside the output stage, AXI4 on the north edge and the register port, clocks, resets and test on the south edge.
set edges [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    desc* { dict lappend edges west $name }
    recon_* { dict lappend edges east $name }
    axi_* { dict lappend edges north $name }
    apb_* -
    clk -
    rst_n -
    pclk -
    presetn -
    scan_en -
    test_mode -
    scan_in* -
    scan_out* { dict lappend edges south $name }
    default { error "no edge planned for port $name" }
  }
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [dict get $edges west] -region left:0-$middle
set_io_pin_constraint -pin_names [dict get $edges east] -region right:$middle-$die_height
set_io_pin_constraint -pin_names [dict get $edges north] -region top:*
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:*

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20
