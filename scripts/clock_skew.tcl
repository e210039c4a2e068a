# ============================================================================
# clock_skew.tcl
# Clock insertion and skew per level and across levels
# ============================================================================

source scripts/flat_setup.tcl

# LIMIT_SCALE shrinks every limit, to see the check fail on good data
set limit_scale [env_value LIMIT_SCALE 1.0]

# Limits in ps
set core_level_skew     80.0
set core_across_skew    100.0
set core_insertion      595.0
set other_level_skew    80.0
set other_across_skew   100.0
set other_insertion     350.0
set partition_insertion 595.0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Active edge of a clock pin, from the Liberty arcs that start at it
proc active_edge {lib_cell port_name} {
  global edge_cache
  set key "[$lib_cell name]/$port_name"
  if {![info exists edge_cache($key)]} {
    set edge_cache($key) ""
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[[$arc_set from] name] eq $port_name && [$arc_set role] in {"Reg Clk to Q" setup}} {
        set edge_cache($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $edge_cache($key)
}

# Clock gates are no sinks, because their clock pins are not register
# clocks in the Liberty. Partition pins of the top alone are skipped too.
proc sink_group {pin} {
  global level partitions
  set port [$pin liberty_port]
  if {$port eq "NULL" || ![get_property $port is_register_clock]} {
    return ""
  }
  set lib_cell [[$pin instance] liberty_cell]
  if {[$lib_cell name] eq "bw_channel"} {
    return ""
  }
  if {[get_property $lib_cell is_memory]} {
    return "macro clock pins"
  }
  if {$level eq "bw_channel"} {
    return "registers"
  }
  set name [get_full_name $pin]
  foreach partition $partitions {
    if {[string match "$partition/*" $name]} {
      return "$partition registers"
    }
  }
  return "top registers"
}

# Late arrival of the active edge, less the clock's own edge time, in ps
proc pin_latency {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    set latency [sta::time_sta_ui $latency]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# Timing must be up to date before the path iterators are read
worst_slack -max

set sink_faults 0
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set group [sink_group $pin]
  if {$group eq ""} {
    continue
  }
  set edge [active_edge [[$pin instance] liberty_cell] [[$pin liberty_port] name]]
  if {$edge eq ""} {
    puts "clock_skew: no active edge found for [get_full_name $pin]"
    incr sink_faults
    continue
  }
  set latencies [pin_latency $pin $edge]
  if {![dict size $latencies]} {
    set unclocked([get_full_name $pin]) 1
    continue
  }
  dict for {clock latency} $latencies {
    lappend sinks($clock,$group) $latency
    set clock_groups($clock,$group) 1
  }
}

# Every register must see a clock in both modes
if {[array size unclocked]} {
  incr sink_faults
  puts "clock_skew: [array size unclocked] sink pins see no clock, such as:"
  foreach name [lrange [lsort [array names unclocked]] 0 4] {
    puts "  $name"
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

proc is_partition_group {group} {
  return [expr {[string match "u_channel*" $group] || $group eq "registers"}]
}

proc insertion_limit {clock group} {
  global core_insertion other_insertion partition_insertion limit_scale
  if {$clock eq "core_clk"} {
    set limit $core_insertion
  } elseif {[is_partition_group $group]} {
    set limit $partition_insertion
  } else {
    set limit $other_insertion
  }
  return [expr {$limit * $limit_scale}]
}

proc skew_limit {clock across} {
  global core_level_skew core_across_skew other_level_skew other_across_skew limit_scale
  if {$clock eq "core_clk"} {
    set limit [expr {$across ? $core_across_skew : $core_level_skew}]
  } else {
    set limit [expr {$across ? $other_across_skew : $other_level_skew}]
  }
  return [expr {$limit * $limit_scale}]
}

# Top registers and macro clock pins are one level
proc level_of {group} {
  global level
  if {$level ne "flat"} {
    return $level
  }
  if {$group in {"top registers" "macro clock pins"}} {
    return "top"
  }
  return [lindex $group 0]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set failures 0
set rows {}
set row_format "%-10s %-22s %6s %8s %8s %8s %8s %8s  %s"
lappend rows [format $row_format clock sinks count min mean max skew limit result]

proc add_row {clock label values limit measured} {
  global rows row_format failures
  set count [llength $values]
  set low   [tcl::mathfunc::min {*}$values]
  set high  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  set skew  [expr {$high - $low}]
  set value [expr {$measured eq "skew" ? $skew : $high}]
  set result [expr {$value <= $limit ? "ok" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  lappend rows [format $row_format $clock $label $count [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f $skew] [format %.1f $limit] "$result ($measured)"]
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set group_order {"top registers" "macro clock pins" registers}
foreach partition $partitions {
  lappend group_order "$partition registers"
}

foreach clock $clocks {
  set groups {}
  foreach group $group_order {
    if {[info exists clock_groups($clock,$group)]} {
      lappend groups $group
    }
  }
  if {![llength $groups]} {
    puts "clock_skew: $clock reaches no register or macro clock pin"
    incr failures
    continue
  }

  # Insertion by group
  foreach group $groups {
    add_row $clock $group $sinks($clock,$group) [insertion_limit $clock $group] insertion
  }

  # Skew within each level
  set levels {}
  foreach group $groups {
    dict lappend levels [level_of $group] {*}$sinks($clock,$group)
  }
  dict for {name values} $levels {
    add_row $clock "level $name" $values [skew_limit $clock 0] skew
  }

  # Skew across levels
  if {[dict size $levels] > 1} {
    add_row $clock "across levels" [concat {*}[dict values $levels]] [skew_limit $clock 1] skew
  }
}

if {$sink_faults} {
  incr failures
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
set scope [expr {$level eq "flat" ? "flat" : "$level alone"}]
lappend rows ""
lappend rows "Latency is the late arrival of each sink's active clock edge with derates, in ps."
if {$level eq "bw_channel"} {
  lappend rows "Insertion counts from the partition's clock ports only, so the top's share is missing."
}
if {$limit_scale != 1.0} {
  lappend rows "Limits are scaled by $limit_scale."
}
if {$estimate} {
  lappend rows "ESTIMATE: parasitics from placement, not signed off."
}
lappend rows "clock_skew $scope $mode $corner $verdict ($failures failures)"

set handle [open $out_dir/clock_skew.rpt w]
foreach row $rows {
  puts $row
  puts $handle $row
}
close $handle

if {$failures} {
  exit 1
}
