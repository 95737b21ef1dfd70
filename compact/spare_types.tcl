# Spare cell group

# Each group holds the kit cell of every spare type, in this order along its
# row. The scan flop has only QN, so each spare flop has a hold inverter that
# feeds QN back to D and SI. The kit has no 2:1 mux, so the AO22 with one of
# the inverters stands in for one.
set ::spare_types {
  tielo TIELOx1_ASAP7_75t_L
  flop0 SDFHx1_ASAP7_75t_L
  hold0 INVx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  inv2  INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
  hold1 INVx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
