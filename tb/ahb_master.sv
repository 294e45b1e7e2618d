// ============================================================================
// ahb_master.sv : AHB-Lite master and fabric reset driver
// ============================================================================

`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  // --------------------------------------------------------------------------
  // Transfer queue and results
  // --------------------------------------------------------------------------
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int         RING         = 1024;

  typedef struct {
    int          ticket;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    realtime     not_before;
  } transfer_t;

  transfer_t   waiting [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_busy;
  bit          data_busy;
  int          next_ticket;
  int          completed;
  logic [31:0] result_data  [RING];
  bit          result_error [RING];
  bit          result_lost  [RING];

  bit          drive_in_reset;
  int          reset_request;
  int          reset_left;
  int          releases;
  realtime     last_edge;
  realtime     period_seen;
  bit          error_first_cycle;

  int          errors;
  string       first_error;

  function automatic void protocol_error(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 10)
      $display("ERROR %0t ahb: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Bus and reset driver
  // --------------------------------------------------------------------------
  initial begin
    hresetn           = 1'b0;
    hsel              = 1'b0;
    haddr             = '0;
    htrans            = TRANS_IDLE;
    hwrite            = 1'b0;
    hsize             = 3'b010;
    hwdata            = '0;
    address_busy      = 1'b0;
    data_busy         = 1'b0;
    next_ticket       = 0;
    completed         = 0;
    drive_in_reset    = 1'b0;
    reset_request     = 0;
    reset_left        = 8;
    releases          = 0;
    last_edge         = 0.0;
    period_seen       = 2.5;
    error_first_cycle = 1'b0;
    errors            = 0;
    first_error       = "";
  end

  always @(posedge hclk) begin
    bit release_now;

    if (last_edge > 0.0)
      period_seen = $realtime - last_edge;
    last_edge = $realtime;

    // responses sampled at this edge
    if (!hresetn) begin
      if (data_busy)
        finish_transfer(data_phase.ticket, '0, 1'b1, 1'b1);
      if (address_busy)
        finish_transfer(address_phase.ticket, '0, 1'b1, 1'b1);
      data_busy         = 1'b0;
      address_busy      = 1'b0;
      error_first_cycle = 1'b0;
    end else begin
      if (data_busy && hready) begin
        if (hresp && !error_first_cycle)
          protocol_error("ERROR response without its first cycle (HREADY low, HRESP high)");
        finish_transfer(data_phase.ticket, hrdata, hresp, 1'b0);
        data_busy = 1'b0;
      end
      error_first_cycle = data_busy && !hready && hresp;
      if (address_busy && hready) begin
        data_phase   = address_phase;
        data_busy    = 1'b1;
        address_busy = 1'b0;
        hwdata <= address_phase.write ? address_phase.data : 32'h0;
      end
    end

    // reset sequencing: reset_left counts the edges that must still sample it low
    if (!hresetn && reset_left > 0)
      reset_left--;
    if (reset_request > 0) begin
      reset_left    = reset_request;
      reset_request = 0;
    end
    release_now = (reset_left == 0);
    if (release_now && !hresetn)
      releases++;
    hresetn <= release_now;

    // address phase for the next edge; drive_in_reset presents transfers to a
    // slave in reset, which must not take them
    if (!release_now && !drive_in_reset) begin
      hsel   <= 1'b0;
      htrans <= TRANS_IDLE;
    end else if (!address_busy && waiting.size() > 0
                 && $realtime + period_seen > waiting[0].not_before) begin
      address_phase = waiting.pop_front();
      address_busy  = 1'b1;
      hsel   <= 1'b1;
      haddr  <= address_phase.addr;
      htrans <= TRANS_NONSEQ;
      hwrite <= address_phase.write;
      hsize  <= address_phase.size;
    end else if (!address_busy) begin
      hsel   <= 1'b0;
      htrans <= TRANS_IDLE;
    end
  end

  function automatic void finish_transfer(input int ticket, input logic [31:0] data,
                                          input bit error, input bit lost);
    result_data[ticket % RING]  = data;
    result_error[ticket % RING] = error;
    result_lost[ticket % RING]  = lost;
    completed = ticket + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Task layer
  // --------------------------------------------------------------------------
  // Queue one transfer; its address phase is sampled after not_before.
  function automatic int post(input logic [11:0] addr, input logic write, input logic [31:0] data,
                              input logic [2:0] size, input realtime not_before);
    transfer_t item;
    item.ticket     = next_ticket;
    item.addr       = addr;
    item.write      = write;
    item.size       = size;
    item.data       = data;
    item.not_before = not_before;
    next_ticket++;
    waiting.push_back(item);
    return item.ticket;
  endfunction

  task automatic wait_ticket(input int ticket);
    while (completed <= ticket)
      @(posedge hclk);
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error,
                        output bit lost);
    int ticket;
    ticket = post(addr, write, wdata, size, 0.0);
    wait_ticket(ticket);
    rdata = result_data[ticket % RING];
    error = result_error[ticket % RING];
    lost  = result_lost[ticket % RING];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit          lost;
    access(addr, 1'b1, data, 3'b010, unused, error, lost);
    error = error | lost;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    bit lost;
    access(addr, 1'b0, '0, 3'b010, data, error, lost);
    error = error | lost;
  endtask

  // Hold hresetn low for the given number of hclk edges. Transfers posted
  // after the request wait for the release edge, so the first one is sampled
  // in the first cycle out of reset.
  function automatic void request_reset(input int cycles);
    reset_request = cycles;
  endfunction

  task automatic reset(input int cycles);
    int released;
    released = releases;
    request_reset(cycles);
    while (releases == released)
      @(posedge hclk);
  endtask

endmodule
