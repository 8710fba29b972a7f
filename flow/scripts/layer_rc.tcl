# M8 and M9 resistance for the flow's drop analysis
# The platform leaves both layers without resistance, which stops analyze_power_grid
# (PSM-0021) once the mesh uses them. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
