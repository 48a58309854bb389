# CELL AND MACRO AREA
# Flops are counted at the size of their scan twin, since scan_replace.tcl swaps it in after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# CORE
# The height is rounded to 2.16 um (eight rows, 45 M4 tracks) and the width to 0.432 um (eight sites, nine M5
# tracks), so that macros and pins land on the grid. The frozen CORE_AREA in flow/config.mk skips this.
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set utilization 0.48
  set aspect 1.2
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {2.16 * round(sqrt($core_area / $aspect) / 2.16)}]
  set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]
  set margin 2.16
  set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

# summary line
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
