# ============================================================================
# gop_max.patch : GOP_MAX field and revision 2 on the base RTL
# ============================================================================

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -37,6 +37,7 @@ module ahb_regs #(
   output logic [3:0]  cfg_bank_k,
   output logic [3:0]  cfg_bank_m,
   output logic        cfg_uncoded_anchor,
+  output logic [1:0]  cfg_gop_max,
   output logic [31:9] cfg_summary_base,
   output logic [31:9] cfg_record_base,
   output logic [31:9] cfg_frame_stride,
@@ -72,9 +73,10 @@ module ahb_regs #(
   localparam logic [4:0] REG_LANES        = 5'd18;
 
   localparam logic [15:0] ID_DESIGN   = 16'h4D52;
-  localparam logic [15:0] ID_REVISION = 16'h0001;
+  localparam logic [15:0] ID_REVISION = 16'h0002;
 
   typedef struct packed {
+    logic [1:0]  gop_max;
     logic [31:9] summary_base;
     logic [31:9] record_base;
     logic [31:9] frame_stride;
@@ -91,6 +93,7 @@ module ahb_regs #(
   } run_config_t;
 
   localparam run_config_t CONFIG_RESET = '{
+    gop_max        : 2'd0,
     summary_base   : 23'd0,
     record_base    : 23'd0,
     frame_stride   : 23'd0,
@@ -279,7 +282,10 @@ module ahb_regs #(
           config_next.bank_k = ahb_hwdata[3:0];
           config_next.bank_m = ahb_hwdata[7:4];
         end
-        REG_OPTIONS:      config_next.uncoded_anchor = ahb_hwdata[0];
+        REG_OPTIONS: begin
+          config_next.uncoded_anchor = ahb_hwdata[0];
+          config_next.gop_max        = ahb_hwdata[2:1];
+        end
         default:          config_next = config_live;
       endcase
     end
@@ -535,7 +541,7 @@ module ahb_regs #(
         REG_FACTORS:      read_value = {16'd0, config_next.factor_s, config_next.factor_f};
         REG_THRESHOLDS:   read_value = {16'd0, config_next.b_thr, config_next.cut_thr};
         REG_BANKMAP:      read_value = {24'd0, config_next.bank_m, config_next.bank_k};
-        REG_OPTIONS:      read_value = {31'd0, config_next.uncoded_anchor};
+        REG_OPTIONS:      read_value = {29'd0, config_next.gop_max, config_next.uncoded_anchor};
         REG_RUN_CYCLES:   read_value = run_cycles;
         REG_STALL_CYCLES: read_value = stall_cycles;
         REG_DBG_ADDR:     read_value = {15'd0, dbg_address_next};
@@ -662,5 +668,6 @@ module ahb_regs #(
   assign cfg_bank_k         = core_config.bank_k;
   assign cfg_bank_m         = core_config.bank_m;
   assign cfg_uncoded_anchor = core_config.uncoded_anchor;
+  assign cfg_gop_max        = core_config.gop_max;
 
 endmodule
--- a/rtl/malaita_rc.sv
+++ b/rtl/malaita_rc.sv
@@ -87,6 +87,7 @@ module malaita_rc #(
   logic [3:0]   cfg_bank_k;
   logic [3:0]   cfg_bank_m;
   logic         cfg_uncoded_anchor;
+  logic [1:0]   cfg_gop_max;
   logic [31:9]  cfg_summary_base;
   logic [31:9]  cfg_record_base;
   logic [31:9]  cfg_frame_stride;
@@ -130,6 +131,7 @@ module malaita_rc #(
     .cfg_bank_k         (cfg_bank_k),
     .cfg_bank_m         (cfg_bank_m),
     .cfg_uncoded_anchor (cfg_uncoded_anchor),
+    .cfg_gop_max        (cfg_gop_max),
     .cfg_summary_base   (cfg_summary_base),
     .cfg_record_base    (cfg_record_base),
     .cfg_frame_stride   (cfg_frame_stride),
@@ -321,6 +323,7 @@ module malaita_rc #(
     .cfg_cut_thr        (cfg_cut_thr),
     .cfg_b_thr          (cfg_b_thr),
     .cfg_uncoded_anchor (cfg_uncoded_anchor),
+    .cfg_gop_max        (cfg_gop_max),
     .cfg_summary_base   (cfg_summary_base),
     .cfg_record_base    (cfg_record_base),
     .cfg_frame_stride   (cfg_frame_stride),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -18,6 +18,7 @@ module sequencer #(
   input  logic [7:0]       cfg_cut_thr,
   input  logic [7:0]       cfg_b_thr,
   input  logic             cfg_uncoded_anchor,
+  input  logic [1:0]       cfg_gop_max,
   input  logic [31:9]      cfg_summary_base,
   input  logic [31:9]      cfg_record_base,
   input  logic [31:9]      cfg_frame_stride,
@@ -141,6 +142,8 @@ module sequencer #(
   logic         easy_frame;
   logic [5:0]   anchor_frame;
   logic [2:0]   anchor_distance;
+  logic [2:0]   gop_length;
+  logic         gop_reached;
   logic         anchor_here;
   logic         anchor_parity;
   logic [5:0]   launch_anchor;
@@ -198,7 +201,8 @@ module sequencer #(
   assign scene_cut       = inter_scaled >= cut_product;
   assign easy_frame      = inter_scaled <= easy_product;
   assign anchor_distance = 3'(score_frame - anchor_frame);
-  assign anchor_here     = score_frame == last_frame || anchor_distance == 3'd4 || scene_cut || !easy_frame;
+  assign gop_length      = (cfg_gop_max == 2'd0) ? 3'd4 : {1'b0, cfg_gop_max};
+  assign anchor_here     = score_frame == last_frame || gop_reached || scene_cut || !easy_frame;
 
   assign quiet   = !(|lane_busy) && !xbar_busy && !(|bank_busy) && !ofs_busy;
   assign drained = drain_count == 2'd3;
@@ -470,6 +474,13 @@ module sequencer #(
     end
   end
 
+  // Mini-GOP length reached, compared a cycle ahead. Both frame counters
+  // change only in RUN_SCORE_DECIDE and RUN_GEOMETRY, and every decision
+  // follows a multiply cycle, so the compare is current when it is read.
+  always_ff @(posedge clk) begin
+    gop_reached <= anchor_distance == gop_length;
+  end
+
   // Threshold times intra sum, one threshold bit a cycle
   always_ff @(posedge clk) begin
     if (run_state == RUN_SCORE_READ) begin
