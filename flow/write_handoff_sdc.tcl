# HAND-OFF CONSTRAINTS
# The SDC of one mode (SDC_MODE) for chip integration, from the final database with its SPEF at the corners in
# SDC_CORNERS: the committed SDC with the reference pins that at_mean_arrival chose written in. With one corner
# loaded, as sign-off times, the session only compares its choice with the pins of SDC_COMPARE.
set mode $::env(SDC_MODE)
set corners $::env(SDC_CORNERS)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libraries_name [string toupper $corner]_LIB_FILES
  if {![info exists ::env($libraries_name)] || [string trim $::env($libraries_name)] eq ""} {
    utl::error FLW 800 "No Liberty files for the corner '$corner': $libraries_name is not set."
  }
  foreach library $::env($libraries_name) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}

set database $::env(SDC_ODB)
if {![file readable $database]} {
  utl::error FLW 801 "Cannot read the database $database."
}
read_db $database
source flow/spef.tcl
puts "SPEF: [gbu_read_spef $::env(SDC_SPEF) [expr {[llength $corners] > 1 ? $corners : {}}]]"

# COMMITTED CONSTRAINTS
set sdc constraints/gbu_$mode.sdc
if {![file readable $sdc]} {
  utl::error FLW 802 "Mode $mode has no constraints: $sdc is missing."
}
set input [open $sdc]
set lines [split [read $input] "\n"]
close $input

# {variable clock} of each 'set VARIABLE [at_mean_arrival CLOCK]' line
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set references $variable $clock
  }
}
set sources [lsearch -all -regexp $lines {^\s*source\s}]
if {![dict size $references] || [llength $sources] != 1} {
  utl::error FLW 803 "$sdc should source the constraint library in one line and set each reference with\
    at_mean_arrival in a line of its own."
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK GATES HELD OPEN
# OpenSTA passes no clock edge through an ICG whose SE the mode holds at 1 (shift), so at_mean_arrival would
# average only the registers outside the gates. Their SE is held at 0 here, and the gates pass the clock to every
# register as in shift.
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
puts "Mode $mode, corners $corners: clock gates whose SE the mode holds at 1: [llength $held_open], held at 0"

# REFERENCE PINS
set words {}
set chosen {}
dict for {variable clock} $references {
  set reference [at_mean_arrival $clock]
  if {[lindex $reference 2] ne "-reference_pin"} {
    utl::error FLW 804 "at_mean_arrival found no reference register for $clock: '$reference'."
  }
  set pin [get_full_name [lindex $reference 3]]
  dict set words $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
  dict set chosen $clock $pin

  # With no gate held open, the choice is the one that the SDC made as it was read
  set read [lindex [set ::$variable] 3]
  if {![llength $held_open] && ($read eq "" || [get_full_name $read] ne $pin)} {
    utl::error FLW 808 "at_mean_arrival chose $pin for $clock, but the SDC as read took '$read'."
  }
}

# {early late} rising arrival of a clock pin in ps; only with one corner loaded
proc pin_arrival {name} {
  set pin [get_pins $name]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# ONE CORNER
if {[llength $corners] == 1} {
  set compare $::env(SDC_COMPARE)
  if {![file readable $compare]} {
    utl::error FLW 805 "Cannot read the hand-off SDC $compare."
  }
  set input [open $compare]
  set text [read $input]
  close $input
  set report [open $::env(SDC_REPORT) a]
  dict for {clock pin} $chosen {
    set pattern [format {-clock %s -reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp -- $pattern $text -> handoff]} {
      utl::error FLW 806 "$compare names no reference pin for $clock."
    }
    lassign [pin_arrival $pin] early late
    lassign [pin_arrival $handoff] handoff_early handoff_late
    set line [format "%-6s %-8s %-5s mean %7.2f  one corner %s (%.2f, %.2f)  hand-off %s (%.2f, %.2f)  late %+.2f early %+.2f ps" \
      $mode $corners $clock [mean_clock_arrival $clock] $pin $early $late $handoff $handoff_early $handoff_late \
      [expr {$handoff_late - $late}] [expr {$handoff_early - $early}]]
    puts $report $line
    puts $line
  }
  close $report
  exit
}

# HAND-OFF SDC
set pin_list [lmap {clock pin} $chosen {format "%s: %s" $clock $pin}]
set written {}
lappend written "# Constraints of gbu in mode $mode for chip integration, written from $sdc by flow/write_handoff_sdc.tcl (make views)."
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    lappend written "# Port budgets count from the clock pin of the register nearest the mean clock arrival at the\
      [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners together, with the clock passing every\
      clock gate ([join $pin_list {, }]). The pin's arrival follows each corner's libraries and parasitics, so one\
      file serves every corner."
    if {[llength $held_open]} {
      lappend written "# In OpenSTA, hold the SE pin of every clock gate at 0 after this file, since OpenSTA passes no\
        clock through a gate whose SE is held at 1 and would leave the registers behind the gates, and any\
        reference pin among them, without a clock."
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> variable] && [dict exists $references $variable]} {
    continue
  }
  dict for {variable replacement} $words {
    set line [string map [list "{*}\$$variable" $replacement] $line]
  }
  lappend written $line
}
set text [join $written "\n"]
# No sourced file, no reference left to resolve, no absolute path
foreach pattern [list {at_mean_arrival} {\{\*\}\$} {(^|\n)\s*source\s} {(^|[\s\{"])/[A-Za-z]}] {
  if {[regexp -- $pattern $text]} {
    utl::error FLW 807 "The hand-off SDC of mode $mode still holds '$pattern'."
  }
}
set output [open $::env(SDC_OUTPUT) w]
puts -nonewline $output $text
close $output
puts "Hand-off SDC $::env(SDC_OUTPUT): reference pins [join $pin_list {, }]"
