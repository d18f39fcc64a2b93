set design ppe_engine
set macros {fakeram_256x128 fakeram7_64x256}
set block_views {}
set top_layer M6

# synthesis
set flavors {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synchronizer_modules {ppe_sync ppe_reset_sync}

# floorplan
set utilization 0.46
set frozen_core {142.560 142.560}
set utilization_tolerance 0.05
set growth_allowance 0.15
set core_margin 1.08
set macro_halo 2.16
# The rows beside the banks' pin edges start 4.5 um out, just before an M5 strap pair. At 5.4 um the first 4.6 um of
# each row beside the west bank had rails with no via up to a strap, and two clock buffers there dropped VSS by 0.76%.
set macro_pin_keepout 4.5
set port_band 17.28
set port_fence_depth 8.64
set port_fence_width 21.6
set macro_plan {
  {fakeram7_64x256 west MY}
  {fakeram7_64x256 east R0}
  {fakeram_256x128 north R0}
}

# pins
set pin_edge south
set pin_layer M5
set pin_tracks 2
set pin_depth 0.216
set pin_order {
  hdr_data[0:255] hdr_side[0:31] hdr_valid hdr_sel hdr_last hdr_prog slot_free
  res_sel res_ready res_valid res_data[0:255]
  pkt_srst_n pkt_clk scan_en
  lkp_req lkp_req_ctx[0:2] lkp_req_key[0:127] lkp_grant
  lkp_rsp0_valid lkp_rsp0_ctx[0:2] lkp_rsp0_data[0:63]
  lkp_rsp1_valid lkp_rsp1_ctx[0:2] lkp_rsp1_data[0:63]
  hdr_data[256:511]
}

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {0.12 0.072 0.300}
set m6_strap {0.288 0.096 0.513}

# scan
set scan_chains 10
set scan_max_length 800

# placement
set port_buffer_cell BUFx2_ASAP7_75t_R
# The cells fill about a third of the room beside the macros. At 0.50 the write data of the header banks took
# long detours, and the routability mode inflated the cells by 78% and diverged.
set place_density 0.60
