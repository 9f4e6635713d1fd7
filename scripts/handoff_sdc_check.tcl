# LIBRARIES AND NETLIST
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# CONSTRAINTS
# Any message while the constraints are read fails the check, because a line
# that did not parse or matched nothing leaves its paths untimed.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  error "$::env(SDC) did not read: $error"
}
if {$messages ne ""} {
  puts $messages
  error "$::env(SDC) gave messages while it was read"
}
if {![llength [all_clocks]]} {
  error "$::env(SDC) creates no clock"
}

# PARASITICS
read_spef $::env(SPEF)
report_parasitic_annotation

# WORST SLACK
proc worst_slack {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 6
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $side (-?\[0-9\]+\\.\[0-9\]+)" $text -> value]} {
    error "no worst $side slack in: $text"
  }
  return $value
}

set setup [worst_slack max]
set hold [worst_slack min]
set result [open $::env(RESULT) w]
puts $result "$::env(DESIGN) $::env(MODE) $::env(CORNER) $setup $hold"
close $result
puts "read back $::env(DESIGN) $::env(MODE) $::env(CORNER): setup $setup hold $hold"
