# Revision 2 on the 1.1 top: gate changes from spare cells
#   gate LABEL KIND PIN=NET ...   a spare of KIND nearest to its nets; inputs left out stay on the cluster's tie-low
#   connect INSTANCE PIN NET      an existing pin moved to NET, or to tie0 (a cluster's tie-low net) or
#                                 tie1 (the nearest tie-high net of the logic)
# Nets are those of the 1.1 final netlist; eco_* nets are new.

# Narrow reads: the size error (_09753_, hsize other than 2 or haddr[1:0] not 0) falls for a byte read at any
# offset and a halfword read with haddr[0] = 0
gate narrow_size    NOR2x1  A=net607 B=net606 Y=eco_narrow_size
gate narrow_lane    AOI21x1 A1=net605 A2=net591 B=net618 Y=eco_narrow_lane
gate narrow_read_n  NAND2x1 A=eco_narrow_size B=eco_narrow_lane Y=eco_narrow_read_n
gate size_error     AO22x1  A1=_09753_ A2=eco_narrow_read_n Y=eco_size_error
connect _16571_ C eco_size_error

# ID bit 0 reads 0: under the local-read decode (_06132_) hit_id is !haddr[2], so the term becomes
# haddr[2] & core_ready (STATUS) in place of hit_id | core_ready
connect _12946_ A1 tie0
connect _12946_ B2 net595

# ID bit 1 reads 1: the load term takes hit_id (_06128_ under the local-read decode) in a local read and
# core_rdata[1] in a core read, and the reset alone masks it
gate id_bit1        AO22x1  A1=_06170_ A2=_06179_ B1=_06166_ B2=_06128_ Y=eco_hrdata1
connect _12998_ A1 eco_hrdata1
connect _12998_ A3 net2621

# IDCODE 0x24847001: Capture-DR of IDCODE (_09950_ low) loads 1 into bit 29 and 0 into bit 28
gate idcode_bit29   NAND2x1 A=_09986_ B=_09950_ Y=eco_idcode29
connect u_control.u_tap.dr_shift[29]$_DFFE_PN0P_ D eco_idcode29
connect _16785_ C1 tie1
