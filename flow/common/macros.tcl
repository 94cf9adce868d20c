# MACRO PLACEMENT FROM THE LEVEL'S PLAN
# A plan row's regexp is matched against the name with its escapes removed
# (g_bank[3].u_sram), and must find exactly one SRAM.

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

foreach row $plan_macros {
  lassign $row pattern master orient x y
  set matched {}
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend matched $inst
    }
  }
  if {[llength $matched] != 1} {
    utl::error FLW 911 "macro plan: $pattern matches [llength $matched] $master instances"
  }
  set inst [lindex $matched 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 912 "macro plan: [$inst getName] $orient at $x $y"
}

foreach inst $srams {
  if {![$inst isPlaced]} {
    utl::error FLW 913 "macro plan: [$inst getName] has no slot"
  }
}
