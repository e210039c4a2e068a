# ============================================================================
# slew_split.tcl
# Slew ECO on the routed database: the plan
# ============================================================================

# Run by ORFS's run target after the threshold-voltage ECO
# (vt_eco.tcl, vt_apply.tcl). Against extracted parasitics of every corner,
# it finds the nets that still have a load pin over the slew target and
# plans one new buffer for each: the buffer stands on the line from the net's
# driver to the middle of its loads over the target, at BW_SPLIT_FRACTION of
# the way (default 0.5), and takes every load that lies nearer to it than to
# the driver. Swapping a driver's threshold voltage had not mended these
# nets, since their slew comes from a long wire with many loads on it (run
# relayout3: 16 pins over 0.32 ns at SS on two nets of placement buffers,
# with 19 and 54 loads over 60 um). This session writes the plan to
# slew_split_plan.txt and changes nothing, because the extraction that it
# times with rewrites the database's wires (see vt_eco.tcl);
# slew_split_apply.tcl makes the changes and routes them.
#
# The target is BW_SPLIT_SLEW_TARGET ps (default 300), against sign-off's
# limit of 320. Nets of the clock network and nets that a port or a block
# drives are named in the log and left alone, unless BW_SPLIT_BLOCK_DRIVERS
# = 1 lets a block's output pin count as a driver (at the top, the
# partitions' outputs) and BW_SPLIT_CLOCK_NETS = 1 lets a clock net be split
# (at the top, a scan leg into a test clock multiplexer, where the new
# buffer delays every load of the leg alike).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(BW_SDC_FILE)
set_propagated_clock [all_clocks]

set target   [expr {[info exists ::env(BW_SPLIT_SLEW_TARGET)] ? $::env(BW_SPLIT_SLEW_TARGET) : 300.0}]
set fraction [expr {[info exists ::env(BW_SPLIT_FRACTION)] ? $::env(BW_SPLIT_FRACTION) : 0.5}]
set master   [expr {[info exists ::env(BW_SPLIT_BUFFER)] ? $::env(BW_SPLIT_BUFFER) : "BUFx6f_ASAP7_75t_SL"}]
set blocks   [expr {[info exists ::env(BW_SPLIT_BLOCK_DRIVERS)] && $::env(BW_SPLIT_BLOCK_DRIVERS)}]
set clocks   [expr {[info exists ::env(BW_SPLIT_CLOCK_NETS)] && $::env(BW_SPLIT_CLOCK_NETS)}]
if {[[ord::get_db] findMaster $master] eq "NULL"} {
  error "slew_split: no master $master"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/slew_split.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/slew_split.spef
}
set_max_transition $target [current_design]

# Load pins over the target, with their slew in ps (the worst corner)
set report [file join $::env(RESULTS_DIR) slew_split_before.rpt]
report_check_types -max_slew -violators > $report
set over {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
    if {![dict exists $over $pin] || [dict get $over $pin] < $slew} {
      dict set over $pin $slew
    }
  } elseif {[regexp {VIOLATED} $line]} {
    error "slew_split: unparsed line of the slew report: $line"
  }
}
close $stream
puts "slew_split: [dict size $over] pins over $target ps"

set block [ord::get_db_block]
namespace eval slew_split {}

# The database pin of a pin that the timer names
proc slew_split::iterm {pin} {
  set object [get_pins $pin]
  set name [get_full_name [get_cells -of_objects $object]]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    # The database escapes the brackets of a generate block's index
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "slew_split: no instance for pin $pin"
  }
  set iterm [$inst findITerm [get_property $object lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "slew_split: pin $pin not in the database"
  }
  return $iterm
}

# The location of a pin, in database units: its instance's origin, or for a
# block pin the middle of its shape
proc slew_split::pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Violating pins grouped by net
set nets {}
set net_of {}
set block_inputs 0
foreach pin [dict keys $over] {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    if {[llength [get_ports -quiet $pin]]} {
      puts "slew_split: left $pin, a port of the level"
      continue
    }
    error "slew_split: no pin or port $pin"
  }
  set iterm [slew_split::iterm $pin]
  # A hardened block's input pin is left alone: sign-off reads the layout
  # flat and judges the block's own cells behind it, while here the pin has
  # only its abstract (run relayout4: 213 top pins read 0.30 to 3.05 ns at
  # partition inputs, where sign-off found none over the limit)
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr block_inputs
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "slew_split: pin $pin is on no net"
  }
  dict lappend nets [$net getName] $pin
  dict set net_of [$net getName] $net
}

puts "slew_split: left $block_inputs pins of hardened blocks"
set plan {}
set index 0
dict for {net_name pins} $nets {
  set net [dict get $net_of $net_name]
  if {[$net getSigType] eq "CLOCK" && !$clocks} {
    puts "slew_split: left $net_name, a clock net ([llength $pins] pins over)"
    continue
  }
  if {[llength [$net getBTerms]]} {
    puts "slew_split: left $net_name, a net with a port ([llength $pins] pins over)"
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "slew_split: net $net_name has no driver"
  }
  if {[[[$driver getInst] getMaster] isBlock] && !$blocks} {
    puts "slew_split: left $net_name, driven by the block pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
    continue
  }
  lassign [slew_split::pin_xy $driver] dx dy
  # Middle of the loads over the target
  set sx 0
  set sy 0
  foreach pin $pins {
    set iterm [slew_split::iterm $pin]
    lassign [slew_split::pin_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  set bx [expr {round($dx + $fraction * ($cx - $dx))}]
  set by [expr {round($dy + $fraction * ($cy - $dy))}]
  # Loads nearer to the new buffer than to the driver
  set moved {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [slew_split::pin_xy $iterm] x y
    set to_buffer [expr {abs($x - $bx) + abs($y - $by)}]
    set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$to_buffer < $to_driver} {
      lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } else {
      incr kept
    }
  }
  if {![llength $moved]} {
    error "slew_split: net $net_name: no load lies nearer to the planned buffer"
  }
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [dict get $over $pin])}]
  }
  incr index
  puts [format "slew_split: net %s (driver %s/%s %s, %d pins over, worst %.1f ps): buffer %d at %.3f %.3f takes %d loads, %d stay" \
    $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] \
    [llength $pins] $worst $index [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [llength $moved] $kept]
  lappend plan [list $net_name $master $bx $by $moved]
}

set stream [open $::env(RESULTS_DIR)/slew_split_plan.txt w]
foreach line $plan {
  puts $stream $line
}
close $stream
file copy -force $::env(RESULTS_DIR)/slew_split_plan.txt $::env(REPORTS_DIR)/slew_split_plan.txt
puts "slew_split: [llength $plan] nets to split"
