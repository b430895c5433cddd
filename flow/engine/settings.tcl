# Engine layout settings

set design cmp_engine

# Floorplan
# The core is held to the outline of the RTL freeze, which was sized for 56% utilization at 1.6:1.
# Cells added since then raise the starting utilization instead of the area.
set frozen_core {99.252 158.760}
set core_margin 1.08
set tap_distance 25

# Register file columns from west to east
# Each column stands east of its own logic band, which is as wide as the cell area of its units.
# Cells outside the units go to the west band.
set macro_master fakeregfile_128x64
set macro_columns {g_hash_bank g_cwin_bank g_dwin_bank}
set band_units {
  {top u_intake u_hash u_bucket u_packer u_ctrl}
  {u_fetch u_compare u_select}
  {u_decomp}
}
set macro_side_halo 2.0
set macro_end_halo 1.0
set least_band_width 13.0
set pin_access_layers {M3 M5}

# Pins on the west edge, spread over the height of a spine macro group
set pin_layer M4
set pin_span_master fakeram_256x128
set pin_order {ctl_* vd_* ev_* pk_* cmp_* ref_* clk_core rst_n scan_*}

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set macro_power_mw 3.0

# Placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
# Keep a quarter of M2 to M4 for the router's pin access, but a tenth of M5 and M6, which hold no pins.
# Over the register files M6 is the only horizontal layer, and a quarter off it left nine edges there
# one track short.
set layer_adjustments {M2-M4 0.25 M5-M6 0.10}
set place_density 0.70
# Pad the decompressor's token queue, whose stored flops, read multiplexers and the hold buffers on their
# scan links left eight gcell edges one track over near the top of its band when closed at 1.111 ns. With
# the macro clock gates, two sites a side still left one edge there one track over, so three are kept.
set padded_cells {u_decomp.u_queue.* 3}
set chain_ports {clk_core {0 1 2 3}}
# Keep the flops behind each clock gate together in the chains, as in the cluster, because the links
# between gates' branches took most of the engine's 1,460 hold buffers, 96 of them on the valid bits'
# new gates, and left two gcell edges one track over at global route
set chain_by_gate 1

# Spare cells
# Each group holds the small fixes' gates, the level's own most used gate, a flop of each kind and a tie
# pair, all RVT at unit drive or above. Groups reach every cell within 21 um of their centre, which
# leaves 4 um of the 25 um goal for the group's own extent and legalization, and are at least 2% of the
# standard cells.
set spare_prefix spare_
set spare_cells {
  inv_0    INVx1_ASAP7_75t_R
  inv_1    INVx1_ASAP7_75t_R
  buf      BUFx2_ASAP7_75t_R
  nand2_0  NAND2x1_ASAP7_75t_R
  nand2_1  NAND2x1_ASAP7_75t_R
  nor2     NOR2x1_ASAP7_75t_R
  and2     AND2x2_ASAP7_75t_R
  or2      OR2x2_ASAP7_75t_R
  xor2     XOR2x1_ASAP7_75t_R
  xnor2    XNOR2x1_ASAP7_75t_R
  aoi21    AOI21x1_ASAP7_75t_R
  oai21    OAI21x1_ASAP7_75t_R
  ao22     AO22x1_ASAP7_75t_R
  nand3    NAND3x1_ASAP7_75t_R
  nor3     NOR3x1_ASAP7_75t_R
  ao32     AO32x1_ASAP7_75t_R
  sdfh     SDFHx1_ASAP7_75t_R
  dffasr   DFFASRHQNx1_ASAP7_75t_R
  tiehi    TIEHIx1_ASAP7_75t_R
  tielo    TIELOx1_ASAP7_75t_R
}
set spare_share 0.02
set spare_centre_reach 21.0
set spare_strip_reach 24.0
set spare_group_width 6.0
set spare_strip_width 12.0
set spare_group_limit 120

# Clock tree cells and wire layer
set clock_cells {BUFx*_ASAP7_75t_L INVx*_ASAP7_75t_L}
set clock_wire_layer M5

# Clock the register files ahead of their flops. The tree is asked for 85 ps at the slow corner,
# which came out near 42 ps at the fast one, where at least 35 ps is needed.
set macro_clock_pins {fakeregfile_128x64 rclk fakeregfile_128x64 wclk}
set macro_advance 85
set least_macro_advance 35

# Timing repair margins
# Hold keeps 10 ps in hand for the cluster's flat timing.
set setup_margin 15
set hold_margin 10

# Fillers of each Vt implant, which add no metal beside the routes
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
