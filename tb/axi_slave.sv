// ============================================================================
// axi_slave.sv : AXI4 read slave with NoC latency and checks
// ============================================================================

`timescale 1ns/1ps

module axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // --------------------------------------------------------------------------
  // Memory and settings
  // --------------------------------------------------------------------------
  localparam int WORDS   = 65536;
  localparam int LATENCY = 64;

  localparam int INJECT_NONE        = 0;
  localparam int INJECT_SLVERR      = 1;
  localparam int INJECT_RID         = 2;
  localparam int INJECT_DROP_RLAST  = 3;
  localparam int INJECT_EARLY_RLAST = 4;

  logic [255:0] memory [WORDS];

  bit          stall_mode;
  int          rvalid_percent;
  int          arready_percent;
  int          inject_kind;
  int          inject_after;
  int unsigned random_state;

  typedef struct {
    logic [31:0] addr;
    int          len;
    longint      first_edge;
  } burst_t;

  burst_t      bursts [$];
  int          beat;
  longint      edge_count;
  int          arready_hold;
  int          edges_out_of_reset;
  bit          ar_waiting;
  logic [3:0]  held_arid;
  logic [31:0] held_araddr;
  logic [7:0]  held_arlen;
  logic [2:0]  held_arsize;
  logic [1:0]  held_arburst;
  logic [3:0]  held_arcache;
  logic [2:0]  held_arprot;

  // statistics for the top
  int          ar_count;
  int          beat_count;
  int          max_outstanding;
  int          injected;

  int          errors;
  string       first_error;

  function automatic void protocol_error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 10)
      $display("ERROR %0t axi: %s", $realtime, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    stall_mode         = 1'b0;
    rvalid_percent     = 100;
    arready_percent    = 100;
    inject_kind        = INJECT_NONE;
    inject_after       = 0;
    random_state       = 32'h1234_5677;
    beat               = 0;
    edge_count         = 0;
    arready_hold       = 0;
    edges_out_of_reset = 0;
    ar_waiting         = 1'b0;
    ar_count           = 0;
    beat_count         = 0;
    max_outstanding    = 0;
    injected           = 0;
    errors             = 0;
    first_error        = "";
    arready            = 1'b0;
    rvalid             = 1'b0;
    rid                = '0;
    rdata              = '0;
    rresp              = '0;
    rlast              = 1'b0;
  end

  task automatic load(input string path, output int nonzero_words);
    for (int i = 0; i < WORDS; i++)
      memory[i] = '0;
    $readmemh(path, memory);
    nonzero_words = 0;
    for (int i = 0; i < WORDS; i++)
      if (memory[i] != '0)
        nonzero_words++;
  endtask

  task automatic configure(input bit stalls, input int seed);
    stall_mode      = stalls;
    rvalid_percent  = stalls ? 70 : 100;
    arready_percent = stalls ? 50 : 100;
    random_state    = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
  endtask

  // One corrupted beat after the given number of beats, then back to normal.
  task automatic inject(input int kind, input int after_beats);
    inject_kind  = kind;
    inject_after = beat_count + after_beats;
    injected     = 0;
  endtask

  // --------------------------------------------------------------------------
  // Address and data channels
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      beat               = 0;
      arready_hold       = 0;
      edges_out_of_reset = 0;
      ar_waiting         = 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
    end else begin
      burst_t      head;
      logic [31:0] word_address;
      bit          present;

      edge_count++;
      edges_out_of_reset++;

      // address handshake sampled at this edge
      if (arvalid && arready) begin
        burst_t item;
        item.addr       = araddr;
        item.len        = int'(arlen);
        item.first_edge = edge_count + longint'(LATENCY);
        bursts.push_back(item);
        ar_count++;
        if (bursts.size() > max_outstanding)
          max_outstanding = bursts.size();
      end

      // data beat taken at this edge
      if (rvalid && rready) begin
        beat_count++;
        if (beat == bursts[0].len) begin
          void'(bursts.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end

      // next beat, held while RVALID is high and RREADY low
      if (!(rvalid && !rready)) begin
        present = bursts.size() > 0 && edge_count + 1 >= bursts[0].first_edge;
        if (present && stall_mode && (next_random() % 100) >= rvalid_percent)
          present = 1'b0;
        if (present) begin
          head         = bursts[0];
          word_address = (head.addr >> 5) + beat;
          rid    <= 4'd0;
          rlast  <= (beat == head.len);
          if (word_address < WORDS && head.addr < 32'(WORDS * 32)) begin
            rdata <= memory[word_address];
            rresp <= 2'b00;
          end else begin
            rdata <= '0;
            rresp <= 2'b10;
          end
          if (inject_kind != INJECT_NONE && beat_count >= inject_after && injected == 0) begin
            case (inject_kind)
              INJECT_SLVERR: begin
                rresp <= 2'b10;
                injected = 1;
              end
              INJECT_RID: begin
                rid <= 4'd1;
                injected = 1;
              end
              INJECT_DROP_RLAST: begin
                if (beat == head.len) begin
                  rlast <= 1'b0;
                  injected = 1;
                end
              end
              INJECT_EARLY_RLAST: begin
                if (beat != head.len) begin
                  rlast <= 1'b1;
                  injected = 1;
                end
              end
              default: ;
            endcase
          end
        end
        rvalid <= present;
      end

      // address ready
      if (!stall_mode) begin
        arready <= 1'b1;
      end else if (arready_hold > 0) begin
        arready_hold--;
        arready <= 1'b0;
      end else if ((next_random() % 200) == 0) begin
        arready_hold = 20 + int'(next_random() % 40);
        arready <= 1'b0;
      end else begin
        arready <= (next_random() % 100) < arready_percent;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Master checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      if (arvalid)
        protocol_error("ARVALID high while rst_n is low");
      if (rready)
        protocol_error("RREADY high while rst_n is low");
      ar_waiting = 1'b0;
    end else begin
      if (ar_waiting) begin
        if (!arvalid)
          protocol_error("ARVALID dropped before ARREADY");
        else if (arid != held_arid || araddr != held_araddr || arlen != held_arlen
                 || arsize != held_arsize || arburst != held_arburst
                 || arcache != held_arcache || arprot != held_arprot)
          protocol_error($sformatf("AR fields changed while waiting: %h/%0d -> %h/%0d",
                                   held_araddr, held_arlen, araddr, arlen));
      end
      if (arvalid) begin
        if (arid != 4'd0)
          protocol_error($sformatf("ARID %0d, expected 0", arid));
        if (arsize != 3'b101)
          protocol_error($sformatf("ARSIZE %0d, expected 5 (32 bytes)", arsize));
        if (arburst != 2'b01)
          protocol_error($sformatf("ARBURST %0d, expected INCR", arburst));
        if (arlen > 8'd15)
          protocol_error($sformatf("ARLEN %0d above 15", arlen));
        if (araddr[4:0] != 5'd0)
          protocol_error($sformatf("ARADDR %h not 32-byte aligned", araddr));
        if ({1'b0, araddr[11:0]} + (13'(arlen) + 13'd1) * 13'd32 > 13'd4096)
          protocol_error($sformatf("burst at %h, %0d beats, crosses 4 KB", araddr, arlen + 1));
        if (arcache != 4'b0011)
          protocol_error($sformatf("ARCACHE %b, expected 0011", arcache));
        if (arprot != 3'b000)
          protocol_error($sformatf("ARPROT %b, expected 000", arprot));
      end
      if (rvalid && !rready && edges_out_of_reset > 6)
        protocol_error("RREADY low with a beat waiting");
      ar_waiting   = arvalid && !arready;
      held_arid    = arid;
      held_araddr  = araddr;
      held_arlen   = arlen;
      held_arsize  = arsize;
      held_arburst = arburst;
      held_arcache = arcache;
      held_arprot  = arprot;
    end
  end

  // ARVALID and RREADY are gated by the core reset, so they fall with rst_n.
  always @(negedge rst_n) begin
    #0.001;
    if (arvalid)
      protocol_error("ARVALID still high just after rst_n fell");
    if (rready)
      protocol_error("RREADY still high just after rst_n fell");
  end

endmodule
