// ============================================================================
// stall_causes.sv : why a lane leaves a waiting record unread
// ============================================================================

module stall_causes (
  input logic       clk,
  input logic       rst_n,
  input logic       stall,
  input logic [1:0] queue_count_next,
  input logic       ofs_afull,
  input logic       pass_take,
  input logic       slot_full,
  input logic       record_pop,
  input logic       rec_afull,
  input logic [3:0] record_count
);

  // The lane's stall flop joins both queue conditions, so they are
  // registered again here to tell them apart.
  logic queue_hold;

  always_ff @(posedge clk) begin
    queue_hold <= queue_count_next == 2'd3;
  end

  // Cycles with a record waiting and none taken, by the first reason
  longint taken;
  longint queue_cycles;
  longint offset_cycles;
  longint slot_cycles;
  longint split_cycles;
  longint afull_cycles;

  initial begin
    taken         = 0;
    queue_cycles  = 0;
    offset_cycles = 0;
    slot_cycles   = 0;
    split_cycles  = 0;
    afull_cycles  = 0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (record_pop) begin
        taken <= taken + 1;
      end else if (record_count != 4'd0) begin
        if (stall && queue_hold) begin
          queue_cycles <= queue_cycles + 1;
        end else if (stall) begin
          offset_cycles <= offset_cycles + 1;
        end else if (pass_take && slot_full) begin
          slot_cycles <= slot_cycles + 1;
        end else begin
          split_cycles <= split_cycles + 1;
        end
      end
      if (rec_afull) begin
        afull_cycles <= afull_cycles + 1;
      end
    end
  end

  final begin
    $display("STALL lane %m records %0d bundle_queue %0d offset_queue %0d take_slots %0d second_load %0d almost_full %0d",
             taken, queue_cycles, offset_cycles, slot_cycles, split_cycles, afull_cycles);
  end

endmodule

bind propagation_lane stall_causes u_stall_causes (.*);
