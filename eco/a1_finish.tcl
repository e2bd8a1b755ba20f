# A1 DATABASE
# Reads the spliced DEF (the edited A1 layout with the touched nets' wiring from the scratch route) into a new
# database with the kit's LEFs, and checks that every net with two pins or more has a wire.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(A1_SPLICED_DEF)
set block [ord::get_db_block]
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "a1_finish: [llength $open] nets without a wire, first [lrange $open 0 4]"
}
puts "a1_finish: [llength [$block getNets]] nets, [llength [$block getInsts]] instances, every net with two pins or more routed"
write_db $::env(A1_ROUTE_DB)
