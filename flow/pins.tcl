proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# PIN SIDES
set_io_pin_constraint -region top:* -pin_names [port_names {axi_* apb_* pclk presetn}]
set_io_pin_constraint -region left:* -pin_names [port_names {cmd_* clk rst_n}]
set_io_pin_constraint -region right:* -pin_names [port_names {pred_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode}]

# PINS OF A RELEASED ABSTRACT
# A product that takes another's place in the parent keeps that product's
# pins. With PIN_ABSTRACT set, every signal pin takes the layer and the
# rectangle that the abstract gives it, and the pin placer has none left.
if {[info exists ::env(PIN_ABSTRACT)]} {
  set abstract [open $::env(PIN_ABSTRACT)]
  set pin ""
  set placed 0
  while {[gets $abstract line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
      set pin ""
    }
  }
  close $abstract
  puts "pins: $placed pins placed as in $::env(PIN_ABSTRACT)"
}
