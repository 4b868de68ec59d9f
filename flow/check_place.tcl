set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
  foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
}
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures 0

# Each failure prints a line that starts with "check_place: FAIL".
proc fail {text} {
  global failures
  puts "check_place: FAIL $text"
  incr failures
}

# CONSTRAINTS
# The committed SDC is read again, because the flow's own copy has dropped
# whatever matched nothing. The log is searched for STA-0363 and the like.
set sdc [expr {[info exists ::env(SDC_CHECKED)] ? $::env(SDC_CHECKED) : "flow/bittern_mc.sdc"}]
puts "check_place: reading $sdc"
read_sdc $sdc
puts "check_place: read $sdc"
source $platform/setRC.tcl
estimate_parasitics -placement

# Endpoints that check_setup calls unconstrained pass only where a delay
# limit times them, as at the first synchronizer stages.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unbounded {}
set limited 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { set pins [get_ports -quiet $name] }
  if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
    lappend unbounded $name
  } else {
    incr limited
  }
}
puts "check_place: $limited endpoints without a clock path are timed by delay limits"
if {[llength $unbounded]} {
  fail "[llength $unbounded] unconstrained endpoints, such as [lrange $unbounded 0 4]"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch { check_placement -verbose } message]} {
  fail "check_placement: $message"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr open }
  }
}
if {$open} {
  fail "$open supply pins are on no supply net"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    fail "$net: $message"
  }
}

# SLACK
set timing [open $::env(TIMING)]
set wns [lindex [regexp -inline -line {^setup_wns_ps (\S+)} [read $timing]] 1]
close $timing
set listed 0
if {[file exists $::env(PENDING)]} {
  set pending [open $::env(PENDING)]
  foreach line [split [read $pending] \n] {
    if {[regexp {^bittern_mc:slack(\s|:)} $line]} { set listed 1 }
  }
  close $pending
}
if {$wns < 0 && !$listed} {
  fail "setup slack $wns ps at the slow corner, and signoff/pending lists no slack row"
}

puts "check_place: setup WNS $wns ps, [llength $macros] macros, $failures failures"
exit [expr {$failures > 0}]
