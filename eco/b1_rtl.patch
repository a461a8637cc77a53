diff -ru a/rtl/dls_ingress.sv b/rtl/dls_ingress.sv
--- a/rtl/dls_ingress.sv
+++ b/rtl/dls_ingress.sv
@@ -18,6 +18,7 @@
   output logic                 drop_pulse,
   input  logic [10:0]          free_count,
   input  logic                 alloc_pulse,
+  output logic                 store_full,
 
   output logic                 ingress_valid,
   input  logic                 ingress_ready,
@@ -117,7 +118,8 @@
   logic        alloc_seen;
   logic        credit;
 
-  assign credit = free_count > pending;
+  assign credit     = free_count > pending;
+  assign store_full = ~credit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/dls_regs.sv b/rtl/dls_regs.sv
--- a/rtl/dls_regs.sv
+++ b/rtl/dls_regs.sv
@@ -34,6 +34,7 @@
   input  logic                   horizon_pulse,
   input  logic [5:0]             horizon_link,
   input  logic [10:0]            free_count,
+  input  logic                   store_full,
 
   input  logic                   sample_port_enable,
   input  logic                   sample_port_write,
@@ -57,7 +58,7 @@
   input  logic [8:0]             profile_read_addr
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h444C_0000 + 32'(NUM_LINKS);
+  localparam logic [31:0] ID_VALUE    = 32'h444C_B100 + 32'(NUM_LINKS);
   localparam logic [6:0]  LINK_LIMIT  = 7'(NUM_LINKS);
   localparam logic [4:0]  WIDTH_RESET = 5'd4;
   localparam logic [4:0]  WIDTH_MIN   = 5'd4;
@@ -361,6 +362,26 @@
   end
 
   // --------------------------------------------------------------------------
+  // Store-full flag
+  // --------------------------------------------------------------------------
+
+  logic store_full_clear;
+  logic store_full_seen;
+
+  assign store_full_clear = register_write && (access_addr == ADDR_STATUS) && access_wdata[1];
+
+  // a set in the cycle of a clear wins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      store_full_seen <= 1'b0;
+    end else if (store_full) begin
+      store_full_seen <= 1'b1;
+    end else if (store_full_clear) begin
+      store_full_seen <= 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Random seed
   // --------------------------------------------------------------------------
 
@@ -461,7 +482,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID:      register_value = ID_VALUE;
-      ADDR_STATUS:  register_value = {31'd0, width_refused};
+      ADDR_STATUS:  register_value = {30'd0, store_full_seen, width_refused};
       ADDR_SEED:    register_value = seed_state;
       ADDR_ENQUEUE: register_value = enqueue_count;
       ADDR_RELEASE: register_value = release_count;
diff -ru a/rtl/yurt_dls.sv b/rtl/yurt_dls.sv
--- a/rtl/yurt_dls.sv
+++ b/rtl/yurt_dls.sv
@@ -70,6 +70,7 @@
   logic [10:0]            free_count;
   logic                   alloc_pulse;
   logic                   drop_pulse;
+  logic                   store_full;
   logic                   enqueue_pulse;
   logic                   release_pulse;
   logic                   horizon_pulse;
@@ -104,6 +105,7 @@
     .drop_pulse      (drop_pulse),
     .free_count      (free_count),
     .alloc_pulse     (alloc_pulse),
+    .store_full      (store_full),
     .ingress_valid   (ingress_valid),
     .ingress_ready   (ingress_ready),
     .ingress_arrival (ingress_arrival),
@@ -528,6 +530,7 @@
     .horizon_pulse        (horizon_pulse),
     .horizon_link         (horizon_link),
     .free_count           (free_count),
+    .store_full           (store_full),
     .sample_port_enable   (sample_port_enable),
     .sample_port_write    (sample_port_write),
     .sample_port_addr     (sample_port_addr),
