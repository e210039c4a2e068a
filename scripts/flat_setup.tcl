# ============================================================================
# flat_setup.tcl
# Timing session of the flat top or one level
# ============================================================================

# Sourced from the project root by flat_timing.tcl and clock_skew.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names  {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set partitions   {u_channel0 u_channel1 u_channel2 u_channel3}

proc setup_error {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc newest_file {args} {
  set newest ""
  foreach path $args {
    if {[file exists $path] && ($newest eq "" || [file mtime $path] > [file mtime $newest])} {
      set newest $path
    }
  }
  return [expr {$newest eq "" ? [lindex $args end] : $newest}]
}

proc first_file {args} {
  foreach path $args {
    if {[file exists $path]} {
      return $path
    }
  }
  return [lindex $args 0]
}

# The session runs in OpenSTA (sta), whose hierarchical link and SPEF
# reader stitch each partition copy's parasitics to the top's. OpenROAD's
# link_design -hier left 9,316 partition drivers of port nets unannotated
# on the final netlists with extracted parasitics (run top_route).
set in_openroad [llength [info commands ord::thread_count]]
proc capture_begin {} {
  if {$::in_openroad} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
}
proc capture_end {} {
  if {$::in_openroad} {
    return [utl::redirectStringEnd]
  }
  return [sta::redirect_string_end]
}
proc thread_count {} {
  if {$::in_openroad} {
    return [ord::thread_count]
  }
  return [sta::thread_count]
}

# Runs a command, echoing its output, and returns its lines that match pattern
proc messages_of {pattern script} {
  capture_begin
  set failed [catch {uplevel 1 $script} result]
  set text [capture_end]
  puts -nonewline $text
  if {$failed} {
    setup_error $result
  }
  return [regexp -all -inline -line $pattern $text]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode     [env_value MODE func]
set corner   [env_value CORNER slow]
set level    [env_value LEVEL flat]
set estimate [expr {[env_value ESTIMATE 0] ne "0"}]

if {$mode ni {func scan_shift}} {
  setup_error "MODE '$mode' is neither func nor scan_shift"
}
if {$level ni {flat bw_top bw_channel}} {
  setup_error "LEVEL '$level' is none of flat, bw_top, bw_channel"
}
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  setup_error "CORNER '$corner' is none of slow, fast, typical"
}
set corner_tag [dict get $corner_tags $corner]

proc results_dir {name} {
  return build/$name/results/asap7/$name/base
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach vt {L R SL} {
  foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
    set stem [string map [list % ${vt}VT_${corner_tag}_nldm] $group]
    lappend lib_files $lib_dir/asap7sc7p5t_$stem.lib.gz
  }
  lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
foreach name $macro_names {
  lappend lib_files $lib_dir/$name.lib
}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $macro_names {
  lappend lef_files $platform_dir/lef/$name.lef
}

# ----------------------------------------------------------------------------
# Placement estimate of one level
# ----------------------------------------------------------------------------

# A child session started below with EXPORT_ODB runs this file alone. It
# writes the level's netlist and a SPEF estimated from placement, so the flat
# session reads estimates exactly as it reads extracted SPEF. A placed
# database has no clock tree and leaves scan_en unbuffered, and nets of
# thousands of loads make the hierarchical SPEF reader crawl, so the child
# buffers them and builds a stock tree first. Neither is the level's own.
if {[info exists ::env(EXPORT_ODB)]} {
  foreach file $lib_files {
    read_liberty $file
  }
  if {[info exists ::env(EXPORT_LIB)] && [file exists $::env(EXPORT_LIB)]} {
    read_liberty $::env(EXPORT_LIB)
  }
  read_db $::env(EXPORT_ODB)
  read_sdc $::env(EXPORT_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  estimate_parasitics -placement

  # The resizer skips nets held by case analysis, scan_en among them
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_max_fanout 32 [current_design]
  repair_design

  # TritonCTS names its buffers clkbuf_*, so a database with them has a tree
  if {[llength [get_cells -quiet clkbuf_*]] == 0} {
    puts "flat: no clock tree in $::env(EXPORT_ODB), building a stock one for the estimate"
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  }

  # The estimate leaves ideal clock nets out
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
  write_verilog $::env(EXPORT_NETLIST)
  exit 0
}

proc export_estimate {name odb corner} {
  set netlist build/flat/dev/$name.v
  set spef    build/flat/dev/${name}_$corner.spef
  if {![file exists $odb]} {
    setup_error "no placed database $odb to estimate $name from"
  }
  set source build/flat/dev/${name}_$corner.source
  set previous ""
  if {[file exists $source]} {
    set handle [open $source]
    set previous [string trim [read $handle]]
    close $handle
  }
  if {$previous eq $odb && [file exists $spef] && [file exists $netlist]
      && [file mtime $spef] >= [file mtime $odb] && [file mtime $netlist] >= [file mtime $odb]} {
    puts "flat: reusing $netlist and $spef, estimated from $odb"
    return [list $netlist $spef]
  }
  file delete $source
  file mkdir build/flat/dev
  set ::env(EXPORT_ODB)     $odb
  set ::env(EXPORT_SPEF)    $spef
  set ::env(EXPORT_NETLIST) $netlist
  set ::env(EXPORT_LIB)     [results_dir bw_channel]/bw_channel_$corner.lib
  set ::env(EXPORT_SDC)     flow/$name/$name.func.sdc
  set command [list openroad -no_init -no_splash -exit -threads [thread_count] \
    -log build/flat/dev/export_${name}_$corner.log scripts/flat_setup.tcl]
  puts "flat: estimating $name parasitics from $odb"
  set failed [catch {exec {*}$command >@ stdout 2>@ stderr} result]
  foreach variable {EXPORT_ODB EXPORT_SPEF EXPORT_NETLIST EXPORT_LIB EXPORT_SDC} {
    unset ::env($variable)
  }
  if {$failed || ![file exists $spef] || ![file exists $netlist]} {
    setup_error "estimate of $name failed: $result"
  }
  set handle [open $source w]
  puts $handle $odb
  close $handle
  return [list $netlist $spef]
}

if {$estimate} {
  puts ""
  puts "########################################################################"
  puts "##  ESTIMATE: parasitics from placement (estimate_parasitics), no SPEF"
  puts "##  These figures are for development only and sign off nothing."
  puts "########################################################################"
  puts ""
}

# ----------------------------------------------------------------------------
# Inputs of one level alone
# ----------------------------------------------------------------------------

# Partitions at the top are read as their abstract and timing view here
if {$level ne "flat"} {
  set results [results_dir $level]
  if {$estimate} {
    set odb [env_value LEVEL_ODB [newest_file $results/4_cts.odb $results/3_place.odb]]
    lassign [export_estimate $level $odb $corner] netlist spef
  } else {
    set netlist [env_value LEVEL_NETLIST [first_file build/signoff/$level/layout/final.v $results/6_final.v]]
    set spef    [env_value LEVEL_SPEF [first_file build/signoff/$level/parasitics/$corner_tag.spef $results/6_final.spef]]
  }
  set sdc_file flow/$level/$level.$mode.sdc
  if {$level eq "bw_top"} {
    lappend lib_files [results_dir bw_channel]/bw_channel_$corner.lib
    lappend lef_files [results_dir bw_channel]/bw_channel.lef
  }
  foreach path [list $netlist $spef $sdc_file {*}$lib_files {*}$lef_files] {
    if {![file readable $path]} {
      setup_error "can't read $path"
    }
  }
  puts "flat: $level alone from $netlist, $spef"

  if {$in_openroad} {
    foreach file $lef_files {
      read_lef $file
    }
  }
  foreach file $lib_files {
    read_liberty $file
  }
  read_verilog $netlist
  set link_messages [messages_of {^\[WARNING STA-\d+\].*$} {
    link_design $level
  }]
  if {[llength $link_messages] && !$estimate} {
    setup_error "[llength $link_messages] link warnings"
  }
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Inputs of the flat top
# ----------------------------------------------------------------------------

if {$level eq "flat"} {
  if {$estimate} {
    set channel_odb [newest_file [results_dir bw_channel]/4_cts.odb [results_dir bw_channel]/3_place.odb]
    set top_odb     [newest_file [results_dir bw_top]/4_cts.odb [results_dir bw_top]/3_place.odb]
    lassign [export_estimate bw_channel [env_value CHANNEL_ODB $channel_odb] $corner] channel_netlist channel_spef
    lassign [export_estimate bw_top [env_value TOP_ODB $top_odb] $corner] top_netlist top_spef
  } else {
    foreach name {bw_channel bw_top} {
      set results [results_dir $name]
      set netlist($name) [first_file build/signoff/$name/layout/final.v $results/6_final.v]
      set spef($name)    [first_file build/signoff/$name/parasitics/$corner_tag.spef $results/6_final.spef]
    }
    set channel_netlist [env_value CHANNEL_NETLIST $netlist(bw_channel)]
    set channel_spef    [env_value CHANNEL_SPEF    $spef(bw_channel)]
    set top_netlist     [env_value TOP_NETLIST     $netlist(bw_top)]
    set top_spef        [env_value TOP_SPEF        $spef(bw_top)]
  }
  set sdc_file flow/bw_top/bw_top.$mode.sdc

  foreach path [list $channel_netlist $channel_spef $top_netlist $top_spef $sdc_file {*}$lib_files {*}$lef_files] {
    if {![file readable $path]} {
      setup_error "can't read $path"
    }
  }
  puts "flat: partition $channel_netlist, $channel_spef"
  puts "flat: top       $top_netlist, $top_spef"

  if {$in_openroad} {
    foreach file $lef_files {
      read_lef $file
    }
  }
  foreach file $lib_files {
    read_liberty $file
  }

  # Link
  read_verilog $channel_netlist
  read_verilog $top_netlist
  set link_messages [messages_of {^\[WARNING STA-\d+\].*$} {
    if {$in_openroad} {
      link_design -hier bw_top
    } else {
      link_design bw_top
    }
  }]
  foreach name $partitions {
    if {[get_cells -quiet $name] eq ""} {
      setup_error "bw_top has no partition instance $name"
    }
    # Linking with hierarchy gives each copy its own module name
    set cell [get_property [get_cells $name] ref_name]
    if {$cell ne "bw_channel" && $cell ne "bw_channel_$name"} {
      setup_error "$name is linked to $cell, not to the partition netlist"
    }
  }

  # Boundary ports
  set open_pins {}
  foreach name $partitions {
    foreach pin [get_pins $name/*] {
      if {[$pin net] eq "NULL"} {
        lappend open_pins [get_full_name $pin]
      }
    }
  }
  set port_faults [concat $link_messages $open_pins]
  if {[llength $port_faults]} {
    puts "flat: the top and partition ports disagree:"
    foreach fault [lrange $port_faults 0 19] {
      puts "  $fault"
    }
    if {[llength $port_faults] > 20} {
      puts "  ... [llength $port_faults] in all"
    }
    # Old placements of the two levels can be a port revision apart, so an
    # estimate goes on with the odd pins open.
    if {!$estimate} {
      setup_error "[llength $port_faults] boundary port faults"
    }
    puts "flat: ESTIMATE goes on with [llength $port_faults] boundary port faults"
  }

  # Parasitics
  read_spef $top_spef
  foreach name $partitions {
    read_spef -path $name $channel_spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Derates as sign-off requires them. The SDC sets the same, and these are
# in place before its at_mean_arrival calls in case it ever drops them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The port budgets take their reference pins only with the tree in place
set ::clock_tree_built 1
set sdc_messages [messages_of {^\[WARNING STA-\d+\].*not found.*$} {
  read_sdc $sdc_file
}]
set_propagated_clock [all_clocks]

# A clock gate (ICGx1) whose SE is held at 1 passes no clock edge in
# OpenSTA, so in shift mode the 8,024 partition registers behind the
# engine's clock gates saw no clock in the flat session (clock_skew.tcl on
# placement I2). There scan_en is held at 1 on the scan flops' SE pins
# instead of at its port, and left free at the gates, which then pass the
# clock as they do with SE at 1. scan_en's own paths are not timed, since
# both sign-off modes hold it by case analysis.
if {$mode eq "scan_shift"} {
  set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $clock_gates]} {
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
    if {![llength $scan_flops]} {
      setup_error "no scan flops in a scan_shift session"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    set_false_path -from [get_ports scan_en]
    puts "flat: scan_en held at the SE pins of [llength $scan_flops] scan flops and free at [llength $clock_gates] clock gates"
  }
}

# The top's SDC constrains the top. In a flat session the partitions'
# registers are timed too, and their own SDC's exceptions have to come with
# them, on the top's names for their clocks (partition n's smp_clk is the
# top's smp_clk<n>; core_clk keeps its name). Without them the sample FIFO's
# crossings between core_clk and smp_clk<n> were timed as synchronous, on
# the clocks' nearest edges, and read -942.9 ps of setup at SS. Their
# reasons stand in the partition's SDC: in func, every crossing between the
# two clocks is bounded to one core_clk period with the latency ignored and
# has no hold check; in scan_shift, the synchronizers' first stages have no
# hold check on D.
set flat_exceptions 0
if {$level eq "flat"} {
  if {$mode eq "func"} {
    set core_period [get_property [get_clocks core_clk] period]
    for {set n 0} {$n < [llength $partitions]} {incr n} {
      set lane_clock [get_clocks smp_clk$n]
      if {$lane_clock eq ""} {
        setup_error "no clock smp_clk$n for partition [lindex $partitions $n]"
      }
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
      set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
      set_max_delay $core_period -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
      set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
      incr flat_exceptions 4
    }
  } else {
    foreach name $partitions {
      set pins [get_pins -quiet "$name/u_sample_fifo/u_*_sync/stage1*/D"]
      if {![llength $pins]} {
        setup_error "no synchronizer first stages in $name"
      }
      set_false_path -hold -to $pins
      incr flat_exceptions
    }
  }
  puts "flat: $flat_exceptions exceptions of the partitions' own SDC on their registers"
}
if {[llength $sdc_messages]} {
  if {!$estimate} {
    setup_error "[llength $sdc_messages] constraints in $sdc_file match nothing"
  }
  puts "flat: ESTIMATE goes on with [llength $sdc_messages] constraints that match nothing"
}

set out_dir [env_value OUT_DIR build/flat/[expr {$level eq "flat" ? "" : "${level}_"}]${mode}_$corner]
file mkdir $out_dir

# Derates in force, as write_sdc gives them. A line without -cell_delay or
# -net_delay covers both.
write_sdc -no_timestamp $out_dir/constraints.sdc
set handle [open $out_dir/constraints.sdc]
set derate_lines [regexp -all -inline -line {^set_timing_derate [^\[]*$} [read $handle]]
close $handle
set derates {}
foreach line $derate_lines {
  set side  [expr {"-early" in $line ? "early" : "late"}]
  set value [lindex $line end]
  set kinds {}
  foreach kind {cell_delay net_delay} {
    if {"-$kind" in $line} {
      lappend kinds $kind
    }
  }
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  foreach kind $kinds {
    dict set derates $kind $side $value
  }
}
foreach {kind side wanted} {cell_delay early 0.95 cell_delay late 1.05 net_delay early 0.95 net_delay late 1.05} {
  if {![dict exists $derates $kind $side] || abs([dict get $derates $kind $side] - $wanted) > 1e-6} {
    setup_error "no global $side $kind derate of $wanted in force"
  }
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

capture_begin
report_parasitic_annotation -report_unannotated
set annotation [capture_end]
set handle [open $out_dir/annotation.rpt w]
puts $handle $annotation
close $handle
# Drivers of nets with no load, such as the tree's dummy loads, need no
# parasitics and are left out. The listing follows both counts, so its
# names are taken together.
set counts {}
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {![dict size $counts]} {
    setup_error "unparsed line in $out_dir/annotation.rpt: $line"
  }
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [$pin net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    setup_error "report_parasitic_annotation names $name, which is neither pin nor port"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counts $section]} {
    setup_error "report_parasitic_annotation gave no $section count (see $out_dir/annotation.rpt)"
  }
}
if {[llength $loaded]} {
  setup_error "[llength $loaded] drivers of loaded nets lack parasitics or part of them\
    ([dict get $counts unannotated] unannotated, [dict get $counts "partially unannotated"] partially),\
    such as [lindex $loaded 0] (see $out_dir/annotation.rpt)"
}
set unloaded [expr {[dict get $counts unannotated] + [dict get $counts "partially unannotated"]}]
puts "flat: every loaded net annotated ($unloaded drivers of unloaded nets have none)"
