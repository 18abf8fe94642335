# Router commands that the layout scripts reach through these procs

# Opens, dead ends, rings and joints of the routed wires, found by metal alone
proc wiring_fault_count {} {
  return [check_wiring]
}
