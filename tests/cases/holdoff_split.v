// Hold-off with the reset taken by two flops

module holdoff_split (reg_clk, reg_req, port_reset, scan_en);
  input reg_clk;
  input reg_req;
  input port_reset;
  input scan_en;

  wire low;
  wire seen_n;
  wire held_n;
  wire level_n;
  wire begins_n;
  wire request_low;
  wire held_next;
  wire taken;
  wire level;
  wire free_n;
  wire level_next;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Reset and hold-off flops, both taking the reset
  SDFHx1_ASAP7_75t_R reset_flop (.CLK(reg_clk), .D(port_reset), .SE(scan_en), .SI(low), .QN(seen_n));
  NAND2xp5_ASAP7_75t_R begins (.A(port_reset), .B(seen_n), .Y(begins_n));
  INVx2_ASAP7_75t_R request_inverter (.A(reg_req), .Y(request_low));
  AOI22xp5_ASAP7_75t_R held_gate (.A1(held_n), .A2(begins_n), .B1(request_low), .B2(request_low), .Y(held_next));
  SDFHx1_ASAP7_75t_R held_flop (.CLK(reg_clk), .D(held_next), .SE(scan_en), .SI(low), .QN(held_n));
  AND2x2_ASAP7_75t_R take (.A(reg_req), .B(held_n), .Y(taken));

  // Request level, cleared by the reset
  INVx1_ASAP7_75t_R level_inverter (.A(level_n), .Y(level));
  NOR2xp33_ASAP7_75t_R level_free (.A(taken), .B(level), .Y(free_n));
  NOR2xp33_ASAP7_75t_R level_gate (.A(port_reset), .B(free_n), .Y(level_next));
  SDFHx1_ASAP7_75t_R level_flop (.CLK(reg_clk), .D(level_next), .SE(scan_en), .SI(low), .QN(level_n));
endmodule
