# Quick synthesis of the top with both partitions as black boxes, for the
# early sign-off run in CI, which has no partition views to synthesize against.
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(TOP_CI_OUT)
set liberty [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_LVT_SS_nldm_*]]
foreach file $liberty {
  read_liberty -lib -ignore_miss_func $file
}

# PARTITIONS AS BLACK BOXES
set rtl [lsort [glob rtl/atc_*.sv]]
set rtl [linsert [lsearch -all -inline -not $rtl rtl/atc_pkg.sv] 0 rtl/atc_pkg.sv]
read_slang {*}$rtl $::env(FLOW_HOME)/platforms/asap7/verilog/fakeram7_64x256.sv \
  $::env(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v --top atc_top --blackboxed-module atc_slice --blackboxed-module atc_table
hierarchy -top atc_top

# MAPPING
# The same ABC script and excluded cells as the flow's synthesis; ABC fails
# on the library when the fractional-drive cells are left in.
synth -top atc_top -flatten
set dont_use {-dont_use DFFHQx4_ASAP7_75t_L -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty [lsearch -inline $liberty *SEQ*] {*}$dont_use
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set abc_args {}
foreach file $liberty {
  lappend abc_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_args {*}$dont_use -constr $out/abc.constr -D 909
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

write_verilog -noattr -noexpr $out/atc_top_synth_raw.v

# The black boxes keep the partitions' parameters, which a hardened block
# takes none of and which OpenSTA's reader refuses.
set raw [open $out/atc_top_synth_raw.v]
set text [read $raw]
close $raw
regsub -all {(atc_(?:slice|table)) #\([^;]*?\n  \) (u_)} $text {\1 \2} text
set netlist [open $out/atc_top_synth.v w]
puts -nonewline $netlist $text
close $netlist
stat
