# PARASITICS
# This file uses sta commands only, since it runs in sta as well as in openroad.
# A SPEF read without a corner annotates only one corner, so with several corners defined, name them.
proc gbu_read_spef {spef {corners {}}} {
  if {![file readable $spef]} {
    error "cannot read the SPEF $spef"
  }
  sta::redirect_string_begin
  if {[llength $corners]} {
    set failed [catch {foreach corner $corners {read_spef -corner $corner $spef}} message]
  } else {
    set failed [catch {read_spef $spef} message]
  }
  set output [sta::redirect_string_end]
  if {$failed} {
    error "read_spef $spef: $message"
  }
  if {[regexp -nocase -line {^.*warning.*$} $output warning]} {
    error "read_spef $spef: $warning"
  }

  # every net annotated in full
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  if {$partial > 0} {
    error "$spef annotates $partial nets only in part"
  }

  # Drivers without a load (a clock tree's dummy load, an unused input) may stay unannotated.
  set loaded {}
  foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*)Found} $annotation] 1] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        lappend loaded $name
        continue
      }
      set driver [sta::get_port_pin $port]
    }
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  if {[llength $loaded]} {
    error "$spef leaves [llength $loaded] loaded nets unannotated, such as [lindex $loaded 0]"
  }
  return "[llength [get_nets *]] nets, every loaded net annotated; $unannotated drivers without a load have no parasitics"
}
