yosys -import
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(BUILD)
file mkdir $out/reports

foreach lib [kit_liberty SS $flavors] {
  read_liberty -lib $lib
}
foreach name $macros {
  read_liberty -lib [macro_liberty $name SS]
}
if {[info exists block_macros]} {
  foreach name $block_macros {
    read_liberty -lib [macro_liberty $name SS]
  }
}

# a hardened block is the black box of its timing view, so its own file stays out
set sources {}
foreach file $::env(RTL) {
  if {![dict exists $block_views [file rootname [file tail $file]]]} {
    lappend sources $file
  }
}
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $design {*}$sources
hierarchy -check -top $design

# synchronizer stages never become scan flops, so mark them before flattening
foreach module [tee -q -s result.string select -list-mod =*] {
  foreach name $synchronizer_modules {
    if {$module eq $name || [string match "$name\$*" $module]} {
      rtlil::set_attr -mod -bool $module ppe_synchronizer 1
    }
  }
}
setattr -set ppe_synchronizer 1 A:ppe_synchronizer

synth -flatten -top $design -noabc
yosys rename -wire
opt -purge

# every flop maps to DFFHQN, whose scan twin is SDFH
set seq_lib [lindex [kit_liberty SS [lindex $flavors 0]] end]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set periods {}
foreach line [split [read [open constraints/$::env(BLOCK)/func.sdc]] "\n"] {
  if {[regexp {^\s*create_clock\s.*-period\s+([0-9.]+)} $line -> period]} {
    lappend periods $period
  }
}
set period [tcl::mathfunc::min {*}$periods]
set lib_args {}
foreach lib [kit_liberty SS $flavors] {
  lappend lib_args -liberty $lib
}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[primary_tag]"
puts $channel "set_load 3.9"
close $channel
abc {*}$lib_args {*}$dont_use_args -D $period -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[primary_tag] H -locell TIELOx1_ASAP7_75t_[primary_tag] L
insbuf -buf BUFx2_ASAP7_75t_[primary_tag] A Y
check -assert -mapped

set macro_args {}
foreach name $macros {
  lappend macro_args -liberty [macro_liberty $name SS]
}
tee -o $out/reports/synth_stat.txt stat {*}$lib_args {*}$macro_args

set channel [open $out/synth.synchronizers w]
foreach cell [tee -q -s result.string select -list a:ppe_synchronizer t:* %i] {
  puts $channel [string range $cell [string length $design/] end]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
