# Exceptions on both fixed one-cycle paths, read after the functional constraints so that
# the fixed-path check must fail
set_multicycle_path -setup 2 -from [get_cells u_bcast.key_q*] -to [get_cells u_grid.g_row*.g_column?0?.u_cell.inner_q*]
set_max_delay 600 -from [get_cells u_fifo*.u_row.af_grid_q*]
