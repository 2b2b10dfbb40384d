// One bank of the basis store with its merge and operand selection.
module dpda_channel #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               access_lo,        // macro accesses in the next cycle
  input  logic               access_hi,
  input  logic               access_write,
  input  logic [7:0]         access_address,

  input  logic [3:0]         merge_hi,         // one a 64-bit slice, valid with the old word in read_word
  input  logic [2:0]         merge_slot,
  input  logic [31:0]        merge_sample,

  input  logic               operand_enable,
  input  logic [3:0][LANES*4-1:0] select_a,  // one a byte of every operand
  input  logic [3:0][LANES*4-1:0] select_b,
  output logic [LANES*32-1:0] operand_a,
  output logic [LANES*32-1:0] operand_b
);

  // MACRO CONTROL
  logic         ram_enable_lo;
  logic         ram_enable_hi;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [255:0] ram_read_lo;
  logic [255:0] ram_read_hi;
  logic [255:0] merge_word;

  always_ff @(posedge clk) begin
    ram_enable_lo <= access_lo;
    ram_enable_hi <= access_hi;
    ram_write <= access_write;
    ram_address <= access_address;
  end

  dpda_store_ram u_ram_lo (
    .clk        (clk),
    .enable     (ram_enable_lo),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (merge_word),
    .read_data  (ram_read_lo)
  );

  dpda_store_ram u_ram_hi (
    .clk        (clk),
    .enable     (ram_enable_hi),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (merge_word),
    .read_data  (ram_read_hi)
  );

  // READ REGISTER
  // Loads every cycle. Only the cycle after a read is used, so the macro's
  // hold of its outputs is never relied on.
  logic [511:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= {ram_read_hi, ram_read_lo};
  end

  // MERGE
  logic [255:0] old_half;
  logic [255:0] merged;

  for (genvar slice = 0; slice < 4; slice++) begin : gen_merge_slice
    assign old_half[64*slice +: 64] = merge_hi[slice] ? read_word[256 + 64*slice +: 64] : read_word[64*slice +: 64];
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      merged[32*slot +: 32] = (merge_slot == 3'(slot)) ? merge_sample : old_half[32*slot +: 32];
    end
  end

  always_ff @(posedge clk) begin
    merge_word <= merged;
  end

  // OPERAND SELECTION
  logic operand_clk;

  dpda_clock_gate u_operand_clock_gate (
    .clk       (clk),
    .enable    (operand_enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      always_ff @(posedge operand_clk) begin
        operand_a[32*lane + 8*slice +: 8] <= read_word[32*select_a[slice][4*lane +: 4] + 8*slice +: 8];
        operand_b[32*lane + 8*slice +: 8] <= read_word[32*select_b[slice][4*lane +: 4] + 8*slice +: 8];
      end
    end
  end

endmodule
