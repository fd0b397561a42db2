gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach inst $::picture_cells {
    gui::highlight_inst [$inst getName] 0
}
save_image -width 1000 $::env(PICTURE_PNG)
exit
