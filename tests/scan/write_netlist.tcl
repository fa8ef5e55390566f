# Verilog netlist of a placed nlc for the scan shift simulation

read_db $::env(SCAN_ODB)

# Bad cases edit the database here
if {$::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# Cells without a signal pin (taps, fillers, decaps) stay out
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
