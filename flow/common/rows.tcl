# Rows stop at the macros' halos, so no cell lands in a pin channel's access area
cut_rows -halo_width_x $::env(ROW_HALO) -halo_width_y $::env(ROW_HALO)
