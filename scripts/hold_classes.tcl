# hold buffers of the routed top by path class, in both modes at FF and SS;
# times in ps

foreach lib [concat $::env(HOLD_SLOW_LIBS) $::env(HOLD_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires come ahead of the constraints, so that the port budgets
# take their reference registers from the routed trees, and again after them
set out $::env(HOLD_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef

# one scene for each mode and corner, as in the last repair
set ::clock_tree_built 1
read_sdc -mode func $::env(HOLD_FUNC_SDC)
read_sdc -mode shift $::env(HOLD_SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
define_scene func_slow -mode func -liberty $::env(HOLD_SLOW_LIBS)
define_scene func_fast -mode func -liberty $::env(HOLD_FAST_LIBS)
define_scene shift_slow -mode shift -liberty $::env(HOLD_SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(HOLD_FAST_LIBS)
read_spef $out/routed.spef
set scenes {func_fast shift_fast func_slow shift_slow}

# hold buffers
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}
if {![llength $holds]} {
  error "hold classes: no hold buffer in [$block getName]"
}
puts "hold classes: [llength $holds] hold buffers among [llength [$block getInsts]] instances"

# repair passes
# The router numbers every instance that it adds from one counter, so a run
# of hold buffers that no other numbered instance breaks came from one pass.
set numbered {}
foreach inst [$block getInsts] {
  if {[regexp {^([A-Za-z_]+)([0-9]+)$} [$inst getName] -> prefix number]} {
    lappend numbered [list $number $prefix [$inst getName]]
  }
}
set pass_of {}
set passes {}
set pass 0
set previous ""
foreach item [lsort -integer -index 0 $numbered] {
  lassign $item number prefix name
  if {$prefix ne "hold"} {
    set previous $prefix
    continue
  }
  if {$previous ne "hold"} {
    incr pass
  }
  dict set pass_of $name $pass
  dict lappend passes $pass $name
  set previous hold
}
dict for {pass names} $passes {
  puts "hold classes: repair pass $pass added [llength $names] buffers, [lindex $names 0] to [lindex $names end]"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  get_full_name [sta::db_to_sta_pin $iterm]
}

proc port_name {bterm} {
  string map {\\ {}} [$bterm getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan chains: every scan input pin on the way from a scan_in port, through
# buffers, lockup latches and the partitions
# The repair put inverter pairs into a few chains, so inverters are followed
# here and nowhere else.
set chain_of {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [port_name $port] -> index]} {
    continue
  }
  set nets [list [$port getNet]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst] || [string match INV* $master]} {
        lappend nets [output_net $inst]
      } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        dict set chain_of [pin_name $iterm] $index
        lappend nets [output_net $inst]
      } elseif {$master eq "fau_lane" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        dict set chain_of [pin_name $iterm] $index
        lappend nets [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
}
puts "hold classes: [dict size $chain_of] scan input pins on [llength [lsort -unique [dict values $chain_of]]] chains"

# each buffer back through buffers to the pin that drives its chain, and
# forward to its loads; the timer gives the endpoints behind them
proc driving_pin {inst} {
  set start [$inst getName]
  for {set step 0} {$step < 64} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "hold classes: no input net on the chain of $start"
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      set ports [$net getBTerms]
      if {![llength $ports]} {
        error "hold classes: nothing drives [$net getName] on the chain of $start"
      }
      return [port_name [lindex $ports 0]]
    }
    set inst [$source getInst]
    if {![is_buffer $inst]} {
      return [pin_name $source]
    }
  }
  error "hold classes: the chain of $start runs back through more than 64 buffers"
}

proc first_loads {inst} {
  set loads {}
  set nets [list [output_net $inst]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      error "hold classes: an open output on the chain of [$inst getName]"
    }
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [output_net [$iterm getInst]]
      } else {
        lappend loads [pin_name $iterm]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads [port_name $port]
    }
  }
  return $loads
}

set buffer_start {}
set buffer_logic {}
set buffer_ends {}
set endpoints {}
foreach inst $holds {
  set name [$inst getName]
  dict set buffer_start $name [driving_pin $inst]
  set loads [first_loads $inst]
  if {![llength $loads]} {
    error "hold classes: $name reaches no load"
  }
  set logic 0
  foreach load $loads {
    if {[string first / $load] < 0} {
      continue
    }
    set cell [[get_pins $load] instance]
    if {![get_property $cell is_sequential] && ![get_property $cell is_macro] && [get_property $cell ref_name] ne "fau_lane"} {
      set logic 1
    }
  }
  dict set buffer_logic $name $logic
  set ends [lsort -unique [lmap pin [get_fanout -from [sta::db_to_sta_pin [$inst findITerm Y]] -endpoints_only -trace_arcs all] {
    get_full_name $pin
  }]]
  if {![llength $ends]} {
    error "hold classes: $name reaches no endpoint"
  }
  dict set buffer_ends $name $ends
  foreach pin $ends {
    dict set endpoints $pin 1
  }
}
puts "hold classes: [dict size $endpoints] endpoints behind the hold buffers"

# the worst hold path of each endpoint in each scene
# The timer's report gives the clock arrival at the launching pin (for a
# port, at its reference register) and the data path; the capture arrival
# comes from the path end, because an output's report leaves its reference
# register's clock path out.
proc section {text name} {
  set from [string first "\"$name\": \[" $text]
  if {$from < 0} {
    return {}
  }
  set to [string first "\n  \]" $text $from]
  set points {}
  foreach {match pin arrival} [regexp -all -inline {"pin": "([^"]*)",[^\}]*"arrival": ([-0-9.e+]+)} [string range $text $from $to]] {
    lappend points $pin [expr {$arrival * 1e12}]
  }
  return $points
}

proc field {text name} {
  if {![regexp "\"$name\": (\"\[^\"\]*\"|\[-0-9.e+\]+)" $text -> value]} {
    return ""
  }
  string trim $value \"
}

proc hold_path {pin scene} {
  set objects [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
  set end [lindex [find_timing_paths -to $objects -path_delay min -scenes $scene] 0]
  if {$end eq ""} {
    return {}
  }
  with_output_to_variable text {
    report_checks -to $objects -path_delay min -scenes $scene -format json
  }
  set launch_path [section $text source_clock_path]
  set capture_path [section $text target_clock_path]
  set data_path [section $text source_path]
  set launch [expr {[llength $launch_path] ? [lindex $launch_path end] : 0.0}]
  set capture [expr {[$end target_clk_delay] * 1e12}]

  # the last pin that both clock paths share, with the gap between its late
  # and early arrival that reconvergence can give back, and the buffer
  # ahead of each end
  set branch -
  set shared -
  foreach {pin_a arrival_a pin_b arrival_b} [concat {*}[lmap {a b} $launch_path {c d} $capture_path { list $a $b $c $d }]] {
    if {$pin_a ne $pin_b} {
      break
    }
    set branch $pin_a
    set shared [expr {$arrival_b - $arrival_a}]
  }
  set launch_leaf [expr {[llength $launch_path] >= 4 ? [lindex [split [lindex $launch_path end-3] /] 0] : "-"}]
  set capture_leaf [expr {[llength $capture_path] >= 4 ? [lindex [split [lindex $capture_path end-3] /] 0] : "-"}]

  # hold buffer cells and the wires between them, in all and by repair pass
  set delay 0.0
  set by_pass [dict create]
  foreach pass [dict keys $::passes] {
    dict set by_pass $pass 0.0
  }
  set previous ""
  set previous_arrival 0.0
  foreach {point arrival} $data_path {
    if {[regexp {^(hold[0-9]+)/Y$} $point -> name] || ([regexp {^(hold[0-9]+)/A$} $point -> name]
        && [regexp {^hold[0-9]+/Y$} $previous])} {
      set delay [expr {$delay + $arrival - $previous_arrival}]
      set pass [dict get $::pass_of $name]
      dict set by_pass $pass [expr {[dict get $by_pass $pass] + $arrival - $previous_arrival}]
    }
    set previous $point
    set previous_arrival $arrival
  }
  set pass_delays [join [lmap pass [lsort -integer [dict keys $by_pass]] { format %.1f [dict get $by_pass $pass] }] /]
  set start [get_full_name [get_property $end startpoint]]
  dict create slack [expr {[$end slack] * 1e12}] launch $launch capture $capture \
    difference [expr {$capture - $launch}] crpr [expr {[$end crpr] * 1e12}] \
    net [expr {$capture - $launch + [$end crpr] * 1e12}] shared $shared \
    library_hold [expr {[$end margin] * 1e12}] buffer_delay $delay pass_delays $pass_delays start $start \
    launch_clock [field $text source_clock] capture_clock [field $text target_clock] \
    branch $branch launch_leaf $launch_leaf capture_leaf $capture_leaf \
    launch_to_start [expr {[llength $data_path] ? [lindex $data_path 1] - $launch : 0.0}]
}

set timing {}
foreach pin [dict keys $endpoints] {
  foreach scene $scenes {
    dict set timing $pin $scene [hold_path $pin $scene]
  }
}

# startpoint kinds, for the classes and their summary
proc start_kind {start} {
  if {$start eq ""} {
    return untimed
  }
  set slash [string last / $start]
  if {$slash < 0} {
    regsub {\[[0-9]+\]$} $start {} base
    return "port $base"
  }
  set cell [string range $start 0 $slash-1]
  set ref [get_property [get_cells $cell] ref_name]
  if {$ref eq "fau_lane"} {
    regsub {\[[0-9]+\]$} [string range $start $slash+1 end] {} base
    return "partition $base"
  }
  if {$ref eq "fakeregfile_128x64"} {
    return memory
  }
  return "registers [lindex [split $cell .] 0]"
}

proc first_start {pin} {
  global timing
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    set path [dict get $timing $pin $scene]
    if {[dict size $path]} {
      return [dict get $path start]
    }
  }
  return ""
}

# classes by endpoint, and for the top's registers by the partition that
# launches their worst path
set memory_pins {waddr_in "write address" raddr_in "read address" wdata_in "write data" wmask_in "write mask"
  wen_in "write enable" ren_in "read enable"}

proc endpoint_class {pin} {
  global chain_of memory_pins
  if {[dict exists $chain_of $pin]} {
    return "scan chain [dict get $chain_of $pin]"
  }
  set slash [string last / $pin]
  if {$slash < 0} {
    if {[regexp {^scan_out\[([0-9]+)\]$} $pin -> index]} {
      return "scan chain $index"
    }
    regsub {\[[0-9]+\]$} $pin {} base
    return "top output $base"
  }
  set cell [string range $pin 0 $slash-1]
  set port [string range $pin $slash+1 end]
  set ref [get_property [get_cells $cell] ref_name]
  regsub {\[[0-9]+\]$} $port {} base
  if {$ref eq "fau_lane"} {
    return "partition input $base"
  }
  if {$ref eq "fakeregfile_128x64"} {
    if {[dict exists $memory_pins $base]} {
      return "memory [dict get $memory_pins $base]"
    }
    return "other"
  }
  if {[string match ICG* $ref]} {
    return "clock gate enables"
  }
  if {$port eq "SE"} {
    return "scan enable"
  }
  if {$port ne "D"} {
    return "other"
  }
  set start [first_start $pin]
  if {[string match "partition *" [start_kind $start]]} {
    return "[start_kind $start] to top registers"
  }
  switch -glob -- $cell {
    u_window.capture_data* { return "read-data registers" }
    u_window.* { return "window registers" }
    u_crossbar.fec_data* { return "crossbar data registers" }
    u_crossbar.* { return "crossbar control registers" }
    u_tracker.* { return "tracker registers" }
    u_advance.* { return "advance registers" }
    u_clock_reset.* { return "clock and reset registers" }
    u_control.* {
      set clocks [lmap clock [get_property [get_pins $cell/CLK] clocks] { get_name $clock }]
      return "bus and shadow registers [expr {[llength $clocks] ? [join [lsort $clocks] {, }] : {unclocked}}]"
    }
  }
  return "other registers"
}

# the bus and shadow registers go by their clock in functional mode
set_mode func
set endpoint_class {}
foreach pin [dict keys $endpoints] {
  dict set endpoint_class $pin [endpoint_class $pin]
}

# a buffer takes the class of its endpoints, or mixed where they differ
set members {}
set class_ends {}
set buffer_class {}
foreach inst $holds {
  set name [$inst getName]
  set classes [lsort -unique [lmap pin [dict get $buffer_ends $name] { dict get $endpoint_class $pin }]]
  if {"" in $classes} {
    error "hold classes: $name has an endpoint without a class"
  }
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict set buffer_class $name $class
  dict lappend members $class $name
  foreach pin [dict get $buffer_ends $name] {
    dict set class_ends $class $pin 1
  }
}
set classified [tcl::mathop::+ {*}[lmap {class names} $members { llength $names }]]
if {$classified != [llength $holds]} {
  error "hold classes: $classified of [llength $holds] buffers classified"
}

# per class: buffers by repair pass, endpoints, startpoints, and for each
# scene the worst slack; at FF also the spread over the endpoints of the
# clock arrival difference, the median late less early arrival on the clock
# path that launch and capture share, the difference with the timer's
# reconvergence credit, the median delay of the hold buffers on the path
# and the least slack that the path would keep without them
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2}
}

proc spread {values} {
  format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]
}

proc scene_figures {scene pins} {
  global timing
  set slacks {}
  set differences {}
  set nets {}
  set shares {}
  set delays {}
  set without {}
  foreach pin $pins {
    set path [dict get $timing $pin $scene]
    if {![dict size $path]} {
      continue
    }
    lappend slacks [dict get $path slack]
    lappend differences [dict get $path difference]
    lappend nets [dict get $path net]
    if {[dict get $path shared] ne "-"} {
      lappend shares [dict get $path shared]
    }
    lappend delays [dict get $path buffer_delay]
    lappend without [expr {[dict get $path slack] - [dict get $path buffer_delay]}]
  }
  if {![llength $slacks]} {
    return "untimed"
  }
  set text [format "slack %.1f" [tcl::mathfunc::min {*}$slacks]]
  if {[string match *_fast $scene]} {
    append text [format ", difference %s, shared %s, less crpr %s, buffers %.1f, without %.1f" [spread $differences] \
      [expr {[llength $shares] ? [format %.1f [median $shares]] : "-"}] [spread $nets] [median $delays] \
      [tcl::mathfunc::min {*}$without]]
  }
  if {[llength $slacks] < [llength $pins]} {
    append text ", [expr {[llength $pins] - [llength $slacks]}] untimed"
  }
  return $text
}

proc largest {counts} {
  set ranked [lsort -integer -decreasing -index 1 [lmap {key count} $counts { list $key $count }]]
  set text [join [lmap item [lrange $ranked 0 2] { join $item " " }] ", "]
  if {[llength $ranked] > 3} {
    append text ", ..."
  }
  return $text
}

proc class_line {class names pins} {
  global pass_of scenes
  set by_pass {}
  foreach name $names {
    dict incr by_pass [dict get $pass_of $name]
  }
  set pass_counts [lmap pass [lsort -integer [dict keys $::passes]] { expr {[dict exists $by_pass $pass] ? [dict get $by_pass $pass] : 0} }]
  set kinds {}
  set classes {}
  foreach pin $pins {
    dict incr kinds [start_kind [first_start $pin]]
    dict incr classes [dict get $::endpoint_class $pin]
  }
  set line [format "hold class: %s: %d buffers (passes %s), %d endpoints from %s" $class [llength $names] \
    [join $pass_counts /] [llength $pins] [largest $kinds]]
  regsub {^(hold class: .*: 1 buffer)s} $line {\1} line
  regsub {, 1 endpoints from} $line {, 1 endpoint from} line
  if {$class eq "mixed"} {
    append line " in [largest $classes]"
  }
  foreach scene $scenes {
    append line "; $scene [scene_figures $scene $pins]"
  }
  return $line
}

set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::members $b]] - [llength [dict get $::members $a]]}
}}} [lsort [dict keys $members]]]

set file [open $out/classes.txt w]
foreach class $order {
  set line [class_line $class [dict get $members $class] [dict keys [dict get $class_ends $class]]]
  puts $line
  puts $file $line
}
foreach class {"read-data registers" "crossbar data registers" "crossbar control registers" "memory write address"
    "memory read address" "memory write data" "memory write mask" "memory write enable" "memory read enable" other} {
  if {![dict exists $members $class]} {
    puts "hold class: $class: 0 buffers"
    puts $file "hold class: $class: 0 buffers"
  }
}

# the same by partition and memory, for the classes that reach them
proc site_of {pin} {
  foreach candidate [list $pin [first_start $pin]] {
    set slash [string last / $candidate]
    if {$slash < 0} {
      continue
    }
    set cell [string range $candidate 0 $slash-1]
    if {[get_property [get_cells $cell] ref_name] in {fau_lane fakeregfile_128x64}} {
      return $cell
    }
  }
  return ""
}

foreach class $order {
  if {$class eq "mixed"} {
    continue
  }
  set sites {}
  foreach pin [dict keys [dict get $class_ends $class]] {
    set site [site_of $pin]
    if {$site ne ""} {
      dict lappend sites $site $pin
    }
  }
  set site_buffers {}
  foreach name [dict get $members $class] {
    foreach site [lsort -unique [lmap pin [dict get $buffer_ends $name] { site_of $pin }]] {
      dict incr site_buffers $site
    }
  }
  foreach site [lsort -dictionary [dict keys $sites]] {
    set count [expr {[dict exists $site_buffers $site] ? [dict get $site_buffers $site] : 0}]
    set line [format "hold site: %s: %s: %d buffers, %d endpoints" $class $site $count [llength [dict get $sites $site]]]
    foreach scene {func_fast shift_fast} {
      append line "; $scene [scene_figures $scene [dict get $sites $site]]"
    }
    puts $file $line
  }
}
close $file

# every buffer and endpoint for a closer look
set file [open $out/buffers.tsv w]
puts $file [join {buffer cell pass class "driving pin" "through logic" endpoints} \t]
foreach inst $holds {
  set name [$inst getName]
  puts $file [join [list $name [[$inst getMaster] getName] [dict get $pass_of $name] [dict get $buffer_class $name] \
    [dict get $buffer_start $name] [dict get $buffer_logic $name] [llength [dict get $buffer_ends $name]]] \t]
}
close $file

set fields {slack launch capture difference crpr net shared library_hold buffer_delay pass_delays start launch_clock
  capture_clock branch launch_leaf capture_leaf launch_to_start}
set file [open $out/endpoints.tsv w]
set header {endpoint class}
foreach scene $scenes {
  foreach field $fields {
    lappend header $scene.$field
  }
}
puts $file [join $header \t]
foreach pin [lsort -dictionary [dict keys $endpoints]] {
  set row [list $pin [dict get $endpoint_class $pin]]
  foreach scene $scenes {
    set path [dict get $timing $pin $scene]
    foreach field $fields {
      if {![dict size $path]} {
        lappend row -
      } elseif {[string is double -strict [dict get $path $field]]} {
        lappend row [format %.1f [dict get $path $field]]
      } else {
        lappend row [dict get $path $field]
      }
    }
  }
  puts $file [join $row \t]
}
close $file
puts "hold classes: [dict size $members] classes, written to $out"
