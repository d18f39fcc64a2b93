set design ppe_cluster
set macros {ppe_engine}
set engine_views build/ppe_engine/views
set block_views [dict create ppe_engine [dict create \
  lef $engine_views/ppe_engine.lef \
  lib [dict create SS $engine_views/ppe_engine_ss.lib TT $engine_views/ppe_engine_tt.lib FF $engine_views/ppe_engine_ff.lib]]]
set top_layer M7

# synthesis
# the engine's own macros are read only so that the engine's files, which the top black-boxes, still elaborate
set block_macros {fakeram_256x128 fakeram7_64x256}

set flavors {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synchronizer_modules {ppe_sync ppe_reset_sync}

# floorplan
set core_margin 1.08
set channel 10.368
# The spine was 90.72 um at first. Its global route then needed 85% of M2, and the detailed router left 31,570
# violations among the cell pins, most of them on M2. At 124.2 um the route keeps half of M2 free, as in the engine.
set spine 124.2
set macro_halo 1.08
set engine_orientations {R0 MX}
# The engines stand half an M5 pitch in from the core edge, so that their M5 pins lie on the top's M5 tracks. From
# the core edge itself the router found no access point for hdr_data[0] of the west engines (DRT-0073).
set engine_offset 0.024
set site_width 0.054

# pins
set pin_tracks 2
set pin_depth 0.216
set pin_plan {
  {north M7 {1 2} {tbl0_req_valid tbl0_req_tag[0:5] tbl0_req_key[0:127] tbl0_credit tbl0_rsp_valid tbl0_rsp_tag[0:5] tbl0_rsp_data[0:63]
                   tbl1_req_valid tbl1_req_tag[0:5] tbl1_req_key[0:127] tbl1_credit tbl1_rsp_valid tbl1_rsp_tag[0:5] tbl1_rsp_data[0:63]}}
  {south M7 {1 2} {scan_en scan_mode scan_in[0:88] scan_out[0:88] pkt_rst_n pkt_clk ring_clk ring_rst_n
                   ring_node_id[0:1] ring_in_valid ring_in_data[0:63] ring_out_valid ring_out_data[0:63]}}
  {west {M4 M6} spine {hdr_valid hdr_ready hdr_last hdr_data[0:511] hdr_side[0:31] pt_in_data[0:511] pt_in_side[0:47]}}
  {east {M4 M6} spine {res_tvalid res_tready res_tdata[0:255] pt_out_data[0:511] pt_out_side[0:47]}}
}

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.300}
set m6_strap {0.288 0.096 0.513}
set m7_strap {0.544 0.544 1.0 10.8}
set mesh_strap {1.6 1.6 2.0 21.6}
# M9 at half the M8 pitch, so that every 16 um bump pad on the 50 um grid lands on a strap of its rail
set m9_strap {1.6 1.6 2.0 10.8}

# scan
set scan_chains 9
set scan_max_length 800

# placement
set port_buffer_cell BUFx2_ASAP7_75t_R
set place_density 0.30
