# PICTURE
# The supply mesh hides the floorplan at this scale, and standard cells are drawn only below about 0.2 um a pixel.
save_image -width 3200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/reports/olr_top_place.png
