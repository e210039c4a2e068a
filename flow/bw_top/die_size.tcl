# ============================================================================
# die_size.tcl
# Top outline from the partition row and tiers
# ============================================================================

source [file join [file dirname [info script]] slices.tcl]

lassign [die_size] die_width die_height
set m $::core_margin

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

lassign [partition_size] width height
puts [format "die_size: partition %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
