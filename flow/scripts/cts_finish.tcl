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

# Give each SRAM clock pin a leaf buffer of its own
# An SRAM clock pin loads a net like fifty registers. Hung directly on a
# register leaf, it raised the clock slew of that leaf's registers to 94 ps
# at the typical corner. The new buffer is a sibling of the nearest leaf
# buffer, so the SRAM sees the same number of stages as the registers.
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set index 0
foreach item $::sram_clock_pins {
  lassign $item name original
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set root [$block findNet $original]
  if { $root == "NULL" } {
    error "Clock tree: root net $original of $name is gone"
  }
  set parent $root
  set best_distance 1e18
  foreach net [register_leaves $root] {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      lassign [$driver getLocation] buffer_x buffer_y
      set distance [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
      if { $distance < $best_distance && [regexp {^BUF} [[$driver getMaster] getName]] } {
        set parent [[$driver findITerm A] getNet]
        set best_distance $distance
      }
    }
  }

  # Place the buffer at the pin and let legalization move it off the macro
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
  set leaf [odb::dbNet_create $block "clknet_sram_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $name clock on [$buffer getName] below [$parent getName]"
  incr index
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Delay the top's own registers by the partitions' insertion
# A partition clocks its registers some 350 ps after its clock pin. The top's
# register tree is given a chain of buffers ahead of its root, so that the
# top's registers and the partitions' registers see the clock edge together
# and paths across the boundary need no hold buffers.
if { [info exists ::env(PARTITION_CLOCK_LATENCY)] } {
  proc register_clock_pins { } {
    set pins [list]
    foreach pin [get_pins -hierarchical */CLK] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { [regexp {^(SDF|DFF|ICG|DLL)} $master] } {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc mean_arrival { pins } {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    return [expr { $sum / [llength $pins] }]
  }

  # Find the buffer at the root of the register tree
  # It is the buffer on the clock's net whose subtree reaches registers and no
  # partition.
  set clock_net [$block findNet $::env(CLOCK_PORT_NET)]
  set register_root ""
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    set reaches_block 0
    set reaches_register 0
    set pending [list [[$inst findITerm Y] getNet]]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if { [$load isOutputSignal] } {
          continue
        } elseif { [$master isBlock] } {
          set reaches_block 1
        } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
          lappend pending [[[$load getInst] findITerm Y] getNet]
        } else {
          set reaches_register 1
        }
      }
    }
    if { $reaches_register && !$reaches_block } {
      set register_root $inst
    }
  }
  if { $register_root == "" } {
    error "Clock tree: no register tree of its own under $::env(CLOCK_PORT_NET)"
  }

  # Aim at the latest partition pin plus the partitions' insertion
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set partition_pins [list]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend partition_pins [get_pins [$inst getName]/clk]
    }
  }
  set target 0.0
  foreach pin $partition_pins {
    set arrival [expr { [get_property $pin arrival_max_rise] + $::env(PARTITION_CLOCK_LATENCY) }]
    set target [expr { max($target, $arrival) }]
  }
  set registers [register_clock_pins]
  puts [format "Clock tree: top registers at %.1f ps, partition registers at %.1f ps" [mean_arrival $registers] $target]

  # Add buffers ahead of the root until the registers reach the target
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  lassign [$register_root getLocation] chain_x chain_y
  set input_pin [$register_root findITerm A]
  set stages 0
  while { [mean_arrival $registers] < $target && $stages < 40 } {
    set buffer [odb::dbInst_create $block $chain_master "clkbuf_partition_delay_$stages"]
    set net [odb::dbNet_create $block "clknet_partition_delay_$stages"]
    $net setSigType CLOCK
    $input_pin disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $input_pin connect $net
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    set input_pin [$buffer findITerm A]
    incr stages
    estimate_parasitics -placement
  }
  puts [format "Clock tree: %d delay buffers put the top registers at %.1f ps" $stages [mean_arrival $registers]]
}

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
