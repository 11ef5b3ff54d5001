# Rows stop short of each macro by one site column and one row, and a piece narrower than 14 um is dropped,
# because a shorter row beside a macro gets no tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $::env(MACRO_ROW_HALO_Y) \
  -row_min_width 14 -row_min_height 14
