# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, macro and scan targets of a placed level
# ============================================================================

# Run from the project root in openroad. CHECK_LEVEL (bw_channel or bw_top)
# and CHECK_STAGE (an odb stem) pick the database, CHECK_WORK its build folder.

source flow/common/tier.tcl

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "bw_channel"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set work    [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/$level"}]
set results "$work/results/asap7/$level/base"
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/$stage.odb"}]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

proc config_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    fail "$file sets no $name"
    return ""
  }
  return $value
}

proc limits_value {file table key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "\\\[$table\\\]\\s*\\n\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    fail "$file has no $key under \[$table\]"
    return ""
  }
  return $value
}

set config      "flow/$level/config.mk"
set top_layer   [limits_value "signoff/$level.limits.toml" routing top_layer]
set max_layer   [config_value $config MAX_ROUTING_LAYER]
if {$max_layer eq $top_layer && $max_layer ne ""} {
  pass "MAX_ROUTING_LAYER $max_layer is the specification's top layer"
} else {
  fail "MAX_ROUTING_LAYER '$max_layer' differs from the specification's top layer '$top_layer'"
}

if {![file exists $odb_file]} {
  fail "no database at $odb_file"
  puts "check_floorplan: $failures failures"
  exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc standard_cell_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

if {$level eq "bw_channel"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target      [config_value $config CORE_UTILIZATION]
  # Repair buffers come in from 3_4 on, so later stages are held to a ceiling only
  set starting    [expr {[string compare $stage 3_4] < 0}]

  # The starting utilization is the floorplan's. Global placement drops the
  # floorplan's timing buffers, so an earlier placement stage reads lower.
  if {$starting && $stage ne "2_floorplan"} {
    puts [format "note  utilization %.1f%% at %s" $utilization $stage]
    set floorplan_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $floorplan_db "$results/2_floorplan.odb"}] || [$floorplan_db getChip] eq "NULL"} {
      fail "cannot read $results/2_floorplan.odb for the starting utilization"
    } else {
      set utilization [expr {100.0 * [standard_cell_area [[$floorplan_db getChip] getBlock]] / $core_area}]
    }
  }
  set low         [expr {$starting ? $target - 1.5 : 0}]
  set high        [expr {$starting ? $target + 1.5 : $target + 10}]
  if {$utilization >= $low && $utilization <= $high} {
    pass [format "utilization %.1f%% within %.1f to %.1f%%" $utilization $low $high]
  } else {
    fail [format "utilization %.1f%% outside %.1f to %.1f%%" $utilization $low $high]
  }

  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - 3.0) <= 0.06} {
    pass [format "outline %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
  } else {
    fail [format "outline %.2f x %.2f um is %.3f:1, not 3:1" $die_width $die_height $aspect]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# {pattern edge slot}; slot "" allows the whole edge
if {$level eq "bw_channel"} {
  set pin_rules {
    {core_clk     top    clock}
    {smp_clk      top    clock}
    {buf0_0_*     top    pair0}
    {buf0_1_*     top    pair0}
    {buf1_0_*     top    pair1}
    {buf1_1_*     top    pair1}
    {buf2_0_*     top    pair2}
    {buf2_1_*     top    pair2}
    {buf0_2_*     bottom pair0}
    {buf0_3_*     bottom pair0}
    {buf1_2_*     bottom pair1}
    {buf1_3_*     bottom pair1}
    {buf2_2_*     bottom pair2}
    {buf2_3_*     bottom pair2}
    {twd*         top    twd_north}
    {fill_*       top    twd_north}
    {reg_*        top    twd_north}
    {core_rst_n   top    twd_north}
    {test_mode    top    twd_north}
    {scan_*       top    twd_north}
    {dfe_*        bottom twd}
    {smp_rst_n    bottom twd}
  }
  set slots [tier_slots $die_width]
  dict set slots clock [list [expr {$die_width / 2 - 2.0}] [expr {$die_width / 2 + 2.0}]]
  dict set slots twd_north [list \
    [expr {[lindex [dict get $slots pair1] 1] - $::tier_twd_pin_share}] \
    [expr {[lindex [dict get $slots pair2] 0] + $::tier_twd_pin_share}]]
  set vertical_layers {M3 M5}
} else {
  set pin_rules {
    {core_clk     top    middle}
    {scan_clk     top    middle}
    {fh_*         top    ""}
    {cfg_*        left   ""}
    {test_mode    left   ""}
    {scan_en      left   ""}
    {scan_in*     left   ""}
    {scan_out*    left   ""}
    {core_rst_n   top    ""}
    {dfe0_*       bottom channel0}
    {dfe1_*       bottom channel1}
    {dfe2_*       bottom channel2}
    {dfe3_*       bottom channel3}
    {smp_clk0     bottom channel0}
    {smp_clk1     bottom channel1}
    {smp_clk2     bottom channel2}
    {smp_clk3     bottom channel3}
    {smp_rst_n0   bottom channel0}
    {smp_rst_n1   bottom channel1}
    {smp_rst_n2   bottom channel2}
    {smp_rst_n3   bottom channel3}
  }
  set slots {}
  dict set slots middle [list [expr {$die_width / 2 - 20.0}] [expr {$die_width / 2 + 20.0}]]
  foreach index {0 1 2 3} {
    set partition [$block findInst u_channel$index]
    if {$partition eq "NULL"} {
      fail "no partition instance u_channel$index"
      continue
    }
    set box [$partition getBBox]
    dict set slots channel$index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  set vertical_layers {M5 M7}
}

set edge_layers [dict create top $vertical_layers bottom $vertical_layers left {M4 M6} right {M4 M6}]
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no placement rule"
    incr pin_misses
    continue
  }
  lassign $rule pattern edge slot
  foreach bpin [$bterm getBPins] {
    incr pin_count
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "pin $name is not placed"
      incr pin_misses
      continue
    }
    set box   [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set on_edge [dict create \
      top    [expr {abs($y - $die_height) < 0.5}] \
      bottom [expr {$y < 0.5}] \
      left   [expr {$x < 0.5}] \
      right  [expr {abs($x - $die_width) < 0.5}]]
    if {![dict get $on_edge $edge]} {
      fail [format "pin %s at (%.2f, %.2f) is not on the %s edge" $name $x $y $edge]
      incr pin_misses
    } elseif {$layer ni [dict get $edge_layers $edge]} {
      fail "pin $name is on $layer, not on [join [dict get $edge_layers $edge] { or }]"
      incr pin_misses
    } elseif {$slot ne ""} {
      lassign [dict get $slots $slot] x0 x1
      if {$x < $x0 - 0.05 || $x > $x1 + 0.05} {
        fail [format "pin %s at x %.2f lies outside its %s range %.2f to %.2f" $name $x $slot $x0 $x1]
        incr pin_misses
      }
    }
  }
}
if {!$pin_misses} {
  pass "$pin_count pins on their edges, layers and ranges"
}

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------

set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing && $level eq "bw_channel"} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes power shapes above $top_layer"
} else {
  pass "no power shape above $top_layer"
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {!$floating} {
  pass "every supply pin is connected"
} else {
  fail "$floating supply pins unconnected"
}

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    fail "$supply has no grid"
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set plain 0
set scan  0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQ* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose
      }
    }
  }
}
if {$plain} {
  fail "$plain plain DFFHQ flops are not swapped to SDFH"
} else {
  pass "$scan SDFH scan flops, no plain DFFHQ flop"
}
if {$loose} {
  fail "$loose scan flop SE or SI pins are unconnected"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from scan_in through SI and QN to the gate ahead of
# scan_out. Every scan flop must lie on exactly one chain of at most 2,500.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[buffered_loads $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Top ports that a net reaches through buffers alone, or through the AND
# gate with test_mode that holds each scan output at 0 outside test
proc buffered_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|AND2)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend ports {*}[buffered_ports $out]
      }
    }
  }
  return $ports
}

# A top chain with no top flop is a partition's chain on its own top pins:
# scan_in[n] reaches one partition's scan_in[k] through buffers alone, and
# that partition's scan_out[k] reaches scan_out[n] alone, through buffers
# and the test_mode gate. The partition's
# own check counts its flops.
proc partition_chain {bterm index} {
  set block [ord::get_db_block]
  set entries {}
  foreach load [buffered_loads [[$block findBTerm $bterm] getNet]] {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$load getMTerm] getName] -> k]} {
      lappend entries [list $inst $k]
    }
  }
  if {[llength $entries] != 1} {
    return ""
  }
  lassign [lindex $entries 0] inst k
  set iterm [$inst findITerm "scan_out\[$k\]"]
  set ports {}
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set ports [buffered_ports [$iterm getNet]]
  }
  if {$ports ne [list "scan_out\[$index\]"]} {
    return [list [$inst getName] $k "its scan_out\[$k\] reaches [expr {[llength $ports] ? [join $ports {, }] : {no port}}]"]
  }
  return [list [$inst getName] $k ""]
}

set chained 0
set chain_count 0
set partition_chains {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![regexp {^scan_in\[([0-9]+)\]$} $bterm -> index]} {
    continue
  }
  incr chain_count
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set last ""
  set broken ""
  while {1} {
    set next ""
    set others 0
    foreach load [buffered_loads $net] {
      set inst [$load getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        # functional load of the previous flop
      } else {
        incr others
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last [$next getName]
    if {$length > 10000} {
      set broken "loops"
      break
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "stops at $last"
      break
    }
  }
  incr chained $length
  if {$broken ne ""} {
    fail "chain $index $broken"
  } elseif {$length == 0} {
    set through [partition_chain $bterm $index]
    if {$through eq ""} {
      fail "chain $index from $bterm reaches no scan flop and no single partition scan input"
    } else {
      lassign $through partition k problem
      if {$problem ne ""} {
        fail "chain $index enters $partition scan_in\[$k\], but $problem"
      } elseif {[dict exists $partition_chains "$partition $k"]} {
        fail "chain $index enters $partition scan_in\[$k\], which chain [dict get $partition_chains "$partition $k"] enters too"
      } else {
        dict set partition_chains "$partition $k" $index
        pass "chain $index runs through $partition scan chain $k to scan_out\[$index\]"
      }
    }
  } elseif {$length > 2500} {
    fail "chain $index has $length flops, over 2,500"
  } elseif {[regexp {sync/stage1} $last]} {
    fail "chain $index ends on synchronizer first stage $last"
  } else {
    pass "chain $index has $length flops"
  }
}
set partition_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
      incr partition_inputs
    }
  }
}
if {[dict size $partition_chains] != $partition_inputs} {
  fail "[dict size $partition_chains] top chains run through partitions, which have $partition_inputs scan inputs"
} elseif {$partition_inputs} {
  pass "every one of the partitions' $partition_inputs scan inputs has a top chain of its own"
}
if {$chained != $scan} {
  fail "$chained flops on chains from the scan inputs, $scan scan flops in all"
} else {
  pass "$chain_count chains hold all $scan scan flops"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}

# A keep-out of 0.5 um between macros
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    # The two twiddle macros of one channel are stacked as one column
    if {[regexp {u_ch(\d)_twd} [[lindex $macros $i] getName] -> first] &&
        [regexp {u_ch(\d)_twd} [[lindex $macros $j] getName] -> second] && $first == $second} {
      continue
    }
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {max($gap_x, $gap_y) < 0.5 * $dbu} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than 0.5 um"
      incr overlaps
    }
  }
}

if {$level eq "bw_top"} {
  # Orientation: the west macro of a pair is mirrored (pins east), the east one is not
  set orient_misses 0
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_ch(\d)_buf(\d)_(\d)} $name -> channel buffer bank]} {
      set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    } elseif {[regexp {u_ch\d_twd\d} $name]} {
      set expected R0
    } else {
      continue
    }
    if {[$inst getOrient] ne $expected} {
      fail "macro $name is [$inst getOrient], expected $expected"
      incr orient_misses
    }
  }
  if {!$orient_misses} {
    pass "macro orientations face each pair's pin channel"
  }

  # Channels between neighbouring partitions
  set edges {}
  foreach index {0 1 2 3} {
    set partition [$block findInst u_channel$index]
    if {$partition ne "NULL"} {
      set box [$partition getBBox]
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set channel [expr {double([lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]) / $dbu}]
    if {$channel > 8.0 || $channel < 0} {
      fail [format "partition channel %d is %.2f um, outside 0 to 8 um" $i $channel]
    } else {
      pass [format "partition channel %d is %.2f um" $i $channel]
    }
  }
}

if {[llength $macros] && !$overlaps} {
  pass "[llength $macros] macros fixed, on grid, inside the core and apart"
}

# ----------------------------------------------------------------------------
# Constraints as the flow read them
# ----------------------------------------------------------------------------

# The floorplan log holds the SDC as first read on the netlist and its
# check_setup. An object that matches nothing is an STA warning there.
set logs "$work/logs/asap7/$level/base"
foreach log {1_synth.log 2_1_floorplan.log} {
  if {![file exists $logs/$log]} {
    fail "no flow log $logs/$log"
    continue
  }
  set handle [open $logs/$log]
  set text [read $handle]
  close $handle
  set unmatched [regexp -all -line -inline {^\[WARNING STA-03(?:5[0-9]|6[0-9])\].*not found.*$} $text]
  set unconstrained [regexp -all -line -inline {^.*unconstrained endpoints.*$} $text]
  foreach line [concat $unmatched $unconstrained] {
    fail "$log: $line"
  }
  if {![llength $unmatched] && ![llength $unconstrained]} {
    pass "$log: every constraint matched and every endpoint is constrained"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[string compare $stage 3_5] >= 0} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  } else {
    pass "placement is legal"
  }
}

puts "check_floorplan: $level $stage, $failures failures"
exit [expr {$failures ? 1 : 0}]
