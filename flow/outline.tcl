# ==============================================================================
# outline.tcl : die plan shared by the partition and the top
# ==============================================================================

# Top plan
set outline(aspect)        1.6
# The spine is a whole number of rows, so the top's core stays on the row grid
# with the partitions flush to it.
set outline(spine)         [expr {146 * 3.78}]
set outline(row_channel)   30.0
set outline(east_column)   300.0
set outline(top_margin_x)  10.08
set outline(top_margin_y)  11.34

# Partition margins
# The core's lower edge must sit on the row grid, so the margin below is one row.
set outline(part_margin_x) 5.28
set outline(part_margin_y) 3.78

# Supply feed
# The top's TopMetal2 straps cross each partition at the same partition rows in
# both orientations, so one set of feed points serves all four copies. VDD
# straps stand at partition y = feed_offset + k x feed_pitch, VSS straps half a
# pitch above, which holds for R0 and MX copies when 2 x feed_offset + spine is
# a whole number of pitches.
set outline(feed_pitch)    60.0
set outline(feed_width)    10.0
set outline(feed_offset)   [expr {fmod(-$outline(spine) / 2.0, $outline(feed_pitch) / 2.0) + $outline(feed_pitch) / 2.0}]

# Partition die (width, height) from its core area
# The top die is margin_x + 2 partitions + channel + east column wide and
# 2 partitions + spine + 2 margins high, at the given aspect ratio. The core
# area fixes the partition's width for each height, so the height is found by
# bisection.
proc partition_outline {core_area} {
  global outline
  set low 100.0
  set high 10000.0
  for {set step 0} {$step < 200} {incr step} {
    set height [expr {($low + $high) / 2}]
    set top_height [expr {2 * $height + $outline(spine) + 2 * $outline(top_margin_y)}]
    set width [expr {($outline(aspect) * $top_height - $outline(top_margin_x) \
      - $outline(row_channel) - $outline(east_column)) / 2}]
    set area [expr {($width - 2 * $outline(part_margin_x)) * ($height - 2 * $outline(part_margin_y))}]
    if {$area > $core_area} {
      set high $height
    } else {
      set low $height
    }
  }
  return [list $width $height]
}
