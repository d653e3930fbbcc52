# groups of clock pins that the top matches to one insertion delay at SS,
# and the delay chains at their roots
# ::clock_refresh holds the command that brings the wires up to date after
# an edit: placement estimates after the tree, global routes after global
# routing, and extraction in the routed ECO. ::clock_scene names the slow
# scene, and ::touched_nets collects the nets whose wires an edit left stale.
if {![info exists ::clock_scene]} {
  set ::clock_scene slow
}
set ::touched_nets {}

proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene $::clock_scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock match: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# a partition's registers see its clock pins' arrival plus the insertion
# delay of its own trees, which its timing view carries at each clock pin
proc view_latency {pin} {
  set file [open $::env(LANE_VIEWS)/fau_lane_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> value]} {
    error "clock match: no insertion delay for $pin in the partition's slow view"
  }
  return $value
}

# mean arrival of a group's clock pins, each with its own offset
proc mean_of {pins_and_clocks} {
  set total 0.0
  foreach {pin clock offset} $pins_and_clocks {
    set total [expr {$total + [arrival $pin $clock] + $offset}]
  }
  expr {$total / ([llength $pins_and_clocks] / 3)}
}

proc register_pins {clock {exclude {}}} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    set cell [get_full_name $instance]
    if {$exclude ne "" && [string match $exclude $cell]} {
      continue
    }
    # partitions and memories have timing checks too, but no registers here
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      continue
    }
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {1 in [lmap output $outputs { get_property $output is_clock }]} {
      continue
    }
    # the clocks generated from this one are left to their own groups
    with_output_to_variable text { report_arrival -scene $::clock_scene -digits 3 $pin }
    if {[string first "($clock ^)" $text] < 0} {
      continue
    }
    lappend found $pin $clock 0.0
  }
  return $found
}

# the delay buffers of a group, named after it, ahead of one anchor pin (a
# pin of the database): the chain from the root side down to the anchor
proc delay_chain {name anchor} {
  set chain {}
  set iterm $anchor
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_delay* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

proc anchor {inst pin} {
  set found [[ord::get_db_block] findInst $inst]
  if {$found eq "NULL"} {
    error "clock match: no cell $inst"
  }
  $found findITerm $pin
}

# a delay buffer out of its chain, its loads back on its input
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::touched_nets $input
}

# lead of the memories' clock pins over their read-data registers, at SS
# The memory's model asks 50 ps of hold on its inputs, which the partitions
# launch at the common edge, and its 196 ps clock to output reaches the
# read-data registers. The memory tree leaves the trunk apart from the
# register tree, so the derates move the two edges some 20 ps further apart
# than the lead. Each ps of lead gives the memory inputs about 0.6 ps of hold
# at FF and takes 1 ps from the read data at SS; at 90 ps neither needs hold
# buffers.
set ::memory_lead 90.0

# each memory's read clock against the read-data registers nearest to it, at SS
proc memory_leads {} {
  set capture {}
  foreach pin [get_pins -of_objects [get_cells u_window.capture_data*] -filter "name == CLK"] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    lappend capture [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $pin]
  }
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [[$inst findITerm rclk] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set nearest [lsort -integer -index 0 [lmap entry $capture {
      lassign $entry cx cy pin
      list [expr {abs($cx - $x) + abs($cy - $y)}] $pin
    }]]
    set registers [lmap entry [lrange $nearest 0 63] { lindex $entry 1 }]
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [arrival $pin clk_core]}]
    }
    lappend leads [expr {$total / [llength $registers] - [arrival [get_pins [$inst getName]/rclk] clk_core]}]
  }
  list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]
}

# groups: name, clock pins with offsets, and one anchor pin a tree whose
# loads the group's delays go ahead of
proc clock_groups {} {
  set lane_pins {}
  foreach clock {clk_core clk_half} {
    set latency [view_latency $clock]
    foreach pin [get_pins u_lane*/$clock] {
      lappend lane_pins $pin $clock $latency
    }
  }

  # the divider runs on the muxed clock ahead of the root gates; its delay
  # also carries the lockup latch that a scan chain may have on that clock
  set divider_group {}
  foreach pin [get_pins -of_objects [get_cells u_clock_reset.divider_count*] -filter "name == CLK"] {
    lappend divider_group $pin clk_core 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_clock_reset.divider_count*} [string map {\\ {}} [$inst getName]]]} {
      set divider_anchor [$inst findITerm CLK]
      break
    }
  }

  # hclk has no phase to clk_core in functional mode, but in shift mode
  # scan_clk drives both from their test muxes, which stand side by side;
  # its tree is matched from its mux, so that shift paths between the two
  # trees see no skew
  set bus_offset [expr {[arrival [get_pins u_clock_reset.u_core_mux.u_cell/Y] clk_core] \
    - [arrival [get_pins u_clock_reset.u_hclk_mux.u_cell/Y] hclk]}]
  set bus_group {}
  foreach {pin clock offset} [register_pins hclk] {
    lappend bus_group $pin $clock $bus_offset
  }

  # the memories lead their read-data registers by memory_lead; those
  # registers need not stand at the mean of the clk_core registers
  set core_group [register_pins clk_core {*divider_count*}]
  set capture_group {}
  foreach pin [get_pins -of_objects [get_cells u_window.capture_data*] -filter "name == CLK"] {
    lappend capture_group $pin clk_core 0.0
  }
  set memory_offset [expr {$::memory_lead + [mean_of $core_group] - [mean_of $capture_group]}]
  set memory_group {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      foreach pin {rclk wclk} {
        lappend memory_group [get_pins [$inst getName]/$pin] clk_core $memory_offset
      }
    }
  }

  dict create \
    partitions [list $lane_pins [list [anchor clk_core_spine_driver A] [anchor clk_half_spine_driver A]]] \
    clk_core [list $core_group [list [anchor clk_core_branch A]]] \
    memories [list $memory_group [list [anchor clk_core_memory_branch A]]] \
    clk_half [list [register_pins clk_half] [list [anchor clk_half_branch A]]] \
    clk_qtr [list [register_pins clk_qtr] [list [anchor clk_qtr_branch A]]] \
    hclk [list $bus_group [list [anchor hclk_branch A]]] \
    divider [list $divider_group [list $divider_anchor]]
}

# one buffer ahead of a chain's first cell, or of the anchor's net loads
# that the branch or the divider drive where the chain is empty
proc add_delay {name anchor} {
  set chain [delay_chain $name $anchor]
  if {[llength $chain]} {
    set loads [get_pins [[lindex $chain 0] getName]/A]
  } elseif {$name eq "divider"} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_reset.u_core_gate.u_cell/CLK]] -filter "direction == input"] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend loads $pin
      }
    }
  } else {
    set loads [get_pins [[$anchor getInst] getName]/[[$anchor getMTerm] getName]]
  }
  lappend ::touched_nets [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name ${name}_delay -net_name ${name}_delay
}

# each group moves one buffer a tree at a time towards the target, for as
# long as a step brings its mean nearer; a step that overshoots further than
# the gap it closed is taken back
proc match_group {name pins anchors target} {
  set mean [mean_of $pins]
  set start $mean
  set added 0
  set removed 0
  while {abs($target - $mean) > 1.0 && $added + $removed < 40} {
    set undo {}
    foreach anchor $anchors {
      if {$target > $mean} {
        lappend undo [list take [add_delay $name $anchor]]
      } else {
        set chain [delay_chain $name $anchor]
        if {![llength $chain]} {
          continue
        }
        set head [lindex $chain 0]
        lappend undo [list add $anchor]
        take_out $head
      }
    }
    if {![llength $undo]} {
      break
    }
    eval $::clock_refresh
    set moved [mean_of $pins]
    if {abs($target - $moved) >= abs($target - $mean)} {
      foreach step $undo {
        lassign $step kind object
        if {$kind eq "take"} {
          take_out [[ord::get_db_block] findInst [get_full_name $object]]
        } else {
          add_delay $name $object
        }
      }
      eval $::clock_refresh
      break
    }
    if {$target > $mean} {
      incr added
    } else {
      incr removed
    }
    set mean $moved
  }
  puts [format "clock match: %s %.1f ps, %d delay buffers a tree added, %d taken out, now %.1f ps" \
    $name $start $added $removed $mean]
  return $mean
}

# every group moved by whole buffers towards the lowest level that all can
# reach, about 25 ps a buffer; the trunk and the delays are let go while they
# move and kept from repair again after
proc retune_groups {label} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept [$inst getName]
      $inst setDoNotTouch 0
    }
  }

  set step 25.0
  set groups [clock_groups]
  set target 0.0
  dict for {name group} $groups {
    lassign $group pins anchors
    set mean [mean_of $pins]
    set chain [llength [delay_chain $name [lindex $anchors 0]]]
    set target [expr {max($target, $mean - $chain * $step)}]
  }
  puts [format "clock match: target %.1f ps %s" $target $label]
  dict for {name group} $groups {
    lassign $group pins anchors
    match_group $name $pins $anchors $target
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(partitions|clk_core|memories|clk_half|clk_qtr|hclk|divider)_delay} [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  foreach name [lsort -unique $kept] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}
