# Clock tree completion
set block [ord::get_db_block]

# Find the leaf nets of a clock's register tree
# The walk follows tree buffers and inverters from the clock's original net
# and stops at clock gates, so an SRAM never lands on a gated branch. The
# tree's dummy loads drive nothing and end the walk too.
proc register_leaves { root } {
  set leaves [list]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [regexp {^(BUF|INV)} [$master getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match SDF* [$master getName]] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf
foreach item $::sram_clock_pins {
  lassign $item name original
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set root [$block findNet $original]
  if { $root == "NULL" } {
    error "Clock tree: root net $original of $name is gone"
  }
  set best ""
  set best_distance 1e18
  foreach net [register_leaves $root] {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] buffer_x buffer_y
        set distance [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
        if { $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best == "" } {
    set best $root
  }
  $pin connect $best
  puts "Clock tree: $name clock on [$best getName], [ord::dbu_to_microns $best_distance] um away"
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold, then legalize
# Every SRAM input needs 50 ps of hold at both corners, so hold repair takes
# the HB delay cells, which the platform bars, and more buffers than the
# resizer allows by default.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_tns
report_wns

# Report the Vt mix
source $::env(FLOW_SCRIPTS)/vt_mix.tcl

# Connect the repair buffers to the supplies
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
