# backscatter read-back
set table_sources [get_pins {u_regfile/bs_value*/CLK u_geometry/g_table*entry*/CLK}]
set read_hold [get_pins {u_regfile/rdata*/D}]
# The named entry and the table change only on a BS_TABLE write, and never from the cycle
# before a read's capture to the capture (assertion a_table_still in the register file), so
# their paths into the read hold have two cycles. The path from the select register through
# the lookup to the read hold stays a single-cycle path.
set_multicycle_path -setup 2 -from $table_sources -to $read_hold
# hold stays at the launch edge
set_multicycle_path -hold 1 -from $table_sources -to $read_hold
