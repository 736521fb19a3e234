# Bank settings with the pins on a horizontal layer

set macro_halo 2.0
set pin_edge bottom
set pin_layer M4
set signal_layers M2-M6
set clock_layers M4-M6
