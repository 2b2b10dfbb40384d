// Basis store port: read-modify-write in the build, operand reads in the sweeps.
module dpda_store #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                build_valid,
  input  logic [3:0]          build_term,
  input  logic [8:0]          build_index,
  input  logic [31:0]         build_sample,
  output logic                build_done,

  input  logic                sweep_valid,
  input  logic [8:0]          sweep_index,
  input  logic [LANES*4-1:0]  select_a,
  input  logic [LANES*4-1:0]  select_b,
  input  logic [LANES-1:0]    select_y,

  output logic                obs_read,
  output logic [7:0]          obs_read_addr,
  input  logic [63:0]         obs_read_data,

  output logic [LANES*32-1:0] channel0_a,
  output logic [LANES*32-1:0] channel0_b,
  output logic [LANES*32-1:0] channel1_a,
  output logic [LANES*32-1:0] channel1_b,
  output logic                operand_bank,
  output logic [31:0]         operand_y,
  output logic [LANES-1:0]    operand_use_y
);

  // BUILD DELAY
  // A filter output waits three cycles for the old word of its slot: one to
  // register the read, one in the macro and one in the channel's read register.
  logic [3:1] merge_valid;
  logic [3:0] merge_term [1:3];
  logic [8:0] merge_index [1:3];
  logic [31:0] merge_sample [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= {merge_valid[2:1], build_valid};
    end
  end

  always_ff @(posedge clk) begin
    merge_term[1] <= build_term;
    merge_index[1] <= build_index;
    merge_sample[1] <= build_sample;
    for (int stage = 2; stage <= 3; stage++) begin
      merge_term[stage] <= merge_term[stage-1];
      merge_index[stage] <= merge_index[stage-1];
      merge_sample[stage] <= merge_sample[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_done <= 1'b0;
    end else begin
      build_done <= merge_valid[3] && merge_term[3] == 4'd15 && merge_index[3] == 9'd511;
    end
  end

  // SWEEP DELAY
  logic [2:1]         sweep_valid_stage;
  logic [4:1]         bank_stage;
  logic [3:1]         odd_stage;
  logic [LANES*4-1:0] select_a_stage [1:2];
  logic [LANES*4-1:0] select_b_stage [1:2];
  logic [LANES-1:0]   select_y_stage [1:4];
  logic               operand_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid_stage <= '0;
      operand_enable <= 1'b0;
    end else begin
      sweep_valid_stage <= {sweep_valid_stage[1], sweep_valid};
      operand_enable <= sweep_valid_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    bank_stage <= {bank_stage[3:1], sweep_index[8]};
    odd_stage <= {odd_stage[2:1], sweep_index[0]};
    select_a_stage[1] <= select_a;
    select_b_stage[1] <= select_b;
    select_y_stage[1] <= select_y;
    select_a_stage[2] <= select_a_stage[1];
    select_b_stage[2] <= select_b_stage[1];
    for (int stage = 2; stage <= 4; stage++) begin
      select_y_stage[stage] <= select_y_stage[stage-1];
    end
  end

  assign operand_bank = bank_stage[4];
  assign operand_use_y = select_y_stage[4];

  // OBSERVATION OPERAND
  logic [63:0] obs_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_read <= 1'b0;
    end else begin
      obs_read <= sweep_valid && (select_y != '0);
    end
  end

  always_ff @(posedge clk) begin
    obs_read_addr <= sweep_index[8:1];
    obs_word <= obs_read_data;
    operand_y <= odd_stage[3] ? obs_word[63:32] : obs_word[31:0];
  end

  // CHANNELS
  // Build reads fall on the cycles with a filter output and build writes three
  // cycles later, so a channel never gets a read and a write in one cycle.
  logic [LANES*32-1:0] operand_a [2];
  logic [LANES*32-1:0] operand_b [2];

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    logic build_read;
    logic build_write;
    logic sweep_read;
    logic access_lo;
    logic access_hi;
    logic [7:0] access_address;
    logic [2:0] merge_slot_copy;
    logic [3:0] merge_hi_copy;                  // one for each 64-bit slice of the half-word
    logic [3:0][LANES*4-1:0] select_a_copy;     // one for each byte of the operands
    logic [3:0][LANES*4-1:0] select_b_copy;

    assign build_read = build_valid && build_index[8] == 1'(channel);
    assign build_write = merge_valid[3] && merge_index[3][8] == 1'(channel);
    assign sweep_read = sweep_valid && sweep_index[8] == 1'(channel);
    assign access_lo = (build_read && !build_term[3]) || (build_write && !merge_term[3][3]) || sweep_read;
    assign access_hi = (build_read && build_term[3]) || (build_write && merge_term[3][3]) || sweep_read;

    always_comb begin
      if (build_write) begin
        access_address = merge_index[3][7:0];
      end else if (build_valid) begin
        access_address = build_index[7:0];
      end else begin
        access_address = sweep_index[7:0];
      end
    end

    // CONTROL COPIES
    // Each channel and slice loads its own copy of the merge and operand
    // controls, so that no register drives both channels, whose macros stand
    // 87 um apart. The keep sits on each always_ff because yosys merges equal
    // flops even when their nets carry keep.
    (* keep *)
    always_ff @(posedge clk) begin
      merge_slot_copy <= merge_term[2][2:0];
    end

    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      (* keep *)
      always_ff @(posedge clk) begin
        merge_hi_copy[slice] <= merge_term[2][3];
        select_a_copy[slice] <= select_a_stage[2];
        select_b_copy[slice] <= select_b_stage[2];
      end
    end

    dpda_channel #(
      .LANES (LANES)
    ) u_channel (
      .clk            (clk),
      .scan_en        (scan_en),
      .access_lo      (access_lo),
      .access_hi      (access_hi),
      .access_write   (build_write),
      .access_address (access_address),
      .merge_hi       (merge_hi_copy),
      .merge_slot     (merge_slot_copy),
      .merge_sample   (merge_sample[3]),
      .operand_enable (operand_enable),
      .select_a       (select_a_copy),
      .select_b       (select_b_copy),
      .operand_a      (operand_a[channel]),
      .operand_b      (operand_b[channel])
    );
  end

  assign channel0_a = operand_a[0];
  assign channel0_b = operand_b[0];
  assign channel1_a = operand_a[1];
  assign channel1_b = operand_b[1];

endmodule
