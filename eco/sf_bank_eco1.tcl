# ============================================================================
# sf_bank_eco1.tcl : PROTOCOL_LOG as a gate-level patch on spares
# ============================================================================

# Entries are {name type pins group}; a group goes to one spare cluster.
#
# The log loads on the next-state term of proto_error, the input of the gate
# on that register's D pin that does not come from rst_n. The term is
# buffered once next to that gate, which is weak, and again for each group
# of bits. Each bit is a spare flop with a hold multiplexer (AO22) from its
# inverted output and a reset (NOR2), whose reset inverter is fed from the
# nearest copy of rst_n. The kind is taken from the flit's data and beat
# bits (ack[11], ack[12]), which equal the term that fired whenever the log
# loads. Word 11 of the read multiplexer ORs the log into csr_rdata[12:0],
# whose next state is 0 for that word in the base.
set eco_cells {
  {log_term     BUFx4   {A @apart:u_pet.proto_error$_SDFF_PP0_/D:rst_n Y term}}
  {log_load0    BUFx4   {A term Y load0} log0}
  {log_hold0    INVx1   {A load0 Y hold0} log0}
  {log_reset0   INVx1   {A @tree:rst_n Y reset0} log0}
  {log_mux0     AO22x1  {A1 load0 A2 @u_pet.ack[0]$_DFFE_PP_/QN B1 hold0 B2 log0_n Y mux0_n} log0}
  {log_next0    NOR2x1  {A reset0 B mux0_n Y next0} log0}
  {log0         SDFHx1  {D next0 QN log0_n} log0}
  {log_mux1     AO22x1  {A1 load0 A2 @u_pet.ack[1]$_DFFE_PP_/QN B1 hold0 B2 log1_n Y mux1_n} log0}
  {log_next1    NOR2x1  {A reset0 B mux1_n Y next1} log0}
  {log1         SDFHx1  {D next1 QN log1_n} log0}
  {log_mux2     AO22x1  {A1 load0 A2 @u_pet.ack[2]$_DFFE_PP_/QN B1 hold0 B2 log2_n Y mux2_n} log0}
  {log_next2    NOR2x1  {A reset0 B mux2_n Y next2} log0}
  {log2         SDFHx1  {D next2 QN log2_n} log0}
  {log_mux3     AO22x1  {A1 load0 A2 @u_pet.ack[3]$_DFFE_PP_/QN B1 hold0 B2 log3_n Y mux3_n} log0}
  {log_next3    NOR2x1  {A reset0 B mux3_n Y next3} log0}
  {log3         SDFHx1  {D next3 QN log3_n} log0}
  {log_load1    BUFx4   {A term Y load1} log1}
  {log_hold1    INVx1   {A load1 Y hold1} log1}
  {log_reset1   INVx1   {A @tree:rst_n Y reset1} log1}
  {log_mux4     AO22x1  {A1 load1 A2 @u_pet.ack[4]$_DFFE_PP_/QN B1 hold1 B2 log4_n Y mux4_n} log1}
  {log_next4    NOR2x1  {A reset1 B mux4_n Y next4} log1}
  {log4         SDFHx1  {D next4 QN log4_n} log1}
  {log_mux5     AO22x1  {A1 load1 A2 @u_pet.ack[5]$_DFFE_PP_/QN B1 hold1 B2 log5_n Y mux5_n} log1}
  {log_next5    NOR2x1  {A reset1 B mux5_n Y next5} log1}
  {log5         SDFHx1  {D next5 QN log5_n} log1}
  {log_mux6     AO22x1  {A1 load1 A2 @u_pet.ack[6]$_DFFE_PP_/QN B1 hold1 B2 log6_n Y mux6_n} log1}
  {log_next6    NOR2x1  {A reset1 B mux6_n Y next6} log1}
  {log6         SDFHx1  {D next6 QN log6_n} log1}
  {log_mux7     AO22x1  {A1 load1 A2 @u_pet.ack[7]$_DFFE_PP_/QN B1 hold1 B2 log7_n Y mux7_n} log1}
  {log_next7    NOR2x1  {A reset1 B mux7_n Y next7} log1}
  {log7         SDFHx1  {D next7 QN log7_n} log1}
  {log_load2    BUFx4   {A term Y load2} log2}
  {log_hold2    INVx1   {A load2 Y hold2} log2}
  {log_reset2   INVx1   {A @tree:rst_n Y reset2} log2}
  {log_mux8     AO22x1  {A1 load2 A2 @u_pet.ack[8]$_DFFE_PP_/QN B1 hold2 B2 log8_n Y mux8_n} log2}
  {log_next8    NOR2x1  {A reset2 B mux8_n Y next8} log2}
  {log8         SDFHx1  {D next8 QN log8_n} log2}
  {log_mux9     AO22x1  {A1 load2 A2 @u_pet.ack[9]$_DFFE_PP_/QN B1 hold2 B2 log9_n Y mux9_n} log2}
  {log_next9    NOR2x1  {A reset2 B mux9_n Y next9} log2}
  {log9         SDFHx1  {D next9 QN log9_n} log2}
  {log_mux10    AO22x1  {A1 load2 A2 @u_pet.ack[10]$_DFFE_PP_/QN B1 hold2 B2 log10_n Y mux10_n} log2}
  {log_next10   NOR2x1  {A reset2 B mux10_n Y next10} log2}
  {log10        SDFHx1  {D next10 QN log10_n} log2}
  {log_load3    BUFx4   {A term Y load3} log3}
  {log_hold3    INVx1   {A load3 Y hold3} log3}
  {log_reset3   INVx1   {A @tree:rst_n Y reset3} log3}
  {kind_beat    INVx1   {A @u_pet.ack[12]$_DFFE_PP_/QN Y beat} log3}
  {kind_low     NOR2x1  {A @u_pet.ack[11]$_DFFE_PP_/QN B beat Y kind_low_n} log3}
  {log_mux11    AO22x1  {A1 load3 A2 kind_low_n B1 hold3 B2 log11_n Y mux11_n} log3}
  {log_next11   NOR2x1  {A reset3 B mux11_n Y next11} log3}
  {log11        SDFHx1  {D next11 QN log11_n} log3}
  {log_mux12    AO22x1  {A1 load3 A2 @u_pet.ack[11]$_DFFE_PP_/QN B1 hold3 B2 log12_n Y mux12_n} log3}
  {log_next12   NOR2x1  {A reset3 B mux12_n Y next12} log3}
  {log12        SDFHx1  {D next12 QN log12_n} log3}
  {read_access  NOR2x1  {A @u_csr.access$_SDFF_PP0_/QN B @u_csr.access_addr[3]$_DFFE_PP_/QN Y access_high} select}
  {read_low     NOR2x1  {A @u_csr.access_addr[1]$_DFFE_PP_/QN B @u_csr.access_addr[0]$_DFFE_PP_/QN Y low_bits} select}
  {read_write   NAND2x1 {A @u_csr.access_write$_DFFE_PP_/QN B @u_csr.access_addr[2]$_DFFE_PP_/QN Y write_or_bit2} select}
  {read_word    NAND2x1 {A access_high B low_bits Y word_n} select}
  {read_select  OR2x2   {A word_n B write_or_bit2 Y select_n} select}
  {read_bit0    NOR2x1  {A select_n B log0_n Y bit0} read0}
  {read_or0     OR2x2   {A @u_csr.csr_rdata[0]$_SDFF_PP0_/D B bit0 Y >u_csr.csr_rdata[0]$_SDFF_PP0_/D} read0}
  {read_bit1    NOR2x1  {A select_n B log1_n Y bit1} read1}
  {read_or1     OR2x2   {A @u_csr.csr_rdata[1]$_SDFF_PP0_/D B bit1 Y >u_csr.csr_rdata[1]$_SDFF_PP0_/D} read1}
  {read_bit2    NOR2x1  {A select_n B log2_n Y bit2} read2}
  {read_or2     OR2x2   {A @u_csr.csr_rdata[2]$_SDFF_PP0_/D B bit2 Y >u_csr.csr_rdata[2]$_SDFF_PP0_/D} read2}
  {read_bit3    NOR2x1  {A select_n B log3_n Y bit3} read3}
  {read_or3     OR2x2   {A @u_csr.csr_rdata[3]$_SDFF_PP0_/D B bit3 Y >u_csr.csr_rdata[3]$_SDFF_PP0_/D} read3}
  {read_bit4    NOR2x1  {A select_n B log4_n Y bit4} read4}
  {read_or4     OR2x2   {A @u_csr.csr_rdata[4]$_SDFF_PP0_/D B bit4 Y >u_csr.csr_rdata[4]$_SDFF_PP0_/D} read4}
  {read_bit5    NOR2x1  {A select_n B log5_n Y bit5} read5}
  {read_or5     OR2x2   {A @u_csr.csr_rdata[5]$_SDFF_PP0_/D B bit5 Y >u_csr.csr_rdata[5]$_SDFF_PP0_/D} read5}
  {read_bit6    NOR2x1  {A select_n B log6_n Y bit6} read6}
  {read_or6     OR2x2   {A @u_csr.csr_rdata[6]$_SDFF_PP0_/D B bit6 Y >u_csr.csr_rdata[6]$_SDFF_PP0_/D} read6}
  {read_bit7    NOR2x1  {A select_n B log7_n Y bit7} read7}
  {read_or7     OR2x2   {A @u_csr.csr_rdata[7]$_SDFF_PP0_/D B bit7 Y >u_csr.csr_rdata[7]$_SDFF_PP0_/D} read7}
  {read_bit8    NOR2x1  {A select_n B log8_n Y bit8} read8}
  {read_or8     OR2x2   {A @u_csr.csr_rdata[8]$_SDFF_PP0_/D B bit8 Y >u_csr.csr_rdata[8]$_SDFF_PP0_/D} read8}
  {read_bit9    NOR2x1  {A select_n B log9_n Y bit9} read9}
  {read_or9     OR2x2   {A @u_csr.csr_rdata[9]$_SDFF_PP0_/D B bit9 Y >u_csr.csr_rdata[9]$_SDFF_PP0_/D} read9}
  {read_bit10   NOR2x1  {A select_n B log10_n Y bit10} read10}
  {read_or10    OR2x2   {A @u_csr.csr_rdata[10]$_SDFF_PP0_/D B bit10 Y >u_csr.csr_rdata[10]$_SDFF_PP0_/D} read10}
  {read_bit11   NOR2x1  {A select_n B log11_n Y bit11} read11}
  {read_or11    OR2x2   {A @u_csr.csr_rdata[11]$_SDFF_PP0_/D B bit11 Y >u_csr.csr_rdata[11]$_SDFF_PP0_/D} read11}
  {read_bit12   NOR2x1  {A select_n B log12_n Y bit12} read12}
  {read_or12    OR2x2   {A @u_csr.csr_rdata[12]$_SDFF_PP0_/D B bit12 Y >u_csr.csr_rdata[12]$_SDFF_PP0_/D} read12}
}
