--- a/model/tsu_model_pkg.sv
+++ b/model/tsu_model_pkg.sv
@@ -264,6 +264,18 @@
     return {x_rate, y_rate};
   endfunction
 
+  // RATE LIMIT (release 1.3)
+  // A view's limit caps each axis of the combined rate. With the limit off the combined rate is unchanged.
+  function automatic logic [3:0] limit_rate(logic [3:0] rate, logic enable, logic [3:0] limit);
+    logic [1:0] x_rate;
+    logic [1:0] y_rate;
+    if (!enable)
+      return rate;
+    x_rate = (rate[3:2] < limit[3:2]) ? rate[3:2] : limit[3:2];
+    y_rate = (rate[1:0] < limit[1:0]) ? rate[1:0] : limit[1:0];
+    return {x_rate, y_rate};
+  endfunction
+
   // EDGE SETUP RESULT
   typedef struct {
     logic          drop;     // area2 = 0
@@ -509,6 +521,8 @@
   class view_model;
     tile_memory   memory;
     cfg_t         working;
+    logic         limit_enable;    // this view's LIMIT_ENABLE and LIMIT_RATE in use
+    logic [3:0]   limit_code;
     logic [13:0]  tags [2][128];
     logic         valid [2][128];
     logic         lru [128];
@@ -524,6 +538,8 @@
 
     function void reset();
       working = CFG_RESET;
+      limit_enable = 1'b0;
+      limit_code = 4'h0;
       for (int set = 0; set < 128; set++) begin
         for (int way = 0; way < 2; way++) begin
           tags[way][set] = '0;
@@ -537,8 +553,11 @@
       desc_marks.delete();
     endfunction
 
-    function void marker(cfg_t cfg);
+    // The limit is part of the update. A caller that gives none sends the fields at 0, the limit off.
+    function void marker(cfg_t cfg, logic enable = 1'b0, logic [3:0] limit = 4'h0);
       working = cfg;
+      limit_enable = enable;
+      limit_code = limit;
       if (cfg.invalidate) begin
         for (int set = 0; set < 128; set++) begin
           valid[0][set] = 1'b0;
@@ -620,7 +639,8 @@
             acc[k] = setup.t[k] + (cx - setup.cx_lo) * setup.sx[k] + (cy - setup.cy_lo) * setup.sy[k];
             if (acc[k] < 0) accepted = 1'b0;
           end
-          rate = combine_rate(working.combine, tile[4 * (8 * int'(cy[2:0]) + int'(cx[2:0])) +: 4], item.rate);
+          rate = limit_rate(combine_rate(working.combine, tile[4 * (8 * int'(cy[2:0]) + int'(cx[2:0])) +: 4], item.rate),
+                            limit_enable, limit_code);
 
           // close the open run on a reject or a rate change
           if (run_open && (!accepted || rate != run_rate)) begin
