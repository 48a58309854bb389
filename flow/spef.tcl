# PARASITICS
# Shared by the views, their read-back and the hand-off timing and IR reports. It runs in openroad and in sta.

# Reads a SPEF and stops on any warning, on a partly annotated net, or on a net with loads that the SPEF does not
# cover. A driver that has no load (a clock tree's dummy load, an unused input) needs no parasitics. Returns the
# counts as a line for the report. With several corners loaded, give their names: the SPEF is then read for each.
proc gbu_read_spef {spef {corners {}}} {
  if {![file readable $spef]} {
    error "cannot read the SPEF $spef"
  }
  sta::redirect_string_begin
  if {[llength $corners]} {
    set failed 0
    foreach corner $corners {
      if {[catch {read_spef -corner $corner $spef} message]} {
        set failed 1
        break
      }
    }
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
