// Scan shift through every chain of the layout's netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT CLOCK
  // The tester drives clk_core and clk_smp from one clock in shift mode.
  logic clk = 1'b0;
  always #2.5 clk = ~clk;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  norris_dpda dut (
    .clk_core      (clk),
    .cfg_phase     (1'b0),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .clk_smp       (clk),
    .rst_smp_n     (1'b1),
    .ref_i         (16'd0),
    .ref_q         (16'd0),
    .ref_valid     (1'b0),
    .obs_i         (16'd0),
    .obs_q         (16'd0),
    .obs_valid     (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each line gives the bits driven before a rising edge and the outputs seen just before they are driven,
  // so a chain of N flops shows a bit N lines after it went in.
  int cycles;
  int seed;
  logic [15:0] seen;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2048;
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen = scan_out;
      scan_in = 16'($urandom);
      $display("shift %0d %b %b", cycle, scan_in, seen);
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
