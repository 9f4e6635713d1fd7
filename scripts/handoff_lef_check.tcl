set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set faults 0

proc result {name ok text} {
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr ::faults
  }
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }])"
}

# PINS AND OUTLINE OF THE LAYOUT
# The level's own DEF is the reference: its die and every pin, supplies too.
set def [open $::env(DEF)]
set def_units ""
set die {}
set def_pins {}
set in_pins 0
set pin ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {^PINS \d+} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> pin]} {
    dict set def_pins $pin {direction "" use SIGNAL}
  }
  if {$pin ne "" && [regexp {\+ DIRECTION (\S+)} $line -> direction]} {
    dict set def_pins $pin direction $direction
  }
  if {$pin ne "" && [regexp {\+ USE (\S+)} $line -> use]} {
    dict set def_pins $pin use $use
  }
}
close $def
if {$def_units eq "" || ![llength $die] || ![dict size $def_pins]} {
  error "$::env(DEF): units, die area or pins not found"
}

# ABSTRACT IN A FRESH SESSION
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(LEF) defines no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
result outline [expr {[$master isBlock] && abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3}] \
  [format "class %s, %.3f x %.3f um against the layout's die of %.3f x %.3f um" \
    [$master getType] $width $height $die_width $die_height]

# Every pin of the layout, with its direction and use, and nothing else.
array set io_type {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set missing {}
set wrong {}
set bare {}
foreach {name attributes} $def_pins {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend missing $name
    continue
  }
  set use [dict get $attributes use]
  set direction [dict get $attributes direction]
  if {[$mterm getSigType] ne $use || ($direction ne "" && [$mterm getIoType] ne $io_type($direction))} {
    lappend wrong "$name [$mterm getSigType]/[$mterm getIoType]"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    lappend bare $name
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {![dict exists $def_pins [$mterm getName]]} {
    lappend extra [$mterm getName]
  }
}
result pins [expr {![llength $missing] && ![llength $wrong] && ![llength $bare] && ![llength $extra]}] \
  [format "%d pins against %d in the layout, %d missing%s, %d of another direction or use%s,\
%d without shapes%s, %d not in the layout%s" \
    [llength [$master getMTerms]] [dict size $def_pins] [llength $missing] [examples $missing] \
    [llength $wrong] [examples $wrong] [llength $bare] [examples $bare] [llength $extra] [examples $extra]]

set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$mterm getName] [$mterm getSigType] on [lsort -unique $layers]"
  }
}
set power [llength [lsearch -all $supplies "* POWER *"]]
set ground [llength [lsearch -all $supplies "* GROUND *"]]
result supplies [expr {$power >= 1 && $ground >= 1 && [llength [lsearch -all $supplies "*$supply_pins_layer*"]] == [llength $supplies]}] \
  "[join $supplies {, }], expected on $supply_pins_layer"

# Obstructions on every routing layer from Metal1 up to the supply pins' layer.
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
set expected {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq "Metal1"} {
    set inside 1
  }
  if {$inside} {
    lappend expected [$layer getName]
  }
  if {[$layer getName] eq $supply_pins_layer} {
    break
  }
}
set open {}
foreach layer $expected {
  if {$layer ni $blocked} {
    lappend open $layer
  }
}
result obstructions [expr {![llength $open] && [llength $expected]}] \
  "blocked on [join $blocked {, }], [llength $open] of [llength $expected] expected layers open[examples $open]"

# ONE INSTANCE IN A TEST FLOORPLAN
set margin 20.0
set netlist [file rootname $::env(REPORT)]_test.v
set out [open $netlist w]
puts $out "module lef_test ();\n  $design u_block ();\nendmodule"
close $out
read_verilog $netlist
link_design lef_test
initialize_floorplan -site $row_site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set box [$inst getBBox]
set die_box [$block getDieArea]
set within [expr {[$box xMin] >= [$die_box xMin] && [$box yMin] >= [$die_box yMin] &&
                  [$box xMax] <= [$die_box xMax] && [$box yMax] <= [$die_box yMax]}]
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend unconnected [[$iterm getMTerm] getName]
  }
}
result placement [expr {$within && [$inst isPlaced] && ![llength $unconnected]}] \
  [format "u_block at %.2f %.2f, %.2f x %.2f um in a die of %.2f x %.2f um, %d supply pins left open%s" \
    [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]] [um [$die_box dx]] [um [$die_box dy]] \
    [llength $unconnected] [examples $unconnected]]

if {$faults} {
  puts "LEF check of $design: $faults failed"
  exit 1
}
puts "LEF check of $design: all passed"
