// ============================================================================
// accumulator_bank.sv : one accumulator bank and its read-add-write loop
// ============================================================================

module accumulator_bank #(
  parameter int BANK_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [6:0]  op_word,
  input  logic        op_half,
  input  logic [31:0] op_value,
  output logic [31:0] ret_value,
  input  logic        clear_start,
  output logic        busy
);

  import rc_pkg::OP_ADD;
  import rc_pkg::OP_TAKE;
  import rc_pkg::OP_READ;

  // Cycles from op_valid at this port to the old value on ret_value
  localparam int BANK_RET_LATENCY = 4;

  // Internal kind for the zero writes of a clear, never seen on the port
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // input stage, drives the macro read
  logic        in_valid;
  logic [1:0]  in_kind;
  logic [6:0]  in_word;
  logic        in_half;
  logic [31:0] in_value;

  // read stage
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [6:0]  read_word;
  logic        read_half;
  logic [31:0] read_value;

  // add stage
  logic        add_valid;
  logic [1:0]  add_kind;
  logic [6:0]  add_word;
  logic        add_half;
  logic [31:0] add_value;
  logic [31:0] add_stored;
  logic        from_write;
  logic        from_recent;
  logic        from_oldest;
  logic        from_array;

  // write stage and the two writes behind it, kept for the bypass
  logic        write_valid;
  logic [6:0]  write_word;
  logic        write_low;
  logic        write_high;
  logic [31:0] write_data;

  logic        recent_valid;
  logic [6:0]  recent_word;
  logic        recent_low;
  logic        recent_high;
  logic [31:0] recent_data;

  logic [31:0] oldest_data;

  // clear sequence
  logic        clearing;
  logic [6:0]  clear_word;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic front_enable;
  logic back_enable;
  logic front_clk;
  logic back_clk;

  assign front_enable = !rst_n | op_valid | clear_start | clearing | in_valid | read_valid;
  assign back_enable  = !rst_n | read_valid | add_valid | write_valid | recent_valid;

  clock_gate front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (test_enable),
    .gclk        (front_clk)
  );

  clock_gate back_gate (
    .clk         (clk),
    .enable      (back_enable),
    .test_enable (test_enable),
    .gclk        (back_clk)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [63:0] ram_rdata;

  sram_2p_128x64 ram (
    .clk         (clk),
    .test_enable (test_mode),
    .read        (in_valid && in_kind != OP_CLEAR),
    .raddr       (in_word),
    .rdata       (ram_rdata),
    .write       (write_valid),
    .waddr       (write_word),
    .wdata       ({write_data, write_data}),
    .wmask       ({{32{write_high}}, {32{write_low}}})
  );

  // ==========================================================================
  // Front stages
  // ==========================================================================

  // Clear writes fill the input stage in cycles without an op
  logic clear_slot;

  assign clear_slot = clearing && !op_valid;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_word <= '0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_word <= '0;
    end else if (clear_slot) begin
      clearing   <= clear_word != 7'd127;
      clear_word <= clear_word + 7'd1;
    end
  end

  // input stage
  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid || clear_slot;
    end
  end

  always_ff @(posedge front_clk) begin
    in_kind  <= op_valid ? op_kind : OP_CLEAR;
    in_word  <= op_valid ? op_word : clear_word;
    in_half  <= op_half;
    in_value <= op_value;
  end

  // read stage
  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    read_kind  <= in_kind;
    read_word  <= in_word;
    read_half  <= in_half;
    read_value <= in_value;
  end

  // ==========================================================================
  // Bypass selection
  // ==========================================================================

  // The op in the read stage is compared one cycle early against the writes
  // that will sit in the write stage and the two behind it while it adds. The
  // registered one-hot select keeps the compare out of the one-cycle loop.
  logic add_writes;
  logic hit_add;
  logic hit_write;
  logic hit_recent;

  assign add_writes = add_valid && add_kind != OP_READ;

  assign hit_add    = add_writes
                   && add_word == read_word
                   && (add_kind == OP_CLEAR || add_half == read_half);
  assign hit_write  = write_valid
                   && write_word == read_word
                   && (read_half ? write_high : write_low);
  assign hit_recent = recent_valid
                   && recent_word == read_word
                   && (read_half ? recent_high : recent_low);

  // ==========================================================================
  // Add stage
  // ==========================================================================

  always_ff @(posedge back_clk) begin
    if (!rst_n) begin
      add_valid   <= 1'b0;
      from_write  <= 1'b0;
      from_recent <= 1'b0;
      from_oldest <= 1'b0;
      from_array  <= 1'b0;
    end else begin
      add_valid   <= read_valid;
      from_write  <= hit_add;
      from_recent <= !hit_add && hit_write;
      from_oldest <= !hit_add && !hit_write && hit_recent;
      from_array  <= !hit_add && !hit_write && !hit_recent;
    end
  end

  always_ff @(posedge back_clk) begin
    add_kind   <= read_kind;
    add_word   <= read_word;
    add_half   <= read_half;
    add_value  <= read_value;
    add_stored <= read_half ? ram_rdata[63:32] : ram_rdata[31:0];
  end

  // Read-add-write loop
  logic [31:0] old_value;
  logic [32:0] sum;
  logic [31:0] new_value;

  assign old_value = ({32{from_write}}  & write_data)
                   | ({32{from_recent}} & recent_data)
                   | ({32{from_oldest}} & oldest_data)
                   | ({32{from_array}}  & add_stored);

  assign sum       = {1'b0, old_value} + {1'b0, add_value};
  assign new_value = (sum[31:0] | {32{sum[32]}}) & {32{add_kind == OP_ADD}};

  // ==========================================================================
  // Write stage and bypass history
  // ==========================================================================

  always_ff @(posedge back_clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      write_valid  <= add_writes;
      recent_valid <= write_valid;
    end
  end

  always_ff @(posedge back_clk) begin
    write_word  <= add_word;
    write_low   <= add_kind == OP_CLEAR || !add_half;
    write_high  <= add_kind == OP_CLEAR || add_half;
    write_data  <= new_value;

    recent_word <= write_word;
    recent_low  <= write_low;
    recent_high <= write_high;
    recent_data <= write_data;

    oldest_data <= recent_data;
  end

  // Old value of a take or read
  always_ff @(posedge back_clk) begin
    if (add_valid && (add_kind == OP_TAKE || add_kind == OP_READ)) begin
      ret_value <= old_value;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = clearing | in_valid | read_valid | add_valid | write_valid;

  // Ops must not arrive during a clear
  op_during_clear : assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && clearing));

endmodule
