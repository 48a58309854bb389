source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}
set failures {}

# CONSTRAINTS
# Every SDC is read afresh for names that match nothing, since the flow's own copy drops them. The flow's SDC
# comes first and alone, so that check_setup sees what the flow times with.
proc read_constraints {sdc} {
  upvar 1 failures failures
  tee -variable messages [list read_sdc $sdc]
  foreach line [split $messages "\n"] {
    if {[string match "*not found*" $line] || [string match "*ERROR*" $line]} {
      lappend failures "$sdc: $line"
    }
  }
}
read_constraints constraints/gbu_flow.sdc
tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}
read_constraints constraints/gbu_func.sdc
read_constraints constraints/gbu_shift.sdc

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] &&
        [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# each grid reaches its pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# RESULT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 910 "[llength $failures] problems in the placed design."
}
puts "Constraints, macros and supplies pass."
