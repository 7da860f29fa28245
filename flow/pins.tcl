proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set left $::env(BAND_LLX)
set right $::env(BAND_URX)
set third [expr {($right - $left) / 3.0}]
set fifth [expr {($right - $left) / 5.0}]

# SOUTH: LOGITS AND HIDDEN VECTOR
set_io_pin_constraint -region bottom:$left-[expr {$left + $third}] -pin_names [bus logit_data 0 31]
set_io_pin_constraint -region bottom:[expr {$left + $third}]-[expr {$right - $third}] \
  -pin_names [port_names {logit_valid logit_ready hvec_*}]
set_io_pin_constraint -region bottom:[expr {$right - $third}]-$right -pin_names [bus logit_data 32 63]

# NORTH: WRITE PORT, TOKEN OUTPUT AND APB
set_io_pin_constraint -region top:$left-[expr {$left + 2 * $fifth}] -pin_names [bus wr_data 0 127]
set_io_pin_constraint -region top:[expr {$left + 2 * $fifth}]-[expr {$right - 2 * $fifth}] \
  -pin_names [port_names {wr_valid wr_ready wr_scale* wr_extra wr_addr* tok_* psel penable pwrite paddr* pwdata* prdata* pready pslverr presetn}]
set_io_pin_constraint -region top:[expr {$right - 2 * $fifth}]-$right -pin_names [bus wr_data 128 255]

# WEST: CLOCKS, CORE RESET AND SCAN
set_io_pin_constraint -region left:* -pin_names [port_names {clk pclk rst_n scan_en scan_in* scan_out*}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
