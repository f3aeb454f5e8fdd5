# ==============================================================================
# spare_plan.tcl - spare cell island contents and grid
# ==============================================================================

# Island contents, as cell type and count. A count a/b puts a cells into
# every b-th island of its kind, and types of one kind take turns.
set standard_island {
    sg13g2_sdfrbpq_1  1
    sg13g2_buf_8      1
    sg13g2_buf_4      1
    sg13g2_buf_2      1
    sg13g2_inv_1      1
    sg13g2_inv_2      1
    sg13g2_nand2_1    1
    sg13g2_nand2_2    1
    sg13g2_nor2_1     1
    sg13g2_nor2_2     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_a22oi_1    1
    sg13g2_xor2_1     1
    sg13g2_xnor2_1    1
    sg13g2_mux2_1     1
    sg13g2_nand3_1    1
    sg13g2_and2_2     1
}

# Narrowing stage of u_vrf, sized from the rounding change mapped onto the
# spare types
set narrowing_island {
    sg13g2_o21ai_1    5
    sg13g2_a22oi_1    4
    sg13g2_xor2_1     3
    sg13g2_buf_2      2
    sg13g2_nor2b_1    2
    sg13g2_nand2_1    2
    sg13g2_nand4_1    1
    sg13g2_xnor2_1    2
    sg13g2_nand3_1    1/2
    sg13g2_nor3_1     1/2
    sg13g2_a21oi_1    1/2
    sg13g2_nand2b_1   1/2
    sg13g2_or4_1      1/2
    sg13g2_nor2_1     1/3
    sg13g2_nand3b_1   1/4
    sg13g2_inv_1      1/4
    sg13g2_and3_2     1/4
    sg13g2_and2_1     1/4
    sg13g2_a221oi_1   1/4
    sg13g2_nor2b_2    1/4
    sg13g2_buf_4      1/4
}

# Register file and APB read path, sized from the status flag change mapped
# onto the spare types
set regs_island {
    sg13g2_a22oi_1    5
    sg13g2_nor2_1     3
    sg13g2_nand2_1    2
    sg13g2_inv_1      2
    sg13g2_and2_1     2
    sg13g2_sdfrbpq_1  1
    sg13g2_nor2b_1    1
    sg13g2_nand3_1    1
    sg13g2_a221oi_1   1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_buf_2      1
    sg13g2_nor3_1     1/2
    sg13g2_nand4_1    1/2
    sg13g2_nand2b_1   1/2
    sg13g2_buf_4      1/2
    sg13g2_nand3b_1   1/3
    sg13g2_or4_1      1/4
    sg13g2_and4_2     1/4
    sg13g2_and3_2     1/4
    sg13g2_nand2_2    1/4
    sg13g2_inv_2      1/4
    sg13g2_nor4_2     1/4
    sg13g2_nor2b_2    1/4
    sg13g2_nor2_2     1/4
    sg13g2_and2_2     1/4
    sg13g2_a21oi_2    1/4
}

# Standard islands stand on a square grid over the core. Dense islands stand
# on a finer grid over each region, at every point that has one of the
# region's registers within the region's reach.
set island_pitch 430.0
set dense_regions {
    narrowing {^u_vrf\.(collect_q|bcast_q|src_q)\[}                 40.0 20.0
    regs      {^u_regs\.[a-z_]+_q(\[[0-9]+\])?\$_[A-Z0-9_]+_$}  80.0 40.0
}

# An island takes sites in rows within this distance of its centre, and a
# grid point with no free site that near gets no island.
set island_span 24.0

# Ties: one cell drives at most this many spare inputs, and a spare flop's
# reset is tied inactive so that it shifts.
set tie_fanout 8
set low_cell   sg13g2_tielo
set high_cell  sg13g2_tiehi
