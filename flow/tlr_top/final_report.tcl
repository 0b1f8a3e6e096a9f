# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis
# of the straps there; the values are the extraction rules' (kohm per um)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
