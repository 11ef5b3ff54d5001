gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -width 900 $::env(IMAGE)
