proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}
proc stop {message} {
  puts "FLAT ERROR $message"
  exit 1
}

set root [pwd]
set script_folder [file dirname [file normalize [info script]]]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set parasitics [setting FLAT_PARASITICS extracted]
set reports [file normalize [setting FLAT_REPORTS build/flat/$mode-$corner]]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
file mkdir $reports

# inputs
set top_netlist [setting FLAT_TOP_NETLIST]
set stripe_netlist [setting FLAT_STRIPE_NETLIST]
set sdc [setting FLAT_SDC constraints/tex_top/$mode.sdc]
set spefs {}
if {$parasitics ne "none"} {
  set top_spef [setting FLAT_TOP_SPEF]
  set stripe_spef [setting FLAT_STRIPE_SPEF]
  set spefs [list $top_spef $stripe_spef]
}

# libraries of the corner
set cell_libraries [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram_libraries [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default { stop "corner $corner is neither slow nor fast" }
}
set libraries [list $cell_libraries/sg13g2_stdcell_$cell_view.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  lappend libraries $sram_libraries/${macro}_$sram_view.lib
}

foreach file [concat $libraries [list $top_netlist $stripe_netlist $sdc] $spefs] {
  if {![file readable $file]} { stop "missing file $file" }
}
puts "FLAT mode $mode, corner $corner, parasitics $parasitics"
puts "FLAT top netlist $top_netlist"
puts "FLAT partition netlist $stripe_netlist"
foreach file $spefs { puts "FLAT parasitics file $file" }
if {$parasitics ne "extracted"} {
  puts "FLAT DEVELOPMENT RUN: parasitics $parasitics, not the extracted SPEF of the routed layout"
}

# link
foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $stripe_netlist
sta::redirect_string_begin
set linked [catch { link_design tex_top } message]
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
if {$linked} { stop "link_design: $message" }
if {[string trim $link_report] ne ""} { stop "linking printed warnings (above): a missing module or a pin name that tex_stripe lacks" }

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} { stop "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]" }

# partition instances and their pins
set stripes [lsort [lmap instance [get_cells -filter "ref_name == tex_stripe" *] { get_full_name $instance }]]
if {[llength $stripes] != 4} { stop "found [llength $stripes] tex_stripe instances ($stripes), expected 4" }
foreach instance $stripes {
  if {[[get_cells $instance] is_leaf]} { stop "$instance is a leaf cell, so the partition netlist did not link" }
  set cells [llength [get_cells $instance/*]]
  if {!$cells} { stop "$instance holds no cells" }
  set open_inputs {}
  set open_outputs {}
  foreach pin [get_pins $instance/*] {
    if {[$pin net] ne "NULL"} continue
    if {[get_property $pin direction] eq "input"} { lappend open_inputs [get_full_name $pin] } else { lappend open_outputs [get_full_name $pin] }
  }
  if {[llength $open_inputs]} { stop "$instance has unconnected inputs: $open_inputs" }
  puts "FLAT $instance: $cells cells, [llength [get_pins $instance/*]] pins, [llength $open_outputs] outputs unconnected in the top"
  if {[llength $open_outputs]} { puts "     [lrange $open_outputs 0 7]" }
}

proc read_parasitics {} {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $::top_spef
    foreach instance $::stripes { read_spef -path $instance $::stripe_spef }
  } message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  foreach line [lrange $warnings 0 19] { puts $line }
  if {$failed} { stop "read_spef: $message" }
  if {[llength $warnings] > $::unannotated_limit} { stop "read_spef gave [llength $warnings] warnings, more than $::unannotated_limit" }
  return [llength $warnings]
}

# parasitics, once for the SDC's mean arrivals and again after it
if {$parasitics ne "none"} {
  puts "FLAT read_spef warnings: [read_parasitics] (bound $unannotated_limit)"

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue

    # a driver whose net has no load needs no parasitics
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
    set loads 1
    if {$pin ne "NULL"} {
      set loads 0
      set others [$pin connected_pin_iterator]
      while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
      }
      $others finish
    }
    if {$loads} { lappend unannotated "$name ($section)" } else { incr dangling }
  }
  puts "FLAT unannotated drivers with loads: [llength $unannotated] (bound $unannotated_limit), without loads: $dangling"
  foreach name [lrange $unannotated 0 19] { puts "     $name" }
  if {[llength $unannotated] > $unannotated_limit} { stop "[llength $unannotated] driven nets lack parasitics, more than $unannotated_limit" }
}

# constraints of the mode, read from the project's root as the sign-off tool reads them
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { source $sdc } message]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if {$failed} { stop "$sdc: $message" }
set sdc_warnings [regexp -all -line {^Warning} $sdc_report]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# OpenSTA times a load set after read_spef wrongly until the SPEF is read again, so the
# parasitics are read again after the SDC's set_load.
if {$parasitics ne "none"} { read_parasitics }
cd $reports

# figures
set_cmd_units -time ns -capacitance fF
proc violators {side} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] < 0} { incr count }
  }
  return $count
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_violators [violators max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_violators [violators min]
set timing_met [expr {$setup_wns >= 0 && $hold_wns >= 0}]

# Every search warns again that clk, hclk and tck share no period. The SDC bounds the paths
# between them by set_max_delay, so the warning is suppressed once the figures have shown it.
suppress_msg 1010

# worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators -digits 3 > electrical.rpt

proc level {name} {
  if {[regexp {^(u_stripe_\d+)/} $name -> instance]} { return $instance }
  return top
}
proc path_table {title ends} {
  puts "\n$title"
  puts [format "  %9s  %-24s  %s" slack crossing "startpoint -> endpoint"]
  set rows {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend rows [list [get_property $end slack] "[level $start] -> [level $finish]" "$start -> $finish"]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] { puts [format "  %9.3f  %-24s  %s" {*}$row] }
  if {![llength $rows]} { puts "  none" }
}

# paths across the partitions' boundaries
set boundary [get_pins [lmap instance $stripes { string cat $instance /* }]]
foreach {side word} {max setup min hold} {
  path_table "worst $word paths across a partition boundary" \
    [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1]
  report_checks -path_delay $side -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > boundary_$word.rpt
}

# paths into and out of the SRAMs
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
puts "\nFLAT [llength $srams] SRAMs"
foreach {side word} {max setup min hold} {
  path_table "worst $word paths into an SRAM" \
    [find_timing_paths -path_delay $side -to $srams -group_path_count 10 -endpoint_path_count 1]
  path_table "worst $word paths out of an SRAM" \
    [find_timing_paths -path_delay $side -from $srams -group_path_count 10 -endpoint_path_count 1]
  report_checks -path_delay $side -to $srams -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > sram_in_$word.rpt
  report_checks -path_delay $side -from $srams -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > sram_out_$word.rpt
}

# summary
set verdict [expr {$timing_met ? "PASS" : "FAIL"}]
set line [format "%-6s %-5s %-10s %9.3f %11.3f %6d %9.3f %11.3f %6d %4d  %s" $mode $corner $parasitics \
  $setup_wns $setup_tns $setup_violators $hold_wns $hold_tns $hold_violators $sdc_warnings $verdict]
puts "\n[format "%-6s %-5s %-10s %9s %11s %6s %9s %11s %6s %4s  %s" mode corner parasitics \
  setup_wns setup_tns ends hold_wns hold_tns ends warn result]"
puts $line
set summary [open summary.txt w]
puts $summary $line
close $summary

if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS)} {
  cd $root
  source $script_folder/clock_tree.tcl
  if {!$clock_limits_met} { exit 2 }
}
if {!$timing_met} { exit 2 }
