module norris_dpda (clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire source_qn, copy0_qn, copy1_qn, other_qn, extra_qn, da, db, dc, qb, qc;
  DFFHQNx1_ASAP7_75t_R source_reg (
    .CLK(clk_core),
    .D(a),
    .QN(source_qn)
  );
  DFFHQNx1_ASAP7_75t_R copy0_reg (
    .CLK(clk_core),
    .D(source_qn),
    .QN(copy0_qn)
  );
  DFFHQNx1_ASAP7_75t_R copy1_reg (
    .CLK(clk_core),
    .D(source_qn),
    .QN(copy1_qn)
  );
  DFFHQNx1_ASAP7_75t_R other_reg (
    .CLK(clk_core),
    .D(b),
    .QN(other_qn)
  );
  DFFHQNx1_ASAP7_75t_R extra_reg (
    .CLK(clk_core),
    .D(a),
    .QN(extra_qn)
  );
  AND2x2_ASAP7_75t_R _1_ (
    .A(copy0_qn),
    .B(other_qn),
    .Y(da)
  );
  AND2x2_ASAP7_75t_R _2_ (
    .A(copy0_qn),
    .B(other_qn),
    .Y(db)
  );
  AND2x2_ASAP7_75t_R _3_ (
    .A(copy0_qn),
    .B(other_qn),
    .Y(dc)
  );
  DFFHQNx1_ASAP7_75t_R target_a_reg (
    .CLK(clk_core),
    .D(da),
    .QN(y)
  );
  DFFHQNx1_ASAP7_75t_R target_b_reg (
    .CLK(clk_core),
    .D(db),
    .QN(qb)
  );
  DFFHQNx1_ASAP7_75t_R target_c_reg (
    .CLK(clk_core),
    .D(dc),
    .QN(qc)
  );
endmodule
