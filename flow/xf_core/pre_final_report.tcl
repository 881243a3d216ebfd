# M8 and M9 have no resistance in the platform, which stops the grid's drop analysis, so
# they take the extraction rules' resistance and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
