# global routing
# M2 and M3 reach every cell pin, so the global route leaves them more room than the buses' layers. The spine's
# height pays for the horizontal tracks that this takes. With the engine's 0.5 and 0.3 the first route of the taller
# spine overflowed and had not cleared in six of its extra rounds (14 min).
set layer_adjustments {M2 0.35 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M8 1.0}
# The global router takes the top routing layer over a macro for blocked when the layer under it is obstructed,
# so M7 over the engines would carry no wire. It routes up to M8 with no capacity on M8 instead.
set global_route_layers M2-M8
set global_route_clock_layers M4-M8
# access points of the engines' pins are found ahead of the global route
set pin_access_first 1

# detailed routing and fill
set bottom_layer M2
# a pass of the top's router takes over an hour, so every pass after the first leaves its violations on record
set drc_report_step 1
set fill_masters {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
