read_db $::env(HANDOFF_ODB)

# fill cells have no signal pin and no device, so both netlists leave them out, and keep the antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_POWER_NETLIST)
