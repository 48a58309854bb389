# HAND-OFF VIEWS
# The Liberty timing model of one corner (VIEW_CORNER, the only corner loaded, since with several loaded the fast
# model takes the slow clock-to-output and hides hold misses at the top), and in the slow session the abstract LEF.
set corner $::env(VIEW_CORNER)
set libraries_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_name)] || [string trim $::env($libraries_name)] eq ""} {
  utl::error FLW 995 "No Liberty files for the corner '$corner': $libraries_name is not set."
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env($libraries_name) {
  read_liberty $library
}

set database $::env(VIEW_ODB)
if {![file readable $database]} {
  utl::error FLW 809 "Cannot read the database $database."
}
read_db $database
source flow/spef.tcl
puts "SPEF: [gbu_read_spef $::env(VIEW_SPEF)]"

# MODEL CONSTRAINTS
# The functional constraints with ideal drivers at the inputs. write_timing_model would count a driving cell into
# every input arc, and set_drive 0 does not remove a driving cell that the SDC set (OpenSTA keeps both, and the
# cell wins), so the model is written from a copy of the SDC without its set_driving_cell line.
set input [open constraints/gbu_func.sdc]
set lines [split [read $input] "\n"]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $dropped] != 1 || [string match {*\\} [lindex $dropped 0]]} {
  utl::error FLW 810 "constraints/gbu_func.sdc should set the driving cell in one line of its own."
}
set model_sdc $::env(VIEW_MODEL_SDC)
set output [open $model_sdc w]
puts $output "# constraints/gbu_func.sdc without its set_driving_cell line, written by flow/write_views.tcl (make views)"
puts $output [join $kept "\n"]
close $output

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
# The model holds the block's own insertion delay; the source latency is the chip's
set_clock_latency -source 0 [all_clocks]

# VIEWS
set folder $::env(VIEW_DIR)
file mkdir $folder
write_timing_model -library_name gbu_$corner -cell_name gbu $folder/gbu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/gbu.lef
}
