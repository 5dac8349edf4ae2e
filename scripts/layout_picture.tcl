# Small layout picture for the README
read_db $::env(DATABASE)

# Draw without the supply grid, at 0.25 um a pixel, the coarsest at which the viewer still draws standard cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
