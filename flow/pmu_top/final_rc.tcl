# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the grid's straps there (PSM-0021). They take the sheet values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
