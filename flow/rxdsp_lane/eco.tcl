# HOLD
# Hold into the SRAM address and data pins needs buffering at the fast corner.
set hold_margin 0.1
set hold_buffer sg13g2_dlygate4sd3_1

# SPARES
# Spares go in after global placement, inputs tied, one group per 100 um square.
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1}
set spare_pitch 100.0

# REPAIR
set setup_margin 0.0
set max_repair_buffers 0.1
