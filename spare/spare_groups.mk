# ------------------------------------------------------------------------------
# spare_groups.mk -- spare group count, reach, radius and roles
# ------------------------------------------------------------------------------
# The specification's numbers, read by the spare plan and by the spare check.
# The guard keeps the second inclusion from the Makefile a no-op.

ifndef SPARE_GROUPS_INCLUDED
SPARE_GROUPS_INCLUDED := 1

SPARE_GROUPS    := 55
SPARE_REACH_UM  := 30
SPARE_RADIUS_UM := 10

# Each role with its master and the tie that holds its inputs
SPARE_TIE_LOW   := tielo=TIELOx1_ASAP7_75t_R
SPARE_TIE_HIGH  := tiehi=TIEHIx1_ASAP7_75t_R
SPARE_ROLES     := inv0=INVx2_ASAP7_75t_R:low     inv1=INVx2_ASAP7_75t_R:low \
                   inv2=INVx4_ASAP7_75t_L:low     buf0=BUFx2_ASAP7_75t_R:high \
                   buf1=BUFx4_ASAP7_75t_L:high    nand0=NAND2x1_ASAP7_75t_R:low \
                   nand1=NAND2x1_ASAP7_75t_R:low  nor0=NOR2x1_ASAP7_75t_R:low \
                   nor1=NOR2x1_ASAP7_75t_R:low    aoi21=AOI21x1_ASAP7_75t_R:low \
                   oai21=OAI21x1_ASAP7_75t_R:low  aoi22=AOI22x1_ASAP7_75t_R:high \
                   oai22=OAI22x1_ASAP7_75t_R:high xor=XOR2x1_ASAP7_75t_R:high \
                   xnor=XNOR2x1_ASAP7_75t_R:high  ao0=AO22x1_ASAP7_75t_R:high \
                   ao1=AO22x1_ASAP7_75t_R:high    flop0=SDFHx1_ASAP7_75t_R:low \
                   flop1=SDFHx1_ASAP7_75t_R:low

endif
