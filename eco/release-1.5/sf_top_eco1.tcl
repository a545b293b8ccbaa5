# ============================================================================
# sf_top_eco1.tcl : bank word 11 through the AXI4-Lite decode
# ============================================================================

# Written by eco/patches.py; edit that script, not this file.
#
# The decode of each address register sees bit 2 cleared when the word's
# low bits are 1011, so word 11 of a bank decodes as word 10 did (a bank
# word) and every other word as before. The word that goes to the bank
# (op_word) keeps the true bit: its multiplexer (_33919_) stays on the
# address inverters _25160_ (read) and _25338_ (write), and the decode
# gates on them move to the patched bit.
set eco_cells {
  {ar_high      NOR2x1  {A @u_csr.ar_addr[5]$_DFFE_PP_/QN B @u_csr.ar_addr[3]$_DFFE_PP_/QN Y ar_bits53}}
  {ar_word      NAND2x1 {A ar_bits53 B @u_csr.ar_addr[4]$_DFFE_PP_/QN Y ar_word11_n}}
  {ar_word_p    INVx1   {A ar_word11_n Y ar_word11}}
  {ar_bit2      NOR2x1  {A @u_csr.ar_addr[2]$_DFFE_PP_/QN B ar_word11 Y >loads:_25160_/Y!_33919_}}
  {aw_high      NOR2x1  {A @u_csr.aw_addr[5]$_DFFE_PP_/QN B @u_csr.aw_addr[3]$_DFFE_PP_/QN Y aw_bits53}}
  {aw_word      NAND2x1 {A aw_bits53 B @u_csr.aw_addr[4]$_DFFE_PP_/QN Y aw_word11_n}}
  {aw_word_p    INVx1   {A aw_word11_n Y aw_word11}}
  {aw_bit2      NOR2x1  {A @u_csr.aw_addr[2]$_DFFE_PP_/QN B aw_word11 Y >loads:_25338_/Y!_33919_}}
}
