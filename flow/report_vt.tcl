set database $::env(REPORT_ODB)
if {![file readable $database]} {
  utl::error FLW 938 "Cannot read the database $database."
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CELLS BY THRESHOLD VOLTAGE
# class CORE cells only
set names {L LVT SL SLVT R RVT SRAM SRAM}
set counts {}
set areas {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $names $suffix]} {
    dict incr unknown [$master getName]
    continue
  }
  set vt [dict get $names $suffix]
  dict incr counts $vt
  dict incr areas $vt [expr {[$master getWidth] * [$master getHeight]}]
}
set total_count [tcl::mathop::+ 0 {*}[dict values $counts]]
set total_area [tcl::mathop::+ 0 {*}[dict values $areas]]
if {$total_count == 0} {
  utl::error FLW 936 "$database holds no standard cells of class CORE."
}

set lines [list "Threshold voltage mix of $database (cells of class CORE)" ""]
lappend lines [format "%-6s %8s %8s %12s %8s" Vt cells share "area um2" share]
foreach vt [lsort [dict keys $counts]] {
  lappend lines [format "%-6s %8d %7.1f%% %12.1f %7.1f%%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total_count}] [expr {[dict get $areas $vt] / ($dbu * $dbu)}] \
    [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
lappend lines [format "%-6s %8d %8s %12.1f" total $total_count "" [expr {$total_area / ($dbu * $dbu)}]]

# SLVT LIMIT
set failures {}
set slvt_share 0.0
if {[dict exists $counts SLVT]} {
  set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total_count}]
}
lappend lines "" [format "SLVT share of cells %.1f%%, limit 25%%" $slvt_share]
if {$slvt_share > 25.0} {
  lappend failures [format "SLVT is %.1f%% of the cells, above 25%%" $slvt_share]
}
dict for {master count} $unknown {
  lappend failures "$count cells of $master have no known Vt"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}

# REPORT
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/vt.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  utl::error FLW 937 "The Vt mix misses its limit or cannot be measured."
}
