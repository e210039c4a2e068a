# ============================================================================
# fence_spread.tcl
# Cells that the fenced global placement left over a macro, spread around it
# ============================================================================

# The placer fences a region's bounding box and ignores the fixed cells in
# it (place_fence.tcl), so the logic of the ingress FIFO macros, which stand
# inside the northern fence, is placed over them. The legaliser then moves
# each such cell to the nearest free site, which packed the cells into a
# wall about 6 um wide along the macros' pin edges: 68 to 82% of cell area
# in 4 um bins west of u_ingress_ram0 and 88 to 95% east of u_ingress_ram1,
# against about 35% around them. The detailed route then failed to converge
# at the west pins of u_ingress_ram0 (211 violations after 13 passes, 214 of
# the 229 markers of the tenth pass within x = 420 to 430 um, y = 290 to
# 300 um; run rebuild).
#
# Called after the fence is removed and before the scan chains are stitched
# by location. Each movable cell whose centre lies over a macro of the
# fenced strip, or within its halo, goes to the nearest bin outside the
# macros that still holds less than the given share of its free area. Cells
# nearest the macros' edges go first. The legaliser then places them within
# their bins.

namespace eval fence_spread {
}

# Boxes are lists {x0 y0 x1 y1} in database units
proc fence_spread::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * $h}]
}

proc fence_spread::spread {strip_bottom halo_um bin_um density reach_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round($halo_um * $dbu)}]
  set bin   [expr {round($bin_um * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set core  [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  # Every macro with its halo is kept clear; those in the strip are spread
  set keep {}
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
                  [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    lappend keep $box
    if {[$b yMin] >= $strip_bottom} {
      lappend targets $box
    }
  }
  if {![llength $targets]} {
    puts "fence_spread: no macro in the strip"
    return 0
  }

  # Cells over a target, and the occupancy of the bins around the targets
  set wx0 [expr {[$core xMax]}]
  set wy0 [expr {[$core yMax]}]
  set wx1 [$core xMin]
  set wy1 [$core yMin]
  foreach box $targets {
    lassign $box x0 y0 x1 y1
    set wx0 [expr {min($wx0, $x0 - $reach)}]
    set wy0 [expr {min($wy0, $y0 - $reach)}]
    set wx1 [expr {max($wx1, $x1 + $reach)}]
    set wy1 [expr {max($wy1, $y1 + $reach)}]
  }
  set wx0 [expr {max($wx0, [$core xMin])}]
  set wy0 [expr {max($wy0, [$core yMin])}]
  set wx1 [expr {min($wx1, [$core xMax])}]
  set wy1 [expr {min($wy1, [$core yMax])}]
  set nx [expr {($wx1 - $wx0) / $bin}]
  set ny [expr {($wy1 - $wy0) / $bin}]

  # Bin capacity: the given share of the part of the bin inside the core and
  # outside every macro's halo
  set bins {}
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set bx0 [expr {$wx0 + $i * $bin}]
      set by0 [expr {$wy0 + $j * $bin}]
      set box [list $bx0 $by0 [expr {$bx0 + $bin}] [expr {$by0 + $bin}]]
      set free [overlap $box $core_box]
      foreach k $keep {
        set free [expr {$free - [overlap $box $k]}]
      }
      if {$free < 0.5 * $bin * $bin} {
        continue
      }
      dict set bins [list $i $j] [list [expr {$bx0 + $bin / 2}] [expr {$by0 + $bin / 2}] \
        [expr {$density * $free}] 0.0]
    }
  }

  set moving {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} {
      set movable 0
    } else {
      set movable 1
    }
    set b [$inst getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2}]
    set area [expr {double([$b xMax] - [$b xMin]) * ([$b yMax] - [$b yMin])}]
    if {[$master isBlock]} {
      continue
    }
    set over 0
    set edge 0
    foreach box $targets {
      lassign $box x0 y0 x1 y1
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set over 1
        set edge [expr {min($cx - $x0, $x1 - $cx, $cy - $y0, $y1 - $cy)}]
      }
    }
    if {$over && $movable} {
      lappend moving [list $inst $edge $cx $cy $area]
      continue
    }
    if {$cx < $wx0 || $cy < $wy0 || $cx >= $wx1 || $cy >= $wy1} {
      continue
    }
    set key [list [expr {($cx - $wx0) / $bin}] [expr {($cy - $wy0) / $bin}]]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] bcx bcy cap used
      dict set bins $key [list $bcx $bcy $cap [expr {$used + $area}]]
    }
  }

  set moved 0
  set far 0.0
  set unplaced 0
  foreach entry [lsort -real -index 1 $moving] {
    lassign $entry inst edge cx cy area
    set best ""
    set best_d 0.0
    dict for {key value} $bins {
      lassign $value bcx bcy cap used
      if {$used + $area > $cap} {
        continue
      }
      set d [expr {hypot($bcx - $cx, $bcy - $cy)}]
      if {$best eq "" || $d < $best_d} {
        set best $key
        set best_d $d
      }
    }
    if {$best eq ""} {
      incr unplaced
      continue
    }
    lassign [dict get $bins $best] bcx bcy cap used
    dict set bins $best [list $bcx $bcy $cap [expr {$used + $area}]]
    set b [$inst getBBox]
    $inst setLocation [expr {$bcx - ([$b xMax] - [$b xMin]) / 2}] \
                      [expr {$bcy - ([$b yMax] - [$b yMin]) / 2}]
    incr moved
    set far [expr {max($far, $best_d / $dbu)}]
  }
  if {$unplaced} {
    error "fence_spread: $unplaced of [llength $moving] cells over the strip's macros found no bin under [expr {100 * $density}]% within $reach_um um"
  }
  puts [format "fence_spread: %d cells moved off %d macros of the strip into bins under %.0f%%, at most %.1f um" \
    $moved [llength $targets] [expr {100 * $density}] $far]
  return $moved
}
