# Spare cells of every level

# One cluster: a flop with an enable (AO22 as the 2:1 mux, with an inverter on its select), a 2-bit compare (two
# XOR2 and a NOR2), and one gate of each other kind. The kit has no MUX2.
SPARE_MIX = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
  OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R \
  TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

# spares as a percent of the logic cells, and the largest distance in um from a logic cell to a spare
SPARE_SHARE = 1.5
SPARE_REACH = 20

# The tree and repair add 13 to 17% to the logic cells after placement, some up to 10 um from any placed cell. The
# clusters are planned for 1.2 times the placed cells, 1 um inside the reach, over the free sites within 12 um of
# the logic as well as the logic.
SPARE_GROWTH = 1.2
SPARE_REACH_MARGIN = 1
SPARE_SPREAD = 12

# the macros' halo, kept free of spares
SPARE_CLEARANCE = 2

# Keep spares 5 um from the lockup latches, whose neighbourhood at the pin edge is left to the scan-out buffers
# and the hold buffers of the chain ends, and as far from the keep-out, whose edges are left to the route that
# the SoC brings to it.
SPARE_AVOID = scan_lockup_*
SPARE_AVOID_DISTANCE = 5

# Repair moves the lockup latches up to 12.3 um after placement, so the clusters are placed 10 um farther.
SPARE_AVOID_MARGIN = 10
