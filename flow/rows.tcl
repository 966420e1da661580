# Rows cut around the macros

# No row is left in a macro's halo or in the gap between back-to-back macros,
# so no cell can be placed there.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
