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
# The timing-driven placement after the spare stage still moves the control registers, one in a hundred
# by 10 um or more, so the clusters are planned 7 um inside the distance that the layout must keep.
set spare_reach 8.0
set spare_control_pitch 16.0
set spare_pitch 40.0
set spare_cluster_width 4.0
set spare_macro_clearance 2.5
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_flops_chained 1
set spare_cells {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  delay HB1xp67_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2  NOR2x1_ASAP7_75t_L  1
  and2  AND2x2_ASAP7_75t_L  1
  or3   OR3x1_ASAP7_75t_L   1
  or5   OR5x1_ASAP7_75t_L   1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  ao32  AO32x1_ASAP7_75t_L  1
  oa211 OA211x2_ASAP7_75t_L 2
  oa21  OA21x2_ASAP7_75t_L  1
  oa22  OA22x2_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  mux2  AO22x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_R  1
}

# port buffers
set keep_port_buffers 1

# Wire values fitted to the sign-off's extraction of release 1.0.1's routed layout by make respin-layer-rc
# (scripts/layer_rc.tcl and scripts/layer_rc.py, runs/s03_correlation), in kilohms and fF per um. M1 carries no
# routed signal and keeps the platform's value.
set fitted_layers {
  M2 2.97530E-02 1.76863E-01
  M3 3.12885E-02 1.38864E-01
  M4 1.80264E-02 1.66615E-01
  M5 1.89864E-02 1.60279E-01
  M6 1.18752E-02 1.68900E-01
  M7 1.25094E-02 1.43761E-01
}
set fitted_vias {
  V1 1.75632E-02
  V2 1.77806E-02
  V3 1.76995E-02
  V4 1.22299E-02
  V5 1.22112E-02
  V6 8.60062E-03
}
set fitted_signal {4.74779E-02 1.60691E-01}

# The router's own extractor reads about 11% more capacitance than the sign-off's, so the routed
# layout is extracted as the sign-off extracts it.
set open_extraction 1
