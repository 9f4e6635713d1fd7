# BROKEN INPUTS
# Each case spoils one input of an otherwise passing session and then runs the
# flat timing script unchanged.
namespace eval bad_input {
  variable case $::env(BAD_CASE)
}

rename read_spef bad_input::read_spef
rename create_clock bad_input::create_clock

proc read_spef {args} {
  set path_at [lsearch -exact $args -path]
  switch $bad_input::case {
    partition_without_path {
      # The partition's parasitics land on the top's nets of the same name
      if {$path_at >= 0} {
        set args [lreplace $args $path_at [expr {$path_at + 1}]]
      }
    }
    top_withheld {
      if {$path_at < 0} {
        return
      }
    }
  }
  bad_input::read_spef {*}$args
}

proc create_clock {args} {
  set period_at [lsearch -exact $args -period]
  set name_at [lsearch -exact $args -name]
  if {$bad_input::case eq "period_halved" && $period_at >= 0 && [lindex $args $name_at+1] eq "clk"} {
    lset args $period_at+1 [expr {[lindex $args $period_at+1] / 2.0}]
  }
  bad_input::create_clock {*}$args
}

source scripts/flat_timing.tcl
