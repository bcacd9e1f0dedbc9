# Lane reports

# Return the clock pin groups that the lane's clock targets name
# The ADC capture flops and the port registers are held to the skew limits at the ports.
proc lane_clock_groups {} {
  set adc_capture [get_fanout -from [get_ports {adc_data[*] adc_mark}] -endpoints_only]
  set groups [dict create adc_capture [register_clock_pins $adc_capture]]
  set inputs [all_inputs -no_clocks]
  set port_endpoints [get_fanout -from $inputs -endpoints_only]
  set port_startpoints [get_fanin -to [all_outputs] -startpoints_only]
  dict set groups port_registers [register_clock_pins [concat $port_endpoints $port_startpoints]]
  return $groups
}

# Return the clock pins of the registers that own the given pins
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}
