# POWER STRAP RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021). The values
# are per unit length in the Liberty's units (kohm per um), so at the layers' LEF width of 0.04 um the
# solver takes 0.336 and 0.356 ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
