# parasitics of a routed layout, extracted as sign-off extracts them
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(EXTRACT_DEF)

# cut resistances in ohms, which the rules leave out
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal $::env(EXTRACT_SPEF_DIR)/nominal.spef
write_spef $nominal

# the kit's rules are nominal only, so the capacitance is spread by 12% up at the slow corner and down at
# the fast one, the range of the kit's other rule sets, as sign-off spreads it
proc write_scaled {source target scale} {
  set in [open $source r]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    error "no capacitance unit line in $source"
  }
}

write_scaled $nominal $::env(EXTRACT_SPEF_DIR)/slow.spef 1.12
write_scaled $nominal $::env(EXTRACT_SPEF_DIR)/fast.spef 0.88
file delete $nominal
