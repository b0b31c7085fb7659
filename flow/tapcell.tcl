# No tap cells in this kit: cut the rows around every macro
cut_rows -halo_width_x $::env(MACRO_EDGE_HALO) -halo_width_y $::env(MACRO_EDGE_HALO)
