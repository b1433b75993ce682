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
#
# Products are Booth-encoded (radix 4): half the partial products of the
# carry-save trees that release 1.x used, and 2,500 fewer cells in the
# partition. Sums go to arith_tree, so that a sum and the sum behind it share
# one carry-save tree and one final adder. synth's coarse steps are spelled out
# so that the lane's products can be tagged as they are made.
#
# ABC's default script maps against the whole period. It met its own estimate
# of 8 ns on the lane's one-cycle products (20 x 14 and 20 x 12 bits) and
# recovered area from their final adders, which then took 2.5 to 4 ns as
# near-ripple chains once placed: the lane's stage 7, 9 and 11 products missed
# 8.000 ns by up to 0.32 ns after placement (run r17). The lane's products are
# therefore mapped on their own with a delay target of 4.5 ns (ABC's estimate,
# with sizing), together with the exponential and reciprocal units, which left
# every path positive after placement at 8.000 ns (run c2). A target of 4.0 ns
# on the lane's products alone gave 56,959 cells, over the size bar.
synth -top $top -flatten -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
setattr -set before_booth 1 *
booth {t:$mul} a:src=*lane_datapath.sv* %i
setattr -set src {"lane_product"} * a:before_booth %d
setattr -set before_booth 1 *
booth
setattr -set src {"unit_product"} * a:before_booth %d
alumacc
arith_tree
share
opt
memory -nomap
opt_clean

# The divider is the exception among the sums. Its radix-4 stages chain a
# 43-bit trial subtraction into the remainder select, and ABC's default script
# turned their Kogge-Stone carries into ripple chains of about 25 single-drive
# complex gates (6.3 ns of the 8.47 ns period before placement, and -0.60 ns
# of setup at sign-off in run s7). Its cells, and the cells without a source
# attribute within four levels of them (the compressor cells of its first
# stage), are mapped to gates ahead of the rest, with the default Brent-Kung
# carries, and marked. ABC's delay mapper (map -D) then maps only them: 4.1 ns
# for the same stages. The gates that Booth encoding made are not the
# divider's, and are left out of the mark.
setattr -set coarse_gate 1 {t:$_*}
techmap {a:src=*div_unit*} {a:src=*div_unit*} %ci8 a:src %d %u
setattr -set divider_map 1 {t:$_*} a:coarse_gate %d
synth -top $top -flatten -arith_tree -noabc -extra-map +/choices/kogge-stone.v -run fine:

# The products, and the exponential and reciprocal units whose sums and
# selects lie on the same one-cycle paths (the update unit's scaling of the
# Newton step, the reciprocal's refinement). techmap appends its own source to
# each tag.
foreach pattern {*lane_product* *unit_product* *exp_unit.sv* *recip_unit.sv*} {
  setattr -set product_map 1 {t:$_*} a:src=$pattern %i a:divider_map %d
}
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
abc -script flow/abc_divider.script -liberty $cell_lib {*}$dff_dont_use -constr $constraints a:divider_map
abc -script flow/abc_product.script -liberty $cell_lib {*}$dff_dont_use -constr $constraints a:product_map
abc -D $period_ps -liberty $cell_lib {*}$dff_dont_use -constr $constraints a:divider_map a:product_map %u %n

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
