// Four-state check that no control output of the RTL is unknown after the resets.
`timescale 1ns/1ps

module xprop_tb;

  localparam int WINDOW = 400;   // clk_core cycles checked after the resets

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic cfg_phase = 1'b0;

  always #0.470588 clk_core = ~clk_core;
  always #1.017253 clk_smp = ~clk_smp;

  always @(posedge clk_core) begin
    cfg_phase <= #0.05 ~cfg_phase;
  end

  // PORTS
  // Address, data and sample inputs stay unknown while their valid is low, as the protocols allow.
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic [11:0] s_axi_awaddr = 'x;
  logic [2:0]  s_axi_awprot = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 'x;
  logic [2:0]  s_axi_arprot = 'x;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic [15:0] sample = 'x;
  logic [15:0] scan_in = 'x;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;
  wire  [15:0] scan_out;

  norris_dpda dut (
    .clk_core      (clk_core),
    .cfg_phase     (cfg_phase),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .ref_i         (sample),
    .ref_q         (sample),
    .ref_valid     (1'b0),
    .obs_i         (sample),
    .obs_q         (sample),
    .obs_valid     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_arready",
                              "s_axi_rresp", "s_axi_rvalid", "irq", "scan_out"};
  logic [OUTPUTS-1:0] unknown;
  logic               checking = 1'b0;
  realtime            first_unknown [OUTPUTS];
  int                 samples = 0;
  int                 failures = 0;
  int                 items = 0;

  assign unknown = {$isunknown(scan_out), $isunknown(irq), $isunknown(s_axi_rvalid), $isunknown(s_axi_rresp),
                    $isunknown(s_axi_arready), $isunknown(s_axi_bvalid), $isunknown(s_axi_bresp),
                    $isunknown(s_axi_wready), $isunknown(s_axi_awready)};

  initial begin
    foreach (first_unknown[index]) first_unknown[index] = -1.0;
  end

  always @(clk_core) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] !== 1'b0 && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
        end
      end
    end
  end

  task automatic report(input string item, input bit passed, input string detail);
    items++;
    if (!passed) failures++;
    $display("%s xprop: %s (%s)", passed ? "PASS" : "FAIL", item, detail);
  endtask

  // AXI MASTER
  // Inputs change just after a rising edge of the block's clk_cfg, and handshakes are read at the falling
  // edge before the rising edge that completes them.
  localparam int TIMEOUT = 64;   // clk_cfg cycles

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    string result;
    @(posedge dut.clk_cfg);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'd0;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (waited = 0; waited < TIMEOUT; waited++) begin
      @(negedge dut.clk_cfg);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
    end
    @(posedge dut.clk_cfg);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_awprot = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    for (; waited < TIMEOUT; waited++) begin
      @(negedge dut.clk_cfg);
      if (s_axi_bvalid === 1'b1) break;
    end
    result = "no response";
    if (waited < TIMEOUT) result = $sformatf("BRESP %b", s_axi_bresp);
    report($sformatf("write of 0x%03h answered", address), waited < TIMEOUT, result);
    s_axi_bready = 1'b1;
    @(posedge dut.clk_cfg);
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address);
    int waited;
    string result;
    @(posedge dut.clk_cfg);
    #0.1;
    s_axi_araddr = address;
    s_axi_arprot = 3'd0;
    s_axi_arvalid = 1'b1;
    for (waited = 0; waited < TIMEOUT; waited++) begin
      @(negedge dut.clk_cfg);
      if (s_axi_arready === 1'b1) break;
    end
    @(posedge dut.clk_cfg);
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_arprot = 'x;
    for (; waited < TIMEOUT; waited++) begin
      @(negedge dut.clk_cfg);
      if (s_axi_rvalid === 1'b1) break;
    end
    result = "no response";
    if (waited < TIMEOUT) result = $sformatf("RRESP %b, RDATA %h", s_axi_rresp, s_axi_rdata);
    report($sformatf("read of 0x%03h answered", address), waited < TIMEOUT, result);
    s_axi_rready = 1'b1;
    @(posedge dut.clk_cfg);
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // RESETS
  // Each reset is held for its minimum length in its own clock. The block's clk_cfg is counted once the
  // divider gives clean edges.
  realtime released;

  initial begin
    fork
      begin
        repeat (16) @(posedge clk_core);
        #0.05 rst_core_n = 1'b1;
      end
      begin
        wait (!$isunknown(dut.clk_cfg));
        repeat (8) @(posedge dut.clk_cfg);
        #0.05 rst_cfg_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_smp);
        #0.05 rst_smp_n = 1'b1;
      end
    join
    released = $realtime;
    checking = 1'b1;
  end

  // TRAFFIC
  string detail;

  initial begin
    wait (checking);
    repeat (32) @(posedge dut.clk_cfg);
    write(12'h00c, 32'd1);       // IRQ_ENABLE
    read(12'h000);               // ID
    read(12'h008);               // STATUS
    read(12'h400);               // RESULT entry 0, which the core answers
    write(12'h3f0, 32'd0);       // unmapped, SLVERR
    write(12'h004, 32'd2);       // CONTROL, ACCUMULATE without START
    read(12'h004);
    wait (samples >= 2 * WINDOW);

    for (int index = 0; index < OUTPUTS; index++) begin
      detail = $sformatf("%0d samples", samples);
      if (first_unknown[index] >= 0.0) begin
        detail = $sformatf("unknown %.3f ns after the last reset rose", first_unknown[index] - released);
      end
      report($sformatf("%s known after the resets", names[index]), first_unknown[index] < 0.0, detail);
    end
    $display("CHECK XPROP %s (%0d items, %0d failed)", failures == 0 ? "PASS" : "FAIL", items, failures);
    $finish;
  end

  // A hung transfer must still end the run.
  initial begin
    #20000;
    $display("FAIL xprop: run ended by its time limit");
    $display("CHECK XPROP FAIL");
    $finish;
  end

endmodule
