# global routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# detailed routing and fill
set bottom_layer M2
set fill_masters {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
