# HAND-OFF STATIC IR DROP
# psm on the final database at one corner (IR_CORNER), for VDD and VSS, in two cases. The workload case takes the
# activity that sign-off's workload run measured, the default case the timer's default activity on the functional
# constraints. In both, every register file draws its Liberty power plus the specification's macro power, as
# sign-off's ir check charges it. The report judges nothing and sets sign-off's own figures beside its own.
set corner $::env(IR_CORNER)
set libraries_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_name)] || [string trim $::env($libraries_name)] eq ""} {
  utl::error FLW 921 "No Liberty files for the corner '$corner': $libraries_name is not set."
}

# SIGN-OFF RUN
# The workload's activity and the figures of sign-off's ir check come from the sign-off run of this database,
# which its report names by checksum
set signoff_dir $::env(IR_SIGNOFF_DIR)
set activity $signoff_dir/activity/activity.tcl
if {![file readable $activity]} {
  utl::error FLW 820 "Cannot read the workload's activity $activity; make signoff writes it."
}
package require json
set report_file $signoff_dir/report.json
if {[catch {
  set input [open $report_file]
  set signoff [json::json2dict [read $input]]
  close $input
} message]} {
  utl::error FLW 821 "Cannot read sign-off's report $report_file: $message"
}
set database $::env(HANDOFF_ODB)
if {![file readable $database]} {
  utl::error FLW 922 "Cannot read the database $database."
}
set digest [lindex [exec sha256sum $database] 0]
if {![dict exists $signoff inputs $database] || [dict get $signoff inputs $database] ne $digest} {
  utl::error FLW 822 "$report_file is not of this database: its inputs give no $database with sha256 $digest."
}
if {![dict exists $signoff figures power_mw] || ![dict exists $signoff checks ir items]} {
  utl::error FLW 823 "$report_file gives no power figure (power_mw) or no items of the ir check."
}
set signoff_power [dict get $signoff figures power_mw]
set signoff_drops {}
foreach item [dict get $signoff checks ir items] {
  if {[regexp {^drop/(\w+)$} [dict get $item name] -> net_name]} {
    if {![regexp {^([0-9.]+) % .*, ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)} [dict get $item text] \
        -> percent millivolts instance x y]} {
      utl::error FLW 824 "Cannot read sign-off's drop of $net_name: '[dict get $item text]'."
    }
    dict set signoff_drops $net_name [list $percent $millivolts $instance $x $y]
  }
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env($libraries_name) {
  read_liberty $library
}

read_db $database
source flow/spef.tcl
set parasitics [gbu_read_spef $::env(HANDOFF_SPEF)]
set ::clock_tree_built 1
read_sdc constraints/gbu_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYER RESISTANCE
# As the flow's final report sets it: the platform's values, then M8 and M9, which the platform leaves at zero
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/layer_rc.tcl

# SUPPLY
# The corner's supply is that of its first library, which psm also takes as the default library
set supply [[[lindex [get_libs *] 0] default_operating_conditions] voltage]
if {!($supply > 0)} {
  utl::error FLW 923 "The $corner corner's Liberty gives no supply voltage."
}

# MACRO POWER
# psm adds the power set on an instance to the instance's Liberty power, which is how sign-off charges the
# specification's macro power. psm's own total counts the set power in place of the Liberty power, so the
# report sums the power itself and checks psm's total against that.
set input [open signoff/gbu.limits.toml]
set limits [read $input]
close $input
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_table]} {
  utl::error FLW 924 "signoff/gbu.limits.toml gives no macro power (macro_mw)."
}
set macro_power {}
foreach {name milliwatts} [regsub -all {[=,]} $macro_table " "] {
  dict set macro_power $name $milliwatts
}
set macro_count 0
set macro_added 0.0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [expr {[dict get $macro_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$instance getName] -power $watts
    set macro_added [expr {$macro_added + $watts}]
    incr macro_count
  }
}
if {$macro_count == 0} {
  utl::error FLW 825 "No instance of [join [dict keys $macro_power] {, }] in the database."
}

# FEED POINTS
# signoff/gbu_power.toml lists each net's feed points as layer, x and y. psm reads sources from a file of x, y,
# size and voltage, and ties each to the nearest node of the net's top layer, so the points are taken as they
# are, with size 0, where their layer is the net's top layer.
set input [open signoff/gbu_power.toml]
set feeds {}
set net_name ""
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> net_name]} {
    dict set feeds $net_name {}
  } elseif {$net_name ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    dict lappend feeds $net_name [list $layer $x $y]
  } elseif {[regexp {^\s*\]} $line]} {
    set net_name ""
  }
}
close $input

set top_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $feeds $net_name] || ![dict exists $signoff_drops $net_name]} {
    utl::error FLW 925 "No net $net_name in the database, no feed points for it in signoff/gbu_power.toml, or no\
      drop of it in $report_file."
  }
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set top_layer [[[ord::get_db] getTech] findRoutingLayer $top_level]
  dict set top_layers $net_name [$top_layer getName]
  set voltage [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  set output [open $::env(HANDOFF_DIR)/ir_${corner}_$net_name.vsrc w]
  foreach feed [dict get $feeds $net_name] {
    lassign $feed layer x y
    if {$layer ne [$top_layer getName]} {
      utl::error FLW 926 "A feed point of $net_name is on $layer; psm feeds only the net's top layer, [$top_layer getName]."
    }
    puts $output "$x, $y, 0, $voltage"
  }
  close $output
}

# ANALYSIS OF ONE CASE
# Both rails with the activity that is set; appends to the report's lines and the summary's rows
proc analyze_case {case} {
  global corner supply feeds top_layers macro_added macro_count lines summaries
  set directory $::env(HANDOFF_DIR)

  sta::redirect_string_begin
  report_power -digits 6
  set power_report [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> liberty_macros]} {
    utl::error FLW 826 "The $case case's power report has no Total or Macro line."
  }
  set total [expr {$liberty_total + $macro_added}]
  lappend lines [format "%s case: %.2f mW, of it %.2f mW Liberty power of the cells and %.2f mW of the %d register\
    files (%.2f mW Liberty, %.2f mW specification)" $case [expr {$total * 1e3}] \
    [expr {($liberty_total - $liberty_macros) * 1e3}] [expr {($liberty_macros + $macro_added) * 1e3}] $macro_count \
    [expr {$liberty_macros * 1e3}] [expr {$macro_added * 1e3}]]

  foreach net_name {VDD VSS} {
    # The source count and the layer resistances come from psm's debug output
    set voltages $directory/ir_${corner}_${case}_$net_name.csv
    psm::clear_solvers
    set_debug_level PSM solve 3
    set_debug_level PSM resistance 1
    sta::redirect_string_begin
    analyze_power_grid -net $net_name -vsrc $directory/ir_${corner}_$net_name.vsrc -voltage_file $voltages \
      -error_file $directory/ir_${corner}_${case}_$net_name.markers
    set analysis [sta::redirect_string_end]
    set_debug_level PSM solve 0
    set_debug_level PSM resistance 0
    puts [join [lsearch -all -inline -not -regexp [split $analysis "\n"] {Searching for|Adding source}] "\n"]

    set figures {}
    foreach {key pattern} {
      power {Total power\s*:\s*(\S+) W} worst {Worstcase voltage\s*:\s*(\S+) V} drop {Worstcase IR drop\s*:\s*(\S+) V}
      percent {Percentage drop\s*:\s*(\S+) %} nodes {Source nodes: (\d+)}
    } {
      if {![regexp $pattern $analysis -> value]} {
        utl::error FLW 927 "The IR report of $net_name gives no $key figure."
      }
      dict set figures $key $value
    }
    set psm_total [expr {[dict get $figures power] + $liberty_macros}]
    if {abs($psm_total - $total) > 0.01 * $total} {
      utl::error FLW 827 [format "psm's total power of %s in the %s case, %.1f mW with the register files' Liberty\
        power, is not the %.1f mW that the report sums." $net_name $case [expr {$psm_total * 1e3}] [expr {$total * 1e3}]]
    }
    if {$net_name eq "VDD" && $case eq "default"} {
      set resistances {}
      foreach {all layer value unit} [regexp -all -inline -line {^[ \t]+(\w+): (\S+) Ohm per (square|cut)} $analysis] {
        if {$value > 0} {
          dict set resistances $layer $value
        }
      }
      if {![dict size $resistances]} {
        utl::error FLW 929 "psm reported no layer resistance."
      }
      set listing [lmap {layer value} $resistances {format "%s %.4g" $layer $value}]
      lappend lines "layer resistance as psm took it (ohm per square, per cut for vias): [join $listing {, }]"
    }
    set feed_count [llength [dict get $feeds $net_name]]
    if {[dict get $figures nodes] != $feed_count} {
      utl::error FLW 928 "$feed_count feed points of $net_name met [dict get $figures nodes] distinct grid nodes."
    }

    # LOCATION
    # The cell pin with the largest drop. The solver's worst node may lie on the grid between pins, so both
    # figures are given.
    set input [open $voltages]
    gets $input
    set worst_pin {}
    set worst_pin_drop -1.0
    while {[gets $input line] >= 0} {
      lassign [split $line ","] instance term layer x y value
      set drop [expr {$net_name eq "VSS" ? $value : $supply - $value}]
      if {$drop > $worst_pin_drop} {
        set worst_pin_drop $drop
        set worst_pin [list $instance $term $layer $x $y]
      }
    }
    close $input
    if {$worst_pin eq ""} {
      utl::error FLW 828 "psm wrote no cell pin of $net_name to $voltages."
    }
    lassign $worst_pin instance term layer x y
    set instance [string map {\\ ""} $instance]
    set drop_mv [expr {[dict get $figures drop] * 1e3}]
    lappend lines [format "%s %s: worst drop %.2f mV, %.2f%% of %.3f V; %d feed points on %s" $case $net_name \
      $drop_mv [dict get $figures percent] $supply $feed_count [dict get $top_layers $net_name]]
    lappend lines [format "  worst pin %s/%s on %s at (%.3f, %.3f) um: %.2f mV" $instance $term $layer $x $y \
      [expr {$worst_pin_drop * 1e3}]]
    lappend summaries [format "%-9s %-4s %-8s %8.2f %7.2f %7.3f %9.1f   (%.3f, %.3f) um %s/%s" $case $net_name \
      $corner $drop_mv [dict get $figures percent] $supply [expr {$total * 1e3}] $x $y $instance $term]
  }
}

# CASES
# The default case comes first, since the workload's activity, once set, stays for the session
set lines [list "Static IR drop of gbu at the $corner corner, supply [format %.3f $supply] V" "database $database" \
  "parasitics $::env(HANDOFF_SPEF): $parasitics" \
  "feed points from signoff/gbu_power.toml; M8 and M9 resistance from flow/layer_rc.tcl" \
  "default case: constraints/gbu_func.sdc with the timer's default activity" \
  "workload case: constraints/gbu_func.sdc with the activity of $activity" \
  "both cases: $macro_count register files draw their Liberty power plus their specification power" ""]
set summaries {}
analyze_case default
namespace eval ::so {}
source $activity
analyze_case workload

set signoff_rows {}
foreach net_name {VDD VSS} {
  lassign [dict get $signoff_drops $net_name] percent millivolts instance x y
  set signoff_supply [expr {$millivolts / $percent / 10.0}]
  lappend lines [format "sign-off's ir check, workload case at typical: %s %.2f mV, %.2f%% of %.3f V, %.1f mW, at %s (%s, %s) um" \
    $net_name $millivolts $percent $signoff_supply $signoff_power $instance $x $y]
  lappend signoff_rows [format "%-9s %-4s %-8s %8.2f %7.2f %7.3f %9.1f   (%s, %s) um %s" signoff $net_name typical \
    $millivolts $percent $signoff_supply $signoff_power $x $y $instance]
}

set output [open $::env(HANDOFF_DIR)/ir_$corner.rpt w]
puts $output [join $lines "\n"]
close $output
set output [open $::env(HANDOFF_DIR)/ir_$corner.summary w]
puts $output [join [lsort -decreasing -index 0 $summaries] "\n"]
close $output
set output [open $::env(HANDOFF_DIR)/ir_signoff.summary w]
puts $output [join $signoff_rows "\n"]
close $output
puts [join $lines "\n"]
