module norris_dpda_tb;

  localparam int ENTRIES = 152;
  localparam int STREAM_DEPTH = 4096;
  localparam int MAX_CANDIDATES = 24;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_TERM = 12'h040;
  localparam logic [11:0] ADDR_COEF = 12'h080;
  localparam logic [11:0] ADDR_RESULT = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4450_4441;
  localparam logic [31:0] TERM_MASK = 32'h0000_7773;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;       // response dropped by a register file reset

  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_SMP_RESET = 8;
  localparam int STATUS_OVERFLOW = 128;   // revision B and the flag alone

  localparam int PROCESS_LIMIT = 43000;   // clk_core cycles, the specification's bound
  localparam int PROCESS_CYCLES = 42563;  // clk_core edges from taking the completion to the end of processing
  localparam int EARLY_ADDS_CYCLES = 42542;   // every add but the last sweep's falls before this edge
  localparam int LAST_ADD_CYCLES = 42559;     // the add into entry 151 ends at this edge
  localparam int REGISTER_READ_LIMIT = 4;
  localparam int RESULT_LIMIT = 16;
  localparam int ACCEPT_LIMIT = 24;       // own bound on an accept or write response, to catch a hang

  // PLUSARGS
  string test_name;
  string revision;                // A, flag (the overflow flag alone) or B
  bit with_flag;
  bit with_skip;
  int seed;
  real core_period;
  real smp_period;
  real smp_phase;
  bit keep_going;
  int error_count;

  // CLOCKS
  logic clk_core;
  logic clk_smp;
  logic cfg_phase;
  logic chip_clk_cfg;
  longint core_edges;
  longint cfg_edges;
  longint smp_edges;
  longint smp_edges_at_cfg_edge;
  realtime cfg_rise_time;

  // RESETS
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_smp_n;
  longint core_reset_fall_cfg;
  longint core_reset_rise_cfg;
  longint smp_reset_fall_cfg;
  longint smp_reset_rise_cfg;
  longint cfg_reset_fall_cfg;
  longint cfg_reset_rise_cfg;
  realtime cfg_reset_fall_time;
  realtime core_reset_fall_time;
  realtime smp_reset_fall_time;
  int cfg_reset_count;

  // AXI
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;

  // STREAMS
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic ref_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic obs_valid;

  // SCAN
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  norris_dpda dut (
    .clk_core(clk_core),
    .cfg_phase(cfg_phase),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .ref_valid(ref_valid),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .obs_valid(obs_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS

  function automatic void fail(string text);
    $display("BENCH FAIL: %s (test %s, %0t)", text, test_name, $realtime);
    error_count++;
    if (!keep_going) $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // RANDOM NUMBERS

  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCK GENERATION
  // Edges are placed at absolute times so that the periods hold on average
  // at the picosecond resolution. cfg_phase is launched 100 ps after the edge,
  // as the chip's clock generator would.

  initial begin : core_clock
    longint k;
    clk_core = 1'b0;
    chip_clk_cfg = 1'b0;
    cfg_phase = 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    k = 0;
    wait (core_period > 0.0);
    forever begin
      #((k + 1) * core_period - $realtime);
      core_edges++;
      if (!chip_clk_cfg) begin
        cfg_edges++;
        cfg_rise_time = $realtime;
        smp_edges_at_cfg_edge = smp_edges;
      end
      chip_clk_cfg = ~chip_clk_cfg;
      clk_core = 1'b1;
      #(0.1);
      cfg_phase = chip_clk_cfg;
      #((k + 1.5) * core_period - $realtime);
      clk_core = 1'b0;
      k++;
    end
  end

  initial begin : smp_clock
    longint k;
    clk_smp = 1'b0;
    smp_edges = 0;
    k = 0;
    wait (smp_period > 0.0);
    forever begin
      #(smp_phase + k * smp_period - $realtime);
      smp_edges++;
      clk_smp = 1'b1;
      #(smp_phase + (k + 0.5) * smp_period - $realtime);
      clk_smp = 1'b0;
      k++;
    end
  end

  task automatic tick();
    @(posedge chip_clk_cfg);
    #(0.1);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // OUTPUT TIMING
  // Every AXI output and irq must change in the time step of a rising edge of
  // the chip's clk_cfg. A block whose clk_cfg runs in the other phase changes
  // them on the remaining clk_core edges. The one allowance is the instant
  // rst_cfg_n falls, in case the register file's reset asserts asynchronously.

  bit timing_check_on;

  always @(s_axi_awready or s_axi_wready or s_axi_bresp or s_axi_bvalid or s_axi_arready
           or s_axi_rdata or s_axi_rresp or s_axi_rvalid or irq) begin
    if (timing_check_on && $realtime != cfg_rise_time && $realtime != cfg_reset_fall_time)
      fail($sformatf("AXI or irq output changed at %0t, away from a clk_cfg rising edge (last at %0t)",
                     $realtime, cfg_rise_time));
  end

  // PROTOCOL MONITOR
  // Samples both sides just after the master has driven its cycle. A response
  // that waits for READY must hold, except across a register file reset.

  logic prev_bvalid;
  logic prev_bready;
  logic [1:0] prev_bresp;
  logic prev_rvalid;
  logic prev_rready;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  logic prev_awready;
  int prev_cfg_reset_count;

  function automatic bit in_cfg_reset(longint edge_number);
    if (cfg_reset_count == 0) return 0;
    if (edge_number < cfg_reset_fall_cfg + 3) return 0;
    if (rst_cfg_n === 1'b0) return 1;
    return edge_number <= cfg_reset_rise_cfg + 2;
  endfunction

  always @(posedge chip_clk_cfg) begin
    #(0.15);
    if (timing_check_on) begin
      if (s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (s_axi_awready && prev_awready && prev_cfg_reset_count == cfg_reset_count)
        fail("AWREADY held for more than one cycle");
      if (s_axi_bvalid && !(s_axi_bresp inside {2'd0, 2'd2}))
        fail($sformatf("BRESP %0d", s_axi_bresp));
      if (s_axi_rvalid && !(s_axi_rresp inside {2'd0, 2'd2}))
        fail($sformatf("RRESP %0d", s_axi_rresp));
      if (s_axi_rvalid && s_axi_rresp == 2'd2 && s_axi_rdata != 0)
        fail($sformatf("SLVERR read with data %08h", s_axi_rdata));
      if (prev_cfg_reset_count == cfg_reset_count && rst_cfg_n) begin
        if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp != prev_bresp))
          fail("write response changed before BREADY");
        if (prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rresp != prev_rresp || s_axi_rdata != prev_rdata))
          fail("read response changed before RREADY");
      end
      if (in_cfg_reset(cfg_edges) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI slave active while the register file is in reset");
      if (^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} === 1'bx)
        fail("AXI control output or irq unknown");
    end
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;
    prev_awready = s_axi_awready;
    prev_cfg_reset_count = cfg_reset_count;
  end

  // IRQ EDGES

  longint irq_rise_core_edge;
  longint irq_rise_cfg_edge;
  int irq_rises;

  always @(posedge irq) begin
    irq_rise_core_edge = core_edges;
    irq_rise_cfg_edge = cfg_edges;
    irq_rises++;
  end

  // AXI MASTER
  // Called just after a clk_cfg edge. The value of a READY or VALID read
  // there holds until the next edge, where the handshake then happens.

  longint write_offer_edge;
  longint write_accept_edge;
  longint write_response_edge;
  longint read_offer_edge;
  longint read_accept_edge;
  longint read_response_edge;
  longint write_accept_smp_edges;
  realtime write_accept_time;
  event read_accepted;
  event write_accepted;
  bit write_busy;
  bit read_busy;
  bit prompt_responses;           // no READY delay on B and R, for transfers aimed at a cycle

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, output int response);
    int waited;
    int delay;
    int epoch;
    bit ready;
    bit handshake;
    logic [1:0] resp;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awprot = 3'(random32());
    s_axi_wstrb = 4'(random32());
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    write_offer_edge = cfg_edges;
    waited = 0;
    forever begin
      ready = s_axi_awready && s_axi_wready;
      tick();
      if (ready) break;
      waited++;
      if (waited > ACCEPT_LIMIT && rst_cfg_n && cfg_edges > cfg_reset_rise_cfg + ACCEPT_LIMIT) begin
        fail($sformatf("write to %03h not accepted in %0d cycles", address, waited));
        break;
      end
    end
    write_accept_edge = cfg_edges;
    write_accept_smp_edges = smp_edges_at_cfg_edge;
    write_accept_time = cfg_rise_time;
    ->write_accepted;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'(random32());
    s_axi_wdata = random32();

    // taken while the pin of a register file reset is low: lost with it
    epoch = rst_cfg_n ? cfg_reset_count : cfg_reset_count - 1;
    delay = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
    if (prompt_responses) delay = 0;
    waited = 0;
    response = LOST;
    forever begin
      if (cfg_reset_count != epoch) begin
        response = LOST;
        break;
      end
      s_axi_bready = waited >= delay;
      handshake = s_axi_bvalid && s_axi_bready;
      resp = s_axi_bresp;
      tick();
      if (handshake) begin
        response = int'(resp);
        break;
      end
      waited++;
      if (waited > ACCEPT_LIMIT + delay) begin
        fail($sformatf("no write response from %03h in %0d cycles", address, waited));
        break;
      end
    end
    write_response_edge = cfg_edges;
    s_axi_bready = 1'(random32());
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int waited;
    int delay;
    int epoch;
    int limit;
    bit ready;
    bit handshake;
    longint first_valid;
    logic [1:0] resp;

    s_axi_araddr = address;
    s_axi_arprot = 3'(random32());
    s_axi_arvalid = 1'b1;
    read_offer_edge = cfg_edges;
    waited = 0;
    forever begin
      ready = s_axi_arready;
      tick();
      if (ready) break;
      waited++;
      if (waited > ACCEPT_LIMIT && rst_cfg_n && cfg_edges > cfg_reset_rise_cfg + ACCEPT_LIMIT) begin
        fail($sformatf("read of %03h not accepted in %0d cycles", address, waited));
        break;
      end
    end
    read_accept_edge = cfg_edges;
    ->read_accepted;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random32());

    limit = address >= ADDR_RESULT ? RESULT_LIMIT : REGISTER_READ_LIMIT;
    // taken while the pin of a register file reset is low: lost with it
    epoch = rst_cfg_n ? cfg_reset_count : cfg_reset_count - 1;
    delay = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
    if (prompt_responses) delay = 0;
    waited = 0;
    first_valid = -1;
    response = LOST;
    data = 32'h0;
    forever begin
      if (cfg_reset_count != epoch) begin
        response = LOST;
        break;
      end
      if (s_axi_rvalid && first_valid < 0) begin
        first_valid = cfg_edges;
        if (first_valid - read_accept_edge > limit)
          fail($sformatf("read of %03h answered %0d cycles after ARREADY (limit %0d)", address,
                         first_valid - read_accept_edge, limit));
      end
      s_axi_rready = first_valid >= 0 && cfg_edges - first_valid >= delay;
      handshake = s_axi_rvalid && s_axi_rready;
      resp = s_axi_rresp;
      data = s_axi_rdata;
      tick();
      if (handshake) begin
        response = int'(resp);
        break;
      end
      waited++;
      if (waited > limit + delay + 2 && first_valid < 0) begin
        fail($sformatf("no read response from %03h in %0d cycles", address, waited));
        break;
      end
    end
    read_response_edge = cfg_edges;
    s_axi_rready = 1'(random32());
  endtask

  // The transfers run in one process per channel, so that the many calls
  // below stay small when the simulator inlines them.
  logic [11:0] write_address;
  logic [31:0] write_data;
  int write_result;
  logic [11:0] read_address;
  logic [31:0] read_data;
  int read_result;

  initial begin : write_server
    write_busy = 0;
    forever begin
      wait (write_busy);
      serve_write(write_address, write_data, write_result);
      write_busy = 0;
    end
  end

  initial begin : read_server
    read_busy = 0;
    forever begin
      wait (read_busy);
      serve_read(read_address, read_data, read_result);
      read_busy = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response);
    if (write_busy) fail("bench issued two writes at once");
    write_address = address;
    write_data = data;
    write_busy = 1;
    wait (!write_busy);
    response = write_result;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    if (read_busy) fail("bench issued two reads at once");
    read_address = address;
    read_busy = 1;
    wait (!read_busy);
    data = read_data;
    response = read_result;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected);
    int response;
    axi_write(address, data, response);
    if (response != expected)
      fail($sformatf("write %08h to %03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input int expected);
    int response;
    logic [31:0] data;
    axi_read(address, data, response);
    if (response != expected)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, response, expected));
    else if (data != expected_data)
      fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected_data));
  endtask

  logic [31:0] status_bits;        // every STATUS bit that the revision defines

  task automatic read_status(output logic [31:0] status);
    int response;
    axi_read(ADDR_STATUS, status, response);
    if (response != OKAY) fail($sformatf("STATUS read answered %0d", response));
    if (status & ~status_bits) fail($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  task automatic status_expect(input logic [31:0] expected, input string where);
    logic [31:0] status;
    read_status(status);
    if (status != expected) fail($sformatf("%s: STATUS %08h, expected %08h", where, status, expected));
  endtask

  // REGISTER SHADOW

  logic [31:0] shadow_term [16];
  logic [31:0] shadow_coef [7];
  bit shadow_accumulate;
  bit shadow_irq_enable;

  function automatic logic [31:0] default_term(int k);
    if (k < 8) return 32'(k) << 4;
    return 32'h1 | (32'(k - 8) << 4) | (32'(k - 8) << 8);
  endfunction

  function automatic logic [31:0] default_coef(int i);
    case (i)
      0: return 32'h4000;
      1: return 32'h2824;
      2: return 32'hF48D;
      3: return 32'h04F2;
      4: return 32'hFDF7;
      5: return 32'h00B2;
      default: return 32'hFFB4;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int k = 0; k < 16; k++) shadow_term[k] = default_term(k);
    for (int i = 0; i < 7; i++) shadow_coef[i] = default_coef(i);
    shadow_accumulate = 0;
    shadow_irq_enable = 0;
  endfunction

  task automatic check_registers(input string where);
    logic [31:0] data;
    int response;
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_CONTROL, {30'h0, shadow_accumulate, 1'b0}, OKAY);
    read_expect(ADDR_IRQ_ENABLE, {31'h0, shadow_irq_enable}, OKAY);
    for (int k = 0; k < 16; k++) begin
      axi_read(ADDR_TERM + 12'(4 * k), data, response);
      if (response != OKAY || data != shadow_term[k])
        fail($sformatf("%s: TERM %0d reads %08h (%0d), expected %08h", where, k, data, response, shadow_term[k]));
    end
    for (int i = 0; i < 7; i++) begin
      axi_read(ADDR_COEF + 12'(4 * i), data, response);
      if (response != OKAY || data != shadow_coef[i])
        fail($sformatf("%s: COEF %0d reads %08h (%0d), expected %08h", where, i, data, response, shadow_coef[i]));
    end
  endtask

  task automatic write_term(int k, logic [31:0] value);
    write_expect(ADDR_TERM + 12'(4 * k), value, OKAY);
    shadow_term[k] = value & TERM_MASK;
  endtask

  task automatic write_coef(int i, logic [31:0] value);
    write_expect(ADDR_COEF + 12'(4 * i), value, OKAY);
    shadow_coef[i] = value & 32'hFFFF;
  endtask

  task automatic write_control(bit accumulate);
    write_expect(ADDR_CONTROL, {30'h0, accumulate, 1'b0}, OKAY);
    shadow_accumulate = accumulate;
  endtask

  task automatic write_irq_enable(bit enable);
    write_expect(ADDR_IRQ_ENABLE, {31'h0, enable}, OKAY);
    shadow_irq_enable = enable;
  endtask

  task automatic clear_done();
    write_expect(ADDR_STATUS, STATUS_DONE, OKAY);
  endtask

  // TEST CASES

  logic [66:0] stream_mem [STREAM_DEPTH];
  logic [31:0] config_mem [23];
  logic [127:0] sums_mem [ENTRIES * MAX_CANDIDATES];
  logic [31:0] starts_mem [MAX_CANDIDATES + 1];
  logic [127:0] file_store [2 * ENTRIES];
  logic [31:0] flag_mem [5];
  string case_name;
  int case_candidates;

  task automatic load_case(input string name, input bit candidates);
    string path;
    path = {"tests/cases/", name};
    for (int i = 0; i < STREAM_DEPTH; i++) stream_mem[i] = 67'h0;
    for (int i = 0; i <= MAX_CANDIDATES; i++) starts_mem[i] = 32'hFFFF_FFFF;
    $readmemh({path, ".stream.hex"}, stream_mem);
    $readmemh({path, ".config.hex"}, config_mem);
    $readmemh({path, with_skip ? ".skip.sums.hex" : ".sums.hex"}, sums_mem);
    case_candidates = 1;
    if (candidates) begin
      $readmemh({path, ".starts.hex"}, starts_mem);
      case_candidates = 0;
      while (case_candidates < MAX_CANDIDATES && starts_mem[case_candidates] != 32'hFFFF_FFFF) case_candidates++;
    end
    if (config_mem[0] === 32'hx || sums_mem[0] === 128'hx || stream_mem[0] === 67'h0)
      fail($sformatf("test case %s did not load", name));
    case_name = name;
  endtask

  task automatic write_case_table();
    for (int k = 0; k < 16; k++) write_term(k, config_mem[k] | (random32() & ~TERM_MASK));
    for (int i = 0; i < 7; i++) write_coef(i, config_mem[16 + i] | (random32() & 32'hFFFF_0000));
  endtask

  function automatic bit case_table_is_default();
    for (int k = 0; k < 16; k++) if (config_mem[k] != default_term(k)) return 0;
    for (int i = 0; i < 7; i++) if (config_mem[16 + i] != default_coef(i)) return 0;
    return 1;
  endfunction

  // Index of the sample that completes a capture which starts at entry first.
  function automatic int capture_last(int first);
    int refs;
    int observations;
    refs = 0;
    observations = 0;
    for (int c = first; c < STREAM_DEPTH; c++) begin
      if (stream_mem[c][66]) return -1;
      if (stream_mem[c][65] && refs < 1024) refs++;
      if (stream_mem[c][64] && observations < 512) observations++;
      if (refs == 1024 && observations == 512) return c;
    end
    return -1;
  endfunction

  function automatic int first_both_valid(int from);
    for (int c = from; c < STREAM_DEPTH; c++) begin
      if (stream_mem[c][66]) return -1;
      if (stream_mem[c][65] && stream_mem[c][64]) return c;
    end
    return -1;
  endfunction

  // STREAM PLAYER

  bit playing;
  int play_index;
  longint play_start_edge;
  longint capture_last_edge;      // clk_smp edge of the capture's last sample, -1 when not known
  int play_last_index;
  realtime play_last_time;
  longint play_last_core_edges;
  bit play_last_seen;

  task automatic drive_idle_stream();
    ref_valid = 1'b0;
    obs_valid = 1'b0;
    ref_i = 16'(random32());
    ref_q = 16'(random32());
    obs_i = 16'(random32());
    obs_q = 16'(random32());
  endtask

  task automatic drive_entry(int index);
    logic [66:0] word;
    word = stream_mem[index];
    ref_valid = word[65];
    obs_valid = word[64];
    ref_i = word[63:48];
    ref_q = word[47:32];
    obs_i = word[31:16];
    obs_q = word[15:0];
  endtask

  always @(posedge clk_smp) begin
    if (playing) begin
      if (play_index == play_last_index) begin
        play_last_time = $realtime;
        play_last_core_edges = core_edges;
        play_last_seen = 1;
      end
      play_index++;
      #(0.2);
      if (playing) begin
        if (stream_mem[play_index][66]) begin
          playing = 0;
          drive_idle_stream();
        end else begin
          drive_entry(play_index);
        end
      end
    end
  end

  task automatic start_stream(int last_index);
    @(posedge clk_smp);
    #(0.2);
    play_index = 0;
    play_start_edge = smp_edges + 1;
    play_last_index = last_index;
    capture_last_edge = last_index < 0 ? -1 : play_start_edge + last_index;
    play_last_seen = 0;
    drive_entry(0);
    playing = 1;
  endtask

  task automatic stop_stream();
    @(posedge clk_smp);
    #(0.2);
    playing = 0;
    drive_idle_stream();
  endtask

  // PROCESSING TIME
  // The last sample is written one clk_smp edge after the edge that presents
  // it, and the first clk_core edge after that takes the completion. Both
  // clocks have their edges on whole picoseconds. The chip's clk_cfg rises on
  // the odd clk_core edges.

  function automatic longint whole_ps(real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic longint core_edge_ps(longint number);
    return whole_ps(real'(number) * core_period);
  endfunction

  // irq edge of a capture whose completion is taken at the given clk_core edge
  function automatic longint irq_edge(longint taken);
    longint finished;
    finished = taken + PROCESS_CYCLES;
    return finished + (finished % 2 == 1 ? 2 : 1) + 4;
  endfunction

  function automatic longint completion_written_ps(longint last_edge);
    return whole_ps(smp_phase + real'(last_edge) * smp_period);
  endfunction

  // edge C of a capture whose last sample is stored at clk_smp edge last_edge
  function automatic longint completion_edge(longint last_edge);
    longint written_ps;
    longint taken;
    written_ps = completion_written_ps(last_edge);
    taken = longint'(real'(written_ps) / (core_period * 1000.0));
    while (taken > 1 && core_edge_ps(taken - 1) > written_ps) taken--;
    while (core_edge_ps(taken) <= written_ps) taken++;
    return taken;
  endfunction

  // A completion written in the time step of a clk_core edge may be taken at
  // that edge or the next, so both are allowed there.
  function automatic void check_processing_time(string where);
    longint written_ps;
    longint taken;
    longint expected;
    if (capture_last_edge < 0) return;
    written_ps = completion_written_ps(capture_last_edge);
    taken = completion_edge(capture_last_edge);
    expected = irq_edge(taken);
    if (core_edge_ps(taken - 1) == written_ps && irq_rise_core_edge == irq_edge(taken - 1)) expected = irq_rise_core_edge;
    if (irq_rise_core_edge == expected)
      note($sformatf("%s: irq at clk_core edge %0d, %0d after the completion was taken", where, irq_rise_core_edge,
                     irq_rise_core_edge - taken));
    else
      fail($sformatf("%s: irq rose at clk_core edge %0d, expected %0d (completion taken at edge %0d)", where,
                     irq_rise_core_edge, expected, taken));
  endfunction

  // EXPECTED GRAM STORE

  logic [63:0] expected_real [ENTRIES];
  logic [63:0] expected_imag [ENTRIES];
  bit expected_known [ENTRIES];

  function automatic void expect_capture(int candidate, bit accumulate);
    logic [127:0] sum;
    for (int p = 0; p < ENTRIES; p++) begin
      sum = sums_mem[candidate * ENTRIES + p];
      if (accumulate) begin
        expected_real[p] = expected_real[p] + sum[127:64];
        expected_imag[p] = expected_imag[p] + sum[63:0];
      end else begin
        expected_real[p] = sum[127:64];
        expected_imag[p] = sum[63:0];
        expected_known[p] = 1;
      end
    end
  endfunction

  function automatic void forget_store();
    for (int p = 0; p < ENTRIES; p++) expected_known[p] = 0;
  endfunction

  function automatic logic [11:0] result_address(int p, int w);
    return ADDR_RESULT + 12'(16 * p + 4 * w);
  endfunction

  task automatic read_entry(int p, output logic [63:0] real_part, output logic [63:0] imag_part, output int response);
    logic [31:0] word;
    int r;
    response = OKAY;
    for (int w = 0; w < 4; w++) begin
      axi_read(result_address(p, w), word, r);
      if (r != OKAY) response = r;
      case (w)
        0: real_part[31:0] = word;
        1: real_part[63:32] = word;
        2: imag_part[31:0] = word;
        default: imag_part[63:32] = word;
      endcase
    end
  endtask

  task automatic write_entry(int p, logic [63:0] real_part, logic [63:0] imag_part, int expected);
    write_expect(result_address(p, 0), real_part[31:0], expected);
    write_expect(result_address(p, 1), real_part[63:32], expected);
    write_expect(result_address(p, 2), imag_part[31:0], expected);
    write_expect(result_address(p, 3), imag_part[63:32], expected);
    if (expected == OKAY) begin
      expected_real[p] = real_part;
      expected_imag[p] = imag_part;
      expected_known[p] = 1;
    end
  endtask

  // Checks every known entry, or with stride > 1 a spread of them.
  task automatic check_store(input string where, input int stride);
    logic [63:0] real_part;
    logic [63:0] imag_part;
    int response;
    int mismatches;
    mismatches = 0;
    for (int p = 0; p < ENTRIES; p += stride) begin
      if (!expected_known[p]) continue;
      read_entry(p, real_part, imag_part, response);
      if (response != OKAY) begin
        fail($sformatf("%s: RESULT entry %0d answered %0d", where, p, response));
        return;
      end
      if (real_part != expected_real[p] || imag_part != expected_imag[p]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("  entry %0d: got %016h %016h, expected %016h %016h", p, real_part, imag_part,
                   expected_real[p], expected_imag[p]);
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d RESULT entries differ from the model (%s)", where, mismatches, case_name));
  endtask

  // CAPTURES

  longint start_accept_smp_edges;
  realtime start_accept_time;
  int capture_first;
  int capture_last_index;
  int capture_cycles_max;

  // Writes START and returns the response. The register file copies the
  // table at this write, so the expected table is whatever the shadow holds.
  task automatic write_start(output int response);
    axi_write(ADDR_CONTROL, {30'h0, shadow_accumulate, 1'b1}, response);
    start_accept_smp_edges = write_accept_smp_edges;
    start_accept_time = write_accept_time;
  endtask

  task automatic start_capture(input bit accumulate);
    int response;
    if (shadow_accumulate != accumulate) write_control(accumulate);
    write_start(response);
    if (response != OKAY) fail($sformatf("START answered %0d while idle", response));
  endtask

  // Plays the loaded stream once the capture is surely armed.
  task automatic play_after_arming();
    while (smp_edges < start_accept_smp_edges + 10) @(posedge clk_smp);
    capture_first = first_both_valid(0);
    capture_last_index = capture_last(capture_first);
    if (capture_first < 0 || capture_last_index < 0) fail("stream too short for a capture");
    start_stream(capture_last_index);
  endtask

  task automatic wait_stream_end();
    while (playing) @(posedge clk_smp);
    #(0.3);
  endtask

  bit overflow_expected;          // OVERFLOW beside DONE after the next capture

  // Waits for BUSY to fall. With irq enabled the edge of irq is used and
  // capture_cycles is measured; otherwise STATUS is polled.
  task automatic wait_done(input string where, output logic [31:0] status, input bit expect_done);
    longint deadline;
    int rises;
    deadline = core_edges + 2 * PROCESS_LIMIT + 4000;
    rises = irq_rises;
    forever begin
      if (shadow_irq_enable && expect_done) begin
        ticks(64);
        if (irq_rises != rises) begin
          check_processing_time(where);
          read_status(status);
          break;
        end
      end else begin
        ticks(256);
        read_status(status);
        if (!(status & STATUS_BUSY)) break;
      end
      if (core_edges > deadline) begin
        fail($sformatf("%s: capture did not finish", where));
        return;
      end
    end
    if (expect_done && !overflow_expected && status != STATUS_DONE)
      fail($sformatf("%s: STATUS %08h after processing, expected DONE alone", where, status));
    if (expect_done && overflow_expected && status != (STATUS_DONE | STATUS_OVERFLOW))
      fail($sformatf("%s: STATUS %08h after processing, expected DONE and OVERFLOW", where, status));
    if (!expect_done && status != 0)
      fail($sformatf("%s: STATUS %08h after an abandoned capture, expected 0", where, status));
  endtask

  task automatic measure_capture_cycles(input string where);
    longint cycles;
    if (!play_last_seen) begin
      fail("last sample was not seen");
      return;
    end
    cycles = irq_rise_core_edge - (play_last_core_edges + 1);
    note($sformatf("%s: %0d clk_core cycles from the last sample to irq", where, cycles));
    if (cycles > capture_cycles_max) capture_cycles_max = int'(cycles);
  endtask

  // One whole capture of the loaded case: START, samples, processing, check.
  task automatic run_capture(input bit accumulate, input string where, input int stride = 1);
    logic [31:0] status;
    clear_done();
    start_capture(accumulate);
    play_after_arming();
    wait_stream_end();
    wait_done(where, status, 1);
    if (shadow_irq_enable) begin
      measure_capture_cycles(where);
      if (!irq) fail($sformatf("%s: irq low with DONE and IRQ_ENABLE set", where));
    end
    expect_capture(0, accumulate);
    check_store(where, stride);
  endtask

  // RESETS
  // Pulses have the minimum lengths of the specification plus 1 ps, since
  // edges fall on picosecond steps.

  task automatic pulse_core_reset(input real cycles = 16.0);
    rst_core_n = 1'b0;
    core_reset_fall_cfg = cfg_edges;
    core_reset_fall_time = $realtime;
    #(cycles * core_period + 0.001);
    rst_core_n = 1'b1;
    core_reset_rise_cfg = cfg_edges;
  endtask

  task automatic pulse_cfg_reset(input real cycles = 8.0);
    rst_cfg_n = 1'b0;
    cfg_reset_fall_cfg = cfg_edges;
    cfg_reset_fall_time = $realtime;
    cfg_reset_count++;
    #(cycles * 2.0 * core_period + 0.001);
    rst_cfg_n = 1'b1;
    cfg_reset_rise_cfg = cfg_edges;
    shadow_reset();
  endtask

  task automatic pulse_smp_reset(input real cycles = 8.0);
    rst_smp_n = 1'b0;
    smp_reset_fall_cfg = cfg_edges;
    smp_reset_fall_time = $realtime;
    #(cycles * smp_period + 0.001);
    rst_smp_n = 1'b1;
    smp_reset_rise_cfg = cfg_edges;
  endtask

  // Resets chosen by mask: bit 0 core, bit 1 register file, bit 2 sampling.
  task automatic pulse_resets(input int mask);
    fork
      if (mask & 1) pulse_core_reset();
      if (mask & 2) pulse_cfg_reset();
      if (mask & 4) pulse_smp_reset();
    join
  endtask

  task automatic wait_reset_settled();
    ticks(8);
  endtask

  // Power-up: all resets low for longer than each minimum, released apart.
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_smp_n = 1'b0;
    cfg_reset_fall_cfg = 0;
    cfg_reset_count = 1;
    shadow_reset();
    ticks(24);
    rst_cfg_n = 1'b1;
    cfg_reset_rise_cfg = cfg_edges;
    ticks(2);
    #(0.3);
    rst_core_n = 1'b1;
    core_reset_rise_cfg = cfg_edges;
    #(1.7);
    rst_smp_n = 1'b1;
    smp_reset_rise_cfg = cfg_edges;
    ticks(10);
    timing_check_on = 1;
    status_expect(0, "after power-up");
  endtask

  // RESULT READS OVER THE END OF PROCESSING
  // Reads of the last two entries run back to back from shortly before irq is
  // due until one is accepted after irq rose. A read must answer SLVERR while
  // BUSY, and an OKAY must already carry the new sums.

  localparam int EDGE_READS = 512;

  int edge_read_count;
  int edge_read_entry [EDGE_READS];
  int edge_read_word [EDGE_READS];
  int edge_read_response [EDGE_READS];
  logic [31:0] edge_read_data [EDGE_READS];
  bit edge_read_after_irq [EDGE_READS];

  task automatic read_over_done(input string where);
    logic [31:0] status;
    logic [31:0] data;
    longint deadline;
    int rises;
    int response;
    int entry;
    int word;
    rises = irq_rises;
    deadline = core_edges + 2 * PROCESS_LIMIT + 4000;
    while (irq_rises == rises && core_edges < play_last_core_edges + capture_cycles_max - 300) begin
      if (core_edges > deadline) break;
      tick();
    end

    edge_read_count = 0;
    forever begin
      entry = ENTRIES - 1 - (edge_read_count & 1);
      word = (edge_read_count & 2) ? 2 : 0;
      axi_read(result_address(entry, word), data, response);
      if (edge_read_count < EDGE_READS) begin
        edge_read_entry[edge_read_count] = entry;
        edge_read_word[edge_read_count] = word;
        edge_read_response[edge_read_count] = response;
        edge_read_data[edge_read_count] = data;
        edge_read_after_irq[edge_read_count] = irq_rises != rises && read_accept_edge > irq_rise_cfg_edge;
        edge_read_count++;
      end
      if (irq_rises != rises && read_accept_edge > irq_rise_cfg_edge) break;
      if (core_edges > deadline) begin
        fail($sformatf("%s: capture did not finish", where));
        return;
      end
    end

    check_processing_time(where);
    read_status(status);
    if (status != STATUS_DONE)
      fail($sformatf("%s: STATUS %08h after processing, expected DONE alone", where, status));
    if (!irq) fail($sformatf("%s: irq low with DONE and IRQ_ENABLE set", where));
  endtask

  // Judged once the expected store holds the capture.
  task automatic judge_reads_over_done(input string where);
    logic [63:0] part;
    int refused;
    refused = 0;
    for (int i = 0; i < edge_read_count; i++) begin
      part = edge_read_word[i] == 0 ? expected_real[edge_read_entry[i]] : expected_imag[edge_read_entry[i]];
      if (edge_read_response[i] == SLVERR && !edge_read_after_irq[i]) begin
        refused++;
        continue;
      end
      if (edge_read_response[i] != OKAY)
        fail($sformatf("%s: RESULT read after irq rose answered %0d", where, edge_read_response[i]));
      else if (edge_read_data[i] != part[31:0])
        fail($sformatf("%s: RESULT read %0d of entry %0d word %0d gave %08h, expected the new sum's %08h", where,
                       i, edge_read_entry[i], edge_read_word[i], edge_read_data[i], part[31:0]));
    end
    note($sformatf("%s: %0d RESULT reads over the end of processing, %0d refused while BUSY", where,
                   edge_read_count, refused));
    if (refused == 0) fail($sformatf("%s: no RESULT read met BUSY, so the end was not straddled", where));
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    logic [31:0] status;
    power_up();
    write_irq_enable(1);

    load_case("workload_a", 0);
    write_case_table();
    run_capture(0, "workload capture 1");
    $readmemh(with_skip ? "tests/cases/workload.skip.store.hex" : "tests/cases/workload.store.hex", file_store);
    for (int p = 0; p < ENTRIES; p++)
      if ({expected_real[p], expected_imag[p]} != file_store[p]) fail("bench store differs from the model's store");

    load_case("workload_b", 0);
    clear_done();
    if (irq) fail("irq still high after DONE was cleared");
    start_capture(1);
    play_after_arming();
    wait_stream_end();
    ticks(200);
    status_expect(STATUS_BUSY, "workload, processing");
    read_over_done("workload capture 2");
    measure_capture_cycles("workload capture 2");
    expect_capture(0, 1);
    judge_reads_over_done("workload capture 2");
    for (int p = 0; p < ENTRIES; p++)
      if ({expected_real[p], expected_imag[p]} != file_store[ENTRIES + p]) fail("bench store differs from the model's store");
    check_store("workload capture 2", 1);
    if (capture_cycles_max > PROCESS_LIMIT)
      fail($sformatf("capture_cycles %0d over %0d", capture_cycles_max, PROCESS_LIMIT));
    $display("FIGURE capture_cycles %0d", capture_cycles_max);
  endtask

  // TEST: REGISTERS

  // The stream holds its VALID and READY high, so that its next transfer is
  // offered in the cycle of each response and meets the waiting transfer there.
  // Each of three transfers offered in turn may wait for one transfer of the
  // stream that the slave decided after the offer, and no more. The stream
  // stops only at a handshake, since a VALID is never withdrawn.
  task automatic transfer_beside_stream(input bit read_waits);
    longint stream_accepts [$];
    longint offer_edge;
    longint accept_edge;
    bit prompt_before;
    bit served;
    bit accepted;
    bit answered;
    bit stopped;
    int ahead;
    int waited;
    logic [1:0] resp;
    logic [31:0] data;
    string kind;

    kind = read_waits ? "read" : "write";
    prompt_before = prompt_responses;
    prompt_responses = 1;
    served = 0;
    fork
      begin
        if (read_waits) begin
          s_axi_awaddr = ADDR_TERM + 12'd32;
          s_axi_wdata = shadow_term[8];
          s_axi_wstrb = 4'hF;
          s_axi_awprot = 3'h0;
          s_axi_bready = 1'b1;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = ADDR_TERM + 12'd36;
          s_axi_arprot = 3'h0;
          s_axi_rready = 1'b1;
          s_axi_arvalid = 1'b1;
        end
        stopped = 0;
        while (!stopped) begin
          accepted = read_waits ? s_axi_awready : s_axi_arready;
          answered = read_waits ? s_axi_bvalid : s_axi_rvalid;
          resp = read_waits ? s_axi_bresp : s_axi_rresp;
          data = s_axi_rdata;
          tick();
          if (accepted) stream_accepts.push_back(cfg_edges);
          if (answered && (resp != 2'(OKAY) || (!read_waits && data != shadow_term[9])))
            fail($sformatf("stream beside a %s answered %0d with %08h", kind, resp, data));
          if (accepted && served) begin
            if (read_waits) {s_axi_awvalid, s_axi_wvalid} = 2'b00;
            else s_axi_arvalid = 1'b0;
            stopped = 1;
          end
        end

        // the last transfer's response
        waited = 0;
        while (!(read_waits ? s_axi_bvalid : s_axi_rvalid) && waited < ACCEPT_LIMIT) begin
          tick();
          waited++;
        end
        tick();
        if (waited >= ACCEPT_LIMIT) fail($sformatf("no response to the stream beside a %s", kind));
        if (read_waits) s_axi_bready = 1'b0;
        else s_axi_rready = 1'b0;
      end
      begin
        ticks(2);
        for (int n = 0; n < 3; n++) begin
          if (read_waits) begin
            read_expect(ADDR_TERM + 12'd40, shadow_term[10], OKAY);
            offer_edge = read_offer_edge;
            accept_edge = read_accept_edge;
          end else begin
            write_term(11, shadow_term[11]);
            offer_edge = write_offer_edge;
            accept_edge = write_accept_edge;
          end

          // a stream transfer accepted at edge E was decided at edge E - 1
          ahead = 0;
          foreach (stream_accepts[i])
            if (stream_accepts[i] >= offer_edge + 2 && stream_accepts[i] < accept_edge) ahead++;
          if (ahead > 1)
            fail($sformatf("%s %0d beside a stream waited for %0d transfers of the stream", kind, n, ahead));
        end
        served = 1;
      end
    join
    if (stream_accepts.size() < 3) fail($sformatf("stream beside the %ss too short", kind));
    prompt_responses = prompt_before;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] real_part;
    logic [63:0] imag_part;
    logic [11:0] unmapped [14];
    int response;
    int write_response;
    longint previous;

    power_up();
    if (irq) fail("irq high after reset");

    // reset values
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    read_expect(ADDR_ID | 12'h3, ID_VALUE, OKAY);
    read_expect(ADDR_STATUS, 0, OKAY);
    check_registers("reset values");

    // store preset through the results window
    $readmemh(with_skip ? "tests/cases/registers.skip.store.hex" : "tests/cases/registers.store.hex", file_store);
    for (int p = 0; p < ENTRIES; p++) write_entry(p, file_store[p][127:64], file_store[p][63:0], OKAY);
    check_store("preset", 1);

    // accumulating capture on the reset table
    load_case("default_a", 0);
    if (!case_table_is_default()) fail("default_a is not the reset table");
    clear_done();
    write_irq_enable(1);
    start_capture(1);
    play_after_arming();
    wait_stream_end();
    ticks(100);
    status_expect(STATUS_BUSY, "processing");
    if (with_flag) begin
      $readmemh("tests/cases/registers.flags.hex", flag_mem);
      if (flag_mem[1] === 32'hx) fail("registers.flags.hex did not load");
      overflow_expected = flag_mem[with_skip] != 0;
    end
    wait_done("registers capture", status, 1);
    if (overflow_expected) write_expect(ADDR_STATUS, STATUS_OVERFLOW, OKAY);
    overflow_expected = 0;
    measure_capture_cycles("registers capture");
    if (!irq) fail("irq low with DONE and IRQ_ENABLE set");
    expect_capture(0, 1);
    for (int p = 0; p < ENTRIES; p++)
      if ({expected_real[p], expected_imag[p]} != file_store[ENTRIES + p]) fail("bench store differs from the model's store");
    check_store("wrapped accumulation", 1);

    // irq follows DONE and IRQ_ENABLE
    write_irq_enable(0);
    ticks(1);
    if (irq) fail("irq high one cycle after IRQ_ENABLE was cleared");
    ticks(8);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    status_expect(STATUS_DONE, "DONE with IRQ_ENABLE clear");
    write_irq_enable(1);
    previous = write_accept_edge;
    ticks(1);
    if (!irq) fail("irq not high one cycle after IRQ_ENABLE");
    if (irq_rise_cfg_edge <= previous) fail("irq rose before IRQ_ENABLE was written");
    write_expect(ADDR_STATUS, 32'h0, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFD, OKAY);
    status_expect(STATUS_DONE, "DONE after writes of 0");
    if (!irq) fail("irq fell without a write of 1 to DONE");
    write_expect(ADDR_STATUS, STATUS_DONE, OKAY);
    ticks(1);
    if (irq) fail("irq high after DONE was cleared");
    status_expect(0, "DONE cleared");
    write_expect(ADDR_STATUS, STATUS_DONE, OKAY);
    status_expect(0, "DONE written when clear");
    write_irq_enable(0);

    // read and write, reserved bits
    for (int k = 0; k < 16; k++) write_term(k, 32'hFFFF_FFFF);
    for (int i = 0; i < 7; i++) write_coef(i, 32'hFFFF_FFFF);
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFE, OKAY);
    shadow_accumulate = 1;
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, OKAY);
    check_registers("all ones");
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    shadow_irq_enable = 1;
    for (int k = 0; k < 16; k++) write_term(k, 32'h5A5A_A5A5 ^ 32'(k * 32'h1111));
    for (int i = 0; i < 7; i++) write_coef(i, 32'hA5A5_5A5A ^ 32'(i * 32'h0101_0101));
    write_expect(ADDR_CONTROL, 32'h0000_0000, OKAY);
    shadow_accumulate = 0;
    check_registers("patterns");
    for (int k = 0; k < 16; k++) write_term(k, 32'h0);
    for (int i = 0; i < 7; i++) write_coef(i, 32'h0);
    write_irq_enable(0);
    check_registers("zeros");

    // read-only registers and the two address bits that are ignored
    write_expect(ADDR_ID, 32'h0, OKAY);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, OKAY);
    status_expect(0, "STATUS after a write of ones");
    write_expect(ADDR_TERM + 12'd4 * 3 + 12'd3, 32'h0000_3512, OKAY);
    shadow_term[3] = 32'h0000_3512;
    write_expect(ADDR_COEF + 12'd4 * 2 + 12'd2, 32'h0000_8001, OKAY);
    shadow_coef[2] = 32'h0000_8001;
    read_expect(ADDR_COEF + 12'd4 * 2 + 12'd1, 32'h0000_8001, OKAY);
    check_registers("byte offsets");

    // unmapped addresses
    unmapped = '{12'h010, 12'h014, 12'h03C, 12'h09C, 12'h0A0, 12'h0C0, 12'h140, 12'h180, 12'h200,
                 12'h3FC, 12'hD80, 12'hD84, 12'hE40, 12'hFFC};
    foreach (unmapped[n]) begin
      read_expect(unmapped[n], 32'h0, SLVERR);
      write_expect(unmapped[n], random32(), SLVERR);
    end
    check_registers("after unmapped writes");
    check_store("after unmapped writes", 1);

    // write staging of the results window
    write_expect(result_address(5, 0), 32'h1111_0000, OKAY);
    write_expect(result_address(5, 1), 32'h2222_0001, OKAY);
    write_expect(result_address(5, 2), 32'h3333_0002, OKAY);
    write_expect(result_address(9, 3), 32'h4444_0003, OKAY);
    expected_real[9] = 64'h2222_0001_1111_0000;
    expected_imag[9] = 64'h4444_0003_3333_0002;
    write_expect(result_address(151, 1), 32'h5555_0004, OKAY);
    write_expect(result_address(151, 3), 32'h6666_0005, OKAY);
    expected_real[151] = 64'h5555_0004_1111_0000;
    expected_imag[151] = 64'h6666_0005_3333_0002;
    read_entry(9, real_part, imag_part, response);
    read_entry(5, real_part, imag_part, response);
    check_store("staged writes", 1);

    // Only writes to words 0 to 2 of the results window go to the staging
    // register: writes to other registers at the same word offsets, and to an
    // unmapped address, leave it as staged.
    write_expect(result_address(7, 0), 32'h7777_0000, OKAY);
    write_expect(result_address(7, 1), 32'h7777_0001, OKAY);
    write_expect(result_address(7, 2), 32'h7777_0002, OKAY);
    write_term(4, 32'h0000_1101);
    write_term(5, 32'h0000_2212);
    write_term(6, 32'h0000_3323);
    write_coef(0, 32'h0000_1234);
    write_coef(1, 32'h0000_5678);
    write_coef(2, 32'h0000_1357);
    write_expect(12'h010, 32'hDEAD_0010, SLVERR);
    write_expect(12'h0A4, 32'hDEAD_00A4, SLVERR);
    write_expect(12'h0A8, 32'hDEAD_00A8, SLVERR);
    write_expect(result_address(7, 3), 32'h7777_0003, OKAY);
    expected_real[7] = 64'h7777_0001_7777_0000;
    expected_imag[7] = 64'h7777_0003_7777_0002;
    check_registers("writes beside staging");
    check_store("staging beside other writes", 1);

    // a read and a write in flight together on one address
    fork
      axi_write(ADDR_TERM + 12'd20, 32'h0000_1203, write_response);
      begin
        tick();
        axi_read(ADDR_TERM + 12'd20, data, response);
      end
    join
    if (write_response != OKAY || response != OKAY) fail("read and write together were not answered OKAY");
    if (data != shadow_term[5] && data != 32'h0000_1203)
      fail($sformatf("read beside a write gave %08h, neither old nor new value", data));
    shadow_term[5] = 32'h0000_1203;
    fork
      axi_write(ADDR_COEF + 12'd4, 32'h0000_7FFF, write_response);
      axi_read(ADDR_COEF + 12'd4, data, response);
    join
    if (data != shadow_coef[1] && data != 32'h0000_7FFF)
      fail($sformatf("read beside a write gave %08h, neither old nor new value", data));
    shadow_coef[1] = 32'h0000_7FFF;
    check_registers("after overlapped transfers");

    // a read beside a stream of writes, and a write beside a stream of reads
    transfer_beside_stream(1);
    transfer_beside_stream(0);
    check_registers("after transfers beside a stream");

    // back-to-back transfers: a new transfer is taken right after a response
    for (int n = 0; n < 6; n++) begin
      previous = write_response_edge;
      write_term(n, 32'(random32()));
      if (n > 0 && write_accept_edge > previous + 2)
        fail($sformatf("write accepted %0d cycles after the previous response", write_accept_edge - previous));
    end
    for (int n = 0; n < 6; n++) begin
      previous = read_response_edge;
      read_expect(ADDR_TERM + 12'(4 * n), shadow_term[n], OKAY);
      if (n > 0 && read_accept_edge > previous + 2)
        fail($sformatf("read accepted %0d cycles after the previous response", read_accept_edge - previous));
    end
    for (int n = 0; n < 4; n++) begin
      previous = read_response_edge;
      axi_read(result_address(n, n), data, response);
      if (n > 0 && read_accept_edge > previous + 2)
        fail($sformatf("RESULT read accepted %0d cycles after the previous response", read_accept_edge - previous));
    end
    check_registers("final");

    // a write of 1 to DONE around the cycle DONE is set
    write_irq_enable(1);
    for (int n = 0; n < 2; n++) begin
      load_case(n ? "default_a" : "default_b", 0);
      write_case_table();
      done_clear_collision(n - 1);
    end
  endtask

  // The irq edge of a capture comes a fixed number of clk_core cycles after
  // its last sample, as an earlier capture of the run measured. A write of 1
  // to DONE is aimed at the cycle before irq, where DONE is set. DONE may end
  // set or cleared, but if it is cleared irq must have risen for a cycle
  // first, so that the set was not lost.
  task automatic done_clear_collision(input int offset);
    logic [31:0] status;
    longint target;
    longint latency;
    longint presented;
    int rises;
    int response;
    string where;
    where = $sformatf("write of 1 to DONE, %0d cycles from the predicted set", offset);
    clear_done();
    start_capture(0);
    play_after_arming();
    wait_stream_end();

    // the accept latency of a write, then the aimed write
    presented = cfg_edges;
    write_irq_enable(1);
    latency = write_accept_edge - presented;
    target = cfg_edges + (play_last_core_edges + 1 + capture_cycles_max - core_edges) / 2 - 1 + offset;
    while (cfg_edges < target - latency) tick();
    rises = irq_rises;
    axi_write(ADDR_STATUS, STATUS_DONE, response);
    ticks(8);
    read_status(status);
    if (irq_rises != rises) begin
      note($sformatf("%s: accepted %0d cycles from the irq edge, STATUS %08h", where,
                     write_accept_edge - irq_rise_cfg_edge, status));
      check_processing_time(where);
    end else
      note($sformatf("%s: no irq edge, STATUS %08h", where, status));
    if (response != OKAY || status & STATUS_BUSY) fail($sformatf("%s: STATUS %08h", where, status));
    if (!(status & STATUS_DONE) && irq_rises == rises) fail($sformatf("%s: DONE was lost", where));
    expect_capture(0, 0);
    check_store(where, 8);
  endtask

  // TEST: SEQUENCES SHARED BY THE RESET RUNS

  // Offers a START and a RESULT read in the same cycle.
  task automatic start_and_result(output int start_response, output int read_response, output logic [31:0] data,
                                  input int entry);
    fork
      write_start(start_response);
      axi_read(result_address(entry, 0), data, read_response);
    join
  endtask

  // A RESULT read that may meet a reset or BUSY: OKAY with the entry, or SLVERR.
  function automatic void judge_result_read(int response, logic [31:0] data, int entry, bit may_fail, string where);
    if (response == SLVERR && may_fail) return;
    if (response != OKAY) begin
      fail($sformatf("%s: RESULT read answered %0d", where, response));
      return;
    end
    if (expected_known[entry] && data != expected_real[entry][31:0])
      fail($sformatf("%s: RESULT read gave %08h, expected %08h", where, data, expected_real[entry][31:0]));
  endfunction

  // START and then a RESULT read while the pin of a core or sampling reset is
  // low, late enough that the register file sees it through its
  // synchronizers. The slave may serve one transfer at a time, so they go in
  // turn. A RESULT read taken by the first clk_cfg edge after the core reset
  // pin rises still meets the reset. The START can wait for the STATUS read
  // and its response, up to 6 clk_cfg cycles, so the pulses beside this task
  // are twice the minimum to keep it inside the reset.
  task automatic access_during_reset(input longint fall_edge, input int settle, input bit core,
                                     input string where);
    int start_response;
    int read_response;
    int status_response;
    logic [31:0] data;
    logic [31:0] status;
    bit accumulate_before;
    bit pin_low;
    while (cfg_edges < fall_edge + settle - 1) tick();
    accumulate_before = shadow_accumulate;
    shadow_accumulate = !accumulate_before;
    fork
      write_start(start_response);
      axi_read(ADDR_STATUS, status, status_response);
    join
    shadow_accumulate = accumulate_before;
    pin_low = core ? (!rst_core_n || read_accept_edge <= core_reset_rise_cfg)
                   : (!rst_smp_n || read_accept_edge <= smp_reset_rise_cfg);
    if (status_response != OKAY || (pin_low && !(status & (core ? STATUS_CORE_RESET : STATUS_SMP_RESET))))
      fail($sformatf("%s: STATUS %08h during the reset", where, status));
    if (write_accept_edge > fall_edge + settle + 6)
      fail($sformatf("%s: START during the reset accepted %0d cycles after the pin fell", where,
                     write_accept_edge - fall_edge));
    if (start_response != SLVERR)
      fail($sformatf("%s: START during the reset answered %0d, accepted %0d clk_cfg cycles after the pin fell (rose at %0d)",
                     where, start_response, write_accept_edge - fall_edge,
                     (core ? core_reset_rise_cfg : smp_reset_rise_cfg) - fall_edge));
    axi_read(result_address(2, 0), data, read_response);
    if (core) begin
      wait (rst_core_n);
      if (read_accept_edge <= core_reset_rise_cfg + 1 && read_response != SLVERR)
        fail($sformatf("%s: RESULT read during core reset answered %0d", where, read_response));
    end
    judge_result_read(read_response, data, 2, 1, where);
    read_expect(ADDR_CONTROL, {30'h0, accumulate_before, 1'b0}, OKAY);
  endtask

  // START and a RESULT read in the first clk_cfg cycle after the pin rises.
  // Either outcome is allowed. Returns whether the START was taken.
  task automatic access_after_reset(input longint rise_edge, input string where, output bit started);
    int start_response;
    int read_response;
    logic [31:0] data;
    while (cfg_edges < rise_edge + 1) tick();
    start_and_result(start_response, read_response, data, 3);
    note($sformatf("%s: START in the first cycle after the reset answered %0d, RESULT read %0d", where,
                   start_response, read_response));
    started = start_response == OKAY;
    if (start_response != OKAY && start_response != SLVERR) fail($sformatf("%s: START answered %0d", where, start_response));
    judge_result_read(read_response, data, 3, 1, where);
  endtask

  // A START that must be answered normally: its handshake falls at least
  // guaranteed cycles after the pin rose.
  task automatic start_normal(input longint rise_edge, input int guaranteed, input string where);
    int response;
    while (cfg_edges < rise_edge + guaranteed - 1) tick();
    write_start(response);
    if (write_accept_edge < rise_edge + guaranteed) fail("bench: START accepted too early");
    if (response != OKAY)
      fail($sformatf("%s: START %0d cycles after the reset answered %0d", where, write_accept_edge - rise_edge, response));
  endtask

  // Finishes a capture whose START was accepted, and checks it.
  task automatic complete_started(input bit accumulate, input string where);
    logic [31:0] status;
    play_after_arming();
    wait_stream_end();
    wait_done(where, status, 1);
    expect_capture(0, accumulate);
    check_store(where, 1);
  endtask

  task automatic wait_samples(int count);
    while (!playing || play_index < count) @(posedge clk_smp);
    #(0.3);
  endtask

  task automatic wait_past_last_sample(int cycles);
    while (!play_last_seen) @(posedge clk_core);
    while (core_edges < play_last_core_edges + cycles) @(posedge clk_core);
    #(0.25);
  endtask

  // Phase of a capture in clk_core cycles after its last sample.
  localparam int MID_BUILD = 4000;
  localparam int MID_SWEEPS = 16384 + 10000;

  // Random contents for every entry, through the results window.
  task automatic preset_store();
    for (int p = 0; p < ENTRIES; p++)
      write_entry(p, {random32(), random32()}, {random32(), random32()}, OKAY);
  endtask

  // RESULT reads and writes, with a reset started in each cycle of the access.
  task automatic result_access_sweep(input int mask, input string where);
    logic [31:0] data;
    logic [63:0] real_part;
    logic [63:0] imag_part;
    int response;
    for (int k = 0; k < 12; k++) begin
      int p;
      p = 7 * k + 1;
      fork
        axi_read(result_address(p, 0), data, response);
        begin
          @(read_accepted);
          #(k * core_period + 0.3);
          fork
            pulse_resets(mask);
            write_term(k, random32());
          join
        end
      join
      judge_result_read(response, data, p, mask & 1, where);
      wait_reset_settled();
      read_entry(p, real_part, imag_part, response);
      if (response != OKAY || real_part != expected_real[p] || imag_part != expected_imag[p])
        fail($sformatf("%s: entry %0d changed by the reset", where, p));
    end
    for (int k = 0; k < 8; k++) begin
      int p;
      logic [63:0] written;
      int write_response;
      p = 11 * k + 5;
      written = {32'h0BAD_0000 + 32'(k), 32'hCAFE_0000 + 32'(k)};
      write_expect(result_address(p, 0), 32'h5EED_0000 + 32'(k), OKAY);
      write_expect(result_address(p, 1), 32'h5EED_1000 + 32'(k), OKAY);
      write_expect(result_address(p, 2), written[31:0], OKAY);
      fork
        axi_write(result_address(p, 3), written[63:32], write_response);
        begin
          @(write_accepted);
          #(k * core_period + 0.3);
          pulse_resets(mask);
        end
      join
      wait_reset_settled();
      read_entry(p, real_part, imag_part, response);
      if (response != OKAY) fail($sformatf("%s: RESULT read after the reset answered %0d", where, response));
      if (write_response != OKAY && !(write_response == SLVERR && (mask & 1)))
        fail($sformatf("%s: RESULT write answered %0d", where, write_response));
      if (imag_part == written && real_part == {32'h5EED_1000 + 32'(k), 32'h5EED_0000 + 32'(k)}) begin
        expected_real[p] = real_part;
        expected_imag[p] = written;
      end else if (imag_part != expected_imag[p] || real_part != expected_real[p] || write_response == OKAY) begin
        fail($sformatf("%s: entry %0d not written, or neither old nor new, after a write met the reset", where, p));
      end
    end
    check_registers({where, ", register writes beside the resets"});
  endtask

  // TEST: CORE RESET

  task automatic test_reset_core();
    logic [31:0] status;
    bit started;

    power_up();
    write_irq_enable(1);
    preset_store();

    result_access_sweep(1, "core reset in a RESULT access");

    // mid capture: the store keeps its values
    clear_done();
    write_control(1);
    load_case("random_1", 0);
    write_case_table();
    start_capture(1);
    play_after_arming();
    wait_samples(300);
    fork
      pulse_core_reset(32.0);
      access_during_reset(cfg_edges, 5, 1, "core reset in a capture");
    join
    stop_stream();
    access_after_reset(core_reset_rise_cfg, "core reset in a capture", started);
    if (!started) begin
      ticks(4);
      status_expect(0, "core reset in a capture");
      start_normal(core_reset_rise_cfg, 4, "core reset in a capture");
    end
    complete_started(1, "capture after a core reset in sampling");

    // mid build and mid sweeps: the store is undefined afterwards
    write_control(0);
    clear_done();
    load_case("random_2", 0);
    write_case_table();
    start_capture(0);
    for (int phase = 0; phase < 2; phase++) begin
      string where;
      where = phase == 0 ? "core reset in the build" : "core reset in the sweeps";
      play_after_arming();
      wait_stream_end();
      wait_past_last_sample(phase == 0 ? MID_BUILD : MID_SWEEPS);
      fork
        pulse_core_reset(32.0);
        access_during_reset(cfg_edges, 5, 1, where);
      join
      forget_store();
      access_after_reset(core_reset_rise_cfg, where, started);
      if (!started) begin
        ticks(4);
        status_expect(0, where);
        start_normal(core_reset_rise_cfg, 4, where);
      end
    end
    complete_started(0, "capture after core resets in processing");
    check_registers("end of the core reset run");
  endtask

  // TEST: REGISTER FILE RESET

  // A register file reset with a START and a TERM write offered during it.
  // Both wait and are taken after it. The START meets BUSY.
  task automatic cfg_reset_with_offers(input int start_expected, input string where);
    int start_response;
    int term_response;
    fork
      pulse_cfg_reset();
      begin
        while (rst_cfg_n) #(0.1);
        ticks(3);
        fork
          axi_write(ADDR_CONTROL, 32'h1, start_response);
          begin
            logic [31:0] data;
            int response;
            axi_read(result_address(4, 0), data, response);
            judge_result_read(response, data, 4, 1, where);
            if (start_expected == SLVERR && response != SLVERR)
              fail($sformatf("%s: RESULT read offered in the reset answered %0d while BUSY", where, response));
            axi_read(ADDR_TERM + 12'd28, data, response);
            if (response != OKAY || data != default_term(7))
              fail($sformatf("%s: TERM read after the reset answered %0d, %08h", where, response, data));
          end
        join
      end
    join
    if (write_accept_edge < cfg_reset_rise_cfg || write_accept_edge > cfg_reset_rise_cfg + 10)
      fail($sformatf("%s: write offered in the reset accepted %0d cycles after it", where,
                     write_accept_edge - cfg_reset_rise_cfg));
    if (start_response != start_expected)
      fail($sformatf("%s: START offered in the reset answered %0d", where, start_response));
    write_term(7, 32'h0000_2305);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] status;
    logic [31:0] data;
    int response;
    longint done_cycles;

    power_up();
    write_irq_enable(1);

    // mid capture, build and sweeps: the capture goes on with the table and
    // ACCUMULATE of its START
    preset_store();
    load_case("random_3", 0);
    write_case_table();
    clear_done();
    start_capture(1);
    play_after_arming();
    wait_samples(300);
    cfg_reset_with_offers(SLVERR, "register file reset in a capture");
    check_registers("register file reset in a capture");
    status_expect(STATUS_BUSY, "register file reset in a capture");
    wait_stream_end();
    wait_past_last_sample(MID_BUILD);
    cfg_reset_with_offers(SLVERR, "register file reset in the build");
    wait_past_last_sample(MID_SWEEPS);
    cfg_reset_with_offers(SLVERR, "register file reset in the sweeps");
    check_registers("register file reset in the sweeps");
    write_irq_enable(1);
    wait_done("register file resets in a capture", status, 1);
    measure_capture_cycles("register file resets in a capture");
    done_cycles = irq_rise_core_edge - play_last_core_edges;
    expect_capture(0, 1);
    check_store("register file resets in a capture", 1);

    // processing finishes while the register file is in reset: no DONE
    load_case("random_5", 0);
    write_case_table();
    clear_done();
    start_capture(0);
    play_after_arming();
    wait_stream_end();
    wait_past_last_sample(int'(done_cycles) - 12);
    pulse_cfg_reset(16.0);
    ticks(4);
    status_expect(0, "processing finished in a register file reset");
    if (irq) fail("irq high after a register file reset");
    expect_capture(0, 0);
    check_store("processing finished in a register file reset", 1);

    // transfers in flight are lost, and the slave starts afresh
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          axi_write(ADDR_TERM + 12'(4 * k), 32'h0000_1111, response);
          if (response == OKAY) shadow_term[k] = 32'h0000_1111;
        end
        begin
          if (k % 2) begin
            axi_read(result_address(k, 1), data, response);
          end else begin
            axi_read(ADDR_COEF, data, response);
          end
        end
        begin
          @(write_accepted);
          #(k * core_period + 0.2);
          pulse_cfg_reset();
        end
      join
      wait_reset_settled();
      check_registers("after a register file reset in a transfer");
    end

    // a RESULT write cut by the reset gets no response, and may still land
    for (int k = 0; k < 8; k++) begin
      logic [63:0] real_part;
      logic [63:0] imag_part;
      logic [63:0] new_real;
      logic [63:0] new_imag;
      int write_response;
      int p;
      p = 13 * k + 2;
      new_real = {random32(), random32()};
      new_imag = {random32(), random32()};
      write_expect(result_address(p, 0), new_real[31:0], OKAY);
      write_expect(result_address(p, 1), new_real[63:32], OKAY);
      write_expect(result_address(p, 2), new_imag[31:0], OKAY);
      fork
        axi_write(result_address(p, 3), new_imag[63:32], write_response);
        begin
          @(write_accepted);
          #(k * core_period + 0.2);
          pulse_cfg_reset();
        end
      join
      wait_reset_settled();
      read_entry(p, real_part, imag_part, response);
      if (response != OKAY) fail($sformatf("RESULT read after a register file reset answered %0d", response));
      if (real_part == new_real && imag_part == new_imag) begin
        expected_real[p] = new_real;
        expected_imag[p] = new_imag;
      end else if (real_part != expected_real[p] || imag_part != expected_imag[p] || write_response == OKAY) begin
        fail($sformatf("entry %0d neither old nor new after a RESULT write met a register file reset", p));
      end
    end

    // START offered while idle in the reset: taken after it, on the reset table
    load_case("default_b", 0);
    if (!case_table_is_default()) fail("default_b is not the reset table");
    cfg_reset_with_offers(OKAY, "register file reset while idle");
    complete_started(0, "START offered in a register file reset");
    check_registers("end of the register file reset run");
  endtask

  // TEST: SAMPLING RESET

  task automatic test_reset_smp();
    logic [31:0] status;
    bit started;

    power_up();
    write_irq_enable(1);
    preset_store();

    result_access_sweep(4, "sampling reset in a RESULT access");

    // mid capture: abandoned, store kept
    load_case("random_7", 0);
    write_case_table();
    clear_done();
    start_capture(1);
    play_after_arming();
    wait_samples(300);
    fork
      pulse_smp_reset(16.0);
      access_during_reset(cfg_edges, 7, 0, "sampling reset in a capture");
    join
    stop_stream();
    access_after_reset(smp_reset_rise_cfg, "sampling reset in a capture", started);
    if (!started) begin
      ticks(6);
      status_expect(0, "sampling reset in a capture");
      start_normal(smp_reset_rise_cfg, 6, "sampling reset in a capture");
    end

    // after the last sample: processing goes on
    play_after_arming();
    wait_stream_end();
    wait_past_last_sample(MID_BUILD);
    fork
      pulse_smp_reset(16.0);
      access_during_reset(cfg_edges, 7, 0, "sampling reset in the build");
    join
    wait_past_last_sample(MID_SWEEPS);
    fork
      pulse_smp_reset(16.0);
      access_during_reset(cfg_edges, 7, 0, "sampling reset in the sweeps");
    join
    ticks(8);
    status_expect(STATUS_BUSY, "sampling resets in processing");
    wait_done("sampling resets in processing", status, 1);
    expect_capture(0, 1);
    check_store("sampling resets in processing", 1);
    check_registers("end of the sampling reset run");
  endtask

  // TEST: RESETS FROM RANDOM STATES

  bit traffic_on;

  task automatic random_traffic();
    logic [31:0] data;
    int response;
    int k;
    while (traffic_on) begin
      k = random_range(0, 15);
      case (random_range(0, 4))
        0: begin
          data = random32();
          axi_write(ADDR_COEF + 12'(4 * (k % 7)), data, response);
          if (response == OKAY) shadow_coef[k % 7] = data & 32'hFFFF;
        end
        1: begin
          data = random32();
          axi_write(ADDR_TERM + 12'(4 * k), data, response);
          if (response == OKAY) shadow_term[k] = data & TERM_MASK;
        end
        2: axi_read(ADDR_STATUS, data, response);
        3: axi_read(result_address(random_range(0, 151), random_range(0, 3)), data, response);
        default: begin
          axi_read(ADDR_TERM + 12'(4 * k), data, response);
          if (response == OKAY && rst_cfg_n && data != shadow_term[k] && cfg_edges > cfg_reset_rise_cfg + 4)
            fail($sformatf("TERM %0d reads %08h in traffic, expected %08h", k, data, shadow_term[k]));
        end
      endcase
      ticks(random_range(0, 12));
    end
  endtask

  task automatic test_reset_random();
    int masks [4];
    logic [31:0] status;
    string names [5];
    masks = '{1, 2, 4, 7};
    names = '{"random_1", "random_2", "random_3", "random_4", "random_5"};
    power_up();

    for (int n = 0; n < 4; n++) begin
      int delay;
      int reset_sample;
      bit accumulate;
      bit in_stream;
      longint unsigned resume_state;
      string place;
      string where;
      where = $sformatf("resets %0d from a random state", masks[n]);

      // random state
      load_case(names[n], 0);
      write_case_table();
      accumulate = 1'(random32());
      write_irq_enable(1'(random32()));
      clear_done();
      start_capture(accumulate);

      // Every run resets twice in the stream and twice after it, each mask in
      // both places over two seeds. The traffic's draws depend on the clock
      // periods, so the run's own draws are taken before it and go on after it.
      in_stream = (n + seed) % 2 == 0;
      reset_sample = random_range(0, 1000);
      delay = random_range(0, 12000);
      resume_state = random_state;
      traffic_on = 1;
      fork
        random_traffic();
        begin
          play_after_arming();
          if (in_stream) begin
            wait_samples(reset_sample < capture_last_index ? reset_sample : capture_last_index);
          end else begin
            wait_stream_end();
            wait_past_last_sample(delay);
          end
          if (in_stream) place = "in the stream";
          else place = "after the stream";
          note($sformatf("%s: reset %s at sample %0d, %0d cycles after the last", where, place, play_index,
                         play_last_seen ? core_edges - play_last_core_edges : 0));
          pulse_resets(masks[n]);
          traffic_on = 0;
        end
      join

      // The source of the samples does not see the block's resets and plays on.
      wait_stream_end();
      random_state = resume_state;
      ticks(8);

      // outcome: a capture that finished must be right
      check_registers(where);
      status = STATUS_BUSY;
      for (int wait_count = 0; wait_count < 250 && (status & STATUS_BUSY); wait_count++) begin
        read_status(status);
        if (status & (STATUS_CORE_RESET | STATUS_SMP_RESET)) fail($sformatf("%s: STATUS %08h", where, status));
        if (status & STATUS_BUSY) ticks(256);
      end
      if (status & STATUS_BUSY) fail($sformatf("%s: BUSY does not fall", where));
      if (status & STATUS_DONE) begin
        note($sformatf("%s: capture done", where));
        expect_capture(0, accumulate);
        check_store(where, 1);
      end else begin
        note($sformatf("%s: capture abandoned", where));
        forget_store();
        load_case(names[n + 1], 0);
        write_case_table();
        run_capture(0, {where, ", next capture"});
      end
    end
  endtask

  // TEST: RESETS IN EACH CYCLE OF A START CROSSING

  task automatic test_cross_start();
    logic [31:0] status;
    int response;
    int masks [3];
    masks = '{1, 4, 7};
    power_up();
    load_case("default_b", 0);
    if (!case_table_is_default()) fail("default_b is not the reset table");

    foreach (masks[m]) begin
      clear_done();
      for (int k = 0; k < 16; k++) begin
        string where;
        where = $sformatf("resets %0d, %0d clk_core cycles after START", masks[m], k);
        fork
          write_start(response);
          begin
            #(k * core_period + 0.25);
            pulse_resets(masks[m]);
          end
        join
        wait_reset_settled();
        read_status(status);
        if (status == STATUS_BUSY && masks[m] == 7 && write_accept_edge > cfg_reset_rise_cfg) begin
          note({where, ": START taken after the resets"});
          complete_started(0, where);
          clear_done();
        end else if (status != 0) begin
          fail($sformatf("%s: STATUS %08h, the capture was not abandoned", where, status));
        end

        // a stale arming would take these samples
        start_stream(-1);
        wait_stream_end();
        ticks(100);
        status_expect(0, {where, ", samples without START"});
      end
    end
    load_case("random_6", 0);
    write_case_table();
    write_irq_enable(1);
    run_capture(0, "after START crossings");
  endtask

  // TEST: RESETS IN EACH CYCLE OF A COMPLETION CROSSING
  // A sampling reset before the last sample abandons the capture once its
  // synchronizer acts, about three clk_smp cycles on. Within 8 clk_smp cycles
  // after the last sample either outcome is allowed, and later the processing
  // must go on. Any reset with the core's abandons the capture.

  task automatic test_cross_done(input int mask_count, input int mask_first, input int mask_second,
                                 input int first, input int last);
    logic [31:0] status;
    realtime last_time;
    int masks [2];
    masks = '{mask_first, mask_second};
    power_up();
    write_irq_enable(1);
    for (int m = 0; m < mask_count; m++) begin
      for (int k = first; k <= last; k++) begin
        string where;
        if (masks[m] == 4 && ((k < -2 && k != -7) || (k > 1 && k != last))) continue;
        where = $sformatf("resets %0d, %0d clk_core cycles from the last sample", masks[m], k);
        load_case((k & 1) ? "random_0" : "random_3", 0);
        write_case_table();
        clear_done();
        start_capture(0);
        play_after_arming();
        last_time = smp_phase + (play_start_edge + capture_last_index - 1) * smp_period;
        #(last_time + k * core_period + 0.25 - $realtime);
        if (play_last_seen != (k >= 0) || (k >= 0 && $realtime - play_last_time > k * core_period + 0.3))
          fail($sformatf("bench: reset placed wrongly against the last sample (%0t)", play_last_time));
        pulse_resets(masks[m]);
        ticks(10);
        read_status(status);
        if (status == STATUS_BUSY && masks[m] == 4 && k > -7) begin
          note({where, ": processing goes on"});
          wait_done(where, status, 1);
          expect_capture(0, 0);
          check_store(where, 1);
        end else if (status != 0) begin
          fail($sformatf("%s: STATUS %08h, expected an abandoned capture", where, status));
        end else if (masks[m] == 4 && k * core_period + 0.25 > 8.0 * smp_period) begin
          fail($sformatf("%s: a sampling reset 8 clk_smp cycles after the last sample abandoned the capture", where));
        end else begin
          if (masks[m] & 1) forget_store();
          note({where, ": abandoned"});
        end
        wait_stream_end();
      end
    end
    if (masks[0] != 4) begin
      load_case("random_5", 0);
      write_case_table();
      write_irq_enable(1);
      run_capture(0, "after completion crossings");
    end
  endtask

  // TEST: TABLE REWRITE AND START WHILE BUSY
  // The two tables carry the largest lags, orders and shifts, full-scale
  // samples and full-scale coefficients.

  // START while BUSY: SLVERR, and ACCUMULATE keeps its value.
  task automatic start_while_busy(input string where);
    int response;
    logic [31:0] data;
    write_expect(ADDR_CONTROL, {30'h0, !shadow_accumulate, 1'b1}, SLVERR);
    read_expect(ADDR_CONTROL, {30'h0, shadow_accumulate, 1'b0}, OKAY);
    axi_read(result_address(random_range(0, 151), random_range(0, 3)), data, response);
    if (response != SLVERR) fail($sformatf("%s: RESULT read while BUSY answered %0d", where, response));
  endtask

  task automatic test_rewrite();
    logic [31:0] status;
    power_up();
    write_irq_enable(1);

    load_case("extreme_b", 0);
    write_case_table();
    load_case("extreme_a", 0);
    for (int k = 0; k < 16; k += 3) write_term(k, config_mem[k]);
    for (int i = 0; i < 7; i += 2) write_coef(i, config_mem[16 + i]);
    write_case_table();
    clear_done();
    start_capture(0);

    // the next table and ACCUMULATE, written while the capture runs
    load_case("extreme_b", 0);
    write_case_table();
    write_control(1);
    start_while_busy("capture");
    load_case("extreme_a", 0);
    play_after_arming();
    wait_stream_end();
    wait_past_last_sample(MID_BUILD);
    start_while_busy("build");
    wait_past_last_sample(MID_SWEEPS);
    start_while_busy("sweeps");
    wait_done("largest lags, orders and shifts, under a rewrite", status, 1);
    expect_capture(0, 0);
    check_store("largest lags, orders and shifts, under a rewrite", 1);

    // RESULT writes while BUSY leave the store alone
    load_case("extreme_b", 0);
    clear_done();
    start_capture(1);
    for (int w = 0; w < 4; w++) write_expect(result_address(10, w), 32'hDEAD_0000 + 32'(w), SLVERR);
    start_while_busy("capture");
    play_after_arming();
    wait_stream_end();
    wait_past_last_sample(MID_BUILD);
    write_expect(result_address(20, 0), 32'hDEAD_0004, SLVERR);
    write_expect(result_address(20, 3), 32'hDEAD_0005, SLVERR);
    start_while_busy("build");
    wait_past_last_sample(MID_SWEEPS);
    write_expect(result_address(135, 3), 32'hDEAD_0006, SLVERR);
    start_while_busy("sweeps");
    for (int k = 0; k < 16; k++) write_term(k, random32());
    wait_done("full-scale coefficients, after a rewrite", status, 1);
    expect_capture(0, 1);
    check_store("full-scale coefficients, after a rewrite", 1);
    check_registers("end of the rewrite run");
  endtask

  // TEST: FREE-RUNNING STREAMS

  // START while the streams already run. The capture must start on the first
  // edge with both valids after arming, which is at most 8 clk_smp cycles
  // after the START, so the result must match one start in that window.
  task automatic stream_capture(input string name, input int issue_at, input bit accumulate);
    logic [31:0] status;
    logic [63:0] got_real [ENTRIES];
    logic [63:0] got_imag [ENTRIES];
    int response;
    int accepted;
    int window_last;
    int found;
    string where;
    where = $sformatf("%s, START at stream cycle %0d", name, issue_at);

    load_case(name, 1);
    write_case_table();
    if (shadow_accumulate != accumulate) write_control(accumulate);
    clear_done();
    start_stream(-1);
    while (play_index < issue_at) begin
      @(posedge clk_smp);
      #(0.3);
    end
    tick();
    write_start(response);
    if (response != OKAY) fail($sformatf("%s: START answered %0d", where, response));
    accepted = int'(start_accept_smp_edges + 1 - play_start_edge);
    window_last = first_both_valid(accepted + 8);
    if (accepted < int'(starts_mem[0]) || window_last > int'(starts_mem[case_candidates - 1]))
      fail($sformatf("%s: accepted at cycle %0d, outside the generated starts", where, accepted));
    wait_stream_end();
    wait_done(where, status, 1);

    for (int p = 0; p < ENTRIES; p++) begin
      read_entry(p, got_real[p], got_imag[p], response);
      if (response != OKAY) fail($sformatf("%s: RESULT read answered %0d", where, response));
    end
    found = -1;
    for (int c = 0; c < case_candidates; c++) begin
      bit same;
      logic [127:0] sum;
      int start;
      start = int'(starts_mem[c]);
      if (start < accepted || start > window_last) continue;
      same = 1;
      for (int p = 0; p < ENTRIES && same; p++) begin
        sum = sums_mem[c * ENTRIES + p];
        if (accumulate) same = got_real[p] == expected_real[p] + sum[127:64] && got_imag[p] == expected_imag[p] + sum[63:0];
        else same = got_real[p] == sum[127:64] && got_imag[p] == sum[63:0];
      end
      if (same) found = c;
    end
    if (found < 0) begin
      fail($sformatf("%s: results match no start from cycle %0d to %0d", where, accepted, window_last));
    end else begin
      note($sformatf("%s: accepted at cycle %0d, capture started at %0d", where, accepted, starts_mem[found]));
      capture_last_edge = play_start_edge + capture_last(int'(starts_mem[found]));
      check_processing_time(where);
      expect_capture(found, accumulate);
    end
  endtask

  task automatic test_streams();
    power_up();
    write_irq_enable(1);
    stream_capture("stream_regular", 40, 0);
    stream_capture("stream_regular", 41, 0);
    stream_capture("stream_gaps", 41, 1);
  endtask

  // TEST: OVERFLOW FLAG
  // Every capture runs default_a on a preset store from tests/cases/overflow_*:
  // four parts at their limits, then each of them a step past in a capture of
  // its own. In those four, entry 151 is also a step past, and a write of 1 to
  // OVERFLOW is aimed at the clk_cfg cycle of its add or at the cycle after. A
  // STATUS read before the last sweep's adds shows the preset part's flag.

  logic [127:0] overflow_store [10 * ENTRIES];
  logic [31:0] overflow_bit;

  // Entry 151 with one part a step past its limit, so that its add overflows.
  function automatic logic [127:0] last_entry_past();
    logic [127:0] sum;
    logic [63:0] real_part;
    logic [63:0] imag_part;
    sum = sums_mem[ENTRIES - 1];
    real_part = 64'h0;
    imag_part = 64'h0;
    if (sum[127:64] != 0)
      real_part = sum[127] ? 64'h7FFF_FFFF_FFFF_FFFF - sum[127:64] : 64'h8000_0000_0000_0000 - sum[127:64];
    else if (sum[63:0] != 0)
      imag_part = sum[63] ? 64'h7FFF_FFFF_FFFF_FFFF - sum[63:0] : 64'h8000_0000_0000_0000 - sum[63:0];
    else
      fail("bench: entry 151 of the case sums to zero");
    return {real_part, imag_part};
  endfunction

  task automatic write_preset(input int preset, input bit last_past);
    logic [127:0] value;
    for (int p = 0; p < ENTRIES; p++) begin
      value = overflow_store[2 * ENTRIES * preset + p];
      if (p == ENTRIES - 1 && last_past) value = last_entry_past();
      write_entry(p, value[127:64], value[63:0], OKAY);
    end
  endtask

  // Plays the loaded stream from the first clk_smp edge after arming at which
  // edge C falls on the given parity and clear of the completion's write.
  task automatic play_with_parity(input int parity);
    longint last_edge;
    longint taken;
    while (smp_edges < start_accept_smp_edges + 10) @(posedge clk_smp);
    capture_first = first_both_valid(0);
    capture_last_index = capture_last(capture_first);
    if (capture_first < 0 || capture_last_index < 0) fail("stream too short for a capture");
    forever begin
      last_edge = smp_edges + 2 + capture_last_index;
      taken = completion_edge(last_edge);
      if (taken % 2 == parity && core_edge_ps(taken - 1) != completion_written_ps(last_edge)) break;
      @(posedge clk_smp);
    end
    start_stream(capture_last_index);
    if (capture_last_edge != last_edge) fail("bench: the stream started on another clk_smp edge");
  endtask

  // A read executes in the clk_cfg cycle that begins at its handshake, and so
  // does a write. Both are accepted two clk_cfg edges after they are offered.
  task automatic clear_against_last_add(input bit after_add, input bit flag_before, input string where);
    logic [31:0] status;
    longint taken;
    longint add_edge;
    longint write_edge;
    int response;
    taken = completion_edge(capture_last_edge);
    add_edge = taken + LAST_ADD_CYCLES;
    write_edge = add_edge - (add_edge % 2 == 0 ? 1 : 2) + (after_add ? 2 : 0);
    prompt_responses = 1;

    while (core_edges < taken + EARLY_ADDS_CYCLES - 3) tick();
    read_status(status);
    if (2 * read_accept_edge - 1 < taken + EARLY_ADDS_CYCLES) fail("bench: STATUS read before the early adds ended");
    if (status != (STATUS_BUSY | (flag_before ? overflow_bit : 0)))
      fail($sformatf("%s: STATUS %08h before the last sweep's adds", where, status));

    if (core_edges > write_edge - 4) fail("bench: too late to aim the clearing write");
    while (core_edges < write_edge - 4) tick();
    axi_write(ADDR_STATUS, STATUS_OVERFLOW, response);
    if (2 * write_accept_edge - 1 != write_edge)
      fail($sformatf("bench: clearing write accepted at clk_core edge %0d, aimed at %0d", 2 * write_accept_edge - 1,
                     write_edge));
    if (response != OKAY) fail($sformatf("%s: clearing write answered %0d", where, response));
    prompt_responses = 0;
    note($sformatf("%s: add into entry 151 ends at clk_core edge %0d, clearing write accepted at %0d", where,
                   add_edge, write_edge));
  endtask

  // One accumulating capture on a preset of the file. With aim 0 or 1 entry
  // 151 overflows too, and the clearing write meets its add (0) or follows it
  // (1). Parity -1 takes the first start after arming.
  task automatic overflow_capture(input int preset, input int aim, input int parity, input string where);
    logic [31:0] status;
    bit flag;
    flag = with_flag && flag_mem[preset] != 0;
    clear_done();
    status_expect(0, {where, ", before the capture"});
    write_preset(preset, aim >= 0);
    start_capture(1);
    if (parity < 0) play_after_arming();
    else play_with_parity(parity);
    wait_stream_end();
    if (aim >= 0) clear_against_last_add(aim == 1, flag, where);
    overflow_expected = with_flag && (aim < 0 ? flag : aim == 0);
    wait_done(where, status, 1);
    overflow_expected = 0;
    expect_capture(0, 1);
    for (int p = 0; p < ENTRIES - (aim >= 0 ? 1 : 0); p++)
      if ({expected_real[p], expected_imag[p]} != overflow_store[2 * ENTRIES * preset + ENTRIES + p])
        fail("bench store differs from the model's store");
    check_store(where, 1);
  endtask

  task automatic test_overflow();
    logic [31:0] status;
    logic [127:0] value;
    logic [127:0] limit;
    string file_name;
    bit seen;

    power_up();
    write_irq_enable(1);
    overflow_bit = with_flag ? STATUS_OVERFLOW : 0;
    file_name = with_skip ? "tests/cases/overflow_skip" : "tests/cases/overflow_flag";
    $readmemh({file_name, ".store.hex"}, overflow_store);
    $readmemh({file_name, ".flags.hex"}, flag_mem);
    if (overflow_store[10 * ENTRIES - 1] === 128'hx || flag_mem[4] === 32'hx) fail({file_name, " did not load"});
    load_case("default_a", 0);
    if (!case_table_is_default()) fail("default_a is not the reset table");
    for (int preset = 0; preset < 5; preset++)
      if (overflow_store[2 * ENTRIES * preset + ENTRIES - 1] != 0) fail("bench: the model's case presets entry 151");

    // at the limits
    overflow_capture(0, -1, -1, "parts at their limits");

    // a step past: read, writes of 0, and DONE cleared with it
    overflow_capture(1, 0, 0, "real part past 2^63 - 1, clear in the add's cycle");
    status_expect(STATUS_DONE | overflow_bit, "second read of OVERFLOW");
    write_expect(ADDR_STATUS, 32'h0, OKAY);
    status_expect(STATUS_DONE | overflow_bit, "after a write of 0");
    write_expect(ADDR_STATUS, ~(STATUS_DONE | STATUS_OVERFLOW), OKAY);
    status_expect(STATUS_DONE | overflow_bit, "after a write of ones with bit 7 at 0");
    write_expect(ADDR_STATUS, STATUS_DONE | STATUS_OVERFLOW, OKAY);
    status_expect(0, "after a write of 1 to DONE and OVERFLOW");
    if (irq) fail("irq high after DONE was cleared");

    // cleared by a write in the cycle after an add
    overflow_capture(2, 1, 0, "real part past -2^63, clear in the cycle after the add");
    overflow_capture(3, 1, 1, "imaginary part past 2^63 - 1, clear in the cycle after the add");

    // kept by a register file reset, cleared by a core reset
    overflow_capture(4, 0, 1, "imaginary part past -2^63, clear in the add's cycle");
    clear_done();
    status_expect(overflow_bit, "after DONE was cleared alone");
    pulse_cfg_reset();
    wait_reset_settled();
    status_expect(overflow_bit, "after a register file reset");
    write_irq_enable(1);
    seen = 0;
    fork
      pulse_core_reset(64.0);
      begin
        tick();
        while (!seen && !rst_core_n) begin
          read_status(status);
          seen = (status & STATUS_CORE_RESET) != 0;
        end
        if (!seen) fail("bench: the core reset was not seen");
        else if (status != STATUS_CORE_RESET) fail($sformatf("STATUS %08h in a core reset", status));
        write_expect(ADDR_STATUS, STATUS_OVERFLOW, OKAY);
        status_expect(STATUS_CORE_RESET, "clearing write in a core reset");
        if (rst_core_n) fail("bench: the core reset ended before the clearing write");
      end
    join
    wait_reset_settled();
    status_expect(0, "after a core reset");

    // ACCUMULATE 0 on every part a step past
    for (int p = 0; p < ENTRIES; p++) begin
      limit = overflow_store[p];
      value = p == ENTRIES - 1 ? last_entry_past() : limit;
      for (int preset = 1; preset < 5; preset++)
        if (overflow_store[2 * ENTRIES * preset + p] != limit) value = overflow_store[2 * ENTRIES * preset + p];
      write_entry(p, value[127:64], value[63:0], OKAY);
    end
    run_capture(0, "every part a step past, ACCUMULATE 0");
  endtask

  // RUNS
  // Each run is its own process, which keeps the simulator's code for any
  // one of them small.
  bit setup_done;
  bit run_done;

  initial begin : run_workload
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin : run_registers
    wait (setup_done);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1;
    end
  end

  initial begin : run_reset_core
    wait (setup_done);
    if (test_name == "reset_core") begin
      test_reset_core();
      run_done = 1;
    end
  end

  initial begin : run_reset_cfg
    wait (setup_done);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      run_done = 1;
    end
  end

  initial begin : run_reset_smp
    wait (setup_done);
    if (test_name == "reset_smp") begin
      test_reset_smp();
      run_done = 1;
    end
  end

  initial begin : run_reset_random
    wait (setup_done);
    if (test_name == "reset_random") begin
      test_reset_random();
      run_done = 1;
    end
  end

  initial begin : run_cross_start
    wait (setup_done);
    if (test_name == "cross_start") begin
      test_cross_start();
      run_done = 1;
    end
  end

  initial begin : run_cross_done_core
    wait (setup_done);
    if (test_name == "cross_done_core") begin
      test_cross_done(2, 1, 7, -4, 8);
      run_done = 1;
    end
  end

  initial begin : run_cross_done_smp
    wait (setup_done);
    if (test_name == "cross_done_smp") begin
      test_cross_done(1, 4, 0, -7, 18);
      run_done = 1;
    end
  end

  initial begin : run_rewrite
    wait (setup_done);
    if (test_name == "rewrite") begin
      test_rewrite();
      run_done = 1;
    end
  end

  initial begin : run_streams
    wait (setup_done);
    if (test_name == "streams") begin
      test_streams();
      run_done = 1;
    end
  end

  initial begin : run_overflow
    wait (setup_done);
    if (test_name == "overflow") begin
      test_overflow();
      run_done = 1;
    end
  end

  // WATCHDOG

  // Each run has a limit of about twice its length.
  real watchdog_us;

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us (test %s)", watchdog_us, test_name);
    $finish;
  end

  function automatic real run_limit_us(string name);
    case (name)
      "workload": return 250.0;
      "registers": return 450.0;
      "reset_core": return 400.0;
      "reset_cfg": return 450.0;
      "reset_smp": return 300.0;
      "reset_random": return 800.0;
      "cross_start": return 500.0;
      "cross_done_core": return 450.0;
      "cross_done_smp": return 450.0;
      "rewrite": return 250.0;
      "streams": return 450.0;
      "overflow": return 800.0;
      default: return 100.0;
    endcase
  endfunction

  // MAIN

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941176;
    if (!$value$plusargs("revision=%s", revision)) revision = "A";
    with_flag = revision == "flag" || revision == "B";
    with_skip = revision == "B";
    status_bits = with_flag ? 32'h0000_008F : 32'h0000_000F;
    keep_going = $test$plusargs("keep_going");
    watchdog_us = run_limit_us(test_name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    smp_period = 2.034505;
    smp_phase = 0.7071 + 0.0313 * seed;
    error_count = 0;
    capture_cycles_max = 0;
    timing_check_on = 0;
    cfg_reset_count = 0;
    cfg_reset_fall_time = -1.0;
    cfg_rise_time = -1.0;

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_awprot = 3'h0;
    s_axi_araddr = 12'h0;
    s_axi_arprot = 3'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_smp_n = 1'b0;
    playing = 0;
    drive_idle_stream();
    forget_store();

    if (run_limit_us(test_name) == 100.0) fail({"unknown test ", test_name});
    if (!(revision inside {"A", "flag", "B"})) fail({"unknown revision ", revision});
    setup_done = 1;
    wait (run_done);

    ticks(4);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
