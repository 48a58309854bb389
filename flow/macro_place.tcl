# MACRO BANDS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)

# register files by bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp {g_direct\[(\d+)\]\.u_direct_bank\.u_sram_(sum|count)\.u_macro$} $plain -> bank role]} {
    dict set banks direct$bank $role $inst
  } elseif {[regexp {g_overflow\[(\d+)\]\.u_overflow_bank\.u_sram_(key|sum|count)\.u_macro$} $plain -> bank role]} {
    dict set banks overflow$bank $role $inst
  } else {
    utl::error FLW 901 "Register file $name belongs to no known bank."
  }
}

# bands from west to east
set direct_banks [llength [lsearch -all [dict keys $banks] direct*]]
set band_size [expr {$direct_banks / 2}]
set north {}
set south {}
for {set bank 0} {$bank < $band_size} {incr bank} {
  lappend north direct$bank
  lappend south direct[expr {$bank + $band_size}]
}
lappend north overflow0
lappend south overflow1

# CHANNELS
# spare width shared equally
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set macros_in_band [expr {2 * $band_size + 3}]
set channels_in_band [expr {$band_size + 2}]
set channel [expr {($core_right - $core_left - $macros_in_band * $macro_width - $band_size * 2 * $halo) / $channels_in_band}]
if {$channel < 2 * $halo + 2.16} {
  utl::error FLW 902 [format "Core is too narrow for the macro bands: channel %.2f um." $channel]
}
puts [format "Macro bands: %d macros a band, channel %.2f um" $macros_in_band $channel]

# PLACEMENT
# Corners snap to the site grid in x and to 2.16 um in y, where rows and M4 tracks meet, so that the macro pins
# lie on M4 tracks. MY has its pins on the east edge and R0 on the west, so a bank's macros face their channel.
set north_y [expr {2.16 * floor(($core_top - $macro_height) / 2.16 + 1e-6)}]
set south_y $core_bottom
foreach {band y} [list $north $north_y $south $south_y] {
  set x $core_left
  foreach bank $band {
    # instance, orientation, following channel
    if {[string match direct* $bank]} {
      set order [list [dict get $banks $bank sum] MY $channel [dict get $banks $bank count] R0 0]
    } else {
      set order [list [dict get $banks $bank key] MY $channel [dict get $banks $bank sum] R0 $channel \
        [dict get $banks $bank count] R0 0]
    }
    foreach {inst orient after} $order {
      set snapped [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
      place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      set x [expr {$x + $macro_width + $after}]
    }
    set x [expr {$x + 2 * $halo}]
  }
}
