source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/common.tcl

# Release 1.1 loads a channel's header stamp only on a strobe that raises a
# request (ep_in and not parked). The released top's spare groups give each
# channel an inverter and a NOR2; every cell stays where it is.
read_def $::env(BASE_DEF)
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

# A register that resets to 1 ($_DFF_PP1_ and the like) on a flop that only
# resets to 0 holds its complement, so its output is the inverted signal.
proc stored_inverted {inst} {
  set master [$inst getMaster]
  set sets [expr {[$master findMTerm SET_B] ne "NULL"}]
  set resets [expr {[$master findMTerm RESET_B] ne "NULL"}]
  return [expr {[regexp {\$_DFF[A-Z]*_[NP]+1_$} [$inst getName]] && $resets && !$sets}]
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
  set cut [stamp_cut [[$register findITerm Q] getNet] $channel [stored_inverted $register]]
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
  if {[regexp {^spare_g([0-9]+)_(inv|nor2|nand2)_[0-9]+$} [$inst getName] -> group kind] && [is_free $inst]} {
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
  set count [dict create inv 0 nor2 0 nand2 0]
  foreach entry [dict get $::groups $group] {
    dict incr count [lindex $entry 0]
  }
  return [expr {[dict get $count inv] >= 2 && [dict get $count nor2] >= 2 && [dict get $count nand2] >= 2}]
}

proc group_centre {group} {
  return [centre [lindex [dict get $::groups $group] 0 1]]
}

# A second net of a polarity whose nets are full: a copy of the first
# stage's gate, or a second inverter of its output.
proc add_copy {targets_name polarity use_nand first here} {
  upvar $targets_name targets
  set name [expr {$polarity == $use_nand ? "copy" : "copy_n"}]
  if {[dict exists $targets $name]} {
    error "no room left on the nets of polarity $polarity"
  }
  if {$name eq "copy_n"} {
    assign targets $first {}
  }
  dict set targets $name [list $polarity $::fanout_limit $here {}]
  return $name
}

proc assign {targets_name name iterm} {
  upvar $targets_name targets
  lassign [dict get $targets $name] polarity room where members
  if {$iterm ne ""} {
    lappend members $iterm
  }
  dict set targets $name [list $polarity [expr {$room - 1}] $where $members]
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

  # inputs: the nearest ungated ep_in net of each polarity, and the nearest
  # net of parked[c]'s own tree of each polarity with room for two loads
  set inputs [dict create 0 "" 1 ""]
  foreach item $cut {
    lassign $item iterm polarity net
    set known [dict get $inputs $polarity]
    if {$known eq "" || [net_distance $net {*}$here] < [net_distance $known {*}$here]} {
      dict set inputs $polarity $net
    }
  }
  set register [$block findInst "u_regs.parked\\\[$channel\\\]\$_DFF_PP1_"]
  if {$register eq "NULL"} {
    error "no parked pin register of channel $channel"
  }
  set parked [dict create 0 "" 1 ""]
  set parked_distance [dict create 0 1e12 1 1e12]
  foreach item [parked_nets [[$register findITerm Q] getNet] [stored_inverted $register]] {
    lassign $item candidate candidate_polarity
    if {[load_count $candidate] + 2 > $fanout_limit} {
      continue
    }
    set d [net_distance $candidate {*}$here]
    if {$d < [dict get $parked_distance $candidate_polarity]} {
      dict set parked $candidate_polarity $candidate
      dict set parked_distance $candidate_polarity $d
    }
  }
  # A NOR2 of !ep_in and parked gives the enable, a NAND2 of ep_in and
  # !parked its complement, whichever parked net lies nearer.
  set use_nand [expr {[dict get $parked_distance 1] < [dict get $parked_distance 0]}]
  if {[dict get $parked $use_nand] eq ""} {
    error "channel $channel: no net of parked\[$channel\] with room for the new inputs"
  }

  set needs [dict create 0 0 1 0]
  foreach item $cut {
    dict set needs [lindex $item 1] 1
  }
  set targets {}
  set first [expr {$use_nand ? "en_n" : "en"}]
  set second [expr {$use_nand ? "en" : "en_n"}]
  set derived [dict get $needs [expr {!$use_nand}]]
  dict set targets $first [list $use_nand [expr {$fanout_limit - $derived}] $here {}]
  if {$derived} {
    dict set targets $second [list [expr {!$use_nand}] $fanout_limit $here {}]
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
      set name [add_copy targets $polarity $use_nand $first $here]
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
      set best [add_copy targets $polarity $use_nand $first $here]
    }
    assign targets $best $iterm
  }

  # spares
  set spare [dict create inv {} nor2 {} nand2 {}]
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    dict lappend spare $kind $inst
  }
  dict set groups $group {}
  proc take {kind} {
    upvar spare spare used used
    set inst [lindex [dict get $spare $kind] 0]
    if {$inst eq ""} {
      error "no free $kind left in the spare group"
    }
    dict set spare $kind [lrange [dict get $spare $kind] 1 end]
    $inst setDoNotTouch 0
    lappend used $inst
    return $inst
  }
  set used {}
  set nets {}
  foreach name [dict keys $targets] {
    if {[string match en* $name] || [string match copy* $name]} {
      dict set nets $name [odb::dbNet_create $block eco_stamp_${channel}_$name]
    }
  }

  # the first stage takes ep_in in the polarity it needs, through an
  # inverter where the tree offers only the other one
  set wanted [expr {$use_nand ? 0 : 1}]
  set ep_in [dict get $inputs $wanted]
  if {$ep_in eq ""} {
    set inverter [take inv]
    set ep_in [odb::dbNet_create $block eco_stamp_${channel}_ep_in_[expr {$wanted ? "n" : "p"}]]
    reconnect [$inverter findITerm A] [dict get $inputs [expr {!$wanted}]]
    reconnect [$inverter findITerm Y] $ep_in
  }
  set kind [expr {$use_nand ? "nand2" : "nor2"}]
  foreach name [list $first copy] {
    if {![dict exists $nets $name]} {
      continue
    }
    set gate [take $kind]
    reconnect [$gate findITerm A] $ep_in
    reconnect [$gate findITerm B] [dict get $parked $use_nand]
    reconnect [$gate findITerm Y] [dict get $nets $name]
  }
  foreach name [list $second copy_n] {
    if {![dict exists $nets $name]} {
      continue
    }
    set inverter [take inv]
    reconnect [$inverter findITerm A] [dict get $nets $first]
    reconnect [$inverter findITerm Y] [dict get $nets $name]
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

  note [format "channel %d: spare group %s at %.1f um from the centre of %d cut pins, %s of ep_in and %s %s" \
    $channel $group [expr {$group_distance / double($dbu)}] [llength $cut] [string toupper $kind] \
    [expr {$use_nand ? "!parked" : "parked"}] [[dict get $parked $use_nand] getName]]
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
# The router may move released wires to make way. The next step gives every
# net but those listed here its released wires back, except where that
# leaves a violation (flow/eco_check.tcl).
detailed_route -output_drc $::env(REPORTS)/eco_stamp_drc.rpt -verbose 1
write_def $::env(RESULTS)/eco_routed.def

set list [open $::env(RESULTS)/eco_rerouted.txt w]
puts $list [join $rerouted \n]
close $list
set list [open $::env(RESULTS)/eco_cleared.txt w]
foreach box $cleared {
  puts $list [join [lmap value $box {expr {$value / double($dbu)}}]]
}
close $list
close $out
