# Floorplan plan of releases 1.0 to 1.4: the outline frozen at RTL freeze, the macro
# places, the accumulator file's fence, the pin places and the floorplan check's
# targets (specification, "Floorplan"). floorplan.tcl and check_floorplan.tcl source it
# through FLOW_PLAN.

set plan(name) release

# outline frozen with the RTL
# The specification derives it from 52% utilization at 1.5:1 on the trial netlist, and
# it stays fixed from then on, so a later netlist only changes the utilization.
set plan(core_width) 206.55
set plan(core_height) 137.70

# The plan's coordinates are those of a 192 um by 128 um core, scaled to the outline.
set plan(plan_width) 192.0
set plan(plan_height) 128.0

# Macros, in absolute coordinates: a list of {instance x y orientation}. left, bottom,
# right and top are the core edges, ram_width the width of either SRAM.
proc plan_macro_places {rams banks left bottom right top ram_width} {
  set places {}
  # RE buffer halves face each other across a 14 um channel at the west edge
  set channel 14.0
  lappend places [list [lindex $rams 0] $left $bottom MY]
  lappend places [list [lindex $rams 1] [expr {$left + $ram_width + $channel}] $bottom R0]

  # LLR banks as two facing pairs, the second flush with the east edge
  set channel 12.0
  set pair_a [snap [expr {$left + [plan_x 91]}] $::site_width]
  set pair_b [expr {$right - 2 * $ram_width - $channel}]
  foreach bank $banks x [list $pair_a [expr {$pair_a + $ram_width + $channel}] $pair_b [expr {$pair_b + $ram_width + $channel}]] \
    orient {MY R0 MY R0} {
    lappend places [list $bank $x $bottom $orient]
  }
  return $places
}

# accumulator file fence: centre in plan coordinates, and the width to height of its
# smallest size (45 x 62 um, 2,790 um2)
set plan(fence_centre) {110.5 77}
set plan(fence_shape) {45.0 62.0}

# pins by interface, in bit order: {edge patterns from to} in plan coordinates along
# the edge; the scan pins lie between the RE buffer and the first LLR bank
set plan(pins) {
  west {s_axis_re_*} 86 128
  east {m_axis_llr_* crc_*} 46 110
  north {clk rst_n} 90 96
  north {status_*} 100 130
  north {irq pclk presetn apb_*} 134 190
}
set plan(scan_between) {1 2}

# floorplan check: utilization at the start, width to height, and the edges that every
# macro lies flush with
set plan(utilization) {52 1.0}
set plan(aspect) {1.5 0.01}
set plan(die_max) {}
set plan(macro_edges) {south}

# power grid: no M7 straps of the SRAM grid over the macros (power_grid.tcl)
set plan(sram_m7_straps) {}

# netlist: cells that drive nothing stay, as in releases 1.0 to 1.4
set plan(dead_logic) 0

# timing ECO: the timing ECO reads the SDC ahead of the extracted parasitics, as in releases 1.0 to 1.4
set plan(spef_before_sdc) 0

# clock tree: registers that the builder hangs on upper branches keep their place
set plan(upper_registers) 0
