# SLOW CORNER AND DATABASE
if {![info exists ::env(SLOW_LIB_FILES)] || [string trim $::env(SLOW_LIB_FILES)] eq ""} {
  utl::error FLW 950 "No Liberty files for the slow corner: SLOW_LIB_FILES is not set."
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

set database $::env(REPORT_ODB)
if {![file readable $database]} {
  utl::error FLW 951 "Cannot read the database $database."
}
read_db $database

# CLOCKS
# propagated with a tree
set tree_masters {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set tree_masters [get_name $lib_cell] 1
  }
}
set ::clock_tree_built 0
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $tree_masters [[[$driver getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc constraints/gbu_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated through the tree"
} else {
  set clocks "ideal, since the database has no clock tree"
}

# PARASITICS
# SPEF if given, else placement
set spef ""
if {[info exists ::env(REPORT_SPEF)]} {
  set spef [string trim $::env(REPORT_SPEF)]
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    utl::error FLW 952 "Cannot read the SPEF $spef."
  }
  read_spef $spef

  # Drivers without a load (a clock tree's dummy load, an unused input) may stay unannotated.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![string match "*unannotated drivers*" $annotation]} {
    utl::error FLW 953 "Cannot read the parasitic annotation report."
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
    utl::error FLW 954 "$spef leaves [llength $unannotated] loaded nets unannotated, such as [lindex $unannotated 0]."
  }
  set parasitics "from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # clock wires on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# PATH GROUPS
# In an overflow bank, read to accumulate also covers the key compare of the probe.
set crossbar {}
foreach cell [all_registers -cells] {
  if {[string match u_xbar.* [get_full_name $cell]]} {
    lappend crossbar $cell
  }
}
if {![llength $crossbar]} {
  utl::error FLW 955 "No crossbar registers (u_xbar.*) in $database."
}

# worst path, slack and endpoint
proc worst_path {from to} {
  set path_ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $path_ends]} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}

set banks {}
for {set index 0} {$index < 8} {incr index} {
  lappend banks "g_direct\[$index\].u_direct_bank"
}
for {set index 0} {$index < 2} {incr index} {
  lappend banks "g_overflow\[$index\].u_overflow_bank"
}

# REPORT
set failures {}
set lines [list "Worst setup slack per bank at the slow corner, $database" \
  "func constraints, clocks $clocks, parasitics $parasitics" ""]
lappend lines [format "%-30s %9s  %-36s %9s  %-36s" bank "xbar ps" "worst endpoint" "read ps" "worst endpoint"]
set worst {}
foreach bank $banks {
  set cells [get_cells -quiet $bank.*]
  set macros {}
  foreach cell $cells {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macros $cell
    }
  }
  if {![llength $macros]} {
    lappend failures "$bank has no macros"
    continue
  }
  set row [format "%-30s" $bank]
  foreach {group from} [list crossbar-to-bank $crossbar read-to-accumulate $macros] {
    set path [worst_path $from $cells]
    if {![llength $path]} {
      lappend failures "$bank: no $group path"
      append row [format " %9s  %-36s" - -]
      continue
    }
    lassign $path slack endpoint
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    set endpoint [regsub {\$[^/]*} [string range $endpoint [string length $bank.] end] {}]
    append row [format " %9.1f  %-36s" $slack $endpoint]
  }
  lappend lines $row
}
lappend lines "(xbar: crossbar to bank, from the u_xbar flops; read: read to accumulate, from the bank's macros)"
dict for {group slack} $worst {
  lappend lines [format "worst %s slack %.1f ps" $group $slack]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/bank_slack.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  utl::error FLW 956 "The bank slack cannot be measured for every bank and path group."
}
