# PICTURE
# The supply mesh hides the floorplan at this scale.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/reports/olr_top_place.png
