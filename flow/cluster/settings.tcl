# Cluster layout settings

set design cmp_cluster

# Engines in the corners, each with its pins facing the spine
set engine_master cmp_engine
set engine_places {
  u_engine0 {west north}
  u_engine1 {east north}
  u_engine2 {west south}
  u_engine3 {east south}
}
set engine_gap 2.16
set core_margin 1.08
set tap_distance 25

# The engine's intake frames each pass by counting its groups and never reads cmp_last, so the
# engine's views time nothing at that pin
set unread_block_pins {u_engine*/cmp_last}

# Spine
# Each side has two columns of three buffers, listed from south to north. The inner column faces the
# centre column and holds the staging buffers at the heights of their engines' pins, because their write
# queues need the centre column's rows. The page buffers take the outer column and the middle row. A
# strip of channel_width beside the engines, and a band between the columns, hold the logic on the
# outer column's pin side and the boundary registers.
set ram_master fakeram_256x128
set staging_regexp {u_stage\..*g_ram\[(\d+)\]}
set page_buffer_regexp {g_pagebuf\[(\d+)\].*g_buf\[(\d+)\]}
set spine_columns {
  inner {staging:south page1:north staging:north}
  outer {page0:south page1:south page0:north}
}
set centre_width 24.0
# At 8 um the band filled to the placement density on a placed trial, so it keeps 6 um of rows
set band_width 10.0
set channel_width 8.0
set column_gap 3.5
set macro_side_halo 2.0
set macro_end_halo 1.0
# Cut the rows above and below the buffers and engines by half a gap, so that the gaps between a column's
# buffers hold no cells. The 1.5 um of rows that the 1 um halo left there took a spare group, a staging
# ring's registers and their hold buffers against the engines' outputs, and every global route of the
# gated buffers left one to four edges one track over in the gap of the east inner column.
set row_end_halo 1.75

# Pins on the south and north edges, within the spine
set pin_layer M5
set south_pins {s_axis_* clk_core rst_core_n m_axis_*}
set north_pins {reg_* clk_reg rst_reg_n scan_*}

# Power grid
# Rails and M5 and M6 straps cover the spine, M7 runs over the whole die to the engines' M6 pins,
# and the main M8 and M9 mesh is fed from the bumps.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 10.0
set m9_width 1.6
set bump_pitch 50.0
set bump_size 16.0
set bump_source_step 2.0
set ram_power_mw 5.0

# Sign-off gives M8 and M9 0.4 ohm a square, 0.01 kohm/um at their least width
set upper_resistance 0.01

# Placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
# As in the engine, keep a quarter of M2 to M4 for pin access. Keep a twentieth of the layers above, which
# hold only the stream and register pins at the die's edges: with a tenth, the buses that cross the west
# inner column on M6 left four gcell edges at the middle buffer's edges one track over at global route.
set layer_adjustments {M2-M4 0.25 M5-M7 0.05}
set place_density 0.60

# Pad the page buffer controllers by a site a side, because they crowd the ends of the buffer groups,
# where the wires to the centre column turn round the macros (two edges one track over at global route).
# Pad the staging rings' registers by two sites, whose hold buffers against the engines' outputs left four
# edges one track over among the east ring's registers beside its staging buffer, and one edge with a
# site a side.
set padded_cells {g_pagebuf* 1 u_stage.g_ring* 2}
set chain_ports {clk_core {16 17 18} clk_reg {19}}
set chain_by_gate 1

# Spare cells
# Each group holds the small fixes' gates, the cluster's own most used gate, a flop of each kind and a tie
# pair, all RVT at unit drive or above. Groups reach every placed cell within 18 um of their centre, and
# at least 2% of the standard cells. The tree and the repairs put buffers in the open spine between the
# placed logic, and at 21 um a clock buffer came 27 um from the nearest spare, so 7 um is kept for
# those buffers, the group's own extent and legalization.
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
  oai22    OAI22x1_ASAP7_75t_R
  dffhqn   DFFHQNx1_ASAP7_75t_R
  sdfh     SDFHx1_ASAP7_75t_R
  dffasr   DFFASRHQNx1_ASAP7_75t_R
  tiehi    TIEHIx1_ASAP7_75t_R
  tielo    TIELOx1_ASAP7_75t_R
}
set spare_share 0.02
set spare_centre_reach 18.0
# A strip's groups legalize along it, so their cells spread over several um. At a reach of 19 um a hold
# buffer in the west boundary strip came 25.9 um from the nearest unused DFFHQN.
set spare_strip_reach 17.0
set spare_group_width 4.0
set spare_strip_width 12.0
set spare_group_limit 120
# Cover the strips over their whole length, because repair put buffers 28 um from the nearest group in a
# stretch of strip that held no logic at placement. A strip's groups then stand up to twice the reach
# apart and spread along the strip once legalized, and at 22 um a cell between two came 26 um from both.
set spare_strip_cover 1

# Clock tree
# The page and staging buffers are clocked ahead of their flops as in the engine. The engines' registers
# must stay within 24 ps of the cluster's port registers at both corners.
set clock_cells {BUFx*_ASAP7_75t_L INVx*_ASAP7_75t_L}
set clock_wire_layer M5
set macro_clock_pins {fakeram_256x128 clk}
# Each buffer's clock pin sits behind its own gate and 5 um of wire, and the farthest buffer's lead varies
# more from one build to the next than without the gates: asked for 85 ps it came 0.4 ps short of 35 ps at
# FF, and asked for 90 ps it gave 26.3 to 50.1 ps, so the cluster asks 100 ps.
set macro_advance 100
set least_macro_advance 35
# A macro led by less than the least and this margin after the tree gets its gate moved up a level
set macro_lead_margin 10
# Stand each buffer's clock gate 5 um out from the buffer's pin edge and 5 um towards the buffer's middle,
# because the clock pin lies 0.5 um from the buffer's end. A gate at the pin, or only 5 um out from it,
# stood at the mouth of the gap above the east staging buffer, where the staging ring's registers and
# their hold buffers against the engines' outputs meet, and global route left one to four edges one
# track over there.
set macro_gate_offset {5.0 5.0}
set block_skew_limit 24
# Build the tree up to six times, until no two port registers across an engine's boundary are more than
# 20 ps apart on the placement's estimate, which leaves room for the change that extraction brings
set block_skew_goal 20
set clock_tree_builds 6
# Leave the spare flops out of the tree and hang each on the nearest leaf without port registers after
# it, because on the port registers' leaves they deepened the register side of each engine's boundary
set spare_flops_after_tree 1
# A spare flop takes a free leaf with a sink within 35 um, and a group with none gets a buffer of its own.
# With no reach 22 spare flops had over 60 ps of clock slew at TT, and 47 spares on the port registers'
# leaves left the routed boundary skew at 24.5 ps.
set spare_leaf_reach 35.0
set spare_clock_buffer BUFx4_ASAP7_75t_L
# Sizes tried for the buffer that drives each engine's clock pin alone
set block_pin_drivers {BUFx*_ASAP7_75t_L}

# Timing repair
set setup_margin 15
set hold_margin 10
# The routed ECO's slew repair splits the input bus's select trees along the west band and leaves their
# paths just above a 15 ps margin, so the ECO repairs setup up to 70 ps. In release 1.3 that class fell
# from +229.6 ps routed to +21.6 ps after the ECO, and came to +77.2 ps with this margin.
set eco_setup_margin 70

# Finish
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
