# Layer adjustments for global routing
# Detailed routing of the first full pass spent most of its first iteration on M2
# end-of-line and spacing markers (7,341 of 24,298 were eolKeepOut on M2), while M3 and M4
# were a third used. M2 keeps half its tracks back, so that global routes move up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
