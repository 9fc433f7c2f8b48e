read_db $::env(ODB_FILE)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
