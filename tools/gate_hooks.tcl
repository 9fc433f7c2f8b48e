# the layout tool leaves the arcs from the flip-flops' reset pins out of its timing graph, and write_sdf then
# gives them no delay (STA-3199); its switch for them is not OpenROAD's sta_preset_clr_arcs_enabled (STA-9741)
proc time_reset_arcs {} {
  set ::sta_preset_clear_arcs_enabled 1
}
