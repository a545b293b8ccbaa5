#!/usr/bin/env python3
# ============================================================================
# patches.py : writes the gate-level patches of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Bank: PROTOCOL_LOG on spares
# ----------------------------------------------------------------------------
QN=lambda i: f"@u_pet.ack[{i}]$_DFFE_PP_/QN"
A=lambda i: f"ack{i}_n"
cells=[]
# Taps: one non-inverting cell a bit, all in the cluster beside the flit
# register, so that each ack net gains a short stub only
tap_types=[("BUFx4",lambda i:[("A",QN(i))]),("BUFx4",lambda i:[("A",QN(i))]),
           ("OR2x2",lambda i:[("A",QN(i)),("B","0")]),("OR2x2",lambda i:[("A",QN(i)),("B","0")]),
           ("OR2x2",lambda i:[("A",QN(i)),("B","0")]),("OR2x2",lambda i:[("A",QN(i)),("B","0")]),
           ("OA21x2",lambda i:[("A1",QN(i)),("A2","0"),("B","1")]),
           ("XOR2x1",lambda i:[("A",QN(i)),("B","0")]),
           ("AO22x1",lambda i:[("A1",QN(i)),("A2","1"),("B1","0"),("B2","0")]),
           ("AO22x1",lambda i:[("A1",QN(i)),("A2","1"),("B1","0"),("B2","0")]),
           ("AO22x1",lambda i:[("A1",QN(i)),("A2","1"),("B1","0"),("B2","0")]),
           ("AO22x1",lambda i:[("A1",QN(i)),("A2","1"),("B1","0"),("B2","0")]),
           ("HB1xp67",lambda i:[("A",QN(i))])]
for i,(typ,pins) in enumerate(tap_types):
    cells.append((f"tap{i}",typ,pins(i)+[("Y",f"ack{i}_n")],"taps"))
TERM="@apart:u_pet.proto_error$_SDFF_PP0_/D:rst_n"
groups=[range(0,3),range(3,6),range(6,9),range(9,11),range(11,13)]
cells.append(("log_term","BUFx4",[("A",TERM),("Y","term")],""))
for g,bits in enumerate(groups):
    G=f"log{g}"
    cells.append((f"log_load{g}","BUFx4",[("A","term"),("Y",f"load{g}")],G))
    cells.append((f"log_hold{g}","INVx1",[("A",f"load{g}"),("Y",f"hold{g}")],G))
    cells.append((f"log_reset{g}","INVx1",[("A","@tree:rst_n"),("Y",f"reset{g}")],G))
    cells.append((f"read_select{g}","BUFx4",[("A","select_n"),("Y",f"select{g}_n")],G))
    if g==4:
        cells.append(("kind_beat","INVx1",[("A",A(12)),("Y","beat")],G))
        cells.append(("kind_low","NOR2x1",[("A",A(11)),("B","beat"),("Y","kind_low_n")],G))
    for i in bits:
        new = A(i) if i<=10 else ("kind_low_n" if i==11 else A(11))
        cells.append((f"log_mux{i}","AO22x1",[("A1",f"load{g}"),("A2",new),("B1",f"hold{g}"),("B2",f"log{i}_n"),("Y",f"mux{i}_n")],G))
        cells.append((f"log_next{i}","NOR2x1",[("A",f"reset{g}"),("B",f"mux{i}_n"),("Y",f"next{i}")],G))
        cells.append((f"log{i}","SDFHx1",[("D",f"next{i}"),("QN",f"log{i}_n")],G))
        cells.append((f"read_bit{i}","NOR2x1",[("A",f"select{g}_n"),("B",f"log{i}_n"),("Y",f"bit{i}")],G))
Q=lambda n: f"@u_csr.{n}/QN"
cells.append(("read_access","NOR2x1",[("A",Q("access$_SDFF_PP0_")),("B",Q("access_addr[3]$_DFFE_PP_")),("Y","access_high")],"select"))
cells.append(("read_low","NOR2x1",[("A",Q("access_addr[1]$_DFFE_PP_")),("B",Q("access_addr[0]$_DFFE_PP_")),("Y","low_bits")],"select"))
cells.append(("read_write","NAND2x1",[("A",Q("access_write$_DFFE_PP_")),("B",Q("access_addr[2]$_DFFE_PP_")),("Y","write_or_bit2")],"select"))
cells.append(("read_word","NAND2x1",[("A","access_high"),("B","low_bits"),("Y","word_n")],"select"))
cells.append(("read_select","OR2x2",[("A","word_n"),("B","write_or_bit2"),("Y","select_any_n")],"select"))
cells.append(("read_drive","BUFx4",[("A","select_any_n"),("Y","select_n")],"select"))
for i in range(13):
    cells.append((f"read_or{i}","OR2x2",[("A",f"@u_csr.csr_rdata[{i}]$_SDFF_PP0_/D"),("B",f"bit{i}"),("Y",f">u_csr.csr_rdata[{i}]$_SDFF_PP0_/D")],f"read{i}"))
out=open('eco/sf_bank_eco1.tcl','w')
out.write("""# ============================================================================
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
""")
for name,typ,pins,group in cells:
    p=" ".join(f"{a} {b}" for a,b in pins)
    out.write(f"  {{{name:<12} {typ:<7} {{{p}}} {group}}}\n" if group else f"  {{{name:<12} {typ:<7} {{{p}}}}}\n")
out.write("}\n")
out.close()


# ----------------------------------------------------------------------------
# Top: bank word 11 through the AXI4-Lite decode
# ----------------------------------------------------------------------------
cells=[]
for X,inv,kept in [("ar","_26850_","_35600_"),("aw","_26817_","_35600_")]:
    Q=lambda b: f"@u_csr.{X}_addr[{b}]$_DFFE_PP_/QN"
    cells.append((f"{X}_high","NOR2x1",[("A",Q(5)),("B",Q(3)),("Y",f"{X}_bits53")]))
    cells.append((f"{X}_word","NAND2x1",[("A",f"{X}_bits53"),("B",Q(4)),("Y",f"{X}_word11_n")]))
    cells.append((f"{X}_word_p","INVx1",[("A",f"{X}_word11_n"),("Y",f"{X}_word11")]))
    cells.append((f"{X}_bit2","NOR2x1",[("A",Q(2)),("B",f"{X}_word11"),("Y",f">loads:{inv}/Y!{kept}")]))
out=open('eco/sf_top_eco1.tcl','w')
out.write("""# ============================================================================
# sf_top_eco1.tcl : bank word 11 through the AXI4-Lite decode
# ============================================================================

# Written by eco/patches.py; edit that script, not this file.
#
# The decode of each address register sees bit 2 cleared when the word's
# low bits are 1011, so word 11 of a bank decodes as word 10 did (a bank
# word) and every other word as before. The word that goes to the bank
# (op_word) keeps the true bit: its multiplexer (_35600_) stays on the
# address inverters _26850_ (read) and _26817_ (write), and the decode
# gates on them move to the patched bit.
set eco_cells {
""")
for name,typ,pins in cells:
    p=" ".join(f"{a} {b}" for a,b in pins)
    out.write(f"  {{{name:<12} {typ:<7} {{{p}}}}}\n")
out.write("}\n")
out.close()
