# ==============================================================================
# abstract.tcl : fit_partition LEF abstract and timing view
# ==============================================================================
source flow/common.tcl

set corner    $::env(CORNER)
set views_dir $::env(PART_DIR)/views
file mkdir $views_dir

load_views $corner
set_thread_count 4
read_db $::env(PART_SOURCE)
read_sdc $::env(PART_SDC)
load_layer_rc

# Test ports keep their arcs in the view, so the top applies its own mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The SDC's driving cell on clk would otherwise be folded into every arc.
set_drive 0 [get_ports clk]

# ------------------------------------------------------------------------------
# Ideal clock network
# ------------------------------------------------------------------------------
# write_timing_model takes the clock's propagated delays even while the clock
# is ideal, which on a database without a tree gives tens of nanoseconds of
# latency. Every clock net and clock gate is assigned zero delay and slew
# instead.
proc ideal_clock_network {block} {
  set clock_net   [get_nets [[[$block findBTerm clk] getNet] getName]]
  set pending     [list [list [get_ports clk] $clock_net]]
  set clock_loads 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] driver net
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set_assigned_delay -net -from $driver -to $pin 0
      set_assigned_transition 0 $pin
      incr clock_loads

      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
        set gated [get_pins [get_full_name $cell]/GCLK]
        set_assigned_delay -cell -from $pin -to $gated 0
        set_assigned_transition 0 $gated
        lappend pending [list $gated [get_nets -of_objects $gated]]
      }
    }
  }
  puts "clock loads set ideal: $clock_loads"
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# A source with a built tree gives its views from propagated clocks, with the
# parasitics that the finishing stage extracted next to a routed database.
set block     [ord::get_db_block]
set has_tree  0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set has_tree 1
  }
}

if {$has_tree} {
  # The slow and fast views read the parasitics at sign-off's corner factors
  # where the finishing stage wrote them (flow/corner_rc.tcl).
  set spef [file rootname $::env(PART_SOURCE)]_$corner.spef
  if {![file exists $spef]} {
    set spef [file rootname $::env(PART_SOURCE)].spef
  }
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[design_is_routed]} {
    error "$::env(PART_SOURCE) is routed but $spef is missing"
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(PART_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_drive 0 [get_ports clk]
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  ideal_clock_network $block
}
report_clock_latency

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_timing_model -library_name fit_partition_$corner -cell_name fit_partition \
  $views_dir/fit_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fit_partition.lef
}
