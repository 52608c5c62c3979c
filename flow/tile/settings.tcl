# outline
set core_utilization 0.68
set core_aspect 2.0
set core_margin 1.08

# Supply straps, VDD and VSS interleaved at half the pitch. The top's M7 straps
# repeat at twice this pitch, so each of its VSS and VDD pairs stands over tile
# M5 straps of the same nets in every column.
set strap_pitch 4.32
set m5_strap_width 0.12
set m6_strap_width 0.288

# signal pins on the south edge, spread as far as the edge allows
set pin_pitch_most 0.288
set pin_edge_margin 1.08
set pin_group_gap 0.432
set pin_layers {M5 M3}
