# sign-off times the slow corner with the extracted capacitance raised by 12%, and the first routed layout
# met the clock in the flow's estimate but missed it by 0.51 ns there, so every stage's estimate takes the
# platform's layer values with the capacitance raised alike
set ::rc_capacitance_scale 1.12

proc scaled_rc {command args} {
  set index [lsearch -exact $args -capacitance]
  if {$index >= 0} {
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::rc_capacitance_scale}]
  }
  $command {*}$args
}

rename set_layer_rc platform_set_layer_rc
rename set_wire_rc platform_set_wire_rc
proc set_layer_rc {args} { scaled_rc platform_set_layer_rc {*}$args }
proc set_wire_rc {args} { scaled_rc platform_set_wire_rc {*}$args }

source $::env(PLATFORM_DIR)/setRC.tcl

rename set_layer_rc {}
rename set_wire_rc {}
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc set_wire_rc
