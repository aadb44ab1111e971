# Area that sizing down could recover, and how much of it keeps the margin
# Reads the read-sharing sequencer's routed database with its own extraction
# (AREA_ODB, AREA_SDC, AREA_SPEF) at the slow corner and sorts the
# combinational cells off the clock tree (hold cells left out) by setup
# slack at their output and by whether a smaller cell of the same family, Vt
# and pins exists (flow/scripts/eco_area.tcl). It prints the area that such
# sizes would recover: over every cell, over the cells with more than
# AREA_SLACK ps, split into buffers and logic, and over the logic cells that
# margin mode would take (at most AREA_FANOUT loads, a pin box of at most
# AREA_NET um, an output net at most AREA_SLEW ps at SS). A figure, not a
# check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(AREA_ODB)] [file tail $::env(AREA_SDC)]
read_spef $::env(AREA_SPEF)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/eco_area.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr { double($dbu) * $dbu }]
set sizes [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set family [eco_area_family $name]
    if { $family == "" || [eco_area_barred $name] || [get_lib_cells -quiet */$name] == "" } {
      continue
    }
    dict lappend sizes [list $family [eco_area_pins $master]] [expr { double([$master getWidth]) * [$master getHeight] }]
  }
}

set tally [dict create]
proc tally { key cells gain } {
  global tally
  if { ![dict exists $tally $key] } {
    dict set tally $key [list 0 0.0 0.0]
  }
  lassign [dict get $tally $key] n area recoverable
  dict set tally $key [list [expr { $n + 1 }] [expr { $area + $cells }] [expr { $recoverable + $gain }]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isFiller] || [$master isBlock] || [string match HB* $name] || [$master findMTerm CLK] != "NULL" } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output == "" || [$output getNet] == "NULL" || [[$output getNet] getSigType] == "CLOCK" } {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
  if { $pin == "" } {
    continue
  }
  set slack [get_property $pin slack_max]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  set key [list [eco_area_family $name] [eco_area_pins $master]]
  set smallest $area
  if { [dict exists $sizes $key] } {
    set smallest [tcl::mathfunc::min {*}[dict get $sizes $key]]
  }
  set gain [expr { ($area - $smallest) / $um2 }]
  set cells [expr { $area / $um2 }]
  tally all $cells 0.0
  if { $gain > 0 } {
    tally smaller $cells $gain
  }
  if { $slack eq "" || $slack eq "INF" || $slack <= $::env(AREA_SLACK) } {
    continue
  }
  tally slack $cells 0.0
  if { $gain <= 0 } {
    continue
  }
  if { [string match BUF* $name] } {
    tally slack_buffers $cells $gain
    continue
  }
  tally slack_logic $cells $gain
  lassign [eco_area_net_size [$output getNet] $dbu] loads hpwl
  if { $loads <= $::env(AREA_FANOUT) && $hpwl <= $::env(AREA_NET)
       && [eco_area_net_slew [[$output getNet] getName]] <= $::env(AREA_SLEW) } {
    tally margin_logic $cells $gain
  }
}
lassign [eco_area_totals $block] cells macros core
puts [format "Area headroom: utilization %.2f%%; 57.00%% needs %.2f um2 and 56.85%% %.2f um2" \
  [expr { 100.0 * ($cells + $macros) / $core }] [expr { ($cells + $macros - 0.57 * $core) / $um2 }] \
  [expr { ($cells + $macros - 0.5685 * $core) / $um2 }]]
foreach { key text } [list all "combinational cells off the tree" \
  smaller "of them with a smaller size, whatever their slack" \
  slack "with over $::env(AREA_SLACK) ps of setup slack" \
  slack_buffers "  buffers among them with a smaller size" \
  slack_logic "  logic cells among them with a smaller size" \
  margin_logic "  of these, at most $::env(AREA_FANOUT) loads, $::env(AREA_NET) um and $::env(AREA_SLEW) ps"] {
  lassign [expr { [dict exists $tally $key] ? [dict get $tally $key] : {0 0.0 0.0} }] n area gain
  puts [format "Area headroom: %-62s %6d cells, %8.2f um2, %6.2f um2 to recover" $text $n $area $gain]
}
