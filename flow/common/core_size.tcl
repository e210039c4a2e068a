# ============================================================================
# core_size.tcl
# Partition outline from synthesized area with scan flops
# ============================================================================

source [file join [file dirname [info script]] tier.tcl]

set target_utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_margin        1.08
set row_pair           0.54
set site_width         0.054

# Area with every DFFHQN counted as the SDFH that replaces it
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regsub {^DFFHQN(x[123])_} $name {SDFH\1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A 3:1 die whose core holds the cells at the target utilization
set core_need [expr {$cell_area / $target_utilization}]
set m $core_margin
set die_height [expr {(8 * $m + sqrt(64 * $m * $m - 12 * (4 * $m * $m - $core_need))) / 6}]

# The macro tiers above and below must fit within the partition's width
set min_height [expr {($::tier_width + 2.0) / 3.0}]
if {$die_height < $min_height} {
  puts "core_size: area gives a die [format %.2f $die_height] um tall, below the tier minimum [format %.2f $min_height] um"
  set die_height $min_height
}

set core_height [expr {ceil(($die_height - 2 * $m) / $row_pair) * $row_pair}]
set die_height  [expr {$core_height + 2 * $m}]
set die_width   [expr {ceil(3 * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2 * $m}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "core_size: cells %.1f um2 with %d scan flops, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $flops $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
