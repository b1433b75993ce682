# ==============================================================================
# synth.tcl : Yosys synthesis for partition and top
# ==============================================================================
yosys -import
source flow/common.tcl

set top        $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set period_ps  $::env(CLOCK_PERIOD_PS)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set defines    [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}]
file mkdir $out_dir

# Libraries
# Every view is read at the slow corner, macros and hardened blocks as black boxes.
set cell_lib [lindex [liberty_files slow] 0]
foreach lib [liberty_files slow] {
  read_liberty -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --compat=vcs --ignore-assertions]
foreach define $defines {
  lappend slang_args -D $define
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Initial values are dropped, since every register takes its value from reset
# and the netlist must not depend on power-up state.
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# The design is flattened so that constants and equal logic are shared across
# module edges. Cells keep their hierarchical names with a dot separator.
# Products go to arith_tree instead of Booth encoding, so that a product and
# the sum behind it share one carry-save tree and one final adder. This costs
# about 3,500 cells in the partition.
synth -top $top -flatten -arith_tree -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Register names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Registers named like an output port
# A register that drives a port takes the port bit's name, and OpenSTA then
# reads the SPEF node pr_data[8]:10 of the port net as a pin of that register,
# leaving the net partly annotated. Such registers get a _reg suffix.
set outputs {}
foreach line [split [tee -q -s result.string select -list o:*] "\n"] {
  if {[string first / $line] > 0} {
    lappend outputs [string range $line [expr {[string first / $line] + 1}] end]
  }
}
yosys cd $top
foreach line [split [tee -q -s result.string select -list {t:$_*DFF*}] "\n"] {
  set cell [string range $line [expr {[string first / $line] + 1}] end]
  if {[regexp {^(.*)\[([0-9]+)\]$} $cell -> base bit] && $base in $outputs} {
    yosys rename "\\$cell" "\\${base}_reg\[$bit\]"
  }
}
yosys cd ..

# Flip-flops
set dff_dont_use {}
foreach cell $dont_use_cells {
  lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dff_dont_use
opt

# Logic mapping for delay
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
setundef -zero
abc -D $period_ps -liberty $cell_lib {*}$dff_dont_use -constr $constraints

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Counts
proc count_cells {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set all_cells [count_cells t:*]
set buffers   [count_cells t:sg13g2_buf_*]
set flops     [count_cells t:sg13g2_*dfrbp_*]
tee -q -o $out_dir/synth_stat.txt stat -liberty $cell_lib
set channel [open $out_dir/synth_stat.txt a]
puts $channel ""
puts $channel [format "%-28s %8d" "cells"                 $all_cells]
puts $channel [format "%-28s %8d" "buffers from mapping"  $buffers]
puts $channel [format "%-28s %8d" "cells without buffers" [expr {$all_cells - $buffers}]]
puts $channel [format "%-28s %8d" "flip-flops"            $flops]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
