set database $::env(REPORT_ODB)
if {![file readable $database]} {
  utl::error FLW 980 "Cannot read the database $database."
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# AREA BY CELL CLASS
# fillers and decaps not counted
set classes {
  CORE {logic and buffers} CORE_TIEHIGH ties CORE_TIELOW ties CORE_WELLTAP taps
  CORE_SPACER {fillers and decaps} BLOCK macros
}
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[dict exists $classes $type]} {
    set class [dict get $classes $type]
  } else {
    set class "other ($type)"
  }
  dict incr counts $class
  dict incr areas $class [expr {[$master getWidth] * [$master getHeight]}]
}
set areas [dict map {class area} $areas {expr {$area / ($dbu * $dbu)}}]
if {![dict exists $counts {logic and buffers}]} {
  utl::error FLW 981 "$database holds no standard cells."
}

set cell_count 0
set cell_area 0.0
dict for {class count} $counts {
  if {$class ni {{fillers and decaps} macros}} {
    incr cell_count $count
    set cell_area [expr {$cell_area + [dict get $areas $class]}]
  }
}
set macro_area 0.0
if {[dict exists $areas macros]} {
  set macro_area [dict get $areas macros]
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]

set lines [list "Utilization of $database" ""]
lappend lines [format "%-28s %8s %12s" class cells "area um2"]
foreach class [lsort [dict keys $counts]] {
  lappend lines [format "%-28s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
lappend lines [format "%-28s %8d %12.1f" "standard cells counted" $cell_count $cell_area]
lappend lines ""
lappend lines [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" [expr {[$core dx] / $dbu}] \
  [expr {[$core dy] / $dbu}] $core_area [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
lappend lines [format "utilization of the core, cells and macros:  %.3f (specification 0.48)" \
  [expr {($cell_area + $macro_area) / $core_area}]]
lappend lines [format "utilization of the area free of macros:     %.3f" [expr {$cell_area / $free_area}]]

# FROZEN OUTLINE
# core and die as set
set failures {}
set frozen {}
foreach name {CORE_AREA DIE_AREA} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    dict set frozen $name $::env($name)
  }
}
if {[dict size $frozen] == 1} {
  lappend failures "only [dict keys $frozen] is set, so the outline cannot be compared"
} elseif {[dict size $frozen] == 2} {
  foreach {name rect} [list CORE_AREA $core DIE_AREA $die] {
    set actual [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set expected {}
    foreach value [dict get $frozen $name] {
      lappend expected [expr {round($value * $dbu)}]
    }
    if {$actual ne $expected} {
      lappend failures [format "%s is %s um in the database, not the frozen %s um" $name \
        [lmap value $actual {format %.3f [expr {$value / $dbu}]}] [dict get $frozen $name]]
    }
  }
  if {![llength $failures]} {
    lappend lines "outline: core and die match the frozen CORE_AREA and DIE_AREA"
  }
} else {
  lappend lines "outline: not frozen (no CORE_AREA or DIE_AREA in the flow configuration)"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}

# REPORT
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/utilization.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  utl::error FLW 982 "The outline does not match the frozen CORE_AREA and DIE_AREA."
}
