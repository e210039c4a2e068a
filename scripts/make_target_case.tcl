# ============================================================================
# make_target_case.tcl
# Planted target cases in a copy of a level
# ============================================================================

# CASE_ODB is read, CASE_FILE applied and CASE_OUT written. Lines of the
# case file that this script does not act on (level, stage, expect) are for
# test_report_targets.py.

foreach name {CASE_ODB CASE_OUT CASE_FILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the database"
  }
  return $master
}

set hold_master [find_master HB1xp67_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Net queries
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The driving flop, past buffers and inverters
proc source_flop {net} {
  set source [driver $net]
  while {$source ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName]]} {
    set source [driver [[[$source getInst] findITerm A] getNet]]
  }
  return [expr {$source ne "NULL" && [is_flop [$source getInst]] ? [$source getInst] : "NULL"}]
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  return [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

set used [dict create]

# The first signal input, on a net not used yet, that a test accepts
proc find_load {test} {
  global block used
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {![dict exists $used $net] && [apply $test $inst $iterm $net]} {
        dict set used $net 1
        return $iterm
      }
    }
  }
  return NULL
}

set picks [dict create]
dict set picks macro_input {{inst iterm net} {
  expr {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]}
}}
dict set picks partition_input {{inst iterm net} {
  set source [driver $net]
  expr {[[$inst getMaster] getName] eq "bw_channel" && $source ne "NULL" && ![[[$source getInst] getMaster] isBlock]}
}}
dict set picks port_input {{inst iterm net} {
  set port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match fill_* [$bterm getName]]} {
      set port 1
    }
  }
  expr {$port && ![[$inst getMaster] isBlock]}
}}
dict set picks scan_link {{inst iterm net} {
  set source [driver $net]
  expr {[is_flop $inst] && [pin_name $iterm] eq "SI" && $source ne "NULL"
        && [$source getInst] ne $inst && ![[[$source getInst] getMaster] isBlock]}
}}
dict set picks clock_change {{inst iterm net} {
  set source [expr {[is_flop $inst] && [pin_name $iterm] eq "D" ? [source_flop $net] : "NULL"}]
  expr {$source ne "NULL" && [clock_net $source] ne [clock_net $inst]}
}}
dict set picks same_clock {{inst iterm net} {
  set source [expr {[is_flop $inst] && [pin_name $iterm] eq "D" ? [source_flop $net] : "NULL"}]
  expr {$source ne "NULL" && $source ne $inst && [clock_net $source] eq [clock_net $inst]}
}}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The buffer takes the load's pin onto a net of its own
proc insert_buffer {name load} {
  global block hold_master used
  set net  [$load getNet]
  set inst [odb::dbInst_create $block $hold_master $name]
  set out  [odb::dbNet_create $block ${name}_net]
  lassign [[$load getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $load disconnect
  $load connect $out
  dict set used $out 1
  return $inst
}

proc first_load {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc standard_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

set handle [open $::env(CASE_FILE)]
set lines [split [read $handle] "\n"]
close $handle

set last NULL
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set arguments [lassign $line action]
  switch -- $action {
    hold {
      lassign $arguments name pick class
      if {[regexp {^after:(.+)$} $pick -> previous]} {
        set load [first_load [$block findInst $previous]]
      } elseif {[dict exists $picks $pick]} {
        set load [find_load [dict get $picks $pick]]
      } else {
        error "unknown pick $pick for $name"
      }
      if {$load eq "NULL"} {
        error "no net found for $name ($pick)"
      }
      set last [insert_buffer $name $load]
      puts "make_target_case: $name before [[$load getInst] getName]/[pin_name $load], planned as $class"
    }
    share {
      # Chained behind the last hold buffer until the chain holds the share
      # of the standard-cell area, its own included
      set share [expr {[lindex $arguments 0] / 100.0}]
      set step  [master_area $hold_master]
      set count [expr {int(ceil($share * [standard_area] / (1.0 - $share) / $step))}]
      set load  [first_load $last]
      for {set index 1} {$index <= $count} {incr index} {
        insert_buffer hold[expr {100000 + $index}] $load
      }
      puts "make_target_case: $count buffers chained behind [$last getName]"
    }
    pad {
      set points [lindex $arguments 0]
      set master [find_master BUFx24_ASAP7_75t_R]
      set core   [$block getCoreArea]
      set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
      set count  [expr {int(ceil($points / 100.0 * $core_area / [master_area $master]))}]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master pad_cell$index]
        $inst setLocation [$core xMin] [$core yMin]
        $inst setPlacementStatus PLACED
      }
      puts "make_target_case: $count unconnected [$master getName] cells added"
    }
    move {
      lassign $arguments name distance
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round($distance * $dbu)}] $y
      puts "make_target_case: $name moved $distance um east"
    }
    slvt {
      set share [lindex $arguments 0]
      set cells {}
      set slvt  0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
          continue
        }
        lappend cells $inst
        if {[string match *_SL* [$master getName]]} {
          incr slvt
        }
      }
      set wanted [expr {int(ceil($share / 100.0 * [llength $cells]))}]
      foreach inst $cells {
        if {$slvt >= $wanted} {
          break
        }
        set name [[$inst getMaster] getName]
        if {[regsub {_(R|L)$} $name _SL faster] && [$db findMaster $faster] ne "NULL"} {
          $inst swapMaster [$db findMaster $faster]
          incr slvt
        }
      }
      puts "make_target_case: $slvt of [llength $cells] cells are SLVT"
    }
    level - stage - expect - database {
    }
    default {
      error "unknown case line: $line"
    }
  }
}

write_db $::env(CASE_OUT)
