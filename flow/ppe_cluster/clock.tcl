# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_engine_buffer BUFx24_ASAP7_75t_L
set ungated_clock_lead 20
set clock_wire_layer M5
set clock_layers M4-M7
# Leaf clusters of the sparse trees (ring registers, gated table and access registers) spanned up to 180 um, and
# their routed leaves reached 184 ps of slew at TT against the 60 ps limit. Leaves are kept to 40 um across, and
# longer clock wires get a buffer every 60 um. A leaf buffer drives at most 20 registers, because 30 registers on a
# BUFx8 came to 40 to 45 ps at TT on estimated wires even where they lay within 40 um.
set clock_cluster_diameter 40
set clock_cluster_size 20
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_buffer_distance 60
# engines within this of the top mean need no second round
set engine_clock_tolerance 10
# a clock gate with at most this many registers behind it drives them directly
set gate_direct_sinks 4

# repair after the tree
# Hold keeps 20 ps in hand. The routed clock reached the table response registers later than on the global
# routes, and 10 ps left them 16 ps short at FF after detailed routing. Flat timing also reads hold into the engines
# 10 to 20 ps worse than their views, which carry no on-chip variation.
set setup_margin 0
set hold_margin 20
# clock gates of port registers: moved when this many of their registers are this late on the port mean
set port_gate_min_registers 8
set port_gate_tolerance 15
set port_gate_buffer BUFx8_ASAP7_75t_L

# slew and capacitance are repaired with a margin for the routed detours
set slew_margin 10
set cap_margin 10
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_delay_cells {
  {HB1xp67_ASAP7_75t_R 13 26}
  {HB2xp67_ASAP7_75t_R 20 40}
  {HB3xp67_ASAP7_75t_R 28 56}
  {HB4xp67_ASAP7_75t_R 36 75}
}
