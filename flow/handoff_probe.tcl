source [file join [file dirname [info script]] timing_setup.tcl]
set out $::env(OUT)

# NOMINAL POINT
# The model counts from the edge at the clk pin and leaves the uncertainty
# out, so the probe does too. Loads and slews change, so the SPEF is read
# once more before any figure is taken.
set clock clk
set clock_slew 20.0
set data_slew 20.0
set load 2.0
set inputs {cmd_valid axi_rvalid pred_ready}
set outputs {pred_valid axi_arvalid}
set period [get_property [get_clocks $clock] period]
set_clock_uncertainty 0 [all_clocks]
set_input_transition $clock_slew [get_ports {clk pclk}]
set_input_delay 0 -clock $clock [get_ports $inputs]
set_input_transition $data_slew [get_ports $inputs]
set_load $load [get_ports $outputs]
read_spef $spef

set table [open $out/block_timing.tsv w]
puts $table "port\tarc\tedge\tclock\tclock_slew_ps\tdata_slew_ps\tload_ff\tblock_ps"

# SETUP
# Setup at the port is the period less the slack of a zero input delay,
# derated as the model is.
foreach port $inputs {
  foreach edge {rise fall} {
    set worst ""
    foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 10] {
      if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no setup path from $port to $clock" }
    puts $table "$port\tsetup_rising\t$edge\t$clock\t$clock_slew\t$data_slew\t-\t[format %.2f [expr {$period - $worst}]]"
  }
}

# CLOCK TO OUTPUT
# The model leaves the OCV derate of delay arcs to the parent's constraints,
# so these arrivals are taken without it.
unset_timing_derate
foreach port $outputs {
  foreach edge {rise fall} {
    set latest ""
    foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max] {
      set arrival [get_property $path arrival]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest eq ""} { error "no path from $clock to $port" }
    puts $table "$port\trising_edge\t$edge\t$clock\t$clock_slew\t-\t$load\t[format %.2f $latest]"
  }
}
close $table
