--- a/rtl/input_queue.sv
+++ b/rtl/input_queue.sv
@@ -6,7 +6,7 @@
   input  logic         rst_n,
   input  logic         push,
   input  logic         push_marker,
-  input  logic [367:0] push_payload,  // rate, ID and vertices, or the marker's set in bits 33:0
+  input  logic [367:0] push_payload,  // rate, ID and vertices, or the marker's limit and set
   output logic         room,
   output logic         room_next,
   output logic         out_valid,
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -11,7 +11,7 @@
   input  logic              hold,          // waiting for a configuration
   input  logic              marker_valid,
   output logic              marker_ready,
-  input  cfg_t              marker_cfg,
+  input  update_t           marker_cfg,
   output logic              v0_valid,
   input  logic              v0_ready,
   output view_item_t        v0_item,
@@ -115,12 +115,13 @@
   end
 
   // SPLIT INTO VIEWS
-  // A marker's set takes the place of the low vertex bits.
+  // A marker's set takes the place of the low vertex bits, and the view's rate limit that of the rate.
   logic [1:0][367:0] payload;
 
   for (genvar v = 0; v < 2; v++) begin : g_view
-    assign payload[v][367:CFG_W] = {port_data[703:672], port_data[v*PART_W+CFG_W +: PART_W-CFG_W]};
-    assign payload[v][CFG_W-1:0] = marker_fire ? marker_cfg : port_data[v*PART_W +: CFG_W];
+    assign payload[v][367:364] = marker_fire ? marker_cfg.limit[v] : port_data[703:700];
+    assign payload[v][363:CFG_W] = {port_data[699:672], port_data[v*PART_W+CFG_W +: PART_W-CFG_W]};
+    assign payload[v][CFG_W-1:0] = marker_fire ? marker_cfg.cfg : port_data[v*PART_W +: CFG_W];
   end
 
   // VIEW QUEUES AND TRANSPORT REGISTERS
--- a/rtl/magpie_tsu.sv
+++ b/rtl/magpie_tsu.sv
@@ -78,7 +78,7 @@
   logic       hold;
   logic       marker_valid;
   logic       marker_ready;
-  cfg_t       marker_cfg;
+  update_t    marker_cfg;
   logic       v0_valid;
   logic       v0_ready;
   view_item_t v0_item;
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -15,7 +15,7 @@
   output logic        hold,
   output logic        marker_valid,
   input  logic        marker_ready,
-  output cfg_t        marker_cfg,
+  output update_t     marker_cfg,
   input  logic        prim_pulse,
   input  logic        desc0_pulse,
   input  logic        desc1_pulse,
@@ -25,7 +25,7 @@
 
   // CROSSING SIGNALS
   logic             update_req;   // cfg_clk
-  cfg_t             update_data;  // cfg_clk, held
+  update_t          update_data;  // cfg_clk, held
   logic             update_ack;   // gpu_clk
   logic             waiting;      // gpu_clk
   logic             count_req;    // cfg_clk
--- a/rtl/reg_cfg.sv
+++ b/rtl/reg_cfg.sv
@@ -12,7 +12,7 @@
   output logic [31:0]      reg_rdata,
   output logic             update_req,
   input  logic             update_ack_async,  // from gpu_clk
-  output cfg_t             update_data,
+  output update_t          update_data,
   input  logic             waiting_async,     // from gpu_clk
   output logic             count_req,
   input  logic             count_ack_async,   // from gpu_clk
@@ -69,6 +69,9 @@
   logic [4:0]  width_m1;
   logic [4:0]  height_m1;
   logic [1:0]  combine;
+  logic [1:0]  limit_enable;  // view 1, view 0
+  logic [3:0]  limit_rate0;
+  logic [3:0]  limit_rate1;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -76,6 +79,9 @@
       width_m1 <= CFG_RESET.width_m1;
       height_m1 <= CFG_RESET.height_m1;
       combine <= CFG_RESET.combine;
+      limit_enable <= '0;
+      limit_rate0 <= '0;
+      limit_rate1 <= '0;
     end else if (cfg_write) begin
       case (addr_q[1:0])
         2'd0: map_base <= wdata_q[20:0];
@@ -83,7 +89,12 @@
           width_m1 <= wdata_q[4:0];
           height_m1 <= wdata_q[12:8];
         end
-        default: combine <= wdata_q[1:0];
+        default: begin
+          combine <= wdata_q[1:0];
+          limit_enable <= wdata_q[3:2];
+          limit_rate0 <= wdata_q[7:4];
+          limit_rate1 <= wdata_q[15:12];
+        end
       endcase
     end
   end
@@ -126,11 +137,13 @@
   // Held data has no reset and changes only while the handshake is idle.
   always_ff @(posedge clk) begin
     if (send_start) begin
-      update_data.invalidate <= invalidate_pending;
-      update_data.combine <= combine;
-      update_data.height_m1 <= height_m1;
-      update_data.width_m1 <= width_m1;
-      update_data.map_base <= map_base;
+      update_data.cfg.invalidate <= invalidate_pending;
+      update_data.cfg.combine <= combine;
+      update_data.cfg.height_m1 <= height_m1;
+      update_data.cfg.width_m1 <= width_m1;
+      update_data.cfg.map_base <= map_base;
+      update_data.limit[0] <= limit_enable[0] ? limit_rate0 : 4'hF;
+      update_data.limit[1] <= limit_enable[1] ? limit_rate1 : 4'hF;
     end
   end
 
@@ -169,7 +182,7 @@
         read_value[4:0] = width_m1;
         read_value[12:8] = height_m1;
       end
-      4'd2: read_value[1:0] = combine;
+      4'd2: read_value[15:0] = {limit_rate1, 4'd0, limit_rate0, limit_enable, combine};
       4'd3: read_value[1:0] = {waiting, update_busy};
       4'd4: read_value = count_copy[0];
       4'd5: read_value = count_copy[1];
--- a/rtl/reg_gpu.sv
+++ b/rtl/reg_gpu.sv
@@ -6,11 +6,11 @@
   input  logic             rst_n,
   input  logic             update_req_async,  // from cfg_clk
   output logic             update_ack,
-  input  cfg_t             update_data,       // held on cfg_clk while update_req is high
+  input  update_t          update_data,       // held on cfg_clk while update_req is high
   output logic             waiting,
   output logic             marker_valid,
   input  logic             marker_ready,
-  output cfg_t             marker_cfg,
+  output update_t          marker_cfg,
   input  logic             count_req_async,   // from cfg_clk
   output logic             count_ack,
   output logic [4:0][31:0] count_data,
@@ -58,7 +58,7 @@
   always_ff @(posedge clk) begin
     if (take) begin
       marker_cfg <= update_data;
-      marker_cfg.invalidate <= update_data.invalidate | waiting;
+      marker_cfg.cfg.invalidate <= update_data.cfg.invalidate | waiting;
     end
   end
 
--- a/rtl/region_walker.sv
+++ b/rtl/region_walker.sv
@@ -41,6 +41,7 @@
 
   // CURRENT JOB
   logic [1:0]        combine;
+  logic [3:0]        limit;            // rate limit, all ones when off
   logic              special_marker;   // 1: marker, 0: job with an empty box
   logic [1:0]        special_combine;
   logic [SEQ_W-1:0]  seq;
@@ -152,11 +153,13 @@
       entry_valid <= 1'b0;
       special_valid <= 1'b0;
       combine <= CFG_RESET.combine;
+      limit <= '1;
     end else if (advance) begin
       entry_valid <= (entry_valid & ~final_entry) | take_entries;
       special_valid <= take & ~take_entries;
       if (special_valid & special_marker) begin
         combine <= special_combine;
+        limit <= prim_rate;
       end
     end
   end
@@ -168,6 +171,7 @@
   logic [3:0]   window_code;
   logic [3:0]   map_code;
   logic [3:0]   rate;
+  logic [3:0]   limited_rate;
   logic         accept;
 
   assign head_code = win_tile[{cy[2:0], cx[2:0], 2'b00} +: 4];
@@ -185,6 +189,10 @@
     endcase
   end
 
+  // A marker's rate limit caps each axis of the combined rate.
+  assign limited_rate = {(rate[3:2] < limit[3:2]) ? rate[3:2] : limit[3:2],
+                         (rate[1:0] < limit[1:0]) ? rate[1:0] : limit[1:0]};
+
   assign accept = entry_valid & ~acc[0][27] & ~acc[1][27] & ~acc[2][27];
 
   always_ff @(posedge gclk) begin
@@ -224,7 +232,7 @@
       merge_row_start <= row_start;
       merge_final <= final_entry;
       merge_accept <= accept;
-      merge_rate <= rate;
+      merge_rate <= limited_rate;
       merge_x <= cx;
       merge_y <= cy;
       merge_seq <= seq;
@@ -331,4 +339,6 @@
     end
   end
 
+  limit_load_gated: assert property (@(posedge clk) (advance & special_valid & special_marker) |-> gate_enable);
+
 endmodule
--- a/rtl/tsu_pkg.sv
+++ b/rtl/tsu_pkg.sv
@@ -22,6 +22,14 @@
 
   localparam cfg_t CFG_RESET = '{invalidate: 1'b1, combine: 2'd0, height_m1: 5'd15, width_m1: 5'd17, map_base: 21'd0};
 
+  // CONFIGURATION UPDATE
+  // A view's rate limit is a rate code that caps each axis, all ones when the limit is off. A marker carries
+  // its view's limit in the rate field.
+  typedef struct packed {
+    logic [1:0][3:0] limit;  // view 1, view 0
+    cfg_t            cfg;
+  } update_t;
+
   // ONE VERTEX OF ONE VIEW, x IN THE LOW BITS
   typedef struct packed {
     logic [31:0] q;  // 1/w, FP32
@@ -32,9 +40,9 @@
 
   // ONE VIEW'S PART OF A PRIMITIVE, OR A CONFIGURATION MARKER
   typedef struct packed {
-    logic          marker;   // 1: cfg is valid and the rest is unused
+    logic          marker;   // 1: cfg and rate are valid and the rest is unused
     cfg_t          cfg;
-    logic [3:0]    rate;
+    logic [3:0]    rate;     // primitive's shading rate, or a marker's rate limit
     logic [27:0]   prim_id;
     vertex_t [2:0] vtx;
   } view_item_t;
@@ -89,11 +97,11 @@
 
   // EDGE SETUP TO TILE SEQUENCER AND WALKER
   typedef struct packed {
-    logic              marker;  // 1: cfg is valid and the rest is unused
+    logic              marker;  // 1: cfg and rate are valid and the rest is unused
     cfg_t              cfg;
     logic [SEQ_W-1:0]  seq;
     logic              empty;   // box clamped empty: no lookup, no entry
-    logic [3:0]        rate;    // primitive's own shading rate
+    logic [3:0]        rate;    // primitive's own shading rate, or a marker's rate limit
     logic [7:0]        cx_lo;
     logic [7:0]        cx_hi;
     logic [7:0]        cy_lo;
