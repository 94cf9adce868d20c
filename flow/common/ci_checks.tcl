# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# CONSTRAINTS
# read_sdc reports a name that matches nothing as a warning, so those are
# counted. CHECK_SDC names another mode's SDC, which is read alone and
# checked for that only.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(ATC_SDC)}]
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches no} $line]} {
    fail "sdc: $line"
  }
}
if {$sdc ne $::env(ATC_SDC)} {
  puts [expr {$failures ? "CHECKS FAIL ($failures)" : "CHECKS PASS"}]
  exit
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  foreach line [split $setup_log "\n"] {
    fail "check_setup: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  # odb calls DEF's FIXED status FIRM
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro: $name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name is not inside the core"
  }
  # The M4 pins sit 0.012 um off a 0.048 um grid in the macro, as the tracks do.
  if {[$box yMin] % round(0.048 * $dbu)} {
    fail "macro: $name pins are off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "macro: none found"
}

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply: no net $net"
    continue
  }
  # Cells are not legal yet after global placement, so only fixed ones
  # (macros, taps) are held to the grid here.
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply: $net grid: $message"
  }
}

# VERDICT
# ci-slice reads the last line, so a crash before it fails the target too.
puts "checked [llength $macros] macros and $supply_pins supply pins"
if {$failures} {
  puts "CHECKS FAIL ($failures)"
} else {
  puts "CHECKS PASS"
}
