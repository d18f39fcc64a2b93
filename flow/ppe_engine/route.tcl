# global routing
# M2 carries the rails and reaches every cell pin, and most first-pass router violations were on M2, so the global
# route leaves it more room
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}

# detailed routing and fill
set bottom_layer M2
set drc_report_step 10
set fill_masters {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}

# Pin access ahead of the global route chose access points at a fakeram's pin edge that stopped the router at once
# (GRT-0229) on the spread placement. The detailed router finds its own.
set pin_access_first 0
