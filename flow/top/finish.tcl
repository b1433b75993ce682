# ==============================================================================
# finish.tcl : flim_fitter final database, netlist, GDS and extraction
# ==============================================================================
source flow/common.tcl
source flow/layout_procs.tcl

set top_dir $::env(TOP_DIR)
set reports $top_dir/reports
file mkdir $reports $top_dir/logs

# The partition is streamed from its own finished layout, so the top cannot
# finish before it.
set partition_gds $::env(PART_GDS)
if {![file exists $partition_gds]} {
  error "partition GDS $partition_gds is missing: finish fit_partition first (make finish-part)"
}

read_db $top_dir/5_eco.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
load_layer_rc
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partition supply joins
# ------------------------------------------------------------------------------
# Every partition must be fed through TopVia2 cuts from the top's TopMetal2
# straps onto its own TopMetal1 supply pins.
set top_via_2 [[ord::get_db_tech] findLayer TopVia2]
set joins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fit_partition"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set cut_layer ""
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $top_via_2} {
            set cut_layer TopVia2
          }
        }
        if {$cut_layer ne "" && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] \
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    if {$count == 0} {
      error "[$inst getName] has no $net_name via from TopMetal2"
    }
    lappend joins "[$inst getName] $net_name" $count
  }
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
global_connect
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $top_dir/6_final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout reads the LEF paths of the technology file relative to the DEF, so
# the file is written next to the DEF. Without that the signal vias are lost
# with only a warning. KLayout also resolves the other paths from there, so
# every path it is given is absolute.
set kit_path [file normalize $platform_dir]
set kit_gds [list $kit_path/gds/sg13g2_stdcell.gds]
set macro_lef {}
foreach macro $macros {
  lappend kit_gds [file normalize [require_file $sram_dir/gds/$macro.gds]]
  lappend macro_lef [file normalize [require_file $sram_dir/lef/$macro.lef]]
}
foreach view $blocks {
  lappend macro_lef [file normalize [require_file $view.lef]]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_path/sg13g2.lyt --output $top_dir/6_final.lyt --reference-dir $top_dir \
  --lef-files [file normalize $tech_lef] [file normalize $cell_lef] {*}$macro_lef \
  --map-files $kit_path/sg13g2.map

# The partition's stream carries its own copies of the standard cells and
# SRAMs, and KLayout adds up the shapes of a cell that it reads twice. Those
# copies are emptied first, so that every such cell comes from the kit once.
set partition_cells [file normalize $top_dir/6_partition_cells.gds]
set channel [open $top_dir/6_partition_cells.py w]
puts $channel {
import pya

kit = pya.Layout()
for path in kit_files.split():
    kit.read(path)

partition = pya.Layout()
partition.read(source)
emptied = 0
for cell in partition.each_cell():
    if kit.has_cell(cell.name):
        cell.clear()
        emptied += 1
for cell in partition.top_cells():
    if cell.name != "fit_partition":
        partition.prune_cell(cell.cell_index(), -1)
if not partition.has_cell("fit_partition"):
    raise RuntimeError(source + " has no fit_partition cell")
partition.write(target)
print("kit cells emptied: %d" % emptied)
}
close $channel
exec klayout -b -rd source=[file normalize $partition_gds] -rd kit_files=[join $kit_gds] \
  -rd target=$partition_cells -r $top_dir/6_partition_cells.py > $top_dir/logs/6_partition_cells.log 2>@1

# The SRAM views hold bit-cell kit cells with no shapes of their own.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=flim_fitter -rd in_def=[file normalize $top_dir/6_final.def] \
  -rd in_files=[join [list {*}$kit_gds $partition_cells]] -rd seal_file= \
  -rd out_file=[file normalize $top_dir/6_final.gds] -rd tech_file=[file normalize $top_dir/6_final.lyt] \
  -rd layer_map=$kit_path/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
  > $top_dir/logs/6_stream.log 2>@1

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The reports read the capacitance at sign-off's corner factors, and
# 6_final.spef stays nominal.
write_corner_spef $top_dir/6_final 1
read_corner_spef $top_dir/6_final

# The SDC is read once the extracted wires are in, since the port budgets
# count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
    > $reports/6_final_hold_$corner.txt
  report_clock_latency -scenes $corner -digits 3 > $reports/6_final_latency_$corner.txt
}
report_electrical $reports/6_final_electrical.txt

set summary [open $reports/6_final_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-28s %10.3f ns" "setup wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $summary [format "%-28s %10.3f ns" "hold wns $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "%-28s %10.3f ns" "setup tns" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.3f ns" "hold tns" [sta::total_negative_slack -min]]
set channel [open $reports/6_final_electrical.txt]
puts $summary [format "%-28s %10d" "electrical misses" [regexp -all {VIOLATED} [read $channel]]]
close $channel

# Clock arrivals, for the balance against the partitions' views
set register_arrivals {}
foreach pin [sta::all_registers -clock_pins -clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
puts $summary [format "%-28s %10.3f ns" "register latency mean" \
  [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [expr {[$master getName] eq "fit_partition" ? "clk" : "A_CLK"}]
    set label [lindex [split [$inst getName] .] [expr {$pin eq "clk" ? 0 : 1}]]
    puts $summary [format "%-28s %10.3f ns" "$label clock" \
      [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]]
  }
}

foreach {label count} $joins {
  puts $summary [format "%-28s %10d" "TopVia2 to $label" $count]
}
close $summary
report_design_area
