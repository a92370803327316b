# Spare-cell mix and grid pitch

# Space the islands about 25 um apart
set spare_pitch 25.0

# Fill each island with a gate of each common kind, a buffer and two scan flops, with one tie cell
# for every input
set spare_cells {
  {inv INVx2_ASAP7_75t_R} {nand2 NAND2xp5_ASAP7_75t_R} {nor2 NOR2xp33_ASAP7_75t_R}
  {and2 AND2x2_ASAP7_75t_R} {or2 OR2x2_ASAP7_75t_R} {aoi22 AOI22xp5_ASAP7_75t_R}
  {oai22 OAI22xp5_ASAP7_75t_R} {xor2 XOR2x2_ASAP7_75t_R} {xnor2 XNOR2x2_ASAP7_75t_R}
  {buf BUFx4_ASAP7_75t_R} {flop0 SDFHx1_ASAP7_75t_R} {flop1 SDFHx1_ASAP7_75t_R} {tielo TIELOx1_ASAP7_75t_R}
}
