# Written by tests/cases/own_checks/spare_layouts.py: the spare mix of the cluster's flow settings
set spare_prefix spare_
set spare_cells {
  inv_0    INVx1_ASAP7_75t_R
  inv_1    INVx1_ASAP7_75t_R
  buf      BUFx2_ASAP7_75t_R
  nand2_0  NAND2x1_ASAP7_75t_R
  nand2_1  NAND2x1_ASAP7_75t_R
  nor2     NOR2x1_ASAP7_75t_R
  and2     AND2x2_ASAP7_75t_R
  or2      OR2x2_ASAP7_75t_R
  xor2     XOR2x1_ASAP7_75t_R
  xnor2    XNOR2x1_ASAP7_75t_R
  aoi21    AOI21x1_ASAP7_75t_R
  oai21    OAI21x1_ASAP7_75t_R
  ao22     AO22x1_ASAP7_75t_R
  nand3    NAND3x1_ASAP7_75t_R
  nor3     NOR3x1_ASAP7_75t_R
  oai22    OAI22x1_ASAP7_75t_R
  dffhqn   DFFHQNx1_ASAP7_75t_R
  sdfh     SDFHx1_ASAP7_75t_R
  dffasr   DFFASRHQNx1_ASAP7_75t_R
  tiehi    TIEHIx1_ASAP7_75t_R
  tielo    TIELOx1_ASAP7_75t_R
}
