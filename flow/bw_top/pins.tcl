# ============================================================================
# pins.tcl
# Top pins on their edges
# ============================================================================

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [die_size] die_width die_height
lassign [partition_size] width height

proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Clocks at the north middle, centred on M7 tracks. They are one track wide:
# at two widths (0.064) the deck's M7.W.3 refuses an even multiple of the
# minimum width (run top_route).
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M7 -location [list [expr {$middle - 0.640}] [expr {$die_height - 0.128}]] -pin_size {0.032 0.256}
place_pin -pin_name scan_clk -layer M7 -location [list [expr {$middle + 0.640}] [expr {$die_height - 0.128}]] -pin_size {0.032 0.256}

# Fronthaul stream and core reset over the ingress FIFO
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]] \
  -pin_names [pin_names {fh_* core_rst_n}]

# Register port and test ports on the west edge
set_io_pin_constraint -region left:* -pin_names [pin_names {cfg_* test_mode scan_en scan_in* scan_out*}]

# Each lane beneath its partition
set lane 0
foreach origin [partition_origins] {
  lassign $origin x y
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x [expr {$x + $width}]] \
    -pin_names [pin_names [list "dfe${lane}_*" "smp_clk$lane" "smp_rst_n$lane"]]
  incr lane
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
