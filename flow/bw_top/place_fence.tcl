# ============================================================================
# place_fence.tcl
# Global placement fence of the top's northern logic
# ============================================================================

# Hook ahead of global placement. The flow's placer starts every cell at the
# die's centre, which lies inside the partition row. Cells of one cluster
# were then pushed out of the row on both sides, and nets between the two
# halves went round a partition on M2 to M5, at five to six times their pin
# box (run top_route).
#
# Every cell that has no tie to the south edge is fenced into the strip north
# of the macro tiers for the flow's global placement, and the hook after it
# removes the fence. The placer fences a region's bounding box and ignores the
# fixed cells in it, so a fence down to the row left 10,346 cells over the
# tier's macros, and legalisation failed on 22 of them. Used only as a start
# and then freed, the fence let the placer draw the cells back into the pair
# channels and the north gap, where the bank signals turn: a register decode
# there reached 280 to 345 ps a stage and missed setup by 869 ps at global
# route (run top_fence).
#
# ORFS buffers the ports after this hook, so the top sets DONT_BUFFER_PORTS
# = 1 and the ports are buffered here, ahead of the fence. The flow's
# remove_buffers, called next, would take the buffers out again, so that one
# call is passed over.

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [partition_size] width height
set origins [partition_origins]
lassign [lindex $origins 0] row_x row_y
set row_top [expr {$row_y + $height}]
set core    [$block getCoreArea]

# The flow applies DONT_USE_CELLS only after this hook
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

# buffer_ports leaves out outputs whose driver is held constant in this mode,
# which are the scan outputs' gates with test_mode: sign-off wants a buffer
# between such logic and its port
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -buffer_name port_buffer_[incr scan_port_buffers]
    }
  }
}

# buffer_ports also leaves out inputs under case analysis, test_mode and
# scan_en here: test_mode's port then drove 47 pins across the die, at up to
# 14.7 ns of slew (run top_route)
foreach name {test_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_[incr scan_port_buffers]
  }
}

set port_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(input|output|port_buffer_)[0-9]+$} [$inst getName]]} {
    incr port_buffers
  }
}
puts "place_fence: $port_buffers port buffers, $scan_port_buffers of them on ports that buffer_ports left out"


# Pins on the die's south edge, and on the partitions' south edges
set south_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMin] <= [$core yMin]} {
      dict set south_nets [$net getName] 1
    }
  }
}
set south_edge [expr {round($row_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bw_channel"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok && $y < $south_edge + 2 * $dbu} {
      dict set south_nets [$net getName] 1
    }
  }
}

set south {}
dict for {name flag} $south_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set south [[$iterm getInst] getName] 1
  }
}

# Fence from the top of the north tier
set row_top_dbu [expr {round($row_top * $dbu)}]
set tier_top $row_top_dbu
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] >= $row_top_dbu && [$box yMin] < $row_top_dbu + 20 * $dbu} {
    set tier_top [expr {max($tier_top, [$box yMax])}]
  }
}
set region [odb::dbRegion_create $block bw_north_fence]
odb::dbBox_create $region [$core xMin] [expr {$tier_top + $dbu}] [$core xMax] [$core yMax]
puts "place_fence: fence from y = [expr {double($tier_top + $dbu) / $dbu}] um to the core's north edge"
set group [odb::dbGroup_create $region bw_north_fence]
$group setType POWER_DOMAIN

set fenced 0
set free   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $south $name] || [string match "u_smp_*" $name]} {
    incr free
    continue
  }
  $group addInst $inst
  incr fenced
}
puts "place_fence: $fenced cells fenced north of the macro tiers, $free left free with ties to the south edge"

# The flow's next call
rename ::remove_buffers ::bw_fence_remove_buffers
proc ::remove_buffers {args} {
  rename ::remove_buffers {}
  rename ::bw_fence_remove_buffers ::remove_buffers
  puts "place_fence: the flow's remove_buffers passed over"
}
