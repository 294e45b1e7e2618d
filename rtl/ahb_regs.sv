// ============================================================================
// ahb_regs.sv : register port, interrupt and clock-domain crossings
// ============================================================================

module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,
  output logic        core_start,
  input  logic        core_running,
  input  logic        core_run_done,
  input  logic [31:0] core_run_cycles,
  input  logic [31:0] core_stall_cycles,
  input  logic        core_run_error,
  output logic [10:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic [6:0]  cfg_frames,
  output logic [7:0]  cfg_factor_f,
  output logic [7:0]  cfg_factor_s,
  output logic [7:0]  cfg_cut_thr,
  output logic [7:0]  cfg_b_thr,
  output logic [3:0]  cfg_bank_k,
  output logic [3:0]  cfg_bank_m,
  output logic        cfg_uncoded_anchor,
  output logic [1:0]  cfg_gop_max,
  output logic [31:9] cfg_summary_base,
  output logic [31:9] cfg_record_base,
  output logic [31:9] cfg_frame_stride,
  output logic        dbg_req,
  output logic [10:0] dbg_pos,
  output logic        dbg_half,
  input  logic        dbg_ack,
  input  logic [31:0] dbg_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [4:0] REG_CTRL         = 5'd0;
  localparam logic [4:0] REG_STATUS       = 5'd1;
  localparam logic [4:0] REG_IRQ_STATUS   = 5'd2;
  localparam logic [4:0] REG_IRQ_ENABLE   = 5'd3;
  localparam logic [4:0] REG_SUMMARY_BASE = 5'd4;
  localparam logic [4:0] REG_RECORD_BASE  = 5'd5;
  localparam logic [4:0] REG_FRAME_STRIDE = 5'd6;
  localparam logic [4:0] REG_GEOMETRY     = 5'd7;
  localparam logic [4:0] REG_FRAMES       = 5'd8;
  localparam logic [4:0] REG_FACTORS      = 5'd9;
  localparam logic [4:0] REG_THRESHOLDS   = 5'd10;
  localparam logic [4:0] REG_BANKMAP      = 5'd11;
  localparam logic [4:0] REG_OPTIONS      = 5'd12;
  localparam logic [4:0] REG_RUN_CYCLES   = 5'd13;
  localparam logic [4:0] REG_STALL_CYCLES = 5'd14;
  localparam logic [4:0] REG_DBG_ADDR     = 5'd15;
  localparam logic [4:0] REG_DBG_DATA     = 5'd16;
  localparam logic [4:0] REG_ID           = 5'd17;
  localparam logic [4:0] REG_LANES        = 5'd18;

  localparam logic [15:0] ID_DESIGN   = 16'h4D52;
  localparam logic [15:0] ID_REVISION = 16'h0002;

  typedef struct packed {
    logic [1:0]  gop_max;
    logic [31:9] summary_base;
    logic [31:9] record_base;
    logic [31:9] frame_stride;
    logic [10:0] width;
    logic [10:0] height;
    logic [6:0]  frames;
    logic [7:0]  factor_f;
    logic [7:0]  factor_s;
    logic [7:0]  cut_thr;
    logic [7:0]  b_thr;
    logic [3:0]  bank_k;
    logic [3:0]  bank_m;
    logic        uncoded_anchor;
  } run_config_t;

  localparam run_config_t CONFIG_RESET = '{
    gop_max        : 2'd0,
    summary_base   : 23'd0,
    record_base    : 23'd0,
    frame_stride   : 23'd0,
    width          : 11'd60,
    height         : 11'd34,
    frames         : 7'd64,
    factor_f       : 8'h10,
    factor_s       : 8'h20,
    cut_thr        : 8'h3A,
    b_thr          : 8'h30,
    bank_k         : 4'd3,
    bank_m         : 4'd0,
    uncoded_anchor : 1'b0
  };

  typedef enum logic [2:0] {
    F_IDLE,
    F_PENDING,
    F_REQUEST,
    F_RELEASE,
    F_CHECK,
    F_FINISH
  } fabric_state_t;

  typedef enum logic [2:0] {
    C_ARM,
    C_IDLE,
    C_DEBUG,
    C_RUN,
    C_HOLD
  } core_state_t;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic          start_req;
  logic          fabric_in_reset;
  logic          dbg_request;
  logic          start_ack;
  logic          core_ready;
  logic          core_dbg_ack;

  logic          req_sync;
  logic          fabric_reset_sync;
  logic          dbg_req_sync;
  logic          ack_sync;
  logic          core_ready_sync;
  logic          dbg_ack_sync;

  // Core side, cleared by the core reset. A request seen at release is
  // taken as stale until it has been low once.
  sync_cell #(.RESET_VALUE(1'b1)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (req_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_sync_fabric_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_in_reset),
    .q     (fabric_reset_sync)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_dbg_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dbg_request),
    .q     (dbg_req_sync)
  );

  // Fabric side, never reset. They keep sampling through hresetn, so the
  // first cycle after it already shows the core's real state.
  sync_cell #(.RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (ack_sync)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_core_ready (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_dbg_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_dbg_ack),
    .q     (dbg_ack_sync)
  );

  // ==========================================================================
  // Fabric side: AHB-Lite slave
  // ==========================================================================

  logic          bus_access;
  logic          size_word;
  logic          read_accept;
  logic          write_accept;
  logic          error_accept;
  logic          address_in_map;

  logic          write_valid;
  logic [4:0]    write_index;

  assign bus_access     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_word      = (ahb_hsize == 3'b010);
  assign read_accept    = bus_access & ~ahb_hwrite & size_word;
  assign write_accept   = bus_access & ahb_hwrite & size_word;
  assign error_accept   = bus_access & ~size_word;
  assign address_in_map = (ahb_haddr[11:7] == 5'd0);

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_valid <= 1'b0;
      write_index <= 5'd0;
    end else begin
      write_valid <= write_accept & address_in_map;
      write_index <= ahb_haddr[6:2];
    end
  end

  // response: a non-word access gets the two-cycle ERROR
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (error_accept) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // write strobes, data phase
  logic          write_ctrl;
  logic          write_irq_status;
  logic          write_irq_enable;
  logic          write_dbg_addr;

  assign write_ctrl       = write_valid & (write_index == REG_CTRL);
  assign write_irq_status = write_valid & (write_index == REG_IRQ_STATUS);
  assign write_irq_enable = write_valid & (write_index == REG_IRQ_ENABLE);
  assign write_dbg_addr   = write_valid & (write_index == REG_DBG_ADDR);

  // ==========================================================================
  // Fabric side: live configuration and shadow
  // ==========================================================================

  run_config_t   config_live;
  run_config_t   config_next;
  run_config_t   config_shadow;

  always_comb begin
    config_next = config_live;
    if (write_valid) begin
      case (write_index)
        REG_SUMMARY_BASE: config_next.summary_base = ahb_hwdata[31:9];
        REG_RECORD_BASE:  config_next.record_base = ahb_hwdata[31:9];
        REG_FRAME_STRIDE: config_next.frame_stride = ahb_hwdata[31:9];
        REG_GEOMETRY: begin
          config_next.width  = ahb_hwdata[10:0];
          config_next.height = ahb_hwdata[26:16];
        end
        REG_FRAMES:       config_next.frames = ahb_hwdata[6:0];
        REG_FACTORS: begin
          config_next.factor_f = ahb_hwdata[7:0];
          config_next.factor_s = ahb_hwdata[15:8];
        end
        REG_THRESHOLDS: begin
          config_next.cut_thr = ahb_hwdata[7:0];
          config_next.b_thr   = ahb_hwdata[15:8];
        end
        REG_BANKMAP: begin
          config_next.bank_k = ahb_hwdata[3:0];
          config_next.bank_m = ahb_hwdata[7:4];
        end
        REG_OPTIONS: begin
          config_next.uncoded_anchor = ahb_hwdata[0];
          config_next.gop_max        = ahb_hwdata[2:1];
        end
        default:          config_next = config_live;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_live <= CONFIG_RESET;
    end else begin
      config_live <= config_next;
    end
  end

  // The shadow has no reset, so a fabric reset can never change the set that
  // the core is about to capture.
  logic          start_taken;

  always_ff @(posedge hclk) begin
    if (start_taken) begin
      config_shadow <= config_live;
    end
  end

  // ==========================================================================
  // Fabric side: start handshake
  // ==========================================================================

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;
  logic          handshake_idle;
  logic          start_req_next;
  logic          abort_event;
  logic          result_capture;
  logic          run_finish;

  // START is taken only with the handshake idle, which includes the ack of a
  // run that was started before the last fabric reset.
  assign handshake_idle = (fabric_state == F_IDLE) & ~ack_sync;
  assign start_taken    = write_ctrl & ahb_hwdata[0] & handshake_idle;

  always_comb begin
    fabric_state_next = fabric_state;
    start_req_next    = start_req;
    abort_event       = 1'b0;
    result_capture    = 1'b0;
    run_finish        = 1'b0;
    case (fabric_state)
      F_IDLE: begin
        if (start_taken) begin
          fabric_state_next = F_PENDING;
        end
      end
      F_PENDING: begin
        if (core_ready_sync) begin
          fabric_state_next = F_REQUEST;
          start_req_next    = 1'b1;
        end
      end
      F_REQUEST: begin
        if (!core_ready_sync) begin
          fabric_state_next = F_IDLE;
          start_req_next    = 1'b0;
          abort_event       = 1'b1;
        end else if (ack_sync) begin
          fabric_state_next = F_RELEASE;
          start_req_next    = 1'b0;
        end
      end
      F_RELEASE: begin
        if (!core_ready_sync) begin
          fabric_state_next = F_IDLE;
          abort_event       = 1'b1;
        end else if (!ack_sync) begin
          fabric_state_next = F_CHECK;
        end
      end
      // A core reset drops ack and ready on one clk edge, but their
      // synchronizers can resolve a cycle apart. Ready is checked once more
      // here so that an aborted run is never reported as done.
      F_CHECK: begin
        if (!core_ready_sync) begin
          fabric_state_next = F_IDLE;
          abort_event       = 1'b1;
        end else begin
          fabric_state_next = F_FINISH;
          result_capture    = ~ack_sync;
        end
      end
      F_FINISH: begin
        fabric_state_next = F_IDLE;
        run_finish        = 1'b1;
      end
      default: begin
        fabric_state_next = F_IDLE;
        start_req_next    = 1'b0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_state <= F_IDLE;
      start_req    <= 1'b0;
    end else begin
      fabric_state <= fabric_state_next;
      start_req    <= start_req_next;
    end
  end

  always_ff @(posedge hclk) begin
    fabric_in_reset <= ~hresetn;
  end

  // run results, held by the core from run end until its next start
  logic [31:0]   run_cycles;
  logic [31:0]   stall_cycles;
  logic          run_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run_cycles   <= 32'd0;
      stall_cycles <= 32'd0;
      run_error    <= 1'b0;
    end else if (result_capture) begin
      run_cycles   <= core_run_cycles;
      stall_cycles <= core_stall_cycles;
      run_error    <= core_run_error;
    end
  end

  // ==========================================================================
  // Fabric side: debug readback
  // ==========================================================================

  logic [10:0]   dbg_address;
  logic          dbg_address_half;
  logic [31:0]   dbg_result;
  logic          dbg_valid;
  logic          dbg_queued;
  logic          dbg_taken;
  logic          dbg_launch;
  logic          dbg_capture;
  logic          dbg_valid_next;
  logic [16:0]   dbg_address_next;

  // A readback is outstanding from the taken write until its data is
  // captured, including the time it waits for the previous ack to fall.
  assign dbg_taken      = write_dbg_addr & handshake_idle & ~dbg_queued & ~dbg_request;
  assign dbg_launch     = dbg_queued & ~dbg_ack_sync;
  assign dbg_capture    = dbg_request & dbg_ack_sync;
  assign dbg_valid_next = (dbg_valid & ~dbg_taken) | dbg_capture;

  assign dbg_address_next = dbg_taken ? {ahb_hwdata[16], 5'd0, ahb_hwdata[10:0]} : {dbg_address_half, 5'd0, dbg_address};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dbg_request      <= 1'b0;
      dbg_queued       <= 1'b0;
      dbg_valid        <= 1'b0;
      dbg_address      <= 11'd0;
      dbg_address_half <= 1'b0;
    end else begin
      dbg_valid <= dbg_valid_next;
      if (dbg_taken) begin
        dbg_queued       <= 1'b1;
        dbg_address      <= ahb_hwdata[10:0];
        dbg_address_half <= ahb_hwdata[16];
      end else if (dbg_launch) begin
        dbg_queued       <= 1'b0;
        dbg_request      <= 1'b1;
      end else if (dbg_capture) begin
        dbg_request      <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dbg_result <= 32'd0;
    end else if (dbg_capture) begin
      dbg_result <= dbg_data;
    end
  end

  // ==========================================================================
  // Fabric side: status, interrupt and read data
  // ==========================================================================

  logic [2:0]    irq_status;
  logic [2:0]    irq_status_next;
  logic [2:0]    irq_enable;
  logic [2:0]    irq_enable_next;
  logic [2:0]    irq_set;
  logic [2:0]    irq_clear;
  logic          aborted;
  logic          aborted_next;
  logic [4:0]    status_next;
  logic          busy_next;
  logic          pending_next;

  assign irq_set         = {abort_event, run_finish & run_error, run_finish};
  assign irq_clear       = write_irq_status ? ahb_hwdata[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[2:0] : irq_enable;
  assign aborted_next    = (aborted & ~run_finish) | abort_event;

  assign busy_next    = ((fabric_state_next != F_IDLE) & (fabric_state_next != F_PENDING)) | ack_sync;
  assign pending_next = (fabric_state_next == F_PENDING);
  assign status_next  = {aborted_next, dbg_valid_next, ~core_ready_sync, pending_next, busy_next};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      aborted    <= 1'b0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      aborted    <= aborted_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // revision field of ID
  logic [15:0]   revision;

  for (genvar i = 0; i < 16; i++) begin : revision_ties
    revision_bit #(
      .VALUE (ID_REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  // Read data is registered at the end of the address phase and taken from
  // the next-state values, so a read right after a write returns the new value.
  logic [31:0]   read_value;

  always_comb begin
    read_value = 32'd0;
    if (address_in_map) begin
      case (ahb_haddr[6:2])
        REG_STATUS:       read_value = {27'd0, status_next};
        REG_IRQ_STATUS:   read_value = {29'd0, irq_status_next};
        REG_IRQ_ENABLE:   read_value = {29'd0, irq_enable_next};
        REG_SUMMARY_BASE: read_value = {config_next.summary_base, 9'd0};
        REG_RECORD_BASE:  read_value = {config_next.record_base, 9'd0};
        REG_FRAME_STRIDE: read_value = {config_next.frame_stride, 9'd0};
        REG_GEOMETRY:     read_value = {5'd0, config_next.height, 5'd0, config_next.width};
        REG_FRAMES:       read_value = {25'd0, config_next.frames};
        REG_FACTORS:      read_value = {16'd0, config_next.factor_s, config_next.factor_f};
        REG_THRESHOLDS:   read_value = {16'd0, config_next.b_thr, config_next.cut_thr};
        REG_BANKMAP:      read_value = {24'd0, config_next.bank_m, config_next.bank_k};
        REG_OPTIONS:      read_value = {29'd0, config_next.gop_max, config_next.uncoded_anchor};
        REG_RUN_CYCLES:   read_value = run_cycles;
        REG_STALL_CYCLES: read_value = stall_cycles;
        REG_DBG_ADDR:     read_value = {15'd0, dbg_address_next};
        REG_DBG_DATA:     read_value = dbg_result;
        REG_ID:           read_value = {ID_DESIGN, revision};
        REG_LANES:        read_value = 32'(LANES);
        default:          read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_accept) begin
      ahb_hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Core side: start, run and debug handshakes
  // ==========================================================================

  core_state_t   core_state;
  core_state_t   core_state_next;
  logic          take_start;
  logic          take_debug;
  run_config_t   core_config;
  logic          dbg_dropped;

  always_comb begin
    core_state_next = core_state;
    take_start      = 1'b0;
    take_debug      = 1'b0;
    case (core_state)
      C_ARM: begin
        if (!req_sync) begin
          core_state_next = C_IDLE;
        end
      end
      // A request met by the fabric reset flag is abandoned, and the core
      // waits for it to drop before taking another.
      C_IDLE: begin
        if (req_sync && fabric_reset_sync) begin
          core_state_next = C_ARM;
        end else if (req_sync && !core_running) begin
          core_state_next = C_RUN;
          take_start      = 1'b1;
        end else if (dbg_req_sync && !core_dbg_ack && !core_running) begin
          core_state_next = C_DEBUG;
          take_debug      = 1'b1;
        end
      end
      // A readback whose request dropped during it (fabric reset) returns
      // no ack, so a newer request is served again with its own address.
      C_DEBUG: begin
        if (dbg_ack) begin
          core_state_next = C_IDLE;
        end
      end
      C_RUN: begin
        if (core_run_done) begin
          core_state_next = C_HOLD;
        end
      end
      C_HOLD: begin
        if (!req_sync) begin
          core_state_next = C_IDLE;
        end
      end
      default: begin
        core_state_next = C_ARM;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state   <= C_ARM;
      start_ack    <= 1'b0;
      core_ready   <= 1'b0;
      core_start   <= 1'b0;
      dbg_req      <= 1'b0;
      core_dbg_ack <= 1'b0;
      dbg_dropped  <= 1'b0;
    end else begin
      core_state   <= core_state_next;
      start_ack    <= (core_state_next == C_RUN) | (core_state_next == C_HOLD);
      core_ready   <= (core_state_next != C_ARM);
      core_start   <= take_start;
      dbg_req      <= take_debug;
      core_dbg_ack <= (core_dbg_ack | (dbg_ack & ~dbg_dropped)) & dbg_req_sync;
      dbg_dropped  <= (dbg_dropped | ~dbg_req_sync) & (core_state_next == C_DEBUG);
    end
  end

  // captured configuration and debug address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_config <= '0;
      dbg_pos     <= 11'd0;
      dbg_half    <= 1'b0;
    end else begin
      if (take_start) begin
        core_config <= config_shadow;
      end
      if (take_debug) begin
        dbg_pos  <= dbg_address;
        dbg_half <= dbg_address_half;
      end
    end
  end

  assign cfg_summary_base   = core_config.summary_base;
  assign cfg_record_base    = core_config.record_base;
  assign cfg_frame_stride   = core_config.frame_stride;
  assign cfg_width          = core_config.width;
  assign cfg_height         = core_config.height;
  assign cfg_frames         = core_config.frames;
  assign cfg_factor_f       = core_config.factor_f;
  assign cfg_factor_s       = core_config.factor_s;
  assign cfg_cut_thr        = core_config.cut_thr;
  assign cfg_b_thr          = core_config.b_thr;
  assign cfg_bank_k         = core_config.bank_k;
  assign cfg_bank_m         = core_config.bank_m;
  assign cfg_uncoded_anchor = core_config.uncoded_anchor;
  assign cfg_gop_max        = core_config.gop_max;

endmodule
