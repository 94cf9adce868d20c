# CLOCK GATE ENABLE AND LAUNCH SKEW
# A clock gate stands above the buffers of its branch, so its enable is
# checked at a clock edge that comes well before the edge of the registers
# that launch the enable. On S24 miss entry 1's control gate hung on a
# core_clk trunk leaf two buffer levels above its registers, its clock
# about 115 ps ahead of them, and its enable was the worst endpoint after
# the routed repair (-41.1 ps at SS); on a global route of S24 the control
# gates of all eight miss entries had enables 40 to 90 ps short. Two chain
# stages ahead of entry 1's gate moved its clock 44 ps later and its enable
# slack 38 ps up (a scratch run on S24's global route).
#
# A gate whose enable falls short of GATE_SKEW_SLACK therefore gets up to
# three chain stages ahead of it, which move its enable check and its
# registers later alike, and the buffer that it drives alone above its
# branch's buffers may be taken out, which moves its registers earlier and
# not the check. Of these choices the one that leaves the best of the
# enable's slack, the slack at its registers' inputs and that of the paths
# they launch is taken, if it gains 5 ps, and none of its registers may
# end more than GATE_SKEW_LATE ps after the mean of all registers (the
# port-register skew limit is 5% of the period, 45.45 ps). On this flow's
# global route of S24, after the repair, entry 1's enable read -30.0 ps
# with -0.5 ps at its registers' inputs and 20.5 ps on their launches, so
# stages alone could not help it. Paths into the registers may lose hold,
# which the repair after this script mends.
#
# Sourced by post_global_route.tcl after the branch balance
# (clock_balance.tcl), whose procedures, branches and stage delay it uses,
# and after the repair that follows that balance.

set gate_slack $::env(GATE_SKEW_SLACK)  ;# ps of enable slack sought, SS
set gate_late $::env(GATE_SKEW_LATE)    ;# ps after the mean, at most

set clock_mean [branch_mean [register_clock_pins]]
# A stage ahead of a gate drives the gate's clock pin; on this flow's
# global route of S24 such stages took 33 ps each where the balance's
# chains took 24, so the gates' choices count at least 32.
set gate_stage [expr {max($stage_delay, 32.0)}]

proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

set plans {}
set gate_cells [dict create]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set key [get_full_name $gate]
  dict set gate_cells $key $gate
  if {![dict exists $branch_pins $key]} {
    continue
  }
  set pins [dict get $branch_pins $key]
  set enable [pin_setup_slack [get_pins -of_objects $gate -filter "name == ENA"]]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set launch 1e9
  set capture 1e9
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set launch [expr {min($launch, [pin_setup_slack $other])}]
      } elseif {$other ne $pin} {
        set capture [expr {min($capture, [pin_setup_slack $other])}]
      }
    }
  }
  if {$enable >= $gate_slack} {
    continue
  }
  # The buffer that the gate drives alone, above its branch's buffers, may
  # go too: its registers then come earlier by its delay, and the stages
  # ahead of the gate give that back while the enable keeps them.
  set root ""
  set root_delay 0.0
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  set loads [get_pins -of_objects $gated -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set below [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    set below_loads [get_pins -of_objects [get_nets -of_objects $below] -filter "direction == input"]
    set buffers_only 1
    foreach load $below_loads {
      if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only && [llength $below_loads] <= 4} {
      set root [get_cells -of_objects $loads]
      set root_delay [expr {[get_property [lindex $below_loads 0] arrival_max_rise] - [get_property $loads arrival_max_rise]}]
    }
  }
  # The choice that leaves the best of the enable, the registers' inputs
  # and their launches, with no register more than GATE_SKEW_LATE after
  # the mean.
  set now [expr {min($enable, $capture, $launch)}]
  set best [list 0 0 $now]
  foreach removal [expr {$root eq "" ? {0} : {0 1}}] {
    set shift [expr {$removal * $root_delay}]
    for {set count 0} {$count <= 3} {incr count} {
      set delay [expr {$count * $gate_stage}]
      if {$latest - $shift + $delay > $clock_mean + $gate_late} {
        continue
      }
      set worst [expr {min($enable + $delay, $capture - $shift + $delay, $launch + $shift - $delay)}]
      if {$worst > [lindex $best 2] + 5.0} {
        set best [list $removal $count $worst]
      }
    }
  }
  lassign $best removal count worst
  utl::info FLW 924 [format "%s: enable %.1f ps, registers' inputs %.1f ps, latest register %+.1f ps from the mean, launch %.1f ps, buffer below %.1f ps%s: %s%d stages ahead" \
    $key $enable $capture [expr {$latest - $clock_mean}] $launch $root_delay [expr {$root eq "" ? " (none)" : ""}] \
    [expr {$removal ? "buffer below taken out, " : ""}] $count]
  if {$removal || $count} {
    lappend plans [list $key $count $enable $gate [expr {$removal ? $root : ""}]]
  }
}

set inserted 0
if {[llength $plans]} {
  clock_edit_begin
  foreach plan $plans {
    lassign $plan key count
    for {set i 0} {$i < $count} {incr i} {
      # as the balance's chains: a head that also holds SRAM clock pins
      # gets a stage among them
      set head [dict get $branch_head $key]
      if {[llength $head] > 1} {
        set cell $leaf_cell
        set location [pins_center $head]
      } else {
        set cell $chain_cell
        set location [pin_xy [clock_driver [get_nets -of_objects $head]]]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $head -buffer_name clock_balance \
        -net_name clock_balance_net -location $location]
      dict set branch_head $key [get_pins -of_objects $buffer -filter "direction == input"]
      incr inserted
    }
  }
  # the buffers below go after every insertion (EST-0104 otherwise)
  foreach plan $plans {
    set root [lindex $plan 4]
    if {$root ne ""} {
      remove_stage [sta::sta_to_db_inst $root]
    }
  }
  clock_edit_end
  foreach plan $plans {
    lassign $plan key count enable gate
    set after [pin_setup_slack [get_pins -of_objects $gate -filter "name == ENA"]]
    set latest [tcl::mathfunc::max {*}[lmap pin [dict get $branch_pins $key] {get_property $pin arrival_max_rise}]]
    utl::info FLW 925 [format "%s: %d stages%s, enable %.1f to %.1f ps, latest register %+.1f ps from the mean" \
      $key $count [expr {[lindex $plan 4] ne "" ? " and the buffer below out" : ""}] $enable $after [expr {$latest - $clock_mean}]]
  }
}
utl::info FLW 926 "$inserted chain stages ahead of [llength $plans] clock gates for their enables"
set gate_edits [llength $plans]

# EARLY LAUNCH
# A leaf whose registers start paths short of GATE_SKEW_SLACK, while their
# inputs have ample slack, takes its buffer's clock from one level higher
# up its branch: on S24 u_rwd.decide_near_other launched the worst enable
# (-44.8 ps at SS after the ECO) with +196.4 ps on its input, and its leaf
# sat 16 ps after the mean, 60 ps below the branch net above it. The leaf
# buffer's input moves to the net that drives the buffer above it, directly
# or through chain stages of its own where a whole level is more than its
# registers may take (a buffer above that drove nothing else is taken out
# instead), so that the leaf keeps its own buffer and the net above gains
# one load. Its registers stay within
# GATE_SKEW_EARLY ps before the mean, their inputs (and the enable of a
# gate on the leaf) keep 50 ps of setup slack, and a leaf that also clocks
# an SRAM stays, as does one more than 30 um (in x plus y) from the driver
# of the net above. Each net above takes one such leaf at most. Moving
# registers one by one onto the net above, each through a stage of its
# own, loaded that net so that eight decide registers of u_rwd ended 36 ps
# after the mean (a try on the global route of this flow). Paths that the
# leaf launches lose hold, which the repair after this script mends.
set early_limit $::env(GATE_SKEW_EARLY)
set input_margin 50.0
set max_reach 30.0                      ;# um from the net above's driver
set leaves [dict create]
foreach pin [register_clock_pins] {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}

proc clock_buffer_input {net} {
  set driver [clock_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "direction == input"]
}

set candidates {}
set moves {}
set fed [dict create]
dict for {name pins} $leaves {
  set launch 1e9
  set capture 1e9
  foreach pin $pins {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set launch [expr {min($launch, [pin_setup_slack $other])}]
      } elseif {$other ne $pin} {
        set capture [expr {min($capture, [pin_setup_slack $other])}]
      }
    }
  }
  if {$launch >= $gate_slack} {
    continue
  }
  set net [get_nets -of_objects [lindex $pins 0]]
  set sram 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set capture [expr {min($capture, [pin_setup_slack [get_pins -of_objects $cell -filter "name == ENA"]])}]
    } elseif {[[sta::sta_to_db_master [get_property $cell liberty_cell]] isBlock]} {
      set sram 1
    }
  }
  set input [clock_buffer_input $net]
  if {$sram || $input eq ""} {
    continue
  }
  set parent [get_nets -of_objects $input]
  set upper [clock_buffer_input $parent]
  if {$upper eq ""} {
    continue
  }
  set grand [get_nets -of_objects $upper]
  set level [expr {[get_property $input arrival_max_rise] - [get_property $upper arrival_max_rise]}]
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set allowed [expr {min($earliest - $clock_mean + $early_limit, $capture - $input_margin)}]
  set need [expr {$gate_slack - $launch}]
  # A leaf buffer that shares its net moves up directly, or through up to
  # three chain stages of its own where a whole level is more than it may
  # take; a stage must leave at least half a stage of advance, since the
  # load that it adds above slows that net too.
  set options [list [list 0 $level]]
  if {[llength [get_pins -of_objects $parent -filter "direction == input"]] > 1} {
    set options {}
    for {set stages 3} {$stages >= 0} {incr stages -1} {
      set advance [expr {$level - $stages * $stage_delay}]
      if {$stages == 0 || $advance >= $stage_delay / 2} {
        lappend options [list $stages $advance]
      }
    }
  }
  # a net above whose driver stands far off would bring a new clock wire
  # across the block: on this flow's global route of S24 such moves left
  # congestion that the incremental route did not clear (GRT-0116)
  lassign [pin_xy [clock_driver $grand]] gx gy
  lassign [pin_xy $input] lx ly
  set reach [expr {abs($gx - $lx) + abs($gy - $ly)}]
  set choice ""
  if {$reach > $max_reach} {
    set options {}
  }
  foreach option $options {
    set advance [lindex $option 1]
    if {$advance > 0 && $advance <= $allowed && ($choice eq "" || [lindex $choice 1] < $need)} {
      set choice $option
    }
  }
  lappend candidates [list $launch $name $pins $input $parent $grand $choice \
    [format "%s: %d registers, launch %.1f ps, inputs %.1f ps, earliest %+.1f ps from the mean, %.1f ps a level up (at most %.1f), %.0f um from its driver" \
      $name [llength $pins] $launch $capture [expr {$earliest - $clock_mean}] $level $allowed $reach]]
}
# the leaf that misses most takes a net above first
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate launch name pins input parent grand choice text
  set grand_name [get_full_name $grand]
  if {[dict exists $fed $grand_name]} {
    set choice ""
  }
  if {$choice eq ""} {
    utl::info FLW 927 $text
    continue
  }
  set stages [lindex $choice 0]
  utl::info FLW 927 "$text: moves up[expr {$stages ? " through $stages chain stages" : ""}]"
  dict set fed $grand_name 1
  lappend moves [list $name $pins $input $parent $grand $launch $stages]
}

# Stages are inserted first and every connection is changed on the
# database after them: a timing query between such a connection and
# insert_buffer stopped with EST-0104.
if {[llength $moves]} {
  clock_edit_begin
  set reconnect {}
  set removals {}
  foreach move $moves {
    lassign $move name pins input parent grand launch stage
    if {$stage} {
      set head $input
      for {set i 0} {$i < $stage} {incr i} {
        set buffer [insert_buffer -buffer_cell $chain_cell -load_pins $head -buffer_name clock_balance \
          -net_name clock_balance_net -location [pin_xy $input]]
        set head [get_pins -of_objects $buffer -filter "direction == input"]
      }
      lappend reconnect [list [sta::sta_to_db_pin $head] $grand]
    } elseif {[llength [get_pins -of_objects $parent -filter "direction == input"]] == 1} {
      # the buffer above drove this leaf's buffer alone
      lappend removals [sta::sta_to_db_inst [get_cells -of_objects [clock_driver $parent]]]
    } else {
      lappend reconnect [list [sta::sta_to_db_pin $input] $grand]
    }
  }
  foreach item $reconnect {
    lassign $item iterm net
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
  }
  foreach inst $removals {
    remove_stage $inst
  }
  clock_edit_end
  foreach move $moves {
    lassign $move name pins input parent grand launch
    set after 1e9
    foreach pin $pins {
      foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set after [expr {min($after, [pin_setup_slack $other])}]
      }
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    utl::info FLW 928 [format "%s: launch %.1f to %.1f ps, earliest register %+.1f ps from the mean" \
      $name $launch $after [expr {$earliest - $clock_mean}]]
  }
}
utl::info FLW 929 "[llength $moves] clock leaves moved a level up for their launches"
set ::gate_skew_edits [expr {$gate_edits + [llength $moves]}]
