# One corner's timing model at a top that holds the block alone

set corner $::env(MODEL_CORNER)
set tag [string toupper $corner]

# The driving cell of the port budgets is the kit's, and the block is its model.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $::env(MODEL_LIB)

read_verilog $::env(MODEL_TOP_NETLIST)
link_design $::env(MODEL_TOP)

# Reference registers
# Each budget of the stand-alone file counts from a register inside the block,
# which the top cannot see. The flat session on the hand-off's views gives its
# late and early clock arrival, and the budget is moved by that arrival as the
# timer moves it for a reference pin: late for -max and early for -min, on
# inputs and outputs alike.
set late {}
set early {}
set in [open $::env(MODEL_ARRIVALS)]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] eq "file" && [llength $line] == 5} {
    lassign $line side clock pin late_arrival early_arrival
    dict set late $pin $late_arrival
    dict set early $pin $early_arrival
  }
}
close $in

# Constraints at the top
# The file's lines are kept but for those that name objects inside the block.
# The derates stay, because the model's clock to output arcs are written
# without them and the drivers at the ports take them as in the flat timing.
# Its setup and hold arcs carry them already, and the timer derates no check.
# The memories' own derate names cells that the top does not hold.
set in [open $::env(MODEL_SDC)]
set source_lines [split [read $in] \n]
close $in
set references {}
set top_lines {}
foreach line $source_lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[list\s+-clock\s+(\w+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]\]\s*$} $line -> name clock pin]} {
    if {![dict exists $late $pin]} {
      error "no arrival for the reference pin $pin of $clock"
    }
    dict set references $name $pin
    lappend top_lines "set $name \[list -clock $clock\]"
    puts "reference $clock $pin late [dict get $late $pin] early [dict get $early $pin]"
    continue
  }
  if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line -> command name bound value ports]} {
    if {![dict exists $references $name]} {
      error "budget without a reference: $line"
    }
    set pin [dict get $references $name]
    if {$bound eq "max"} {
      set offset [dict get $late $pin]
    } else {
      set offset [dict get $early $pin]
    }
    if {$command eq "set_input_delay"} {
      set value [expr {$value + $offset}]
    } else {
      set value [expr {$value - $offset}]
    }
    lappend top_lines "$command {*}\$$name -$bound $value $ports"
    continue
  }
  if {[regexp {^\s*set\s+sram_cells\s} $line] || [regexp {^\s*set_timing_derate\s.*\$sram_cells} $line]} {
    puts "left out: $line"
    continue
  }
  if {[regexp {^\s*set_(max_delay|false_path)\s.*-from\s+\[get_clocks\s+\w+\]\s+-to\s+\[get_cells\s} $line]} {
    puts "left out: $line"
    continue
  }
  if {[regexp {get_pins|get_cells|reference_pin} $line]} {
    error "a line that names the block's inside: $line"
  }
  lappend top_lines $line
}
set out [open $::env(MODEL_TOP_SDC) w]
puts $out [join $top_lines \n]
close $out
read_sdc $::env(MODEL_TOP_SDC)

# Arc slacks
# Each input's setup and hold checks and each output's clock to output arc
# end at the top's port of the pin's name. The slews at the model's pins give
# where its tables are read.
set out [open $::env(MODEL_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set pin [get_pins u_block/$name]
  puts $out [format "%s %s %s %s %s" $name [get_property $port slack_max] [get_property $port slack_min] \
    [get_property $pin slew_min] [get_property $pin slew_max]]
}
close $out
puts "slacks written: [llength [concat [all_inputs] [all_outputs]]] ports"
