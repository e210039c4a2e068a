# ============================================================================
# drc_window.tcl
# Rerouting ECO of the detailed route's marker windows
# ============================================================================

# Run by ORFS's run target on a routed database. The partition's sixth pass
# left 200 markers after seventeen passes of the detailed route, all within
# x 75 to 106 um, y 21 to 34 um, where the read multiplexers of the buffer
# macros' data stand, and the count had fallen by only 3 in the last pass
# (run relayout). The router had settled in that window; the rest of the
# level was clean. Here every signal net with a wire or a pin inside the
# markers' windows (their outlines, grown by BW_WINDOW_GROW um, merged) loses
# its wires, and the detailed router routes those nets again from their
# guides, with every other net's wires in place. No cell moves and no net
# changes, so timing moves only by the rerouted wires.
#
# Tried once on the sixth pass (4 threads): 3,745 nets lost their wires in
# four windows; the router's first pass ended with 22,960 violations, about
# 15 minutes a pass over the whole level, and its second pass still counted
# 19,216 halfway, so it was stopped (run relayout). The flow runs it only
# with BW_RUN_WINDOW = 1.
#
# BW_WINDOW_IN and BW_WINDOW_OUT name the stage's databases (5_route.odb
# both unless given); the input is kept as 5_route_pre_window.odb. The
# markers come from BW_WINDOW_REPORT (the flow's 5_route_drc.rpt unless
# given), and the router's own report is 5_window_drc.rpt. A report that
# names no marker leaves the database as it is.
source $::env(SCRIPTS_DIR)/load.tcl

proc window_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set in_db   [window_env BW_WINDOW_IN 5_route.odb]
set out_db  [window_env BW_WINDOW_OUT 5_route.odb]
set report  [window_env BW_WINDOW_REPORT $::env(REPORTS_DIR)/5_route_drc.rpt]
set grow    [window_env BW_WINDOW_GROW 2.0]
set iters   [window_env BW_WINDOW_END_ITERATION 20]

load_design $in_db 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![file exists $report]} {
  error "drc_window: no detailed-route report $report"
}

# Marker outlines, in dbu
set boxes {}
set stream [open $report]
set types 0
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr types
    continue
  }
  if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    continue
  }
  if {[regexp {^\s*(srcs:|comment:|$)} $line]} {
    continue
  }
  error "drc_window: unread line in $report: $line"
}
close $stream
if {[llength $boxes] != $types} {
  error "drc_window: $types markers in $report but [llength $boxes] outlines"
}
puts "drc_window: [llength $boxes] markers in $report"
if {![llength $boxes]} {
  puts "drc_window: no marker, the database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/$out_db
  exit
}

# Windows: the outlines grown and merged where they overlap
set margin [expr {round($grow * $dbu)}]
set windows {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach w $windows {
    set joined 0
    for {set i 0} {$i < [llength $out]} {incr i} {
      set o [lindex $out $i]
      if {[boxes_overlap $w $o]} {
        lassign $w wx1 wy1 wx2 wy2
        lassign $o ox1 oy1 ox2 oy2
        lset out $i [list [expr {min($wx1, $ox1)}] [expr {min($wy1, $oy1)}] [expr {max($wx2, $ox2)}] [expr {max($wy2, $oy2)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend out $w
    }
  }
  set windows $out
}
foreach w $windows {
  lassign $w x1 y1 x2 y2
  puts [format "drc_window: window x %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
}
proc in_windows {x1 y1 x2 y2} {
  foreach w $::windows {
    if {[boxes_overlap [list $x1 $y1 $x2 $y2] $w]} {
      return 1
    }
  }
  return 0
}

# Signal nets with a wire shape or a pin inside a window
set ::wire_itr   [odb::dbWirePathItr]
set ::wire_path  [odb::dbWirePath]
set ::wire_shape [odb::dbWirePathShape]
set nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set hit 0
  foreach iterm [$net getITerms] {
    # A hardened block's outline covers the windows at its edge: its pins
    # are taken by their own shapes
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set b [$iterm getBBox]
    } else {
      set b [[$iterm getInst] getBBox]
    }
    if {[in_windows [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
      set hit 1
      break
    }
  }
  # The wire's shapes are read only where the pins' outline, grown by 5 um,
  # meets a window, since the guides keep a wire near its pins
  if {!$hit} {
    set t [$net getTermBBox]
    set reach [expr {round(5.0 * $dbu)}]
    if {[in_windows [expr {[$t xMin] - $reach}] [expr {[$t yMin] - $reach}] \
                    [expr {[$t xMax] + $reach}] [expr {[$t yMax] + $reach}]]} {
      $::wire_itr begin $wire
      while {!$hit && [$::wire_itr getNextPath $::wire_path]} {
        while {[$::wire_itr getNextShape $::wire_shape]} {
          set b [$::wire_shape cget -shape]
          if {[in_windows [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
            set hit 1
            break
          }
        }
      }
    }
  }
  if {$hit} {
    dict set nets [$net getName] $net
  }
}
puts "drc_window: [dict size $nets] signal nets inside the windows lose their wires"

orfs_write_db $::env(RESULTS_DIR)/5_route_pre_window.odb
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_window_drc.rpt -verbose 1 -droute_end_iter $iters]
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "drc_window: the design has unrouted nets after the reroute"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/$out_db
