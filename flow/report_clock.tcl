# CORNER AND DATABASE
set corner $::env(REPORT_CORNER)
set libraries_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_name)] || [string trim $::env($libraries_name)] eq ""} {
  utl::error FLW 940 "No Liberty files for the corner '$corner': $libraries_name is not set."
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env($libraries_name) {
  read_liberty $library
}

set database $::env(REPORT_ODB)
if {![file readable $database]} {
  utl::error FLW 941 "Cannot read the database $database."
}
read_db $database

# SINKS
source flow/clock_sinks.tcl
lassign [gbu_clock_sink_pins] flop_pins macro_pins

# CLOCK TREE
# A macro stays behind its own clock gate even with a tree built, since the tree leaves a net with a single sink
# unbuffered.
set tree_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set tree_masters [get_name $lib_cell] 1
  }
}
set tree_driven {}
foreach pin [concat $flop_pins $macro_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $tree_masters [[[$driver getInst] getMaster] getName]]} {
    dict set tree_driven [get_full_name $pin] 1
  }
}
set ::clock_tree_built [expr {[dict size $tree_driven] > 0}]

# REPORT
proc finish {lines failures} {
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  file mkdir $::env(REPORT_DIR)
  set report [open $::env(REPORT_DIR)/clock_$::corner.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
  if {[llength $failures]} {
    utl::error FLW 945 "The clock tree cannot be measured at the $::corner corner."
  }
}

set lines [list "Clock insertion delay at the $corner corner, $database"]
if {!$::clock_tree_built} {
  finish $lines [list "no clock tree: none of [llength $flop_pins] flop and [llength $macro_pins] macro clock pins is driven by a buffer or inverter, so the clocks are ideal"]
}

read_sdc constraints/gbu_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# SPEF if given, else placement
set spef ""
if {[info exists ::env(REPORT_SPEF)]} {
  set spef [string trim $::env(REPORT_SPEF)]
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    utl::error FLW 942 "Cannot read the SPEF $spef."
  }
  read_spef $spef

  # Drivers without a load (a clock tree's dummy load, an unused input) may stay unannotated.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![string match "*unannotated drivers*" $annotation]} {
    utl::error FLW 943 "Cannot read the parasitic annotation report."
  }
  set block [ord::get_db_block]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> instance_name pin_name]} {
      set instance [$block findInst $instance_name]
      set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm $pin_name]}]
    } else {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    utl::error FLW 944 "$spef leaves [llength $unannotated] loaded nets unannotated, such as [lindex $unannotated 0]."
  }
  set parasitics "from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # clock wires on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# INSERTION DELAY
set failures {}
set sinks {}
foreach {kind pins} [list flops $flop_pins macros $macro_pins] {
  foreach pin $pins {
    set arrival [gbu_mid_arrival $pin]
    foreach clock [get_property $pin clocks] {
      dict lappend sinks "[get_name $clock] $kind" [list [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]] $arrival]
    }
  }
}

lappend lines "parasitics $parasitics" ""
lappend lines [format "%-6s %-7s %6s %6s %8s %8s %8s %8s" clock sinks count tree "min ps" "mean ps" "max ps" "skew ps"]
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks "$name flops"] && ![dict exists $sinks "$name macros"]} {
    lappend failures "clock $name reaches no register"
    continue
  }
  set tree_count 0
  foreach kind {flops macros} {
    if {![dict exists $sinks "$name $kind"]} {
      lappend lines [format "%-6s %-7s %6d" $name $kind 0]
      continue
    }
    set records [dict get $sinks "$name $kind"]
    set arrivals [lmap record $records {lindex $record 2}]
    set driven [llength [lmap record $records {
      if {![dict exists $tree_driven [lindex $record 0]]} continue
      lindex $record 0
    }]]
    incr tree_count $driven
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $name $kind $mean
    lappend lines [format "%-6s %-7s %6d %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $records] $driven \
      $minimum $mean $maximum [expr {$maximum - $minimum}]]
  }
  if {$tree_count == 0} {
    lappend failures "clock $name has no tree: no sink is driven by a buffer or inverter"
  }
}
lappend lines "(tree: sinks driven by a clock buffer or inverter; skew: latest minus earliest sink)"

# REGISTERS ON PORT PATHS
# offsets from the flops' mean
set port_registers [gbu_port_registers]

lappend lines "" [format "%-6s %9s %12s %12s %8s %10s" clock "port regs" "min offset" "max offset" outside "window ps"]
set outside_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $means $name flops]} {
    continue
  }
  set mean [dict get $means $name flops]
  set window [gbu_port_window $clock]
  set offsets {}
  foreach kind {flops macros} {
    if {![dict exists $sinks "$name $kind"]} {
      continue
    }
    foreach record [dict get $sinks "$name $kind"] {
      lassign $record pin instance arrival
      if {[dict exists $port_registers $instance]} {
        set offset [expr {$arrival - $mean}]
        lappend offsets $offset
        if {abs($offset) > $window} {
          lappend outside_lines [format "  %-6s %+8.1f  %s" $name $offset $pin]
        }
      }
    }
  }
  if {![llength $offsets]} {
    lappend lines [format "%-6s %9d" $name 0]
    continue
  }
  set outside [llength [lmap offset $offsets {
    if {abs($offset) <= $window} continue
    set offset
  }]]
  lappend lines [format "%-6s %9d %+12.1f %+12.1f %8d %10.1f" $name [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $outside $window]
}
lappend lines "(offsets in ps from the mean insertion of the clock's flops; window: 5% of the period or 30 ps, the wider)"
if {[llength $outside_lines]} {
  lappend lines "" "port registers outside the window (clock, offset ps, clock pin):" {*}$outside_lines
}
finish $lines $failures
