# M8 AND M9
# The grid layers take the extraction rules' resistance, since the platform gives them none and the drop
# analysis stops (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
