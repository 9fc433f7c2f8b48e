set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set sdc_file $::env(SYNTH_SDC)

# libraries
# scan flops stay out of synthesis because the layout swaps every flop after the floorplan
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl?r* sg13g2_dlh*} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set_thread_count $::env(SYNTH_THREADS)

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)

# registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
report_design_area
write_verilog -noattr $::env(SYNTH_OUT)
