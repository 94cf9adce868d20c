# HOLD AT ONE CORNER, ON THE GLOBAL ROUTE
# With the slow and the fast corner in one session, reg_clk takes the other
# corner's latency up to its gate, so the flow's hold repair sees misses of
# 150 to 300 ps between core_clk and reg_clk that do not exist, and the flow
# leaves hold between the two clocks out (post_cts.tcl). Sign-off, one corner
# at a time, then read -22.6, -28.0 and -33.2 ps of hold at SS, TT and FF in
# the release run (122 endpoints at FF, the AXI stage registers into the
# register core's SI pins). This stage repairs hold with one corner loaded
# (CORNERS), every clock pair included, on the global route's wires, and
# routes its buffers incrementally. make runs it at FF, TT and SS in turn,
# each session on the previous one's database.
#
# Reads   RESULTS_DIR/HOLD_IN, RESULTS_DIR/5_1_grt.sdc
# Writes  RESULTS_DIR/HOLD_OUT

utl::set_metrics_stage "hold_$::env(CORNERS)__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 996 "hold stage: one corner expected, CORNERS is '$::env(CORNERS)'"
}

# the flow's own scope of repair goes: every clock pair is timed here
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

if {![grt::have_routes]} {
  utl::error FLW 997 "hold stage: $::env(HOLD_IN) has no global route"
}
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read: read it again, so that the pick is
# made on this database's tree, as sign-off makes it on the routed one.
set ::clock_tree_built 1
source $::env(ATC_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
utl::info FLW 998 [format "hold stage at %s: before, hold %.1f ps, setup %.1f ps" \
  $::env(CORNERS) $hold_before $setup_before]
report_checks -path_delay min -group_path_count 5 -format end

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# On P20 this stage met hold at FF by 9.7 ps on the global route, and the
# routed wires took scan hops between the head stations to -22.0 ps at
# sign-off (109 endpoints), a loss of up to 31.7 ps. Repairing FF to 35 ps
# instead (P21) put 5,412 endpoints under the margin and its buffers
# overflowed the incremental global route (GRT-0232), so every corner is
# repaired to the flow's margin.
set margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
repair_timing -hold -hold_margin $margin -max_buffer_percent 60

# SCAN ENABLE TREE
# The scan enable net is constant in func.sdc, so the global route's
# repair_design leaves its slew alone: on P22's global route one head's
# output clock gate read 499 ps at its SE pin at SS, 148 um from the buffer
# that drives it and 39 SE pins nearer, and sign-off read 411.8 ps there
# on the routed wires. Each corner's session repairs the design rules with
# scan_en free, on the global route's wires, before its hold repair.
unset_case_analysis [get_ports scan_en]
set ::env(SLEW_MARGIN) 50                ;# as in global_route.tcl
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# SHIFT MODE
# Sign-off's shift mode times the scan inputs, and the other inputs against
# core_clk's reference register (shift.sdc), which func.sdc does not. On
# P22 the scan inputs into the reset synchronizers' first flops, clocked
# 56 ps after the reference register at FF, missed hold by 95.2 ps at SS
# and 55.4 ps at FF, and the AXI-Lite inputs by 5.8 ps at FF.
# This step first held scan_en high, as shift mode does (P23). OpenSTA
# then passes no clock edge through the clock gates (their SE pin is held
# at 1), so the registers behind them, the reference register among them,
# have no clock arrival, the scan inputs' input delays none either, and the
# step found no path from any scan input (tried on
# P22's global route). scan_en stays low here: the SI pins' hold checks are
# not conditioned on SE, so func mode times the same paths with the same
# clock arrivals (P22's global route read -52.5 ps at FF on scan_in[20]
# into the register synchronizer, sign-off -55.4 ps on the routed wires).
# The scan inputs are timed from the reference with 20 ps to spare, their
# setup left out (func.sdc's 450 ps budget does not apply in shift). The
# AXI-Lite inputs keep func.sdc's reg_clk budget, whose reference-pin
# delays OpenSTA can neither replace nor unset, and gain a second, minimum
# delay from core_clk's reference as shift.sdc gives them, with 30 ps to
# spare (on P25 their routed wires came out about 20 ps kinder than the
# estimate).
# With 5 ps, flat timing on P25 read -1.5 ps at FF on axil_wdata[13], [10]
# and [9], since it picks its reference among all registers, the
# partitions' included, where the top's own sign-off read them met; with
# 10 ps, flat timing on P27 read -3.2 ps on axil_wdata[30] and -2.9 ps on
# [28]; with 20 ps, which the global route's estimate left at 30 ps or
# more with the margin, P28's sign-off read +11.8 ps on axil_araddr[0] at
# FF and flat timing -0.1 ps (its reference 11.9 ps earlier), so they now
# get 30 ps.
set core_side [at_mean_arrival core_clk]
set scan_inputs [get_ports scan_in*]
set register_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
  axil_arvalid axil_araddr* axil_rready}]
unset_path_exceptions -from $scan_inputs
set_false_path -setup -from $scan_inputs
set_input_delay {*}$core_side -min -20 $scan_inputs
set_input_delay {*}$core_side -min -30 -add_delay $register_inputs
# The head inputs get 10 ps to spare the same way (the delay of the same
# clock and reference register takes the new minimum): flat timing on P22
# picked its reference among all registers, partitions' included, and read
# -7.8 ps at FF from h1_rwd_valid, where the top's own sign-off read +5.1.
set head_inputs [get_ports {h*_valid h*_addr* h*_tag* h*_opcode*}]
set_input_delay {*}$core_side -min -10 -add_delay $head_inputs
set shift_paths [find_timing_paths -path_delay min -from [concat $scan_inputs $register_inputs $head_inputs] \
  -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
if {![llength [find_timing_paths -path_delay min -from $scan_inputs -endpoint_path_count 1]]} {
  utl::error FLW 993 "hold stage: no path from the scan inputs is timed"
}
utl::info FLW 995 [format "hold stage at %s: shift mode before, %d input endpoints under %.0f ps, hold %.1f ps" \
  $::env(CORNERS) [llength $shift_paths] $margin [sta::worst_slack -min]]
repair_timing -hold -hold_margin $margin -max_buffer_percent 60
utl::info FLW 994 [format "hold stage at %s: shift mode after, hold %.1f ps" $::env(CORNERS) [sta::worst_slack -min]]

# SCAN HOPS
# A scan hop can join registers far apart in the clock tree, and the clock
# swaps of the repair on the routed database move them further: on P26 a
# hop from head 3's walk into head 2's request output station, captured
# 96 ps after its launch at FF, left at +5.0 ps by the fast session, read
# -6.3 ps at sign-off after the slow session's swaps. At FF the SI pins of
# hops captured more than hop_skew after their launch are repaired to a
# wider margin; their setup slack is large, and every other endpoint is
# held out by false paths for this one repair. All 2,906 hops under 25 ps
# took 2,935 buffers on P27's first attempt, and after their legalization
# the global route read -91.5 ps of hold at FF on head 3's RwD output
# stations. The skew is between the registers' mean clock arrivals, the
# midpoints of early and late: the P26 hop's registers are 17 ps apart so
# on P27's global route (82 ps from early launch to late capture), and 14
# of 2,903 hops under 25 ps are more than 10 ps apart.
if {$::env(CORNERS) eq "fast"} {
  set hop_margin [expr {$margin + 15}]
  set hop_skew 10.0                      ;# ps
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrival [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  set others {}
  set hops 0
  foreach end [find_timing_paths -path_delay min -slack_max $hop_margin -group_path_count 20000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set skew 0.0
    if {[string match */SI [get_full_name $endpoint]]} {
      set launch [get_full_name [get_cells -quiet -of_objects [get_property $end startpoint]]]/CLK
      set capture [get_full_name [get_cells -of_objects $endpoint]]/CLK
      if {[dict exists $arrival $launch] && [dict exists $arrival $capture]} {
        set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
      }
    }
    if {$skew > $hop_skew} {
      incr hops
    } else {
      lappend others $endpoint
    }
  }
  utl::info FLW 968 [format "hold stage at fast: %d scan hops under %.0f ps captured over %.0f ps after launch" \
    $hops $hop_margin $hop_skew]
  if {$hops} {
    if {[llength $others]} {
      set_false_path -hold -to $others
    }
    repair_timing -hold -hold_margin $hop_margin -max_buffer_percent 60
    if {[llength $others]} {
      unset_path_exceptions -hold -to $others
    }
  }
  utl::info FLW 967 [format "hold stage at fast: scan hops after, hold %.1f ps" [sta::worst_slack -min]]
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_$::env(CORNERS).rpt
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl

estimate_parasitics -global_routing
utl::info FLW 999 [format "hold stage at %s: after, hold %.1f ps, setup %.1f ps" \
  $::env(CORNERS) [sta::worst_slack -min] [sta::worst_slack -max]]

orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUT)
