# ============================================================================
# sf_bank_eco1.tcl : PROTOCOL_LOG as a gate-level patch on spares
# ============================================================================

# Written by eco/patches.py; edit that script, not this file.
#
# Entries are {name type pins group}; a group goes to one spare cluster.
#
# Each bit of the flit register (ack) is tapped by one non-inverting spare
# in the cluster beside it, with unused inputs on that cluster's ties, so
# that the register's own paths see a short stub only: tapped straight from
# a distant cluster, ack[7] lost 70 ps on its path to the free list.
#
# The log loads on the next-state term of proto_error, the input of the gate
# on that register's D pin that does not come from rst_n. The term is
# buffered once next to that gate, which is weak, and again for each group
# of bits. Each bit is a spare flop with a hold multiplexer (AO22) from its
# inverted output and a reset (NOR2), whose reset inverter is fed from the
# nearest copy of rst_n. A group of three bits fills one cluster with its
# read gates too, so the flop's output stays local beside its scan wire.
# The kind is taken from the flit's data and beat bits (ack[11], ack[12]),
# which equal the term that fired whenever the log loads. Word 11 of the
# read multiplexer ORs the log into csr_rdata[12:0], whose next state is 0
# for that word in the base.
set eco_cells {
  {tap0         BUFx4   {A @u_pet.ack[0]$_DFFE_PP_/QN Y ack0_n} taps}
  {tap1         BUFx4   {A @u_pet.ack[1]$_DFFE_PP_/QN Y ack1_n} taps}
  {tap2         OR2x2   {A @u_pet.ack[2]$_DFFE_PP_/QN B 0 Y ack2_n} taps}
  {tap3         OR2x2   {A @u_pet.ack[3]$_DFFE_PP_/QN B 0 Y ack3_n} taps}
  {tap4         OR2x2   {A @u_pet.ack[4]$_DFFE_PP_/QN B 0 Y ack4_n} taps}
  {tap5         OR2x2   {A @u_pet.ack[5]$_DFFE_PP_/QN B 0 Y ack5_n} taps}
  {tap6         OA21x2  {A1 @u_pet.ack[6]$_DFFE_PP_/QN A2 0 B 1 Y ack6_n} taps}
  {tap7         XOR2x1  {A @u_pet.ack[7]$_DFFE_PP_/QN B 0 Y ack7_n} taps}
  {tap8         AO22x1  {A1 @u_pet.ack[8]$_DFFE_PP_/QN A2 1 B1 0 B2 0 Y ack8_n} taps}
  {tap9         AO22x1  {A1 @u_pet.ack[9]$_DFFE_PP_/QN A2 1 B1 0 B2 0 Y ack9_n} taps}
  {tap10        AO22x1  {A1 @u_pet.ack[10]$_DFFE_PP_/QN A2 1 B1 0 B2 0 Y ack10_n} taps}
  {tap11        AO22x1  {A1 @u_pet.ack[11]$_DFFE_PP_/QN A2 1 B1 0 B2 0 Y ack11_n} taps}
  {tap12        HB1xp67 {A @u_pet.ack[12]$_DFFE_PP_/QN Y ack12_n} taps}
  {log_term     BUFx4   {A @apart:u_pet.proto_error$_SDFF_PP0_/D:rst_n Y term}}
  {log_load0    BUFx4   {A term Y load0} log0}
  {log_hold0    INVx1   {A load0 Y hold0} log0}
  {log_reset0   INVx1   {A @tree:rst_n Y reset0} log0}
  {read_select0 BUFx4   {A select_n Y select0_n} log0}
  {log_mux0     AO22x1  {A1 load0 A2 ack0_n B1 hold0 B2 log0_n Y mux0_n} log0}
  {log_next0    NOR2x1  {A reset0 B mux0_n Y next0} log0}
  {log0         SDFHx1  {D next0 QN log0_n} log0}
  {read_bit0    NOR2x1  {A select0_n B log0_n Y bit0} log0}
  {log_mux1     AO22x1  {A1 load0 A2 ack1_n B1 hold0 B2 log1_n Y mux1_n} log0}
  {log_next1    NOR2x1  {A reset0 B mux1_n Y next1} log0}
  {log1         SDFHx1  {D next1 QN log1_n} log0}
  {read_bit1    NOR2x1  {A select0_n B log1_n Y bit1} log0}
  {log_mux2     AO22x1  {A1 load0 A2 ack2_n B1 hold0 B2 log2_n Y mux2_n} log0}
  {log_next2    NOR2x1  {A reset0 B mux2_n Y next2} log0}
  {log2         SDFHx1  {D next2 QN log2_n} log0}
  {read_bit2    NOR2x1  {A select0_n B log2_n Y bit2} log0}
  {log_load1    BUFx4   {A term Y load1} log1}
  {log_hold1    INVx1   {A load1 Y hold1} log1}
  {log_reset1   INVx1   {A @tree:rst_n Y reset1} log1}
  {read_select1 BUFx4   {A select_n Y select1_n} log1}
  {log_mux3     AO22x1  {A1 load1 A2 ack3_n B1 hold1 B2 log3_n Y mux3_n} log1}
  {log_next3    NOR2x1  {A reset1 B mux3_n Y next3} log1}
  {log3         SDFHx1  {D next3 QN log3_n} log1}
  {read_bit3    NOR2x1  {A select1_n B log3_n Y bit3} log1}
  {log_mux4     AO22x1  {A1 load1 A2 ack4_n B1 hold1 B2 log4_n Y mux4_n} log1}
  {log_next4    NOR2x1  {A reset1 B mux4_n Y next4} log1}
  {log4         SDFHx1  {D next4 QN log4_n} log1}
  {read_bit4    NOR2x1  {A select1_n B log4_n Y bit4} log1}
  {log_mux5     AO22x1  {A1 load1 A2 ack5_n B1 hold1 B2 log5_n Y mux5_n} log1}
  {log_next5    NOR2x1  {A reset1 B mux5_n Y next5} log1}
  {log5         SDFHx1  {D next5 QN log5_n} log1}
  {read_bit5    NOR2x1  {A select1_n B log5_n Y bit5} log1}
  {log_load2    BUFx4   {A term Y load2} log2}
  {log_hold2    INVx1   {A load2 Y hold2} log2}
  {log_reset2   INVx1   {A @tree:rst_n Y reset2} log2}
  {read_select2 BUFx4   {A select_n Y select2_n} log2}
  {log_mux6     AO22x1  {A1 load2 A2 ack6_n B1 hold2 B2 log6_n Y mux6_n} log2}
  {log_next6    NOR2x1  {A reset2 B mux6_n Y next6} log2}
  {log6         SDFHx1  {D next6 QN log6_n} log2}
  {read_bit6    NOR2x1  {A select2_n B log6_n Y bit6} log2}
  {log_mux7     AO22x1  {A1 load2 A2 ack7_n B1 hold2 B2 log7_n Y mux7_n} log2}
  {log_next7    NOR2x1  {A reset2 B mux7_n Y next7} log2}
  {log7         SDFHx1  {D next7 QN log7_n} log2}
  {read_bit7    NOR2x1  {A select2_n B log7_n Y bit7} log2}
  {log_mux8     AO22x1  {A1 load2 A2 ack8_n B1 hold2 B2 log8_n Y mux8_n} log2}
  {log_next8    NOR2x1  {A reset2 B mux8_n Y next8} log2}
  {log8         SDFHx1  {D next8 QN log8_n} log2}
  {read_bit8    NOR2x1  {A select2_n B log8_n Y bit8} log2}
  {log_load3    BUFx4   {A term Y load3} log3}
  {log_hold3    INVx1   {A load3 Y hold3} log3}
  {log_reset3   INVx1   {A @tree:rst_n Y reset3} log3}
  {read_select3 BUFx4   {A select_n Y select3_n} log3}
  {log_mux9     AO22x1  {A1 load3 A2 ack9_n B1 hold3 B2 log9_n Y mux9_n} log3}
  {log_next9    NOR2x1  {A reset3 B mux9_n Y next9} log3}
  {log9         SDFHx1  {D next9 QN log9_n} log3}
  {read_bit9    NOR2x1  {A select3_n B log9_n Y bit9} log3}
  {log_mux10    AO22x1  {A1 load3 A2 ack10_n B1 hold3 B2 log10_n Y mux10_n} log3}
  {log_next10   NOR2x1  {A reset3 B mux10_n Y next10} log3}
  {log10        SDFHx1  {D next10 QN log10_n} log3}
  {read_bit10   NOR2x1  {A select3_n B log10_n Y bit10} log3}
  {log_load4    BUFx4   {A term Y load4} log4}
  {log_hold4    INVx1   {A load4 Y hold4} log4}
  {log_reset4   INVx1   {A @tree:rst_n Y reset4} log4}
  {read_select4 BUFx4   {A select_n Y select4_n} log4}
  {kind_beat    INVx1   {A ack12_n Y beat} log4}
  {kind_low     NOR2x1  {A ack11_n B beat Y kind_low_n} log4}
  {log_mux11    AO22x1  {A1 load4 A2 kind_low_n B1 hold4 B2 log11_n Y mux11_n} log4}
  {log_next11   NOR2x1  {A reset4 B mux11_n Y next11} log4}
  {log11        SDFHx1  {D next11 QN log11_n} log4}
  {read_bit11   NOR2x1  {A select4_n B log11_n Y bit11} log4}
  {log_mux12    AO22x1  {A1 load4 A2 ack11_n B1 hold4 B2 log12_n Y mux12_n} log4}
  {log_next12   NOR2x1  {A reset4 B mux12_n Y next12} log4}
  {log12        SDFHx1  {D next12 QN log12_n} log4}
  {read_bit12   NOR2x1  {A select4_n B log12_n Y bit12} log4}
  {read_access  NOR2x1  {A @u_csr.access$_SDFF_PP0_/QN B @u_csr.access_addr[3]$_DFFE_PP_/QN Y access_high} select}
  {read_low     NOR2x1  {A @u_csr.access_addr[1]$_DFFE_PP_/QN B @u_csr.access_addr[0]$_DFFE_PP_/QN Y low_bits} select}
  {read_write   NAND2x1 {A @u_csr.access_write$_DFFE_PP_/QN B @u_csr.access_addr[2]$_DFFE_PP_/QN Y write_or_bit2} select}
  {read_word    NAND2x1 {A access_high B low_bits Y word_n} select}
  {read_select  OR2x2   {A word_n B write_or_bit2 Y select_any_n} select}
  {read_drive   BUFx4   {A select_any_n Y select_n} select}
  {read_or0     OR2x2   {A @u_csr.csr_rdata[0]$_SDFF_PP0_/D B bit0 Y >u_csr.csr_rdata[0]$_SDFF_PP0_/D} read0}
  {read_or1     OR2x2   {A @u_csr.csr_rdata[1]$_SDFF_PP0_/D B bit1 Y >u_csr.csr_rdata[1]$_SDFF_PP0_/D} read1}
  {read_or2     OR2x2   {A @u_csr.csr_rdata[2]$_SDFF_PP0_/D B bit2 Y >u_csr.csr_rdata[2]$_SDFF_PP0_/D} read2}
  {read_or3     OR2x2   {A @u_csr.csr_rdata[3]$_SDFF_PP0_/D B bit3 Y >u_csr.csr_rdata[3]$_SDFF_PP0_/D} read3}
  {read_or4     OR2x2   {A @u_csr.csr_rdata[4]$_SDFF_PP0_/D B bit4 Y >u_csr.csr_rdata[4]$_SDFF_PP0_/D} read4}
  {read_or5     OR2x2   {A @u_csr.csr_rdata[5]$_SDFF_PP0_/D B bit5 Y >u_csr.csr_rdata[5]$_SDFF_PP0_/D} read5}
  {read_or6     OR2x2   {A @u_csr.csr_rdata[6]$_SDFF_PP0_/D B bit6 Y >u_csr.csr_rdata[6]$_SDFF_PP0_/D} read6}
  {read_or7     OR2x2   {A @u_csr.csr_rdata[7]$_SDFF_PP0_/D B bit7 Y >u_csr.csr_rdata[7]$_SDFF_PP0_/D} read7}
  {read_or8     OR2x2   {A @u_csr.csr_rdata[8]$_SDFF_PP0_/D B bit8 Y >u_csr.csr_rdata[8]$_SDFF_PP0_/D} read8}
  {read_or9     OR2x2   {A @u_csr.csr_rdata[9]$_SDFF_PP0_/D B bit9 Y >u_csr.csr_rdata[9]$_SDFF_PP0_/D} read9}
  {read_or10    OR2x2   {A @u_csr.csr_rdata[10]$_SDFF_PP0_/D B bit10 Y >u_csr.csr_rdata[10]$_SDFF_PP0_/D} read10}
  {read_or11    OR2x2   {A @u_csr.csr_rdata[11]$_SDFF_PP0_/D B bit11 Y >u_csr.csr_rdata[11]$_SDFF_PP0_/D} read11}
  {read_or12    OR2x2   {A @u_csr.csr_rdata[12]$_SDFF_PP0_/D B bit12 Y >u_csr.csr_rdata[12]$_SDFF_PP0_/D} read12}
}
