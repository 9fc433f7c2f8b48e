# DEF and PNG name the input and the picture, HEATMAP a heat map to show
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

set option {Nets/* false}
if {[info exists ::env(HEATMAP)]} {
  set option [list "Heat Maps/$::env(HEATMAP)" true]
}
set resolution 2.5
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option $option $::env(PNG)
