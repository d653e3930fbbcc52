namespace eval eco {
  variable block [ord::get_db_block]
  variable new_cells {}
  variable new_flops {}
  variable touched {}
  variable repointed {}
  variable siblings {}
  variable removed_flops {}
  variable candidates {}
}

proc eco::inst {name} {
  set inst [$eco::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# the true value of a flop: the output of an inverter on its QN, made here
# where the database has none
proc eco::true_net {flop} {
  set inverted [[$flop findITerm QN] getNet]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [eco::output_net $inst]
    }
  }
  return [eco::gate INVx1_ASAP7_75t_R [list A $inverted]]
}

proc eco::gate {master pins} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set name eco_[expr {[llength $eco::new_cells] + 1}]
  set inst [odb::dbInst_create $eco::block $cell $name]
  set output [odb::dbNet_create $eco::block ${name}_y]
  $output setSigType SIGNAL
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend eco::touched $net
  }
  [$inst findITerm Y] connect $output
  lappend eco::touched $output
  lappend eco::new_cells $inst
  return $output
}

# The armed switch's refused lanes are the locked lanes that the target's own
# skews refuse: locked_before & ~target_set in place of target_refused at the
# switch's load. Only the pin of the load gate that reads target_refused
# moves, so the arm logic of release 2.0 stays as routed.
for {set lane 0} {$lane < 8} {incr lane} {
  set switch [eco::inst "u_tracker.switch_refused\\\[$lane\\\]\$_DFFE_PP_"]
  set refused [eco::inst "u_tracker.u_target.target_refused\\\[$lane\\\]\$_DFF_P_"]
  set locked [eco::inst "u_tracker.u_target.locked_before\\\[$lane\\\]\$_DFF_P_"]
  set set_flop [eco::inst "u_tracker.u_target.target_set\\\[$lane\\\]\$_DFF_P_"]

  set load [eco::driver [[$switch findITerm D] getNet]]
  set refused_true [eco::true_net $refused]
  set pin ""
  foreach iterm [$load getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $refused_true} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "eco: [$load getName] ahead of [$switch getName] reads no target_refused"
  }

  set outside [eco::gate AND2x2_ASAP7_75t_R [list A [eco::true_net $locked] B [[$set_flop findITerm QN] getNet]]]
  lappend eco::touched $refused_true
  $pin disconnect
  $pin connect $outside
  lappend eco::repointed $pin
  puts "eco: [$load getName]/[[$pin getMTerm] getName] of [$switch getName] moved from [$refused_true getName] to [$outside getName]"
}
