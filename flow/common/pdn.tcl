# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps at 2.7 um, M6 straps at 5.4 um,
# block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The 0.018 um rails carry about 28 ohm/um, so the drop at a clock buffer
# is set by its distance to the next M5 pair. Rows in the bank channels end
# at a macro halo, and at a 5.4 um pitch a row end could lie 4 um from it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]

# The SRAMs' supply pins are M4 bars across the whole macro. M5 straps
# over each macro tie them up, and the core's M6 straps pass above.
# The core grid is cut at this halo. It must stay inside the 2 um row halo,
# because at 2 um the core's M5 straps stopped 5 nm short of the first rail
# beside a macro, and that rail was then fed from a strap 39 um away.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells $srams
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
