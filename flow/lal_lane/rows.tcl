# The kit needs no taps. Rows are cut a full halo from every macro, so no
# cell can sit in a halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
