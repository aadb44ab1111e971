# Flat timing across the hierarchy

# Session settings
# scripts/flat_timing.sh sets these, one mode and one corner a session.
set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file $::env(FLAT_SDC)
set libraries $::env(FLAT_LIBS)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
set report_dir $::env(FLAT_REPORTS)
set name "$mode $corner"
set failures {}
set figures {}

set start [clock seconds]

proc progress {message} {
  puts "flat_timing $::name: $message ([expr {[clock seconds] - $::start}] s)"
  flush stdout
}

proc fail {reason} {
  lappend ::failures $reason
  progress "failed: $reason"
}

proc finish {} {
  set verdict "FAIL ([join $::failures {; }])"
  if {![llength $::failures]} {
    set verdict [format "PASS (setup slack %s ps, hold slack %s ps)" \
                   [dict get $::figures setup_slack_ps] [dict get $::figures hold_slack_ps]]
  }
  set channel [open $::report_dir/$::mode\_$::corner.figures w]
  dict for {key value} $::figures {
    puts $channel "$key $value"
  }
  puts $channel "verdict $verdict"
  close $channel
  puts "flat_timing $::name: $verdict"
  exit [expr {[llength $::failures] > 0}]
}

file mkdir $report_dir
set report $report_dir/$mode\_$corner.rpt
file delete -force $report $report_dir/$mode\_$corner.figures

# Check the inputs
# A missing SPEF is only recorded, so that a dry run before routing still times the rest.
foreach file [concat $libraries [dict values $netlists] [list $sdc_file]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}
dict set figures missing_spef 0
foreach {level file} $parasitics {
  if {![file readable $file]} {
    fail "missing SPEF of $level ($file)"
    dict unset parasitics $level
    dict incr figures missing_spef
  }
}

# Libraries
# Sequential Liberty is read through copies whose clock gates pass the clock
# whatever their enables, as sign-off reads them (flow/scripts/ungated_liberty.tcl).
source [file join [file dirname [info script]] .. flow scripts ungated_liberty.tcl]
progress "reading [llength $libraries] Liberty files"
suppress_msg 1212
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    if {[catch {ungated_liberty $library $report_dir/liberty_$mode\_$corner} library]} {
      fail $library
      finish
    }
  }
  read_liberty $library
}

# Netlists
dict for {level file} $netlists {
  progress "reading the netlist of $level"
  read_verilog $file
}
link_design $design

# Find black boxes, leaf instances without a Liberty cell
set leaf_cells {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict lappend leaf_cells [get_property $instance ref_name] [get_full_name $instance]
}
set black_boxes {}
dict for {cell instances} $leaf_cells {
  if {![llength [get_lib_cells -quiet */$cell]]} {
    lappend black_boxes {*}$instances
  }
}
progress "linked $design flat: [dict size $leaf_cells] cell types, [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] leaf instances"
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] black boxes after linking ([lrange $black_boxes 0 4])"
  finish
}

# Partition instances
set partitions {}
foreach level [dict keys $netlists] {
  foreach instance [get_cells -quiet -filter "ref_name == $level" *] {
    dict set partitions [get_full_name $instance] $level
  }
}
progress "partition instances: [dict keys $partitions]"

# Parasitics
# Read the top's SPEF first. A SPEF read at the top replaces a net's whole network, whereas one
# read with -path joins the partition's side of a boundary net to what the top has already read.
if {[dict exists $parasitics $design]} {
  progress "reading the SPEF of $design"
  read_spef [dict get $parasitics $design]
}
dict for {instance level} $partitions {
  if {[dict exists $parasitics $level]} {
    progress "reading the SPEF of $level into $instance"
    read_spef -path $instance [dict get $parasitics $level]
  }
}

# Count unannotated drivers of loaded nets
# CTS dummy loads drive no net and stay in the tool's count, so they are left out here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  if {[llength [get_ports -quiet $pin_name]]} {
    set net [get_nets -quiet $pin_name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $pin_name
  }
}
dict set figures unannotated_drivers [llength $unannotated]
progress "[llength $unannotated] loaded drivers without parasitics"
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets without parasitics ([lrange $unannotated 0 4])"
}

# Constraints
# The layout has its clock tree, so the SDC's port budgets take the mean clock arrival.
set ::clock_tree_built 1
set_cmd_units -time ps -capacitance fF
progress "reading $sdc_file"
# Exceptions that end on a partition's pins
# At the top a partition is a hardened block, whose pins are leaf pins that
# end paths. Flat, they are hierarchical pins, which end no path, so an
# exception -to them would reach nothing. Such an exception is set here
# -through the same pins, which in a flat netlist reaches the paths that
# end inside the partition behind them.
rename set_false_path set_false_path_of_sdc
proc set_false_path {args} {
    set index [lsearch -exact $args -to]
    if {$index >= 0} {
        set targets [lindex $args [expr {$index + 1}]]
        set hierarchical 0
        foreach object $targets {
            if {![catch {sta::object_type $object} type] && $type eq "Pin" && [get_property $object is_hierarchical]} {
                incr hierarchical
            }
        }
        if {$hierarchical > 0} {
            if {$hierarchical != [llength $targets]} {
                fail "an exception -to mixes $hierarchical hierarchical pins with other objects"
            }
            set args [lreplace $args $index $index -through]
            progress "exception -to $hierarchical partition pins set -through them"
            dict incr ::figures exceptions_through_partition_pins
        }
    }
    uplevel 1 [linsert $args 0 set_false_path_of_sdc]
}
read_sdc $sdc_file
rename set_false_path ""
rename set_false_path_of_sdc set_false_path
set_propagated_clock [all_clocks]

# Whole design
progress "timing the whole design"
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  dict set figures $check\_slack_ps [format %.1f $slack]
  dict set figures $check\_tns_ps [format %.1f $total]
  dict set figures $check\_violations $violations
  progress [format "%s worst slack %.1f ps, TNS %.1f ps, %d violating endpoints" $check $slack $total $violations]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps" $check $slack]
  }
}

# Report the ten worst paths of each check
set header [open $report a]
puts $header "Flat timing of $design, mode $mode, corner $corner\n"
puts $header "Unannotated loaded drivers: [llength $unannotated]"
puts $header [join $unannotated "\n"]
close $header
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# Routed hops between partitions
# A hop starts at a register of one partition instance and enters another at one of its input pins.
# The broadcast runs from the sequencer to the banks and the return from the banks to the sequencer.
# Find a hop from its launching registers, not by -through at both boundary pins. Where an
# unbuffered channel net joins the two pins, OpenSTA finds no path through both.
set launch_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $partitions $instance]} {
    dict lappend launch_pins [dict get $partitions $instance] $pin
  }
}
set hops {}
foreach source_level [dict keys $launch_pins] {
  foreach target_level [lsort -unique [dict values $partitions]] {
    if {$source_level eq $target_level} {
      continue
    }
    set inputs {}
    dict for {target level} $partitions {
      if {$level eq $target_level} {
        lappend inputs {*}[get_pins -quiet -of_objects [get_cells $target] -filter "direction == input"]
      }
    }
    dict set hops "$source_level to $target_level" [list [dict get $launch_pins $source_level] $inputs]
  }
}
dict for {hop pin_set} $hops {
  lassign $pin_set launch inputs
  set key [string map {" " _} $hop]
  foreach {check side} {setup max hold min} {
    set path [find_timing_paths -from $launch -through $inputs -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path]} {
      fail "no timed $check path for the hop $hop"
      dict set figures hop_$key\_$check\_ps none
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    dict set figures hop_$key\_$check\_ps [format %.1f $slack]
    progress [format "routed hop %s, %s slack %.1f ps at %s" $hop $check $slack $endpoint]
    if {$slack < 0} {
      fail [format "hop %s %s slack %.1f ps" $hop $check $slack]
    }

    # Report the hop's worst path
    report_checks -from $launch -through $inputs -path_delay $side \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}
if {![dict size $hops]} {
  progress "no partition instances at this level, so no routed hop is timed"
}

# Paths through the partitions' budgeted inputs
# The partitions are signed off against input budgets: a minimum of 100 ps
# on every partition's rst_n, and -20 ps of hold on the sequencer's
# rd_ready and on the scan inputs. Flat, the worst path through each group
# of pins shows what the top leaves the partitions at these inputs. The
# functional mode must time rd_ready and rst_n, and the shift mode the scan
# inputs; a group with no timed path there fails, and elsewhere it is
# reported as none.
set budget_groups [dict create rd_ready {} rst_n {} scan_in {}]
dict for {instance level} $partitions {
  foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "rd_ready" && $level eq "mme_seq"} {
      dict lappend budget_groups rd_ready $pin
    } elseif {$port eq "rst_n"} {
      dict lappend budget_groups rst_n $pin
    } elseif {[string match {scan_in*} $port]} {
      dict lappend budget_groups scan_in $pin
    }
  }
}
set required [expr {$mode eq "shift" ? {scan_in} : {rd_ready rst_n}}]
dict for {group pins} $budget_groups {
  if {![dict size $partitions]} {
    break
  }
  if {![llength $pins]} {
    fail "no partition pin of the group $group"
    continue
  }
  foreach {check side} {setup max hold min} {
    set path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path]} {
      dict set figures budget_$group\_$check\_ps none
      if {$group in $required} {
        fail "no timed $check path through the partitions' $group pins"
      } else {
        progress "no timed $check path through the partitions' $group pins in mode $mode"
      }
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    dict set figures budget_$group\_$check\_ps [format %.1f $slack]
    progress [format "through the partitions' %s pins (%d), %s slack %.1f ps at %s" $group [llength $pins] $check $slack \
      [get_full_name [get_property [lindex $path 0] endpoint]]]
    if {$slack < 0} {
      fail [format "%s through the partitions' %s pins, slack %.1f ps" $check $group $slack]
    }
  }
}

progress "report in $report"
finish
