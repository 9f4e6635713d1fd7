source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

# Release 1.1 loads a channel's header stamp only on a strobe that raises a
# request (ep_in and not parked). The released top's spare groups give each
# channel an inverter and a NOR2; every cell stays where it is.
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS)/eco_stamp.rpt
set out [open $report w]
proc note {text} {
  puts $text
  puts $::out $text
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STAMP REGISTERS
# stamp[c] is 32 bits a channel; bit b of channel c is stamp[32c + b].
set stamp_of {}
foreach inst [$block getInsts] {
  if {[regexp {^u_collector\.stamp\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
    dict set stamp_of [$inst getName] [expr {$bit / 32}]
  }
}
if {[dict size $stamp_of] != 128} {
  error "found [dict size $stamp_of] stamp registers, not 128"
}

# The registers that a load's logic reaches, through at most four cells, as a
# set of channel numbers of stamp registers and "other" for anything else.
proc reached {inst depth} {
  if {[dict exists $::stamp_of [$inst getName]]} {
    return [list [dict get $::stamp_of [$inst getName]]]
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || $depth == 0} {
    return other
  }
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return other
  }
  set found {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [output_iterm [$iterm getInst]] ne "NULL"} {
      lappend found {*}[reached [$iterm getInst] [expr {$depth - 1}]]
    }
  }
  if {[llength [[$output getNet] getBTerms]] > 0} {
    lappend found other
  }
  return [lsort -unique $found]
}

# The channels' logic loads below a repeater tree, as for reached.
proc tree_reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[output_iterm $inst] eq "NULL"} {
      # antenna diode
      continue
    } elseif {[is_repeater $inst]} {
      lappend found {*}[tree_reach [[output_iterm $inst] getNet]]
    } else {
      lappend found {*}[reached $inst 4]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend found other
  }
  return [lsort -unique $found]
}

# Walks the repeater tree from the ep_in pin register and returns the input
# pins that serve only channel c's stamp: roots of repeater subtrees and
# stamp logic on nets shared with other loads, with their polarity against
# ep_in and the net that they are cut from.
proc stamp_cut {net channel polarity} {
  set cut {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [output_iterm $inst] eq "NULL"} {
      continue
    }
    if {[is_repeater $inst]} {
      set below [[output_iterm $inst] getNet]
      set reach [tree_reach $below]
      if {$reach eq [list $channel]} {
        lappend cut [list $iterm $polarity $net]
      } elseif {[lsearch $reach $channel] >= 0} {
        lappend cut {*}[stamp_cut $below $channel [expr {$polarity ^ [is_inverter $inst]}]]
      }
    } else {
      set reach [reached $inst 4]
      if {$reach eq [list $channel]} {
        lappend cut [list $iterm $polarity $net]
      } elseif {[lsearch $reach $channel] >= 0} {
        error "[$inst getName] serves channel $channel's stamp and other logic"
      }
    }
  }
  return $cut
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ENABLE TREES
set cuts {}
for {set channel 0} {$channel < 4} {incr channel} {
  set register [$block findInst "u_strobe_route.ep_in\\\[$channel\\\]\$_DFF_PP0_"]
  if {$register eq "NULL"} {
    error "no ep_in pin register of channel $channel"
  }
  set cut [stamp_cut [[$register findITerm Q] getNet] $channel 0]
  if {[llength $cut] == 0} {
    error "channel $channel: no stamp enable found"
  }
  dict set cuts $channel $cut
  foreach item $cut {
    lassign $item iterm polarity net
    note [format "channel %d: cut %s/%s from %s (%s)" $channel [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [expr {$polarity ? "inverted" : "true"}]]
  }
}

# PARKED
# The nearest net of parked[c]'s own repeater tree, with its polarity.
proc parked_nets {net polarity} {
  set nets [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set inst [$iterm getInst]
      lappend nets {*}[parked_nets [[output_iterm $inst] getNet] [expr {$polarity ^ [is_inverter $inst]}]]
    }
  }
  return $nets
}

# Distance from a point to the nearest pin of a net, a measure of the wire
# that a new load adds.
proc net_distance {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  return $nearest
}

# Half perimeter of a net's pins with one more pin at a point.
proc net_span {net x y} {
  set x0 $x
  set x1 $x
  set y0 $y
  set y1 $y
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set x0 [expr {min($x0, $px)}]
    set x1 [expr {max($x1, $px)}]
    set y0 [expr {min($y0, $py)}]
    set y1 [expr {max($y1, $py)}]
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# SPARE GROUPS
# A spare is free while every input is on its group's tie nets.
proc is_free {inst} {
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_g[0-9]+_(lo|lo_ff|hi)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_(inv|nor2)_[0-9]+$} [$inst getName] -> group kind] && [is_free $inst]} {
    dict lappend groups $group [list $kind $inst]
  }
}

proc take_spare {group kind} {
  foreach entry [dict get $::groups $group] {
    lassign $entry entry_kind inst
    if {$entry_kind eq $kind} {
      set rest [lsearch -all -inline -not -exact [dict get $::groups $group] $entry]
      dict set ::groups $group $rest
      return $inst
    }
  }
  return NULL
}

proc has_spare {group kind} {
  foreach entry [dict get $::groups $group] {
    if {[lindex $entry 0] eq $kind} {
      return 1
    }
  }
  return 0
}

# ECO
# Each channel takes the untouched spare group nearest the centre of its cut
# pins. A NOR2 of an ungated ep_in net of inverted polarity (or of an
# inverter's output) and parked[c] gives the gated enable; an inverter gives
# its complement where cut pins need it, and the second NOR2 a second copy
# where one net would pass the library's fanout limit. Mux pins may join a
# gated subtree's root net of their polarity instead. The spares' ties are
# cut, and the wires of every net whose pins change are destroyed, so that
# only those nets are routed again.
set fanout_limit 8

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc complete_group {group} {
  set inverters 0
  set nors 0
  foreach entry [dict get $::groups $group] {
    if {[lindex $entry 0] eq "inv"} { incr inverters } else { incr nors }
  }
  return [expr {$inverters >= 2 && $nors >= 2}]
}

proc group_centre {group} {
  return [centre [lindex [dict get $::groups $group] 0 1]]
}

proc assign {targets_name name iterm} {
  upvar $targets_name targets
  lassign [dict get $targets $name] polarity room where members
  dict set targets $name [list $polarity [expr {$room - 1}] $where [linsert $members end $iterm]]
}

global_route -start_incremental

set touched {}
set spares_used {}
dict for {channel cut} $cuts {
  set sum_x 0
  set sum_y 0
  foreach item $cut {
    lassign [centre [[lindex $item 0] getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set loads_centre [list [expr {$sum_x / [llength $cut]}] [expr {$sum_y / [llength $cut]}]]

  set group ""
  dict for {candidate entries} $groups {
    if {![complete_group $candidate]} {
      continue
    }
    set d [distance [group_centre $candidate] $loads_centre]
    if {$group eq "" || $d < $group_distance} {
      set group $candidate
      set group_distance $d
    }
  }
  if {$group eq ""} {
    error "channel $channel: no untouched spare group left"
  }
  set here [group_centre $group]

  # enable targets
  set targets {}
  set inverted_input ""
  set true_input ""
  foreach item $cut {
    lassign $item iterm polarity net
    set d [net_distance $net {*}$here]
    if {$polarity} {
      if {$inverted_input eq "" || $d < [net_distance $inverted_input {*}$here]} { set inverted_input $net }
    } else {
      if {$true_input eq "" || $d < [net_distance $true_input {*}$here]} { set true_input $net }
    }
  }
  set needs_complement 0
  foreach item $cut {
    if {[lindex $item 1]} { set needs_complement 1 }
  }
  dict set targets en [list 0 [expr {$fanout_limit - $needs_complement}] $here {}]
  if {$needs_complement} {
    dict set targets en_n [list 1 $fanout_limit $here {}]
  }

  # subtree roots go to the new nets, mux pins to the nearest net of their
  # polarity with room
  set roots {}
  set leaves {}
  foreach item $cut {
    if {[is_repeater [[lindex $item 0] getInst]]} { lappend roots $item } else { lappend leaves $item }
  }
  foreach item $roots {
    lassign $item iterm polarity
    set name [expr {$polarity ? "en_n" : "en"}]
    if {[lindex [dict get $targets $name] 1] == 0} {
      if {$polarity || [dict exists $targets en_b]} {
        error "channel $channel: more subtree roots than one group can drive"
      }
      dict set targets en_b [list 0 $fanout_limit $here {}]
      set name en_b
    }
    assign targets $name $iterm
    set inst [$iterm getInst]
    set output [[output_iterm $inst] getNet]
    dict set targets [$output getName] [list [expr {$polarity ^ [is_inverter $inst]}] \
      [expr {$fanout_limit - [load_count $output]}] [centre $inst] {}]
  }
  foreach item $leaves {
    lassign $item iterm polarity
    set where [centre [$iterm getInst]]
    set best ""
    dict for {name target} $targets {
      lassign $target target_polarity room target_where
      if {$target_polarity != $polarity || $room <= 0} {
        continue
      }
      set d [distance $where $target_where]
      if {$best eq "" || $d < $best_distance} {
        set best $name
        set best_distance $d
      }
    }
    if {$best eq ""} {
      if {$polarity || [dict exists $targets en_b]} {
        error "channel $channel: no room left for [[$iterm getInst] getName]"
      }
      dict set targets en_b [list 0 $fanout_limit $here {}]
      set best en_b
    }
    assign targets $best $iterm
  }

  # spares
  set inverters {}
  set nors {}
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    if {$kind eq "inv"} { lappend inverters $inst } else { lappend nors $inst }
  }
  dict set groups $group {}
  set used {}
  set nets {}
  foreach name [dict keys $targets] {
    if {[string match en* $name]} {
      dict set nets $name [odb::dbNet_create $block eco_stamp_${channel}_$name]
    }
  }
  set nor_inputs {}
  if {$inverted_input ne ""} {
    set nor_a $inverted_input
  } else {
    set inverter [lindex $inverters 0]
    set inverters [lrange $inverters 1 end]
    $inverter setDoNotTouch 0
    set middle [odb::dbNet_create $block eco_stamp_${channel}_ep_in_n]
    reconnect [$inverter findITerm A] $true_input
    reconnect [$inverter findITerm Y] $middle
    lappend used $inverter
    set nor_a $middle
  }

  set parked_count [expr {[dict exists $targets en_b] ? 2 : 1}]
  set register [$block findInst "u_regs.parked\\\[$channel\\\]\$_DFF_PP1_"]
  if {$register eq "NULL"} {
    error "no parked pin register of channel $channel"
  }
  # the net of parked[c]'s tree that stays shortest with the new pins
  set parked ""
  foreach item [parked_nets [[$register findITerm Q] getNet] 0] {
    lassign $item candidate candidate_polarity
    if {$candidate_polarity != 0 || [load_count $candidate] + $parked_count > $fanout_limit} {
      continue
    }
    set length [net_span $candidate {*}$here]
    if {$parked eq "" || $length < $parked_length} {
      set parked $candidate
      set parked_length $length
    }
  }
  if {$parked eq ""} {
    error "channel $channel: no net of parked\[$channel\] with room for the NOR2 inputs"
  }

  foreach name {en en_b} {
    if {![dict exists $nets $name]} {
      continue
    }
    set nor [lindex $nors 0]
    set nors [lrange $nors 1 end]
    $nor setDoNotTouch 0
    reconnect [$nor findITerm A] $nor_a
    reconnect [$nor findITerm B] $parked
    reconnect [$nor findITerm Y] [dict get $nets $name]
    lappend used $nor
  }
  if {[dict exists $nets en_n]} {
    set inverter [lindex $inverters 0]
    $inverter setDoNotTouch 0
    reconnect [$inverter findITerm A] [dict get $nets en]
    reconnect [$inverter findITerm Y] [dict get $nets en_n]
    lappend used $inverter
  }

  dict for {name target} $targets {
    set net [expr {[dict exists $nets $name] ? [dict get $nets $name] : [$block findNet $name]}]
    foreach iterm [lindex $target 3] {
      reconnect $iterm $net
    }
  }
  foreach inst $used {
    $inst setDoNotTouch 1
    lappend spares_used [list $channel $group [$inst getName] [[$inst getMaster] getName] \
      [expr {[distance [centre $inst] $loads_centre] / double($dbu)}]]
  }

  note [format "channel %d: spare group %s at %.1f um from the centre of %d cut pins, parked net %s" \
    $channel $group [expr {$group_distance / double($dbu)}] [llength $cut] [$parked getName]]
  dict for {name target} $targets {
    set members [lindex $target 3]
    if {[llength $members]} {
      set pins {}
      foreach iterm $members { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      note "  $name: [join $pins {, }]"
    }
  }
}

foreach net [lsort -unique $touched] {
  if {[load_count $net] > $fanout_limit} {
    error "[$net getName] drives [load_count $net] loads after the ECO"
  }
}
note "spares used (channel, group, cell, master, um from the cut pins' centre):"
foreach item $spares_used {
  note [format "  %d %s %s %s %.1f" {*}$item]
}

# The new and changed nets are routed from scratch.
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
note "nets to route again: [llength $rerouted]: [lsort $rerouted]"
global_route -end_incremental

# METAL FILL
# Fill on the routing layers gives way where the new routes' guides run, and
# the cleared boxes are filled again after detailed routing.
set fill_margin 2.0                   ;# um, beyond the fill rules' space to wires
set margin [expr {round($fill_margin * $dbu)}]
set boxes {}
foreach name $rerouted {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
if {[llength $boxes] == 0} {
  error "the rerouted nets have no guides"
}
set removed 0
set cleared {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  foreach guide $boxes {
    lassign $guide guide_layer x0 y0 x1 y1
    if {$guide_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
note "metal fill removed under the new guides: $removed shapes"

# ROUTING
# Antennas are cured with metal alone, since the ECO adds no cell. Every
# other net is held dont_touch, so that the router routes the changed nets
# around the released wires instead of moving them.
set held {}
foreach net [$block getNets] {
  if {[lsearch -exact $rerouted [$net getName]] < 0 && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS)/eco_stamp_drc.rpt -bridge_antennas \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

foreach net $held {
  $net setDoNotTouch 0
}

# REFILL
# The cleared boxes, merged where they touch, are filled again by the rules
# of the final stage.
set regions {}
foreach box [lsort -integer -index 0 $cleared] {
  lassign $box x0 y0 x1 y1
  set merged 0
  for {set i 0} {$i < [llength $regions]} {incr i} {
    lassign [lindex $regions $i] rx0 ry0 rx1 ry1
    if {$x0 <= $rx1 + $margin && $x1 >= $rx0 - $margin && $y0 <= $ry1 + $margin && $y1 >= $ry0 - $margin} {
      lset regions $i [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend regions $box
  }
}
set before [llength [$block getFills]]
foreach region $regions {
  lassign $region x0 y0 x1 y1
  density_fill -rules $::env(FLOW_DIR)/$::env(DESIGN)/fill.json \
    -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
note "metal fill added in [llength $regions] regions: [expr {[llength [$block getFills]] - $before}] shapes"

global_connect
check_antennas -report_file $::env(REPORTS)/eco_stamp_antenna.rpt

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# EXTRACTION
if {[info exists kit_cut_resistance] && $kit_cut_resistance} {
  use_kit_cut_resistance
}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
if {[info exists routed_cap_scale]} {
  foreach {corner factor} $routed_cap_scale {
    set scaled $::env(RESULTS)/6_final_$corner.spef
    exec python3 [file join $::env(FLOW_DIR) .. scripts spef_scale.py] $::env(RESULTS)/6_final.spef $factor $scaled
    read_spef -corner $corner $scaled
  }
} else {
  read_spef $::env(RESULTS)/6_final.spef
}

# REPORTS
# The new paths at both corners: every stamp register's D and the gated
# enables.
set new_nets {}
foreach net [$block getNets] {
  if {[string match eco_stamp_* [$net getName]]} {
    lappend new_nets [$net getName]
  }
}
note "new nets: [lsort $new_nets]"
foreach corner {slow fast} {
  note "corner $corner:"
  foreach {kind flag} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $flag -through [get_nets $new_nets] -corner $corner -format end -group_path_count 4
    set text [sta::redirect_string_end]
    note $text
    sta::redirect_string_begin
    report_checks -path_delay $flag -through [get_nets $new_nets] -corner $corner -fields {slew cap fanout}
    note [sta::redirect_string_end]
  }
}
sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
note $text
close $out
