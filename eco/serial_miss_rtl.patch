diff -ruN a/rtl/nfu.sv b/rtl/nfu.sv
--- a/rtl/nfu.sv
+++ b/rtl/nfu.sv
@@ -106,6 +106,7 @@
   logic       invalidate_busy;
   logic [3:0] cfg_arcache;
   logic [2:0] cfg_arprot;
+  logic       cfg_serial_miss;
   logic       request_accepted;
   logic       request_hit;
   logic       request_miss;
@@ -141,7 +142,8 @@
     .invalidate_busy (invalidate_busy),
     .invalidate      (invalidate),
     .cfg_arcache     (cfg_arcache),
-    .cfg_arprot      (cfg_arprot)
+    .cfg_arprot      (cfg_arprot),
+    .cfg_serial_miss (cfg_serial_miss)
   );
 
   // Tag array
@@ -429,6 +431,7 @@
     .replay_take         (replay_take),
     .invalidate          (invalidate),
     .invalidate_busy     (invalidate_busy),
+    .serial_miss         (cfg_serial_miss),
     .request_accepted    (request_accepted),
     .request_hit         (request_hit),
     .request_miss        (request_miss)
diff -ruN a/rtl/nfu_csr.sv b/rtl/nfu_csr.sv
--- a/rtl/nfu_csr.sv
+++ b/rtl/nfu_csr.sv
@@ -29,14 +29,15 @@
   // commands and configuration to the cache control
   output logic        invalidate,
   output logic [3:0]  cfg_arcache,
-  output logic [2:0]  cfg_arprot
+  output logic [2:0]  cfg_arprot,
+  output logic        cfg_serial_miss
 );
 
   logic        csr_rst;
   logic        xfer_req;
   logic        xfer_write;
   logic [3:0]  xfer_word;
-  logic [6:0]  xfer_data;
+  logic [7:0]  xfer_data;
   logic        xfer_ack;
   logic [31:0] xfer_rdata;
   logic [1:0]  reset_count;
@@ -98,7 +99,8 @@
     .invalidate_busy (invalidate_busy),
     .invalidate      (invalidate),
     .cfg_arcache     (cfg_arcache),
-    .cfg_arprot      (cfg_arprot)
+    .cfg_arprot      (cfg_arprot),
+    .cfg_serial_miss (cfg_serial_miss)
   );
 
 endmodule
diff -ruN a/rtl/nfu_csr_core.sv b/rtl/nfu_csr_core.sv
--- a/rtl/nfu_csr_core.sv
+++ b/rtl/nfu_csr_core.sv
@@ -10,7 +10,7 @@
   input  logic        xfer_req,
   input  logic        xfer_write,
   input  logic [3:0]  xfer_word,
-  input  logic [6:0]  xfer_data,
+  input  logic [7:0]  xfer_data,
   output logic        xfer_ack,
   output logic [31:0] xfer_rdata,
   output logic [1:0]  reset_count,
@@ -29,7 +29,8 @@
   // commands and configuration to the cache control
   output logic        invalidate,
   output logic [3:0]  cfg_arcache,
-  output logic [2:0]  cfg_arprot
+  output logic [2:0]  cfg_arprot,
+  output logic        cfg_serial_miss
 );
 
   localparam logic [3:0] WORD_CONFIG   = 4'd1;
@@ -44,6 +45,7 @@
 
   localparam logic [3:0] ARCACHE_RESET = 4'h2;
   localparam logic [2:0] ARPROT_RESET  = 3'h0;
+  localparam logic       SERIAL_RESET  = 1'b0;
 
   logic        req_synced;
   logic        req_seen;
@@ -51,7 +53,7 @@
   logic        execute;
   logic        command_write;
   logic [3:0]  command_word;
-  logic [6:0]  command_data;
+  logic [7:0]  command_data;
   logic        is_config;
   logic        is_control;
   logic        csr_rst_synced;
@@ -133,11 +135,13 @@
   // reset the copy takes the reset value, which keeps it known from power-up.
   always_ff @(posedge clk) begin
     if (execute && is_config) begin
-      cfg_arcache <= command_data[3:0];
-      cfg_arprot  <= command_data[6:4];
+      cfg_arcache     <= command_data[3:0];
+      cfg_arprot      <= command_data[6:4];
+      cfg_serial_miss <= command_data[7];
     end else if (rst && csr_rst_synced) begin
-      cfg_arcache <= ARCACHE_RESET;
-      cfg_arprot  <= ARPROT_RESET;
+      cfg_arcache     <= ARCACHE_RESET;
+      cfg_arprot      <= ARPROT_RESET;
+      cfg_serial_miss <= SERIAL_RESET;
     end
   end
 
diff -ruN a/rtl/nfu_csr_regs.sv b/rtl/nfu_csr_regs.sv
--- a/rtl/nfu_csr_regs.sv
+++ b/rtl/nfu_csr_regs.sv
@@ -19,7 +19,7 @@
   output logic        xfer_req,
   output logic        xfer_write,
   output logic [3:0]  xfer_word,
-  output logic [6:0]  xfer_data,
+  output logic [7:0]  xfer_data,
   input  logic        xfer_ack,
   input  logic [31:0] xfer_rdata,
   input  logic [1:0]  reset_count
@@ -32,7 +32,7 @@
   localparam logic [5:0]  WORD_DROPS   = 6'd9;
 
   localparam logic [31:0] ID_VALUE     = 32'h4E46_5531;
-  localparam logic [6:0]  CONFIG_RESET = 7'h02;
+  localparam logic [7:0]  CONFIG_RESET = 8'h02;
 
   typedef enum logic [2:0] {
     PORT_IDLE,
@@ -50,7 +50,7 @@
   logic        is_config_write;
   logic        needs_core;
   logic [31:0] local_value;
-  logic [6:0]  config_value;
+  logic [7:0]  config_value;
   logic        ack_synced;
   logic [1:0]  count_synced;
   logic [1:0]  count_at_start;
@@ -90,7 +90,7 @@
     if (!csr_write) begin
       case (word)
         WORD_ID:     local_value = ID_VALUE;
-        WORD_CONFIG: local_value = {25'd0, config_value};
+        WORD_CONFIG: local_value = {24'd0, config_value};
         default:     local_value = '0;
       endcase
     end
@@ -101,7 +101,7 @@
     if (csr_rst) begin
       config_value <= CONFIG_RESET;
     end else if (port_state == PORT_IDLE && csr_req && is_config_write) begin
-      config_value <= csr_wdata[6:0];
+      config_value <= csr_wdata[7:0];
     end
   end
 
@@ -135,7 +135,7 @@
     if (issue_port) begin
       xfer_write <= csr_write;
       xfer_word  <= csr_addr[5:2];
-      xfer_data  <= is_config_write ? config_value : csr_wdata[6:0];
+      xfer_data  <= is_config_write ? config_value : csr_wdata[7:0];
     end else if (issue_reload) begin
       xfer_write <= 1'b1;
       xfer_word  <= WORD_CONFIG[3:0];
diff -ruN a/rtl/nfu_ctrl.sv b/rtl/nfu_ctrl.sv
--- a/rtl/nfu_ctrl.sv
+++ b/rtl/nfu_ctrl.sv
@@ -96,6 +96,7 @@
   // Register port
   input  logic         invalidate,
   output logic         invalidate_busy,
+  input  logic         serial_miss,
   output logic         request_accepted,
   output logic         request_hit,
   output logic         request_miss
@@ -196,8 +197,21 @@
   logic       new_settled;
   logic       inval_pending;
   logic       idle;
+  logic       serial_busy;
+  logic       serial_lookup;
+  logic       serial_block;
+  logic       serial_hold;
   logic       ready_next;
 
+  // Hold requests for SERIAL_MISS
+  // A miss is served while an entry or a returned line's slot is in use or a
+  // request is parked, and a new request's first lookup may still find one.
+  always_comb begin
+    serial_busy = ~mshr_idle | (free_words != 7'd64);
+    serial_lookup = s1_valid & ~s1_fill & ~s1_replay & ~s1_half;
+    serial_block = serial_miss & (serial_busy | serial_lookup);
+  end
+
   // Offer the next slot only when no fill or replay wants it and a park word is sure
   always_comb begin
     ready_next = (frame_wait_next == 2'd0)
@@ -205,6 +219,8 @@
                & ~replay_next
                & ~inval_pending
                & ~invalidate
+               & ~serial_block
+               & ~serial_hold
                & (free_words > 7'(in_flight));
   end
 
@@ -528,6 +544,32 @@
     end
   end
 
+  // Serve one miss at a time with SERIAL_MISS
+  // The hold is set while a miss is served and cleared once the entries, the
+  // pipeline, the park and the outputs are empty. It and the block above are
+  // built from registers alone, so that the lookup's tag compare does not
+  // reach the ready flop.
+  logic drained;
+
+  always_comb begin
+    drained = mshr_idle
+            & ~s0_valid
+            & ~s1_valid
+            & ~s2_read
+            & ~s2_write
+            & (free_words == 7'd64)
+            & (in_flight == 2'd0)
+            & (drain == 4'd0);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      serial_hold <= 1'b0;
+    end else begin
+      serial_hold <= serial_miss & (serial_busy | (serial_hold & ~drained));
+    end
+  end
+
   // The odd line of a triangle follows its even line, and the head of the waiting list always finds an entry
   always_ff @(posedge clk) begin
     if (!rst && lookup && s1_tri && s1_half) begin
