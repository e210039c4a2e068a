# ============================================================================
# macro_clocks.tcl
# SRAM clock pins held off the tree builder
# ============================================================================

# The tree builder puts SRAMs and partitions on one macro tree, which clocks
# the SRAMs well before the registers. Their clock pins are therefore taken
# off before the tree is built and hung afterwards on the register tree of
# their own clock, MACRO_CLOCK_LEVELS levels above the leaves, nearest the pin,
# each through a buffer of its own.
# That makes them lead the partition registers, as the clock plan asks.

namespace eval macro_clocks {
  variable saved {}
}

proc macro_clocks::is_macro {inst} {
  return [regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]
}

proc macro_clocks::disconnect {} {
  variable saved
  set block [ord::get_db_block]
  set saved {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend saved [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "macro_clocks: [llength $saved] macro clock pins taken off the tree builder"
}

# Nets of the tree below a root net, each with its depth and whether it drives
# only buffers
proc macro_clocks::tree_nets {root} {
  set result {}
  set frontier [list $root]
  set depth 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set inner 1
      set children {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend children [$out getNet]
            }
          }
        } else {
          set inner 0
        }
      }
      lappend result [list $net $depth $inner]
      lappend next {*}$children
    }
    set frontier $next
    incr depth
  }
  return $result
}

proc macro_clocks::reconnect {levels} {
  variable saved
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set count  0
  foreach entry $saved {
    lassign $entry inst_name pin net_name
    set inst  [$block findInst $inst_name]
    set root  [$block findNet $net_name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] ok px py

    # Leaf nets drive sinks; candidates lie the given levels above them
    set nets [tree_nets $root]
    set leaf_depth 0
    foreach item $nets {
      if {![lindex $item 2]} {
        set leaf_depth [expr {max($leaf_depth, [lindex $item 1])}]
      }
    }
    set target [expr {max(0, $leaf_depth - $levels)}]
    set best ""
    set best_distance 0
    foreach item $nets {
      lassign $item net depth inner
      if {$depth != $target} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        set distance 0
      } else {
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    # Each macro gets a buffer of its own at the tree net's driver, so that
    # the tree buffer sees one small load and the new buffer drives the
    # wire to the macro
    set driver ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] ok bx by
    } else {
      set bx $px
      set by $py
    }
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
    set net    [odb::dbNet_create $block "macro_clock_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "macro_clocks: $count macro clock pins hung $levels levels above the leaves, each through its own $::env(MACRO_CLOCK_BUFFER)"
}
