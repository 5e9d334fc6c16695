# Reads upf/fre_top.upf into OpenROAD against the synthesized top netlist
# OpenROAD parses only part of IEEE 1801, so the supply commands and the options it lacks are
# checked here against the netlist and the names already declared, and are then left out.

set upf_file $::env(UPF_FILE)
set top_netlist $::env(TOP_NETLIST)
set slice_lef $::env(SLICE_LEF)
set report_dir $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set problems 0

proc problem {message} {
  global problems
  incr problems
  puts "UPF-CHECK ERROR: $message"
}

proc note {message} {
  puts "UPF-CHECK: $message"
}

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $slice_lef
read_verilog $top_netlist
link_design fre_top
set block [ord::get_db_block]

# Names declared by the supply commands
set supply_ports {}
set supply_nets {}
set domains {}
array set port_states {}
array set pst_supplies {}

proc split_options {arguments} {
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string match -* $word]} {
      set next [lindex $arguments [expr {$index + 1}]]
      if {$index + 1 < [llength $arguments] && ![string match -* $next]} {
        lappend options $word $next
        incr index
      } else {
        lappend options $word {}
      }
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

proc check_pin {pin} {
  global block
  if {[$block findITerm $pin] == "NULL"} {
    problem "no pin $pin in the netlist"
  }
}

proc upf_version {version} {
  note "upf_version $version"
}

proc set_scope {scope} {
  if {$scope != "/"} {
    problem "set_scope $scope, the file is written for the top scope"
  }
}

proc create_supply_port {name args} {
  global supply_ports
  lappend supply_ports $name
}

proc create_supply_net {name args} {
  global supply_nets
  lappend supply_nets $name
}

proc connect_supply_net {net args} {
  global supply_nets supply_ports
  lassign [split_options $args] options
  if {[lsearch -exact $supply_nets $net] < 0} {
    problem "connect_supply_net of undeclared net $net"
  }
  foreach port [dict get $options -ports] {
    if {[lsearch -exact $supply_ports $port] < 0} {
      problem "connect_supply_net to undeclared port $port"
    }
  }
}

proc set_domain_supply_net {domain args} {
  global supply_nets domains
  lassign [split_options $args] options
  if {[lsearch -exact $domains $domain] < 0} {
    problem "set_domain_supply_net for unknown domain $domain"
  }
  foreach key {-primary_power_net -primary_ground_net} {
    if {![dict exists $options $key] || [lsearch -exact $supply_nets [dict get $options $key]] < 0} {
      problem "set_domain_supply_net $domain has no declared $key"
    }
  }
  note "$domain on [dict get $options -primary_power_net] and [dict get $options -primary_ground_net]"
}

proc add_port_state {port args} {
  global supply_ports port_states
  if {[lsearch -exact $supply_ports $port] < 0} {
    problem "add_port_state on undeclared port $port"
  }
  foreach {key state} $args {
    lappend port_states($port) [lindex $state 0]
  }
}

proc create_pst {name args} {
  global pst_supplies
  lassign [split_options $args] options
  set pst_supplies($name) [dict get $options -supplies]
}

proc add_pst_state {name args} {
  global pst_supplies port_states
  lassign [split_options $args] options
  set pst [dict get $options -pst]
  set states [dict get $options -state]
  if {[llength $states] != [llength $pst_supplies($pst)]} {
    problem "power state $name gives [llength $states] states for [llength $pst_supplies($pst)] supplies"
  }
  foreach supply $pst_supplies($pst) state $states {
    if {[lsearch -exact $port_states($supply) $state] < 0} {
      problem "power state $name uses undefined state $state of $supply"
    }
  }
  note "power state $name: [join $states { }]"
}

# Commands that OpenROAD parses, with the options it lacks checked and left out
rename create_power_domain openroad_create_power_domain
rename set_isolation openroad_set_isolation
rename use_interface_cell openroad_use_interface_cell

# Isolation strategies, kept to hold the clamps in the netlist against them
array set strategy_elements {}
array set strategy_excluded {}
array set strategy_signal {}
array set strategy_sense {}
array set strategy_clamp {}
array set strategy_cells {}
set strategies {}

proc create_power_domain {name args} {
  global block domains
  lassign [split_options $args] options
  lappend domains $name
  set kept {}
  if {[dict exists $options -elements]} {
    foreach element [dict get $options -elements] {
      if {[$block findInst $element] == "NULL"} {
        problem "domain $name names instance $element, which the netlist lacks"
      }
    }
    lappend kept -elements [dict get $options -elements]
  }
  openroad_create_power_domain {*}$kept $name
}

proc set_isolation {name args} {
  global block supply_nets strategies
  global strategy_elements strategy_excluded strategy_signal strategy_sense strategy_clamp
  lassign [split_options $args] options
  foreach key {-elements -exclude_elements} {
    if {[dict exists $options $key]} {
      foreach pin [dict get $options $key] {
        check_pin $pin
      }
    }
  }
  lappend strategies $name
  set strategy_elements($name) [expr {[dict exists $options -elements] ? [dict get $options -elements] : {}}]
  set strategy_excluded($name) [expr {[dict exists $options -exclude_elements] ? [dict get $options -exclude_elements] : {}}]
  set strategy_signal($name) [dict get $options -isolation_signal]
  set strategy_sense($name) [dict get $options -isolation_sense]
  set strategy_clamp($name) [dict get $options -clamp_value]
  foreach key {-isolation_power_net -isolation_ground_net} {
    if {[lsearch -exact $supply_nets [dict get $options $key]] < 0} {
      problem "isolation $name on undeclared supply [dict get $options $key]"
    }
  }
  if {[$block findNet [dict get $options -isolation_signal]] == "NULL"} {
    problem "isolation $name uses net [dict get $options -isolation_signal], which the netlist lacks"
  }
  set kept {}
  foreach key {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location} {
    if {[dict exists $options $key]} {
      lappend kept $key [dict get $options $key]
    }
  }
  openroad_set_isolation {*}$kept $name
}

proc use_interface_cell {name args} {
  global strategies strategy_cells
  lassign [split_options $args] options
  set strategy [dict get $options -strategy]
  if {[lsearch -exact $strategies $strategy] < 0} {
    problem "use_interface_cell $name for unknown strategy $strategy"
  }
  foreach cell [dict get $options -lib_cells] {
    if {[[ord::get_db] findMaster $cell] == "NULL"} {
      problem "use_interface_cell $name names cell $cell, which the kit lacks"
    }
  }
  set strategy_cells($strategy) [dict get $options -lib_cells]
  openroad_use_interface_cell {*}$args $name
}

read_upf -file $upf_file
write_upf $report_dir/fre_top_openroad.upf
note "OpenROAD wrote back $report_dir/fre_top_openroad.upf"

# Clamps in the netlist against the strategies: every slice output feeds exactly one clamp of
# its own fre_iso, a cell that its strategy maps, with B on the strategy's isolation signal.
# An AND2 clamps low on a low enable and an OR2 clamps high on a high one. A buffer between a
# slice output and its clamp sits on the always-on rail with a floating input while the slice
# rail is off, so each one is a problem too. The check goes on through it to the clamp.
proc strategy_of {pin} {
  global strategies strategy_elements strategy_excluded
  foreach name $strategies {
    if {[lsearch -exact $strategy_elements($name) $pin] >= 0} {
      return $name
    }
  }
  foreach name $strategies {
    if {$strategy_elements($name) == {} && [lsearch -exact $strategy_excluded($name) $pin] < 0} {
      return $name
    }
  }
  return ""
}

# A flat netlist keeps the hierarchy in escaped instance names (u_iso0\/g_lo\[5\].u_clamp)
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# The clamp enables are buffered in a placed netlist, so the enable net is followed back through
# its buffers to the net that the strategy names
proc enable_source {net} {
  for {set depth 0} {$net != "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A resized or swapped clamp keeps its function, so cells compare by gate and not by drive or Vt
proc gate_of {cell} {
  return [regsub {x[0-9p]+(DC|f)?_ASAP7_75t_(L|SL|R)$} $cell ""]
}

proc loads_of {net driver} {
  set loads {}
  foreach load [$net getITerms] {
    if {$load != $driver} {
      lappend loads $load
    }
  }
  return $loads
}

foreach slice {0 1 2 3} {
  set instance [$block findInst u_slice$slice]
  array unset clamped
  set buffered 0
  set resized 0
  foreach iterm [$instance getITerms] {
    if {[$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set port [regsub {\[[0-9]+\]$} $pin ""]
    set strategy [strategy_of u_slice$slice/$port]
    if {$strategy == ""} {
      problem "u_slice$slice/$pin has no isolation strategy"
      continue
    }
    set loads [loads_of [$iterm getNet] $iterm]
    set buffers {}
    while {[llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      lappend buffers "[[$buffer getMaster] getName] [plain_name $buffer]"
      set output [[$buffer findITerm Y] getNet]
      if {$output == "NULL" || [llength $buffers] > 8} {
        break
      }
      set loads [loads_of $output [$buffer findITerm Y]]
    }
    if {$buffers != {}} {
      incr buffered
      incr problems
      if {$buffered <= 4} {
        puts "UPF-CHECK ERROR: u_slice$slice/$pin passes [join $buffers {, }] on the always-on rail before its clamp"
      }
    }
    if {[llength $loads] != 1} {
      problem "u_slice$slice/$pin drives [llength $loads] pins instead of one clamp"
      continue
    }
    set clamp [[lindex $loads 0] getInst]
    set cell [[$clamp getMaster] getName]
    set enable_pin [$clamp findITerm B]
    set enable [expr {$enable_pin == "NULL" ? "NULL" : [enable_source [$enable_pin getNet]]}]
    set function [expr {[string match AND2* $cell] ? "low 0" : [string match OR2* $cell] ? "high 1" : ""}]
    if {![string match "u_iso$slice/*" [plain_name $clamp]]
        || [[[lindex $loads 0] getMTerm] getName] != "A"
        || [lsearch -exact [lmap listed $strategy_cells($strategy) {gate_of $listed}] [gate_of $cell]] < 0
        || $enable == "NULL" || [$enable getName] != $strategy_signal($strategy)
        || $function != "$strategy_sense($strategy) $strategy_clamp($strategy)"} {
      problem "u_slice$slice/$pin reaches $cell [plain_name $clamp], which does not implement $strategy"
      continue
    }
    incr clamped($strategy)
    if {[lsearch -exact $strategy_cells($strategy) $cell] < 0} {
      incr resized
    }
  }
  set counts {}
  foreach name $strategies {
    lappend counts "[expr {[info exists clamped($name)] ? $clamped($name) : 0}] by $name"
  }
  note "u_slice$slice outputs clamped: [join $counts {, }], $resized by a resized clamp, $buffered through a buffer"
}

if {$problems == 0} {
  puts "UPF-CHECK PASS"
} else {
  puts "UPF-CHECK FAIL ($problems problems)"
  exit 1
}
