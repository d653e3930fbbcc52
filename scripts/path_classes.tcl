# worst path of each path class, in full, after a level is loaded
# CLASS_LEVEL lane, top or flat, CLASS_DELAY max or min, CLASS_OUT the report

set level $::env(CLASS_LEVEL)
set delay $::env(CLASS_DELAY)
set out [open $::env(CLASS_OUT) w]

proc regs {clock {pattern *}} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc data_pins {cells} {
  get_pins -of_objects $cells -filter "name == D"
}

# OpenROAD's reports bypass with_output_to_variable, so its own redirection
# is used where it exists.
proc path_text {end} {
  if {[info commands sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    sta::report_path_end $end
    return [sta::redirect_string_end]
  }
  with_output_to_variable text { sta::report_path_end $end }
  return $text
}

# A register reached by a divided clock is also among the registers of
# clk_core, so each class names the launch and capture clocks it wants.
proc class {name launch capture args} {
  global delay out
  foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $end startpoint_clock]
    set to [get_property $end endpoint_clock]
    if {$launch ne "*" && ($from eq "" || [get_name $from] ne $launch)} continue
    if {$capture ne "*" && ($to eq "" || [get_name $to] ne $capture)} continue
    puts $out "### $name"
    puts $out [path_text $end]
    return
  }
  puts $out "### $name"
  puts $out "no path"
}

# fields of the reports: capacitance, slew and fanout, 0.1 ps
if {[info commands sta::set_report_path_fields] ne ""} {
  sta::set_report_path_format full
  sta::set_report_path_digits 1
  # the command's argument list grew over OpenSTA's versions
  if {[catch {sta::set_report_path_fields 0 0 0 1 1 1 0 0}] && [catch {sta::set_report_path_fields 0 0 0 1 1 1 0}]} {
    sta::set_report_path_fields 0 0 0 1 1 1
  }
} else {
  with_output_to_variable ignored { report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1 }
}

if {$level eq "lane"} {
  set core [regs clk_core]
  set half [regs clk_half]
  class core_internal clk_core clk_core -from $core -to [data_pins $core]
  class half_internal clk_half clk_half -from $half -to [data_pins $half]
  class core_to_half clk_core clk_half -from $core -to [data_pins $half]
  class lane_inputs * * -from [get_ports {lane_data* lane_valid lane_fault}]
  class top_inputs * * -from [get_ports {rst_n ef_pop ef_flush offset_value* cfg_pilot_symbol* cfg_pilot_threshold*}]
  class scan_inputs * * -from [get_ports {scan_en scan_in*}]
  class desc_outputs * * -to [get_ports {desc_*}]
  class core_outputs * * -to [get_ports {ef_push ef_fault ef_overflow ef_underrun sym_data* pilot_phase* pilot_lock pilot_error}]
  close $out
  return
}

set core [regs clk_core]
set half [regs clk_half]
set quarter [regs clk_qtr]
set bus [regs hclk]
set top_core [regs clk_core u_\[a-k,m-z\]*]
set top_half [regs clk_half u_tracker*]
set fec [regs clk_core u_crossbar.fec_data*]
set memories [get_cells -filter "ref_name == fakeregfile_128x64" *]

# top
class crossbar clk_core clk_core -from [regs clk_core u_window.read_data*] -to [data_pins $fec]
class crossbar_select clk_core clk_core -from [regs clk_core u_crossbar.select*] -to [data_pins $fec]
class memory_inputs clk_core clk_core -to [get_pins -of_objects $memories -filter "direction == input && is_clock == 0"]
class memory_read_data clk_core clk_core -through [get_pins -of_objects $memories -filter "direction == output"]
class top_core_internal clk_core clk_core -from $top_core -to [data_pins $top_core]
class tracker_internal clk_half clk_half -from $top_half -to [data_pins $top_half]

# crossings
class half_to_core clk_half clk_core -from [get_clocks clk_half] -to [data_pins $core]
class core_to_half clk_core clk_half -from [get_clocks clk_core] -to [data_pins $half]
class quarter_to_core clk_qtr clk_core -from [get_clocks clk_qtr] -to [data_pins $core]
class core_to_quarter clk_core clk_qtr -from [get_clocks clk_core] -to [data_pins $quarter]
class quarter_to_half clk_qtr clk_half -from [get_clocks clk_qtr] -to [data_pins $half]
class half_to_quarter clk_half clk_qtr -from [get_clocks clk_half] -to [data_pins $quarter]
class quarter_internal clk_qtr clk_qtr -from $quarter -to [data_pins $quarter]

# ahb-lite
class hclk_internal hclk hclk -from $bus -to [data_pins $bus]
class ahb_inputs * * -from [get_ports -filter "direction == input" ahb_*]
class ahb_outputs * * -to [get_ports -filter "direction == output" ahb_*]

# block ports
class lane_ports * * -from [get_ports {lane_data* lane_valid* lane_fault*}]
class fec_outputs * * -to [get_ports fec_*]
class scan_outputs * * -to [get_ports scan_out*]

# partitions, as views or as netlists
if {$level eq "top"} {
  class tracker_from_desc * clk_half -through [get_pins u_lane*/desc_*] -to [data_pins $top_half]
  class lane_to_top * * -through [get_pins -filter "direction == output" u_lane*/*]
  class top_to_lane * * -through [get_pins {u_lane*/ef_pop u_lane*/ef_flush u_lane*/offset_value* u_lane*/cfg_* u_lane*/rst_n}]
} else {
  set lane_core [regs clk_core u_lane*]
  set lane_half [regs clk_half u_lane*]
  set lanes [concat $lane_core $lane_half]
  class lane_core_internal clk_core clk_core -from $lane_core -to [data_pins $lane_core]
  class lane_half_internal clk_half clk_half -from $lane_half -to [data_pins $lane_half]
  class lane_core_half clk_core clk_half -from $lane_core -to [data_pins $lane_half]
  class tracker_from_desc clk_half clk_half -from $lane_half -to [data_pins $top_half]
  class lane_to_top * * -from $lanes -to [data_pins [concat $top_core $top_half $quarter]]
  class top_to_lane * * -from [concat $top_core $top_half $quarter] -to [data_pins $lanes]
}
close $out
