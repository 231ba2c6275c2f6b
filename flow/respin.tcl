# Release 1.3, the respin: read after the release's settings, and changes only what the respin changes

# repair target, a shorter core period; sign-off and views keep the release's constraints
set repair_sdc constraints/respin/repair.sdc

# hold reserve for a later metal-only change
set tree_hold_margin 15
set route_hold_margin 15
set eco_hold_margin 13

# spare cells
set spare_control_units {
  u_cmd_path.u_retry.
  u_cmd_path.u_history.
  u_cmd_path.u_host_cmd.
  u_regbank.
  u_read_path.u_lockstep.
}
set spare_distance 15.0
set spare_reach 10.0
set spare_control_pitch 16.0
set spare_pitch 40.0
set spare_cluster_width 4.0
set spare_macro_clearance 2.5
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_flops_chained 1
set spare_cells {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  delay HB1xp67_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  mux2  AO22x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_R  1
}

# port buffers
set keep_port_buffers 1
