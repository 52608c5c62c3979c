# outline
set strip_least 24.0
set east_margin 4.0
set north_margin 4.0
set south_margin 4.0
set spine_height 68.0
set channel_least 2.0
set channel_most 12.0
set core_margin 1.08

# supply straps: M5 and M6 in the top's own regions, M7 over the whole die at
# twice the tile's strap pitch, M8 and M9 a mesh over the whole core
set strap_pitch 4.32
set own_strap_offset 1.08
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_pitch 8.64
set m7_strap_width 0.544
set tile_strap_offset 1.08
set bump_strap_pitch 5.0
set bump_strap_width 1.48
set bump_feed_step 2.0
set bump_pitch 50.0
set bump_size 16.0

# placement
set apb_length 30.0

# pins
set pin_pitch 0.144
set pin_group_gap 0.432
