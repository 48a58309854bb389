# READ-BACK OF THE HAND-OFF VIEWS
# One view a session, named by READBACK_VIEW: netlist (with the SPEF and the SDC of READBACK_MODE) and liberty
# (READBACK_CORNER) run in sta, lef and database in openroad. Each session appends what it saw to READBACK_LOG and
# ends with a PASS or FAIL line.
set views $::env(READBACK_VIEWS)
set view $::env(READBACK_VIEW)
set failures 0

proc record {line} {
  set log [open $::env(READBACK_LOG) a]
  puts $log $line
  close $log
  puts $line
}

proc fail {line} {
  incr ::failures
  record "  FAIL $line"
}

proc finish {} {
  if {$::failures} {
    record "FAIL $::title"
    exit 1
  }
  record "PASS $::title"
  exit 0
}

# The path of a view; a missing view ends the session
proc view_file {name} {
  set path $::views/$name
  if {![file readable $path]} {
    fail "$path is missing"
    finish
  }
  return $path
}

# Runs a reading command. Every warning or error that it prints is a failure, and an error ends the session.
proc read_quietly {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  set complaints [lsearch -all -inline -regexp -nocase [split $output "\n"] {warning|error}]
  foreach line [lrange $complaints 0 9] {
    fail "$label: [string trim $line]"
  }
  if {[llength $complaints] > 10} {
    fail "$label: [expr {[llength $complaints] - 10}] more warnings or errors"
  }
  if {$failed} {
    fail "$label: $message"
    finish
  }
}

# The netlist session's record: {instances N ports {NAME DIRECTION ...}}
proc netlist_facts {} {
  set path $::env(READBACK_DIR)/netlist.txt
  if {![file readable $path]} {
    fail "no port list from the netlist session ($path)"
    finish
  }
  set input [open $path]
  set facts {instances 0 ports {}}
  foreach line [split [read $input] "\n"] {
    lassign $line key name direction
    if {$key eq "instances"} {
      dict set facts instances $name
    } elseif {$key eq "port"} {
      dict set facts ports $name $direction
    }
  }
  close $input
  return $facts
}

# Pins {NAME DIRECTION ...} against the netlist's ports; returns the number of differences
proc compare_ports {label pins ports} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name ([dict get $pins $name])"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  foreach {kind names} [list "missing" $missing "not in the netlist" $extra "in another direction" $turned] {
    if {[llength $names]} {
      fail "$label: [llength $names] of the netlist's ports $kind, such as [lrange $names 0 3]"
    }
  }
  return [expr {[llength $missing] + [llength $extra] + [llength $turned]}]
}

# The frozen die from the flow configuration: {x0 y0 x1 y1} in um
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

# NETLIST, SPEF AND MODE CONSTRAINTS
# One mode at one corner (READBACK_CORNER), timed with the hand-off SDC alone
if {$view eq "netlist"} {
  set mode $::env(READBACK_MODE)
  set corner $::env(READBACK_CORNER)
  set title "netlist $mode $corner"
  set netlist [view_file gbu.v]
  set spef [view_file gbu.spef]
  set sdc [view_file gbu_$mode.sdc]
  record "== netlist, SPEF and $mode constraints at the $corner corner in sta: $netlist, $spef, $sdc"

  # The SDC must stand alone, so the session must not reach the sign-off tool's constraint library
  set library $::env(READBACK_SIGNOFF_LIBRARY)
  if {[catch {uplevel #0 [list source $library]} message]} {
    record "  source $library: $message"
  } else {
    fail "$library can be read in this session, so the SDC is not shown to stand alone"
  }

  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_quietly gbu.v [list read_verilog $netlist]
  read_quietly gbu.v {link_design gbu}
  set output [open $::env(READBACK_DIR)/netlist.txt w]
  set instances [llength [get_cells *]]
  puts $output "instances $instances"
  set counts {input 0 output 0}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    dict incr counts $direction
    puts $output "port [get_full_name $port] $direction"
  }
  close $output
  record [format "  gbu.v: top gbu linked with the kit's %s Liberty, %d ports (%d in, %d out), %d instances" \
    $corner [llength [get_ports *]] [dict get $counts input] [dict get $counts output] $instances]

  source flow/spef.tcl
  if {[catch {gbu_read_spef $spef} result]} {
    fail "gbu.spef: $result"
  } else {
    record "  gbu.spef: $result"
  }

  set ::clock_tree_built 1
  read_quietly gbu_$mode.sdc [list read_sdc $sdc]
  set clocks [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]
  record "  gbu_$mode.sdc: read with the clock tree built, [llength [all_clocks]] clocks ([join $clocks {, }])"
  foreach name {clk pclk} {
    if {![llength [get_clocks -quiet $name]]} {
      fail "gbu_$mode.sdc defines no clock $name"
      finish
    }
  }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ICG whose SE the mode holds at 1 (shift). Its clock arcs do not depend
  # on SE, so SE is held at 0 instead, and the gate passes the clock as in shift.
  set held_open {}
  foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    foreach pin [get_pins -of_objects $gate -filter "lib_pin_name==SE"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
      }
    }
  }
  if {[llength $held_open]} {
    set_case_analysis 0 $held_open
  }

  # TIMING AGAINST SIGN-OFF
  set signoff_report $::env(READBACK_SIGNOFF_REPORT)
  if {![file readable $signoff_report]} {
    fail "no sign-off report $signoff_report to compare the timing with"
    finish
  }
  set input [open $signoff_report]
  set text [read $input]
  close $input
  set signoff_corner [dict get {slow SS fast FF typical TT} $corner]
  set tolerance $::env(READBACK_TOLERANCE)
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set key ${check}_slack_${mode}_${signoff_corner}_ns
    if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> signoff]} {
      fail "$signoff_report has no figure $key"
      continue
    }
    set signoff [expr {$signoff * 1000.0}]
    if {abs($worst) > 1e9} {
      fail "gbu_$mode.sdc leaves no $check path timed at the $corner corner"
      continue
    }
    lappend figures [format "%s %.2f ps (sign-off %.2f ps, %+.2f)" $check $worst $signoff [expr {$worst - $signoff}]]
    if {abs($worst - $signoff) > $tolerance} {
      fail [format "worst %s slack %.2f ps differs from sign-off's %.2f ps by more than %s ps" $check $worst \
        $signoff $tolerance]
    }
  }
  record "  clocks propagated, [llength $held_open] clock gates' SE held at 0; worst [join $figures {, }]"
  finish
}

# LIBERTY MODEL
if {$view eq "liberty"} {
  set corner $::env(READBACK_CORNER)
  set title "liberty $corner"
  set path [view_file gbu_$corner.lib]
  record "== Liberty model of the $corner corner in sta: $path"
  set facts [netlist_facts]

  read_quietly gbu_$corner.lib [list read_liberty $path]
  set cell [get_lib_cells -quiet gbu_$corner/gbu]
  if {![llength $cell]} {
    fail "gbu_$corner.lib has no cell gbu in a library gbu_$corner"
    finish
  }
  set pins {}
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [get_name $port] [get_property $port direction]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish

  # SUPPLIES
  # pg_pin groups as in the abstract LEF, with no signal pin of their names
  foreach name {VDD VSS} {
    if {[dict exists $pins $name]} {
      fail "gbu_$corner.lib has $name as a signal pin"
      dict unset pins $name
    }
  }
  if {[compare_ports gbu_$corner.lib $pins [dict get $facts ports]] == 0} {
    record "  cell gbu of library gbu_$corner: [dict size $pins] signal pins, the netlist's ports and directions"
  }
  if {[lsort -stride 2 $supplies] ne {VDD power VSS ground}} {
    fail "gbu_$corner.lib has the pg_pins {$supplies}, not VDD power and VSS ground"
  }
  set input [open $path]
  set text [read $input]
  close $input
  if {![regexp {^/\*[^*]*only a typical view[^*]*\*/} $text]} {
    fail "gbu_$corner.lib does not begin with a comment on the register files' typical view"
  }
  if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> nominal]
      || ![regexp -line {^\s*voltage_map \(VDD, ([0-9.]+)\);} $text -> power_voltage]
      || ![regexp -line {^\s*voltage_map \(VSS, ([0-9.]+)\);} $text -> ground_voltage]} {
    fail "gbu_$corner.lib lacks nom_voltage or a voltage_map of VDD or VSS"
  } elseif {$power_voltage != $nominal || $ground_voltage != 0} {
    fail "gbu_$corner.lib maps VDD to $power_voltage V and VSS to $ground_voltage V at a nominal $nominal V"
  } else {
    record "  pg_pins VDD (primary_power, $power_voltage V) and VSS (primary_ground, $ground_voltage V)"
  }
  foreach {attribute name} {related_power_pin VDD related_ground_pin VSS} {
    set count [llength [regexp -all -inline -line "^\\s*$attribute : $name;" $text]]
    if {$count != [dict size [dict get $facts ports]]} {
      fail "gbu_$corner.lib has $attribute $name on $count pins, the netlist [dict size [dict get $facts ports]] ports"
    }
  }

  # YOSYS
  # Yosys takes the model as a black box, with its signal pins as ports and the pg_pins left out
  set yosys_output $::env(READBACK_DIR)/gbu_${corner}_yosys.v
  if {[catch {exec yosys -q -p "read_liberty -lib $path; write_verilog -blackboxes $yosys_output" 2>@1} message]} {
    fail "yosys read_liberty -lib gbu_$corner.lib: $message"
  } elseif {[regexp -nocase {warning|error} $message]} {
    fail "yosys read_liberty -lib gbu_$corner.lib: $message"
  } else {
    set input [open $yosys_output]
    set yosys_ports {}
    foreach line [split [read $input] "\n"] {
      if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
        if {$high eq ""} {
          dict set yosys_ports $name $direction
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set yosys_ports "$name\[$bit\]" $direction
          }
        }
      }
    }
    close $input
    if {[compare_ports "gbu_$corner.lib in yosys" $yosys_ports [dict get $facts ports]] == 0} {
      record "  yosys [lindex [exec yosys -V] 1]: black box gbu with [dict size $yosys_ports] ports, the netlist's ports and directions"
    }
  }

  # ARCS
  # The model instantiated in a top of its own, as the chip uses it, with the clock propagated: with an ideal clock
  # the timer adds the model's clock tree delay back into every check and arc. Any period serves, since the checks
  # are read from the clock edge.
  set key_width [llength [lsearch -all -regexp [dict keys [dict get $facts ports]] {^tuple_key\[}]]
  set wrapper $::env(READBACK_DIR)/gbu_top_$corner.v
  set output [open $wrapper w]
  puts $output "module gbu_top (clk, tuple_key, result_valid);"
  puts $output "  input clk;"
  puts $output "  input \[[expr {$key_width - 1}]:0\] tuple_key;"
  puts $output "  output result_valid;"
  puts $output "  gbu u_gbu (.clk(clk), .tuple_key(tuple_key), .result_valid(result_valid));"
  puts $output "endmodule"
  close $output
  read_quietly gbu_top [list read_verilog $wrapper]
  read_quietly gbu_top {link_design gbu_top}
  set period 1000.0
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports {tuple_key[0]}]
  set_output_delay 0 -clock clk [get_ports result_valid]

  # {endpoint arrival slack} of the worst path, or nothing
  proc worst_path {arguments} {
    set path_ends [find_timing_paths {*}$arguments]
    if {![llength $path_ends]} {
      return {}
    }
    set path_end [lindex $path_ends 0]
    set point [lindex [get_property $path_end points] end]
    return [list [get_full_name [get_property $point pin]] [get_property $point arrival] [get_property $path_end slack]]
  }

  set figures {}
  foreach {name arguments} [list \
      setup [list -from [get_ports {tuple_key[0]}] -path_delay max] \
      hold [list -from [get_ports {tuple_key[0]}] -path_delay min] \
      late [list -to [get_ports result_valid] -path_delay max] \
      early [list -to [get_ports result_valid] -path_delay min]] {
    set path [worst_path $arguments]
    if {![llength $path]} {
      fail "gbu_$corner.lib: no $name path through the model"
      continue
    }
    lassign $path endpoint arrival slack
    switch $name {
      setup {
        set value [expr {$period - ($arrival + $slack)}]
      }
      hold {
        set value [expr {$arrival - $slack}]
      }
      default {
        set value $arrival
      }
    }
    if {$name in {setup hold} && $endpoint ne "u_gbu/tuple_key\[0\]"} {
      fail "gbu_$corner.lib: the $name check of tuple_key\[0\] ends at $endpoint"
    }
    if {$name in {late early} && !($value > 0 && $value < $period)} {
      fail "gbu_$corner.lib: clk to result_valid takes $value ps"
    }
    dict set figures $name $value
  }
  if {[dict size $figures] == 4} {
    record [format "  setup at tuple_key\[0\] %.1f ps, hold %.1f ps; clk to result_valid %.1f ps late, %.1f ps early" \
      {*}[dict values $figures]]
  }
  finish
}

# ABSTRACT LEF
if {$view eq "lef"} {
  set title "lef"
  set path [view_file gbu.lef]
  record "== abstract LEF in openroad: $::env(TECH_LEF), then $path"
  set facts [netlist_facts]

  read_lef $::env(TECH_LEF)
  read_quietly gbu.lef [list read_lef $path]
  set db [ord::get_db]
  set master NULL
  foreach library [$db getLibs] {
    if {[$library findMaster gbu] ne "NULL"} {
      set master [$library findMaster gbu]
    }
  }
  if {$master eq "NULL"} {
    fail "gbu.lef has no macro gbu"
    finish
  }
  set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  if {abs($width - ($die_x1 - $die_x0)) > 0.5 / $dbu || abs($height - ($die_y1 - $die_y0)) > 0.5 / $dbu} {
    fail [format "gbu.lef: the macro is %.3f x %.3f um, the die %.3f x %.3f um" $width $height \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  }
  if {[$master getType] ne "BLOCK"} {
    fail "gbu.lef: the macro is of class [$master getType], not BLOCK"
  }

  set pins {}
  set supplies {}
  set bare {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies "[$term getName] [string tolower [$term getSigType]]"
    } else {
      dict set pins [$term getName] [string tolower [$term getIoType]]
    }
    if {![llength [$term getMPins]]} {
      lappend bare [$term getName]
    }
  }
  if {[llength $bare]} {
    fail "gbu.lef: [llength $bare] pins without a shape, such as [lrange $bare 0 3]"
  }
  set matched [expr {[compare_ports gbu.lef $pins [dict get $facts ports]] == 0}]
  if {[lsort $supplies] ne {{VDD power} {VSS ground}}} {
    fail "gbu.lef: supply pins {$supplies}, not VDD power and VSS ground"
  }
  record [format "  macro gbu, class %s, %.3f x %.3f um (die %.3f x %.3f um), %d obstruction shapes" [$master getType] \
    $width $height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [llength [$master getObstructions]]]
  if {$matched} {
    record "  [dict size $pins] signal pins, the netlist's ports and directions, each with a shape; supply pins VDD, VSS"
  }
  finish
}

# ROUTED DATABASE
if {$view eq "database"} {
  set title "database"
  set path [view_file gbu.odb]
  record "== routed database in openroad: $path"
  set facts [netlist_facts]

  read_quietly gbu.odb [list read_db $path]
  set block [ord::get_db_block]
  if {[$block getName] ne "gbu"} {
    fail "gbu.odb holds the block [$block getName], not gbu"
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set corners [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
  foreach value $corners expected [list $die_x0 $die_y0 $die_x1 $die_y1] {
    if {abs($value - $expected) > 0.5 / $dbu} {
      fail [format "gbu.odb: the die is %.3f %.3f %.3f %.3f um, not %s" {*}$corners $::env(DIE_AREA)]
      break
    }
  }

  # Cells without a signal pin (taps, fillers, decaps) have no place in the netlist
  set macros 0
  set physical 0
  set instances [$block getInsts]
  foreach instance $instances {
    set master [$instance getMaster]
    if {[$master isBlock]} {
      incr macros
    }
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      incr physical
    }
  }
  set logical [expr {[llength $instances] - $physical}]
  if {$logical != [dict get $facts instances]} {
    fail "gbu.odb has $logical instances with signal pins, the netlist [dict get $facts instances]"
  }
  if {$macros == 0} {
    fail "gbu.odb holds no macro"
  }

  set pins {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  set matched [expr {[compare_ports gbu.odb $pins [dict get $facts ports]] == 0}]
  record [format "  block gbu, die %.3f %.3f %.3f %.3f um; %d instances: %d with signal pins (%d macros), %d taps, fillers and decaps" \
    {*}$corners [llength $instances] $logical $macros $physical]
  if {$matched && $logical == [dict get $facts instances]} {
    record "  the netlist's instance count and its [dict size $pins] ports and directions"
  }
  finish
}

record "FAIL readback: READBACK_VIEW is '$view', not netlist, liberty, lef or database"
exit 1
