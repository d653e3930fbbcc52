# groups of clock pins that the top matches to one insertion delay at SS,
# and the delay chains at their roots
# ::clock_refresh holds the command that brings the wires up to date after
# an edit: placement estimates after the tree, global routes after routing.

proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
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
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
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

  dict create \
    partitions [list $lane_pins [list [anchor clk_core_spine_driver A] [anchor clk_half_spine_driver A]]] \
    clk_core [list [register_pins clk_core {*divider_count*}] [list [anchor clk_core_branch A]]] \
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
