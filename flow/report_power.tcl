set corner $::env(POWER_CORNER)
set libraries_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_name)] || [string trim $::env($libraries_name)] eq ""} {
  utl::error FLW 946 "No Liberty files for the corner '$corner': $libraries_name is not set."
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env($libraries_name) {
  if {![string match */fakeregfile_128x64.lib $library]} {
    read_liberty $library
  }
}
# The register files' Liberty as sign-off's power step reads it. Its read data arc is combinational there, and
# with the kit's clocked arc the timer keeps no toggle rate on the read data nets, the loads' pins included.
if {![file readable $::env(POWER_MACRO_LIB)]} {
  utl::error FLW 957 "Cannot read $::env(POWER_MACRO_LIB) (POWER_MACRO_LIB)."
}
read_liberty $::env(POWER_MACRO_LIB)

foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY} {
  if {![file readable $::env($name)]} {
    utl::error FLW 947 "Cannot read $::env($name) ($name)."
  }
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# DRIVERS AND LOADS
# As constraints/gbu_func.sdc sets them. No clock is defined: every pin takes its toggle rate from the workload.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# WORKLOAD ACTIVITY
# The file that sign-off's activity step writes: toggle rate and duty of every pin from the workload simulation.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
proc activity_name {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  set inst [get_cells -of_objects $pin]
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
    continue
  }
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    incr unannotated
  }
}
puts "Pins without a workload toggle rate: $unannotated"
if {$unannotated} {
  utl::error FLW 948 "$unannotated pins have no toggle rate from the workload."
}

# POWER OF EVERY CELL
set scene [sta::cmd_scene]
set rows {}
foreach inst [sta::network_leaf_instances] {
  set power [lrange [sta::instance_power $inst $scene] 0 2]
  dict set rows [get_full_name $inst] [list [get_property $inst ref_name] {*}$power]
}

# CLOCK PIN OF THE FLIP-FLOPS
# A flip-flop's internal power is the sum of what each of its pins draws when it toggles. With every pin but the
# clock held still (its duty kept, which selects the clock pin's internal power table), what is left is the
# clock pin's own internal power.
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  lappend flops $cell
  set clock_pins 0
  foreach pin [get_pins -of_objects $cell] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      incr clock_pins
      continue
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity([activity_name $pin]) 1]
  }
  if {$clock_pins != 1} {
    utl::error FLW 949 "[get_full_name $cell] has $clock_pins pins named CLK."
  }
}
set clock_pin {}
foreach cell $flops {
  dict set clock_pin [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 0]
}
puts "Flip-flops with the clock pin separated: [llength $flops]"

file mkdir $::env(POWER_DIR)
set table [open $::env(POWER_DIR)/power_$corner.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
dict for {name row} $rows {
  set clock_internal -
  if {[dict exists $clock_pin $name]} {
    set clock_internal [dict get $clock_pin $name]
  }
  puts $table [join [list [string map {\\ {}} $name] {*}$row $clock_internal] \t]
}
close $table
puts "Wrote $::env(POWER_DIR)/power_$corner.tsv: [dict size $rows] cells"
