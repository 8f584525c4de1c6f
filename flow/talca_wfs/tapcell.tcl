source $::env(FLOW_SCRIPTS)/load.tcl

# Rows within the halo of a macro are cut, so the halo keeps cells away from it.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_stage_db
