# Floorplan plan of the compact derivative (release 1.5): the square slot of at most
# 160 x 160 um, the macro places, the accumulator file's fence, the pin places and the
# floorplan check's targets (specification, "Compact derivative"). floorplan.tcl and
# check_floorplan.tcl source it through FLOW_PLAN.

set plan(name) compact

# outline of the slot
# The die may be at most 160.0 x 160.0 um. Less the pin margin of 2.16 um on each side,
# the core may be 155.68 um on a side; snapped down to the site grid of 0.054 x 0.270 um
# it is 2,882 sites by 576 rows, 155.628 x 155.520 um, and the die 159.948 x 159.840 um.
set plan(core_width) 155.628
set plan(core_height) 155.52

# The plan's coordinates are the core's own.
set plan(plan_width) $plan(core_width)
set plan(plan_height) $plan(core_height)

# Macros, in absolute coordinates: a list of {instance x y orientation}. left, bottom,
# right and top are the core edges, ram_width the width of either SRAM.
# The RE buffer halves face each other across a 14 um channel in the south-west corner,
# as in the release floorplan. The south edge then has no room for both LLR pairs beside
# them, so the pairs stand at the east edge, one in the south-east and one in the
# north-east corner, each flush with the east edge and with the south or north edge.
# The decoder pins lie on the east edge between them, and each pair's channel opens
# towards them.
proc plan_macro_places {rams banks left bottom right top ram_width} {
  set places {}
  set channel 14.0
  lappend places [list [lindex $rams 0] $left $bottom MY]
  lappend places [list [lindex $rams 1] [expr {$left + $ram_width + $channel}] $bottom R0]

  set channel 12.0
  set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($::dbu)}]
  set west [expr {$right - 2 * $ram_width - $channel}]
  set east [expr {$west + $ram_width + $channel}]
  set north [expr {$top - $bank_height}]
  foreach bank $banks x [list $west $east $west $east] y [list $bottom $bottom $north $north] orient {MY R0 MY R0} {
    lappend places [list $bank $x $y $orient]
  }
  return $places
}

# accumulator file fence: centre in plan coordinates, and the width to height of its
# smallest size (45 x 62 um, 2,790 um2)
# It stands in the middle band between the lanes to its west and the metric and LLR
# output to its east, above the equalizer and clear of both LLR pairs' halos.
set plan(fence_centre) {98 78}
set plan(fence_shape) {45.0 62.0}

# pins by interface, in bit order: {edge patterns from to} in plan coordinates along
# the edge; the scan pins lie between the RE buffer and the first LLR bank
# The north pins stay west of the north-east LLR pair.
set plan(pins) {
  west {s_axis_re_*} 88 152
  east {m_axis_llr_* crc_*} 46 110
  north {clk rst_n} 44 48
  north {status_*} 50 56
  north {irq pclk presetn apb_*} 60 106
}
set plan(scan_between) {1 2}

# floorplan check: the square slot, utilization at the start, width to height, and the
# edges that every macro lies flush with
set plan(utilization) {59.4 1.0}
set plan(aspect) {1.0 0.01}
set plan(die_max) {160.0 160.0}
set plan(macro_edges) {south north}

# power grid: M7 straps of the SRAM grid over each macro, {pitch offset} in um from the
# macro's west edge (power_grid.tcl)
# Each macro lies under at most one core M7 strap of each net, at the core pitch of
# 21.6 um, so without straps of its own its current runs along the thin M6 straps to
# that strap or to one beyond the macro's edge, and at this power density the static
# drop at the LLR SRAMs reaches the 3% limit. A pair of straps every 10.8 um gives each
# 16.72 um wide macro two pairs of its own (specification, "Compact derivative",
# "Power grid").
set plan(sram_m7_straps) {10.8 1.0}

# netlist: cells that drive nothing are removed ahead of the floorplan
set plan(dead_logic) 1

# timing ECO: the timing ECO reads the extracted parasitics ahead of the SDC
set plan(spef_before_sdc) 1

# clock tree: registers that the builder hangs on an upper branch of the register tree,
# well ahead of the mean, move to a leaf of their own with delay ahead of it
set plan(upper_registers) 1
