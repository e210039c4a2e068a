# ============================================================================
# vt_eco.tcl
# Threshold-voltage ECO on the routed database
# ============================================================================

# Run by ORFS's run target after detailed routing, in place of eco.tcl's
# rerouting ECO. It mends setup and slew misses left after routing by
# swapping cells to their SLVT flavour only. An ASAP7 cell's flavours share
# one outline and one set of pin shapes, so the routing stands as it is and
# the extracted parasitics stay exact: no cell moves and no net is rerouted.
# A hold miss that a swap opens is undone by swapping that path's cells back.
# This session only chooses the swaps and writes them to vt_eco_swaps.txt:
# the extraction that it times with rewrites the database's wires, and a
# partition database written from it lost 12 short M2 wires from its GDS
# (sign-off's lvs check, run channel_route). vt_apply.tcl makes the swaps
# on the routed database as it was read. A database that the stage has
# already mended gets no swap.
#
# Setup paths are mended to BW_VT_SETUP_MARGIN ps (default 10) and slew to
# BW_VT_SLEW_TARGET ps (default 300), against sign-off's limit of 320.
# What a swap can't mend is printed and left to the reroute ECO (eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(BW_SDC_FILE)
set_propagated_clock [all_clocks]

set setup_margin [expr {[info exists ::env(BW_VT_SETUP_MARGIN)] ? $::env(BW_VT_SETUP_MARGIN) : 10.0}]
set slew_target  [expr {[info exists ::env(BW_VT_SLEW_TARGET)] ? $::env(BW_VT_SLEW_TARGET) : 300.0}]
set hold_margin  [expr {[info exists ::env(BW_VT_HOLD_MARGIN)] ? $::env(BW_VT_HOLD_MARGIN) : 0.0}]

# Extracted parasitics for every corner that the flow's Liberty reader defined
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/vt_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/vt_eco.spef
}

namespace eval vt_eco {
  variable swapped {}
}

# The SLVT flavour of a cell's master, or "" where it has none or is one
proc vt_eco::faster {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# A cell that the ECO may swap: a standard cell outside the clock network
proc vt_eco::swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[faster [$master getName]] ne ""}]
}

proc vt_eco::swap {inst} {
  variable swapped
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  set to   [faster $from]
  if {$to eq "" || [dict exists $swapped $name]} {
    return 0
  }
  dict set swapped $name $from
  $inst swapMaster [[ord::get_db] findMaster $to]
  return 1
}

proc vt_eco::undo {inst} {
  variable swapped
  set name [$inst getName]
  if {![dict exists $swapped $name]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
  dict unset swapped $name
  return 1
}

# Instances that drive a point of a path, from its startpoint on
proc vt_eco::path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc vt_eco::report {label} {
  puts "vt_eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

vt_eco::report before

# Setup: every swappable cell on each path short of the margin, worst first,
# until no path is short or a round swaps nothing
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
  set count 0
  foreach path_end $paths {
    foreach inst [vt_eco::path_cells $path_end] {
      if {[vt_eco::swappable $inst]} {
        incr count [vt_eco::swap $inst]
      }
    }
  }
  puts "vt_eco: setup round $round, [llength $paths] paths under $setup_margin ps, $count cells swapped"
  if {!$count} {
    break
  }
}

# Slew: the driver of each net with a pin over the target
set_max_transition $slew_target [current_design]
proc vt_eco::slew_violators {} {
  set report [file join $::env(RESULTS_DIR) vt_eco_slew.rpt]
  report_check_types -max_slew -violators > $report
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  set pins [vt_eco::slew_violators]
  set count 0
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && [vt_eco::swappable $inst]} {
        incr count [vt_eco::swap $inst]
      }
    }
  }
  puts "vt_eco: slew round $round, [llength $pins] pins over $slew_target ps, $count drivers swapped"
  if {!$count} {
    break
  }
}

# Hold: the swapped cells on each path that now misses hold are swapped back
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  foreach path_end $paths {
    foreach inst [vt_eco::path_cells $path_end] {
      incr count [vt_eco::undo $inst]
    }
  }
  puts "vt_eco: hold round $round, [llength $paths] paths under $hold_margin ps, $count swaps undone"
  if {!$count} {
    break
  }
}

vt_eco::report after
set left [vt_eco::slew_violators]
puts "vt_eco: [dict size $vt_eco::swapped] cells swapped to SLVT, [llength $left] pins still over $slew_target ps"
# A pin over the target can be a port of the level (an output's load), and
# a net can be driven by a port
foreach pin [lrange $left 0 19] {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    if {[llength [get_ports -quiet $pin]]} {
      puts "vt_eco: left $pin, a port of the level"
      continue
    }
    error "vt_eco: no pin or port $pin"
  }
  set net [get_nets -of_objects $object]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    puts "vt_eco: left $pin, driven by a port"
    continue
  }
  puts "vt_eco: left $pin, driven by [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
}

# Swaps, for vt_apply.tcl and the record
set stream [open $::env(RESULTS_DIR)/vt_eco_swaps.txt w]
dict for {name from} $vt_eco::swapped {
  puts $stream [list $name $from [[[$block findInst $name] getMaster] getName]]
}
close $stream
file copy -force $::env(RESULTS_DIR)/vt_eco_swaps.txt $::env(REPORTS_DIR)/vt_eco_swaps.txt
