source flow/common/kit.tcl

set def [flow_setting PICTURE_DEF build/tile/place.def]
set png [flow_setting PICTURE_PNG build/tile/place.png]
set width [flow_setting PICTURE_WIDTH 360]
foreach lef [flow_setting PICTURE_LEFS ""] {
  read_lef $lef
}
read_def $def

# Cells and the straps above the rails, or for a die too large to draw its cells, the density
# of the placement over the blocks.
set options [list -display_option {Nets/Signal false} -display_option {Layers/M1 false} -display_option {Layers/M2 false}]
if {[flow_setting PICTURE_VIEW cells] eq "density"} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $width {*}$options $png
