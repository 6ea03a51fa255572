ECO 1 (release 1.1): every ready and valid output from one register.
Each unit's ready or valid register takes its next value ANDed with the reset pipeline's middle stage, the value that
the reset leaves take at the next edge, and the top drives the ten outputs straight from those registers in place of
the AND with a leaf. make eco1-rtl applies this patch to a copy of rtl/ in build/eco1/rtl (patch -p1).

diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -5,6 +5,7 @@
 (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
+  input  logic        cfg_rst_n_next,
 
   input  logic        axil_awvalid,
   output logic        axil_awready,
@@ -83,8 +84,9 @@
     end else begin
       write_address_full <= (write_address_full & ~write_go) | write_address_take;
       write_data_full <= (write_data_full & ~write_go) | write_data_take;
-      axil_awready <= ~((write_address_full & ~write_go) | write_address_take);
-      axil_wready <= ~((write_data_full & ~write_go) | write_data_take);
+      // Close the ports one edge ahead of the unit's reset
+      axil_awready <= ~((write_address_full & ~write_go) | write_address_take) & cfg_rst_n_next;
+      axil_wready <= ~((write_data_full & ~write_go) | write_data_take) & cfg_rst_n_next;
     end
   end
 
@@ -118,6 +120,10 @@
     end else if (axil_bready) begin
       axil_bvalid <= 1'b0;
     end
+    // Close the port one edge ahead of the unit's reset
+    if (!cfg_rst_n_next) begin
+      axil_bvalid <= 1'b0;
+    end
   end
 
   // CONTROL
@@ -155,7 +161,8 @@
       axil_arready <= 1'b0;
     end else begin
       read_address_full <= (read_address_full & ~read_go) | read_address_take;
-      axil_arready <= ~((read_address_full & ~read_go) | read_address_take);
+      // Close the port one edge ahead of the unit's reset
+      axil_arready <= ~((read_address_full & ~read_go) | read_address_take) & cfg_rst_n_next;
     end
   end
 
@@ -195,6 +202,10 @@
     end else if (axil_rready) begin
       axil_rvalid <= 1'b0;
     end
+    // Close the port one edge ahead of the unit's reset
+    if (!cfg_rst_n_next) begin
+      axil_rvalid <= 1'b0;
+    end
   end
 
   always_ff @(posedge cfg_clk) begin
diff -ru a/rtl/commit_unit.sv b/rtl/commit_unit.sv
--- a/rtl/commit_unit.sv
+++ b/rtl/commit_unit.sv
@@ -5,6 +5,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_n_next,
 
   input  logic        commit_valid,
   output logic        commit_ready,
@@ -341,7 +342,8 @@
       commit_ready <= 1'b0;
     end else begin
       holding <= holding_next;
-      commit_ready <= ready_next;
+      // Close the port one edge ahead of the unit's reset
+      commit_ready <= ready_next & rst_n_next;
     end
   end
 
diff -ru a/rtl/copy_engine.sv b/rtl/copy_engine.sv
--- a/rtl/copy_engine.sv
+++ b/rtl/copy_engine.sv
@@ -5,6 +5,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         rst_n_next,
   input  logic         scan_en,
 
   input  logic         command_valid,
@@ -488,7 +489,8 @@
     if (!rst_n) begin
       dma_in_ready <= 1'b0;
     end else begin
-      dma_in_ready <= ~in_tile & ~save_active & ~op_tile_end & ~tile_copy_pending;
+      // Close the port one edge ahead of the unit's reset
+      dma_in_ready <= ~in_tile & ~save_active & ~op_tile_end & ~tile_copy_pending & rst_n_next;
     end
   end
 
@@ -659,6 +661,10 @@
       dma_out_first <= 1'b0;
       out_second <= 1'b1;
     end
+    // Close the port one edge ahead of the unit's reset
+    if (!rst_n_next) begin
+      dma_out_valid <= 1'b0;
+    end
   end
 
   // Steer the data from registers only, so that dma_out_ready reaches just the output load enable.
diff -ru a/rtl/cost_accumulator.sv b/rtl/cost_accumulator.sv
--- a/rtl/cost_accumulator.sv
+++ b/rtl/cost_accumulator.sv
@@ -5,6 +5,7 @@
 (
   input  logic                              clk,
   input  logic                              rst_n,
+  input  logic                              rst_n_next,
   input  logic                              scan_en,
 
   input  logic                              slot_valid,
@@ -389,6 +390,10 @@
       cost_valid <= 1'b0;
       cost_last <= 1'b0;
     end
+    // Close the port one edge ahead of the unit's reset. A valid result keeps this gated clock running.
+    if (!rst_n_next) begin
+      cost_valid <= 1'b0;
+    end
   end
 
   always_ff @(posedge gated_clk) begin
diff -ru a/rtl/query_unit.sv b/rtl/query_unit.sv
--- a/rtl/query_unit.sv
+++ b/rtl/query_unit.sv
@@ -5,6 +5,7 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  rst_n_next,
 
   input  logic                  query_valid,
   output logic                  query_ready,
@@ -291,7 +292,9 @@
     end else begin
       port_valid <= port_valid_next;
       outstanding <= outstanding_next;
-      query_ready <= query_enable & ~port_valid_next & schedule_free_next & (outstanding_next < 2'(RESULT_ENTRIES));
+      // Close the port one edge ahead of the unit's reset
+      query_ready <= query_enable & ~port_valid_next & schedule_free_next & (outstanding_next < 2'(RESULT_ENTRIES))
+                     & rst_n_next;
       reads_busy <= reading_next;
     end
   end
diff -ru a/rtl/rate_estimator.sv b/rtl/rate_estimator.sv
--- a/rtl/rate_estimator.sv
+++ b/rtl/rate_estimator.sv
@@ -70,25 +70,29 @@
   localparam int CORE_LEAVES = LEAF_PIPE + COST_PIPES;
 
   logic [CORE_LEAVES-1:0] core_reset_n;
+  logic                   core_reset_n_next;
   logic                   core_in_reset;
   logic [1:0]             cfg_reset_n;
+  logic                   cfg_reset_n_next;
 
   reset_pipe #(
     .LEAVES (CORE_LEAVES)
   ) u_core_reset (
     .clk         (clk),
-    .reset_n_pin (rst_n),
-    .reset_n     (core_reset_n),
-    .in_reset    (core_in_reset)
+    .reset_n_pin  (rst_n),
+    .reset_n      (core_reset_n),
+    .reset_n_next (core_reset_n_next),
+    .in_reset     (core_in_reset)
   );
 
   reset_pipe #(
     .LEAVES (2)
   ) u_cfg_reset (
     .clk         (cfg_clk),
-    .reset_n_pin (cfg_rst_n),
-    .reset_n     (cfg_reset_n),
-    .in_reset    ()
+    .reset_n_pin  (cfg_rst_n),
+    .reset_n      (cfg_reset_n),
+    .reset_n_next (cfg_reset_n_next),
+    .in_reset     ()
   );
 
   // CDF memories: working, tile-start and two query copies, lower and upper halves
@@ -222,26 +226,27 @@
   assign query_read_data[2] = query1_lo_read_data;
   assign query_read_data[3] = query1_hi_read_data;
 
-  // Close the ports with the reset leaves
-  // The units' ready and valid registers fall one edge after the leaves, so without this a transfer could complete at
-  // the first reset edge and be lost.
+  // Each ready and valid output comes straight from its unit's register, which closes the port one edge ahead of the
+  // unit's reset: its next value is ANDed with the leaves' next value, so that no transfer can complete at the first
+  // reset edge and be lost. Leaves LEAF_PORTS and cfg_reset_n[1] have no loads.
   logic query_ready_unit, commit_ready_unit, dma_in_ready_unit, cost_valid_unit, dma_out_valid_unit;
   logic axil_awready_unit, axil_wready_unit, axil_arready_unit, axil_bvalid_unit, axil_rvalid_unit;
 
-  assign query_ready = query_ready_unit & core_reset_n[LEAF_PORTS];
-  assign commit_ready = commit_ready_unit & core_reset_n[LEAF_PORTS];
-  assign dma_in_ready = dma_in_ready_unit & core_reset_n[LEAF_PORTS];
-  assign axil_awready = axil_awready_unit & cfg_reset_n[1];
-  assign axil_wready = axil_wready_unit & cfg_reset_n[1];
-  assign axil_arready = axil_arready_unit & cfg_reset_n[1];
-  assign cost_valid = cost_valid_unit & core_reset_n[LEAF_PORTS];
-  assign dma_out_valid = dma_out_valid_unit & core_reset_n[LEAF_PORTS];
-  assign axil_bvalid = axil_bvalid_unit & cfg_reset_n[1];
-  assign axil_rvalid = axil_rvalid_unit & cfg_reset_n[1];
+  assign query_ready = query_ready_unit;
+  assign commit_ready = commit_ready_unit;
+  assign dma_in_ready = dma_in_ready_unit;
+  assign axil_awready = axil_awready_unit;
+  assign axil_wready = axil_wready_unit;
+  assign axil_arready = axil_arready_unit;
+  assign cost_valid = cost_valid_unit;
+  assign dma_out_valid = dma_out_valid_unit;
+  assign axil_bvalid = axil_bvalid_unit;
+  assign axil_rvalid = axil_rvalid_unit;
 
   query_unit u_query_unit (
     .clk                (clk),
     .rst_n              (core_reset_n[LEAF_QUERY]),
+    .rst_n_next         (core_reset_n_next),
     .query_valid        (query_valid),
     .query_ready        (query_ready_unit),
     .query_data         (query_data),
@@ -302,6 +307,7 @@
   cost_accumulator u_cost_accumulator (
     .clk           (clk),
     .rst_n         (core_reset_n[LEAF_ACCUMULATOR]),
+    .rst_n_next    (core_reset_n_next),
     .scan_en       (scan_en),
     .slot_valid    (slot_valid),
     .slot_step     (slot_step),
@@ -340,6 +346,7 @@
   commit_unit u_commit_unit (
     .clk                    (clk),
     .rst_n                  (core_reset_n[LEAF_COMMIT]),
+    .rst_n_next             (core_reset_n_next),
     .commit_valid           (commit_valid),
     .commit_ready           (commit_ready_unit),
     .commit_data            (commit_data),
@@ -433,6 +440,7 @@
   copy_engine u_copy_engine (
     .clk                 (clk),
     .rst_n               (core_reset_n[LEAF_COPY]),
+    .rst_n_next          (core_reset_n_next),
     .scan_en             (scan_en),
     .command_valid       (command_valid),
     .command_ready       (command_ready),
@@ -521,6 +529,7 @@
   axil_regs u_axil_regs (
     .cfg_clk          (cfg_clk),
     .cfg_rst_n        (cfg_reset_n[0]),
+    .cfg_rst_n_next   (cfg_reset_n_next),
     .axil_awvalid     (axil_awvalid),
     .axil_awready     (axil_awready_unit),
     .axil_awaddr      (axil_awaddr),
diff -ru a/rtl/reset_pipe.sv b/rtl/reset_pipe.sv
--- a/rtl/reset_pipe.sv
+++ b/rtl/reset_pipe.sv
@@ -6,6 +6,7 @@
   input  logic              clk,
   input  logic              reset_n_pin,
   output logic [LEAVES-1:0] reset_n,
+  output logic              reset_n_next,
   output logic              in_reset
 );
 
@@ -26,6 +27,9 @@
     reset_n <= {LEAVES{middle_stage}};
   end
 
+  // The value that every leaf takes at the next edge, for the port registers that close one edge ahead of their unit
+  assign reset_n_next = middle_stage;
+
   // Flag the reset one cycle longer than the leaves hold it, so that logic on the half-rate
   // configuration clock sees even a one-cycle reset
   always_ff @(posedge clk) begin
