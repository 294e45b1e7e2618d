// ============================================================================
// stream_sink.sv : valid/ready sink with programmable back-pressure
// ============================================================================

`timescale 1ns/1ps

module stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic        gate,
  output logic        ready
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;

  string       name;
  int          mode;
  int          percent;
  int          first_low;
  int          low_after;
  bit          low_by_count;
  int          taken;
  bit          first_pending;
  int          low_left;
  int unsigned random_state;
  logic        ready_q;

  bit          holding;
  logic [63:0] held_data;
  int          longest_low;
  int          low_run;

  int          errors;
  string       first_error;

  // The encoder's own condition (gate) is combinational on the presented word.
  assign ready = ready_q & gate;

  function automatic void protocol_error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 10)
      $display("ERROR %0t %s: %s", $realtime, name, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    name          = "stream";
    mode          = READY_ALWAYS;
    percent       = 100;
    first_low     = 0;
    low_after     = 0;
    low_by_count  = 1'b0;
    taken         = 0;
    first_pending = 1'b0;
    low_left      = 0;
    random_state  = 32'h2545_F491;
    ready_q       = 1'b0;
    holding       = 1'b0;
    held_data     = '0;
    longest_low   = 0;
    low_run       = 0;
    errors        = 0;
    first_error   = "";
  end

  // Ready is held low for first_low cycles, from the first valid word when
  // low_after_words is 0 (and low until that word), else from the
  // acceptance of that many more words.
  task automatic configure(input string label, input int ready_mode, input int ready_percent,
                           input int first_low_cycles, input int low_after_words, input int seed);
    name          = label;
    mode          = ready_mode;
    percent       = ready_percent;
    first_low     = first_low_cycles;
    low_after     = taken + low_after_words;
    low_by_count  = low_after_words > 0;
    first_pending = first_low_cycles > 0;
    longest_low   = 0;
    low_run       = 0;
    low_left      = 0;
    random_state  = 32'hA5A5_0001 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
  endtask

  // --------------------------------------------------------------------------
  // Ready generation
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      low_left = 0;
    end else begin
      if (valid && ready)
        taken++;
      if (first_pending && (low_by_count ? taken >= low_after : valid)) begin
        first_pending = 1'b0;
        low_left      = first_low;
      end
      if (low_left > 0) begin
        low_left--;
        ready_q <= 1'b0;
      end else if (first_pending && !low_by_count) begin
        ready_q <= 1'b0;
      end else begin
        case (mode)
          READY_RANDOM:
            ready_q <= (next_random() % 100) < percent;
          READY_BURSTY: begin
            if ((next_random() % 400) == 0) begin
              low_left = 100 + int'(next_random() % 100);
              ready_q <= 1'b0;
            end else begin
              ready_q <= (next_random() % 100) < percent;
            end
          end
          default:
            ready_q <= 1'b1;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      if (valid)
        protocol_error("valid high while rst_n is low");
      holding = 1'b0;
    end else begin
      if (holding && !valid)
        protocol_error("valid dropped before ready");
      else if (holding && data != held_data)
        protocol_error($sformatf("data changed while waiting: %h -> %h", held_data, data));
      if (valid && !ready) begin
        low_run++;
        if (low_run > longest_low)
          longest_low = low_run;
      end else begin
        low_run = 0;
      end
      holding   = valid && !ready;
      held_data = data;
    end
  end

  // The valid is gated by the core reset, so it falls with rst_n.
  always @(negedge rst_n) begin
    holding = 1'b0;
    #0.001;
    if (valid)
      protocol_error("valid still high just after rst_n fell");
  end

endmodule
