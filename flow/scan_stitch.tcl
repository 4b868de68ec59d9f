set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_on_clk 16
set band [expr {10 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The port whose clock reaches a clock pin, through buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The clock gate that a clock pin's net comes from, or the clock port where no
# gate lies on the way.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The flop whose D a flop's QN alone drives, directly or through one
# inverter or buffer, as in a synchronizer or a plain delay line.
proc successor_of {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
  set loads [loads_of $net]
  if {[llength $loads] != 1} { return NULL }
  set load [lindex $loads 0]
  set next [$load getInst]
  set master [[$next getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    set net [[$next findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
    set loads [loads_of $net]
    if {[llength $loads] != 1} { return NULL }
    set load [lindex $loads 0]
    set next [$load getInst]
    set master [[$next getMaster] getName]
  }
  if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D" && $next ne $inst} {
    return $next
  }
  return NULL
}

# FLOPS BY CLOCK
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$root', not clk or pclk"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# GROUPS
# Synchronizer stages and delay lines stay together and in order, so that no
# chain ends on a first stage and each stage feeds only the next one.
set next [dict create]
set has_previous [dict create]
foreach inst $flops {
  set successor [successor_of $inst]
  if {$successor ne "NULL" && [dict get $domain $successor] eq [dict get $domain $inst]
      && ![dict exists $has_previous $successor]} {
    dict set next $inst $successor
    dict set has_previous $successor 1
  }
}
# Groups are then gathered by clock gate. The tree balances the branches of
# different gates only coarsely, and every step of a chain from one gate's
# registers to another's took a hold cell in shift mode (about 8,000 of them).
set by_gate [dict create]
set grouped [dict create]
foreach inst $flops {
  if {[dict exists $has_previous $inst]} continue
  set group {}
  for {set member $inst} {$member ne "" && ![dict exists $grouped $member]} {} {
    lappend group $member
    dict set grouped $member 1
    set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
  }
  set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
  dict lappend by_gate [list [dict get $domain $inst] $gate] $group
}
if {[dict size $grouped] != [llength $flops]} {
  error "[expr {[llength $flops] - [dict size $grouped]}] scan flops lie on a loop of plain delay stages"
}

proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc serpentine {groups} {
  lmap entry [lsort -command {apply {{a b} {
    lassign [lindex $a 0] row_a x_a
    lassign [lindex $b 0] row_b x_b
    expr {$row_a != $row_b ? $row_a - $row_b : $x_a - $x_b}
  }}} $groups] { lindex $entry 1 }
}

# Each gate's groups follow a serpentine of their own, and the gates one
# through the centres of their registers.
set gates {clk {} pclk {}}
dict for {domain_gate members} $by_gate {
  set entries {}
  set sum_x 0
  set sum_y 0
  foreach group $members {
    lassign [[lindex $group 0] getLocation] x y
    lappend entries [list [serpentine_key $x $y $band] $group]
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band]
  dict lappend gates [lindex $domain_gate 0] [list $key [serpentine $entries]]
}
set groups [dict create]
foreach domain {clk pclk} {
  dict set groups $domain [concat {*}[serpentine [dict get $gates $domain]]]
}

# CHAINS
# Chains 0 to 15 take the flops of clk, split evenly, and chain 16 those of
# pclk, in the order above.
set chains {}
set ordered [dict get $groups clk]
set total [tcl::mathop::+ 0 {*}[lmap group $ordered { llength $group }]]
set chain {}
set count 0
foreach group $ordered {
  lappend chain {*}$group
  incr count [llength $group]
  if {[llength $chains] < $chains_on_clk - 1 && $count >= $total * ([llength $chains] + 1) / double($chains_on_clk)} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
while {[llength $chains] < $chains_on_clk} { lappend chains {} }
set chain {}
foreach group [dict get $groups pclk] { lappend chain {*}$group }
lappend chains $chain

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The tie cell goes, and the port takes the
  # last flop's output.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
  }
  $port connect $net
  puts "scan_stitch: chain $index has [llength $chain] flops"
  incr index
}
