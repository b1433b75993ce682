# ==============================================================================
# scan_netlist.tcl : netlist export and scan chain trace
# ==============================================================================
source flow/common.tcl

load_views typ
set_thread_count 2
read_db $::env(SCAN_DB)

set block    [ord::get_db_block]
set design   [$block getName]
set out_dir  $::env(SCAN_OUT)
set problems {}
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
write_verilog $out_dir/$design.v

# ------------------------------------------------------------------------------
# Net queries
# ------------------------------------------------------------------------------
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  switch -regexp -- $name {
    {^sg13g2_sdfrbp_}          {return scan_flop}
    {^sg13g2_(buf|dlygate)\w*} {return buffer}
    {^sg13g2_inv_}             {return inverter}
    {^sg13g2_(s?lgcp)_}        {return clock_gate}
  }
  return other
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input port that a net traces back to through buffers, or a description of
# what stops the trace.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "an unconnected pin"
    }
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[cell_kind [$inst getMaster]] ne "buffer"} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "a buffer chain deeper than 64"
}

# ------------------------------------------------------------------------------
# Block chain lengths
# ------------------------------------------------------------------------------
# A hardened block enters a top chain with the length traced in its own
# database, given as lines "chain INDEX LENGTH INVERSIONS".
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  set channel [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(\d+)} $line -> index length inversions]} {
      dict set block_chains $index [list $length $inversions]
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
# Walks back from scan_out[k] to scan_in[k], one driver at a time, so a chain
# that forks or loops can never be counted twice. Flops are returned in shift
# order, first flop after scan_in first.
proc trace_chain {index} {
  global block block_chains
  set target "scan_in\[$index\]"
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set inversions 0
  set buffers 0
  set flops {}
  set path {}
  set visited [dict create]

  while {1} {
    if {$net eq "NULL"} {
      return [list error "reaches an unconnected pin after $length flops"]
    }
    if {[dict exists $visited [$net getName]]} {
      return [list error "loops at net [$net getName]"]
    }
    dict set visited [$net getName] 1

    set port [input_port $net]
    if {$port eq $target} {
      break
    }
    if {$port ne ""} {
      return [list error "reaches port $port"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list error "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set pin  [[$driver getMTerm] getName]

    switch [cell_kind [$inst getMaster]] {
      scan_flop {
        if {$pin ne "Q"} {
          return [list error "passes [$inst getName]/$pin"]
        }
        incr length
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SCD] getNet]
      }
      buffer {
        incr buffers
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      block {
        if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
          return [list error "passes [$inst getName]/$pin"]
        }
        if {![dict exists $block_chains $inner]} {
          return [list error "enters [$inst getName] chain $inner, whose length is not given"]
        }
        lassign [dict get $block_chains $inner] inner_length inner_inversions
        incr length $inner_length
        incr inversions $inner_inversions
        set path [linsert $path 0 "[$inst getName]:$inner"]
        set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      }
      default {
        return [list error "passes [$inst getName] ([[$inst getMaster] getName])"]
      }
    }
  }
  return [list ok $length $inversions $buffers $flops $path]
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "$design has no scan_out port"
}

set table   [open $out_dir/chains.txt w]
set header  [open $out_dir/chains.svh w]
set lengths {}
set inverted {}
set chain_flops [dict create]
puts $table [format "# %-6s %-8s %-11s %-8s %s" index length inversions buffers path]
for {set index 0} {$index < $chain_count} {incr index} {
  set result [trace_chain $index]
  if {[lindex $result 0] ne "ok"} {
    lappend problems "chain $index [lindex $result 1]"
    lappend lengths 0
    lappend inverted 0
    continue
  }
  lassign $result status length inversions buffers flops path
  dict set chain_flops $index $flops
  set own [llength $flops]
  set where [expr {[llength $path] > 0 ? [join $path " "] : "$own own flops"}]
  puts $table [format "chain %-6d %-8d %-11d %-8d %s" $index $length $inversions $buffers $where]
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
}
close $table

# Every scan flip-flop of the level must lie in a chain. A flip-flop whose scan
# pins lost their nets leaves the chains whole but shorter.
set chained 0
dict for {index flops} $chain_flops {
  incr chained [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "scan_flop"} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend problems "[expr {$scan_flops - $chained}] of $scan_flops scan flip-flops are in no chain"
}

# Flat vectors, highest chain first, since Icarus takes no array parameters
set length_words {}
foreach length [lreverse $lengths] {
  lappend length_words "32'd$length"
}
puts $header "localparam int CHAIN_COUNT = $chain_count;"
puts $header "localparam logic \[32*CHAIN_COUNT-1:0\] CHAIN_LENGTHS = {[join $length_words {, }]};"
puts $header "localparam logic \[CHAIN_COUNT-1:0\] CHAIN_INVERTED = $chain_count'b[join [lreverse $inverted] {}];"
close $header

# ------------------------------------------------------------------------------
# Clock gates and block scan enables
# ------------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "clock_gate"} {
    incr gates
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} {
      lappend problems "clock gate [$inst getName] has no test enable"
      continue
    }
    set port [source_port [$sce getNet]]
    if {$port ne "scan_en"} {
      lappend problems "clock gate [$inst getName] SCE comes from $port"
    }
  } elseif {$kind eq "block" && [$inst findITerm scan_en] ne "NULL"} {
    set port [source_port [[$inst findITerm scan_en] getNet]]
    if {$port ne "scan_en"} {
      lappend problems "block [$inst getName] scan_en comes from $port"
    }
  }
}
set channel [open $out_dir/gates.txt w]
puts $channel "clock gates $gates"
close $channel

# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------
# Swaps the scan inputs of two neighbouring flops in the middle of one chain,
# so the first of them loops on itself and the chain is one flop short. The
# database is never written back.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set index $::env(SCAN_BREAK)
  if {![dict exists $chain_flops $index] || [llength [dict get $chain_flops $index]] < 4} {
    error "chain $index has no own flops to break"
  }
  set flops [dict get $chain_flops $index]
  set middle [expr {[llength $flops] / 2}]
  set first  [[lindex $flops $middle] findITerm SCD]
  set second [[lindex $flops [expr {$middle + 1}]] findITerm SCD]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "broken chain $index: scan inputs of [[$first getInst] getName] and [[$second getInst] getName] swapped"
  write_verilog $out_dir/${design}_broken.v
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "$design: $chain_count chains, lengths $lengths, $gates clock gates"
foreach problem $problems {
  puts "FAIL $problem"
}
exit [expr {[llength $problems] > 0}]
