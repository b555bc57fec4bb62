# ------------------------------------------------------------------
# mbm_top_revb.patch : STATUS bit 7 CREDIT_OVERRUN, revision B
# ------------------------------------------------------------------

# Written for the netlist of revision B. Every net and cell named here
# has the same connections in revision B's routed layout as in revision
# A's, so this patch takes the same spares with the same connections.

# Credit-drop pulses from the partitions
net    eco_credit_drop_0
net    eco_credit_drop_1
net    eco_credit_drop_2
net    eco_credit_drop_3
net    eco_credit_drop_4
net    eco_credit_drop_5
net    eco_credit_drop_6
net    eco_credit_drop_7
pin    u_port0          spare_out[0]          eco_credit_drop_0
pin    u_port1          spare_out[0]          eco_credit_drop_1
pin    u_port2          spare_out[0]          eco_credit_drop_2
pin    u_port3          spare_out[0]          eco_credit_drop_3
pin    u_port4          spare_out[0]          eco_credit_drop_4
pin    u_port5          spare_out[0]          eco_credit_drop_5
pin    u_port6          spare_out[0]          eco_credit_drop_6
pin    u_port7          spare_out[0]          eco_credit_drop_7

# OR of each column's north and south partition, then along the spine
net    eco_credit_drop_column0
net    eco_credit_drop_column1
net    eco_credit_drop_column2
net    eco_credit_drop_column3
net    eco_credit_drop_west
net    eco_credit_drop_east
net    eco_credit_overrun_set
spare  spare_s07_or0    A=eco_credit_drop_0        B=eco_credit_drop_4        Y=eco_credit_drop_column0
spare  spare_s10_or0    A=eco_credit_drop_1        B=eco_credit_drop_5        Y=eco_credit_drop_column1
spare  spare_s13_or0    A=eco_credit_drop_2        B=eco_credit_drop_6        Y=eco_credit_drop_column2
spare  spare_s08_or0    A=eco_credit_drop_3        B=eco_credit_drop_7        Y=eco_credit_drop_column3
spare  spare_s02_or0    A=eco_credit_drop_column0  B=eco_credit_drop_column1  Y=eco_credit_drop_west
spare  spare_s16_or0    A=eco_credit_drop_column2  B=eco_credit_drop_column3  Y=eco_credit_drop_east
spare  spare_s22_or0    A=eco_credit_drop_west     B=eco_credit_drop_east     Y=eco_credit_overrun_set

# Bit 7 in the flop of cluster s22, whose QN (scan_link_23929) is the
# bit. D = !(core reset released & (set | bit & !write-1 clear)), so a
# set wins over a clear and the core reset clears the bit. _14246_ is
# the STATUS write strobe, _11787_ write data bit 7 and net12738 the
# released core reset of the register block.
net    eco_credit_overrun_clear_n
net    eco_credit_overrun_keep
net    eco_credit_overrun_next_n
spare  spare_s22_nand0  A=_14246_                  B=_11787_                  Y=eco_credit_overrun_clear_n
spare  spare_s22_and0   A=scan_link_23929          B=eco_credit_overrun_clear_n  Y=eco_credit_overrun_keep
spare  spare_s22_oai0   A1=eco_credit_overrun_set  A2=eco_credit_overrun_keep  B1=net12738  Y=eco_credit_overrun_next_n
spare  spare_s22_flop0  D=eco_credit_overrun_next_n

# Read-back: bit 7 at the STATUS address (_14000_, with the response
# enable net17239, as for the other STATUS bits) joins the next value
# of response bit 7
net    eco_credit_overrun_read_n
net    eco_credit_overrun_read
net    eco_response_data_7_next
spare  spare_s22_nand1  A=_14000_                  B=scan_link_23929          Y=eco_credit_overrun_read_n
spare  spare_s22_inv0   A=eco_credit_overrun_read_n  Y=eco_credit_overrun_read
spare  spare_s22_ao0    A1=net17239  A2=eco_credit_overrun_read  B1=_14102_  B2=_14102_  Y=eco_response_data_7_next
pin    u_apb_regs.response_data\[7\]$_DFFE_PP_  D  eco_response_data_7_next
