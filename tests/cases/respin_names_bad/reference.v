module norris_dpda (clk_core, start, ready);
  input clk_core;
  input start;
  output ready;
  wire _10_, _11_, _12_;
  DFFHQNx1_ASAP7_75t_L start_seen_reg (
    .CLK(clk_core),
    .D(start),
    .QN(_10_)
  );
  INVx1_ASAP7_75t_R _20_ (
    .A(_10_),
    .Y(_11_)
  );
  DFFHQNx1_ASAP7_75t_L _30_ (
    .CLK(clk_core),
    .D(_11_),
    .QN(_12_)
  );
  DFFHQNx1_ASAP7_75t_L ready_reg (
    .CLK(clk_core),
    .D(_12_),
    .QN(ready)
  );
endmodule
