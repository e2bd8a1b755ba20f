source flow/libraries.tcl
read_db $::env(FLOORPLAN_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails along the rows, joined to TopMetal1 straps that run north-south over the whole core. The block's
# supply pins are the TopMetal1 straps, which the chip crosses with its own TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_STRAP_UM) -pitch $::env(TOPMETAL1_PITCH_UM) \
  -offset $::env(TOPMETAL1_OFFSET_UM) -spacing [expr {$::env(TOPMETAL1_PITCH_UM) / 2 - $::env(TOPMETAL1_STRAP_UM)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs take their supplies on Metal4 columns. Metal5 straps run east-west over each macro only, crossing
# those columns, and TopMetal1 lands on them. The straps are narrow and sparse, because signals cross the macros
# on Metal5 alone.
define_pdn_grid -name macros -macro -cells [list $::env(BANK_MACRO) $::env(BUFFER_MACRO)] -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)]
add_pdn_stripe -grid macros -layer Metal5 -width $::env(METAL5_STRAP_UM) -pitch $::env(METAL5_PITCH_UM) \
  -offset $::env(METAL5_OFFSET_UM) -spacing [expr {$::env(METAL5_PITCH_UM) / 2 - $::env(METAL5_STRAP_UM)}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# TopMetal2 belongs to the chip.
set block [ord::get_db_block]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top_metal2} {
        error "supply shape on TopMetal2 in net [$net getName]"
      }
    }
  }
}

write_db $::env(PDN_DB)
