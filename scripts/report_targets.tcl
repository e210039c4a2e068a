# ============================================================================
# report_targets.tcl
# Utilization, channel, SLVT and hold-buffer targets of a level
# ============================================================================

# Run from the project root in openroad. TARGETS_ODB names the database.
# TARGETS_FLOORPLAN names the partition's floorplan database and defaults
# to 2_floorplan.odb beside TARGETS_ODB. TARGETS_LIST=1 lists each hold
# buffer with its class.

# ----------------------------------------------------------------------------
# Targets and table
# ----------------------------------------------------------------------------

set utilization_target  62.0
set utilization_margin  1.0
set channel_limit       8.0
set slvt_limit          32.0
set hold_limit          10.0

set rows     {}
set failures 0

proc row {target measured limit result} {
  global rows failures
  lappend rows [list $target $measured $limit $result]
  if {$result eq "FAIL"} {
    incr failures
  }
}

proc finish {title} {
  global rows failures
  set format "%-34s %-24s %-22s %s"
  puts [format $format Target Measured Limit Result]
  puts [string repeat - 88]
  foreach entry $rows {
    puts [format $format {*}$entry]
  }
  puts [string repeat - 88]
  if {$failures} {
    puts "FAIL report_targets: $title, $failures targets missed or not measured"
    exit 1
  }
  puts "PASS report_targets: $title"
  exit 0
}

proc abandon {message} {
  row "database" $message "" FAIL
  finish "no database"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![info exists ::env(TARGETS_ODB)] || $::env(TARGETS_ODB) eq ""} {
  abandon "TARGETS_ODB is not set"
}
set odb_file $::env(TARGETS_ODB)
if {![file readable $odb_file]} {
  abandon "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  abandon "read_db failed: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  abandon "$odb_file holds no block"
}
set level [$block getName]
set stage [file rootname [file tail $odb_file]]
set dbu   [$block getDbUnitsPerMicron]
if {$level ni {bw_channel bw_top}} {
  abandon "block $level is neither bw_channel nor bw_top"
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Logic cells only: no macro, partition, tap, filler or decap
proc is_standard {master} {
  if {[$master isBlock]} {
    return 0
  }
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# Standard-cell area over the core less macros, in percent
proc utilization {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        set core_area [expr {$core_area - double($width) * $height / $dbu / $dbu}]
      }
    } elseif {[is_standard $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0} {
    return -1
  }
  return [expr {100.0 * $cell_area / $core_area}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set low  [expr {$utilization_target - $utilization_margin}]
set high [expr {$utilization_target + $utilization_margin}]
set here [utilization $block]
set range [format "%.1f to %.1f %%" $low $high]

if {$level eq "bw_channel"} {
  if {[string match *2_*floorplan* $stage]} {
    set starting $here
  } else {
    row "utilization, $stage" [format "%.2f %%" $here] "reported" "-"
    set floorplan_file [file join [file dirname $odb_file] 2_floorplan.odb]
    if {[info exists ::env(TARGETS_FLOORPLAN)]} {
      set floorplan_file $::env(TARGETS_FLOORPLAN)
    }
    set starting -1
    if {![file readable $floorplan_file]} {
      row "starting utilization" "no $floorplan_file" $range FAIL
    } else {
      set floorplan_db [odb::dbDatabase_create]
      if {[catch {odb::read_db $floorplan_db $floorplan_file} message] || [$floorplan_db getChip] eq "NULL"} {
        row "starting utilization" "cannot read $floorplan_file" $range FAIL
      } else {
        set starting [utilization [[$floorplan_db getChip] getBlock]]
      }
      odb::dbDatabase_destroy $floorplan_db
    }
  }
  if {$starting >= 0} {
    set result [expr {$starting >= $low && $starting <= $high ? "pass" : "FAIL"}]
    row "starting utilization" [format "%.2f %%" $starting] $range $result
  }
} else {
  row "utilization, $stage" [format "%.2f %%" $here] "partition only" "-"
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

if {$level eq "bw_top"} {
  set spans {}
  foreach index {0 1 2 3} {
    set partition [$block findInst u_channel$index]
    if {$partition eq "NULL" || [[$partition getMaster] getName] ne "bw_channel"} {
      row "partition u_channel$index" "missing" "bw_channel instance" FAIL
      continue
    }
    set box [$partition getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] u_channel$index]
  }
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] west_min west_max west_y west_name
    lassign [lindex $spans $i] east_min east_max east_y east_name
    set width [expr {double($east_min - $west_max) / $dbu}]
    set result [expr {$width >= 0 && $width <= $channel_limit && $west_y == $east_y ? "pass" : "FAIL"}]
    set measured [format "%.2f um" $width]
    if {$west_y != $east_y} {
      append measured ", not in one row"
    }
    row "channel $west_name to $east_name" $measured [format "0 to %.0f um" $channel_limit] $result
  }
}

# ----------------------------------------------------------------------------
# Standard cells and SLVT share
# ----------------------------------------------------------------------------

set cell_count 0
set cell_area  0.0
set slvt_count 0
set slvt_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard $master]} {
    continue
  }
  set area [master_area $master]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL* [$master getName]]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}

if {!$cell_count} {
  row "standard cells" "none" "" FAIL
  finish "$level $stage"
}
row "standard cells" [format "%d, %.1f um2" $cell_count $cell_area] "reported" "-"

set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set result [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
row "SLVT cells, count" [format "%.2f %% (%d)" $slvt_share $slvt_count] [format "at most %.0f %%" $slvt_limit] $result
row "SLVT cells, area" [format "%.2f %%" [expr {100.0 * $slvt_area / $cell_area}]] "reported" "-"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# repair_timing names its hold buffers hold<N>, the ECO adds eco_hold*, and
# the top's bulk chains are hold_bulk_<N> and, for scan shift,
# shift_hold_<N> (flow/bw_top/hold_bulk.tcl, flow/bw_top/shift_hold.tcl)
set hold_pattern {^(.*[/.])?(hold[0-9]+|eco_hold[^/.]*|hold_bulk_[0-9]+|shift_hold_[0-9]+)$}
set buffer_masters {BUF* HB*}
set cone_depth 6
set cone_size  400

proc is_buffer {inst} {
  global buffer_masters hold_pattern
  set name [[$inst getMaster] getName]
  foreach pattern $buffer_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return [regexp $hold_pattern [$inst getName]]
}

set sequential_memo [dict create]
proc is_sequential {inst} {
  global sequential_memo
  set master [$inst getMaster]
  if {![dict exists $sequential_memo $master]} {
    set clocked 0
    if {![$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
          set clocked 1
        }
      }
    }
    dict set sequential_memo $master $clocked
  }
  return [dict get $sequential_memo $master]
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Loads of a net past any buffers, as {iterm obj} or {port obj}. Hold
# buffers come in long chains, so each net is traced once, without recursion.
set sinks_memo [dict create]
proc sinks {net} {
  global sinks_memo
  set stack [list [list $net 0]]
  set open  [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] current expanded
    if {[dict exists $sinks_memo $current]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set buffered {}
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend buffered {*}[outputs_of [$iterm getInst]]
      }
    }
    if {!$expanded} {
      lset stack end 1 1
      dict set open $current 1
      foreach next $buffered {
        if {![dict exists $sinks_memo $next] && ![dict exists $open $next]} {
          lappend stack [list $next 0]
        }
      }
      continue
    }
    set found {}
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend found [list iterm $iterm]
      }
    }
    foreach next $buffered {
      if {[dict exists $sinks_memo $next]} {
        lappend found {*}[dict get $sinks_memo $next]
      }
    }
    dict set sinks_memo $current $found
    set stack [lrange $stack 0 end-1]
  }
  return [dict get $sinks_memo $net]
}

# Driver of a net before any buffers, as {iterm obj}, {port obj} or {}
set source_memo [dict create]
proc source {net} {
  global source_memo
  set walked [dict create]
  set found  {}
  while {$net ne "NULL" && ![dict exists $walked $net]} {
    if {[dict exists $source_memo $net]} {
      set found [dict get $source_memo $net]
      break
    }
    dict set walked $net 1
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $found] || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      set found [list iterm $driver]
      break
    }
    set input [pin_of $inst INPUT]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  foreach visited [dict keys $walked] {
    dict set source_memo $visited $found
  }
  return $found
}

# Ports behind a clock net. Muxes and gates are passed on every input, so a
# clock is named by the set of ports behind it (core_clk, scan_clk and
# test_mode for the core domain). Clock gates and dividers are passed on
# their clock pin only, so a gated clock keeps the name of its source.
set clock_memo [dict create]
proc clock_roots {net} {
  global clock_memo
  if {[dict exists $clock_memo $net]} {
    return [dict get $clock_memo $net]
  }
  dict set clock_memo $net {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend roots [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend roots [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[is_sequential $inst]} {
      foreach clock [$inst getITerms] {
        if {[[$clock getMTerm] getSigType] eq "CLOCK" && [$clock isInputSignal] && [$clock getNet] ne "NULL"} {
          lappend roots {*}[clock_roots [$clock getNet]]
        }
      }
    } else {
      foreach input [inputs_of $inst] {
        lappend roots {*}[clock_roots $input]
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set clock_memo $net $roots
  return $roots
}

proc clock_of {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set roots [clock_roots [$iterm getNet]]
      set ports [lsearch -all -inline -index 0 $roots port]
      return [expr {[llength $ports] ? $ports : $roots}]
    }
  }
  return {}
}

# Registers within a few gates of some instances, forward or backward
proc cone {insts direction} {
  global cone_depth cone_size
  set flops {}
  set seen  [dict create]
  set front $insts
  for {set depth 0} {$depth < $cone_depth && [llength $front] && [dict size $seen] < $cone_size} {incr depth} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[is_sequential $inst]} {
        lappend flops $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$direction eq "forward"} {
        foreach net [outputs_of $inst] {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend next [$iterm getInst]
            }
          }
        }
      } else {
        foreach net [inputs_of $inst] {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend next [$iterm getInst]
            }
          }
        }
      }
    }
    set front $next
  }
  return $flops
}

proc is_macro {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [string match fake* [$master getName]]}]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq "bw_channel"}]
}

# The first class that fits is taken: macro pin, cross-level, scan shift,
# crossing, other. A hold buffer between a partition pin and a macro pin
# thus counts as a macro pin.
proc classify {inst} {
  global level
  set input  [pin_of $inst INPUT]
  set output [pin_of $inst OUTPUT]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return unconnected
  }
  set loads  [sinks [$output getNet]]
  set origin [source [$input getNet]]

  foreach load $loads {
    lassign $load kind object
    if {$kind eq "iterm" && [is_macro [$object getInst]]} {
      return macro_pin
    }
  }

  # A port of the partition, or a partition pin at the top
  foreach end [concat $loads [list $origin]] {
    lassign $end kind object
    if {$kind eq "port" && $level eq "bw_channel"} {
      return cross_level
    }
    if {$kind eq "iterm" && [is_partition [$object getInst]]} {
      return cross_level
    }
  }

  set load_insts {}
  foreach load $loads {
    lassign $load kind object
    if {$kind ne "iterm"} {
      continue
    }
    set load_inst [$object getInst]
    if {[is_sequential $load_inst] && [[$object getMTerm] getName] eq "SI"} {
      return scan_shift
    }
    lappend load_insts $load_inst
  }

  if {[llength $origin] && [lindex $origin 0] eq "iterm"} {
    set launch [cone [list [[lindex $origin 1] getInst]] backward]
    set capture [cone $load_insts forward]
    foreach from $launch {
      foreach to $capture {
        if {[clock_of $from] ne [clock_of $to]} {
          return crossing
        }
      }
    }
  }
  return other
}

set classes {cross_level macro_pin crossing scan_shift other unconnected}
set hold_area [dict create]
set hold_count [dict create]
foreach class $classes {
  dict set hold_area  $class 0.0
  dict set hold_count $class 0
}

set listing [expr {[info exists ::env(TARGETS_LIST)] && $::env(TARGETS_LIST)}]
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]] || [is_sequential $inst]} {
    continue
  }
  set class [classify $inst]
  dict incr hold_count $class
  dict set hold_area $class [expr {[dict get $hold_area $class] + [master_area [$inst getMaster]]}]
  if {$listing} {
    puts "hold buffer [$inst getName] [[$inst getMaster] getName] $class"
  }
}

set hold_total 0.0
set hold_cells 0
foreach class $classes {
  set area [dict get $hold_area $class]
  set hold_total [expr {$hold_total + $area}]
  incr hold_cells [dict get $hold_count $class]
  if {$class eq "unconnected" && ![dict get $hold_count $class]} {
    continue
  }
  set result [expr {$class eq "unconnected" ? "FAIL" : "-"}]
  set measured [format "%.2f um2, %.2f %% (%d)" $area [expr {100.0 * $area / $cell_area}] [dict get $hold_count $class]]
  row "hold buffers, [string map {_ " "} $class]" $measured "reported" $result
}
set hold_share [expr {100.0 * $hold_total / $cell_area}]
set result [expr {$hold_share <= $hold_limit ? "pass" : "FAIL"}]
row "hold buffers, all" [format "%.2f um2, %.2f %% (%d)" $hold_total $hold_share $hold_cells] \
  [format "at most %.0f %%" $hold_limit] $result

finish "$level $stage"
