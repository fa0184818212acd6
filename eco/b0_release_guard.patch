--- a/rtl/pktbuf.sv
+++ b/rtl/pktbuf.sv
@@ -614,6 +614,7 @@
   logic       zero_valid;
   logic       zero_ready;
   logic [8:0] zero_handle;
+  logic       zero_release;
 
   pktbuf_refcount u_refcount (
     .clk            (clk),
@@ -634,7 +635,8 @@
     .release_handle (qm_release_handle),
     .zero_valid     (zero_valid),
     .zero_ready     (zero_ready),
-    .zero_handle    (zero_handle)
+    .zero_handle    (zero_handle),
+    .zero_release   (zero_release)
   );
 
   // FREE ENGINE
@@ -821,7 +823,7 @@
   logic        apb_request;
   logic [2:0]  apb_request_register;
   logic        apb_request_write;
-  logic [3:0]  apb_request_data;
+  logic [4:0]  apb_request_data;
   logic        apb_acknowledge;
   logic [31:0] apb_response_data;
 
@@ -862,6 +864,7 @@
     .line_uncorrectable (line_uncorrectable),
     .oversize_drop      (oversize_drop),
     .framing_drop       (framing_drop),
+    .zero_release       (zero_release),
     .free_pages         (free_pages),
     .inject_single      (inject_single),
     .inject_double      (inject_double)
--- a/rtl/pktbuf_apb_core.sv
+++ b/rtl/pktbuf_apb_core.sv
@@ -9,7 +9,7 @@
   input  logic        request,              // apb_pclk domain
   input  logic [2:0]  request_register,
   input  logic        request_write,
-  input  logic [3:0]  request_data,
+  input  logic [4:0]  request_data,
   output logic        acknowledge,
   output logic [31:0] response_data,
 
@@ -18,6 +18,7 @@
   input  logic [1:0]  line_uncorrectable,
   input  logic [1:0]  oversize_drop,        // one per write engine
   input  logic [1:0]  framing_drop,
+  input  logic        zero_release,         // registered in the refcount unit
   input  logic [9:0]  free_pages,
 
   // ECC INJECTION
@@ -102,16 +103,16 @@
   end
 
   // STICKY STATUS
-  logic [3:0] status_seen;
-  logic [3:0] status_event;
+  logic [4:0] status_seen;
+  logic [4:0] status_event;
 
-  assign status_event = {|framing_event, |oversize_event, |uncorrectable_event, |corrected_event};
+  assign status_event = {zero_release, |framing_event, |oversize_event, |uncorrectable_event, |corrected_event};
 
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       status_seen <= '0;
     end else begin
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < 5; i++) begin
         status_seen[i] <= status_event[i] || (status_seen[i] && !(status_clear && request_data[i]));
       end
     end
@@ -156,7 +157,7 @@
     if (start) begin
       case (request_register)
         REG_CONTROL:             response_data <= {30'd0, inject_double, inject_single};
-        REG_STATUS:              response_data <= {23'd0, core_ready, 4'd0, status_seen};
+        REG_STATUS:              response_data <= {23'd0, core_ready, 3'd0, status_seen};
         REG_CORRECTED_COUNT:     response_data <= event_count[0];
         REG_UNCORRECTABLE_COUNT: response_data <= event_count[1];
         REG_OVERSIZE_COUNT:      response_data <= event_count[2];
--- a/rtl/pktbuf_apb_regs.sv
+++ b/rtl/pktbuf_apb_regs.sv
@@ -18,7 +18,7 @@
   output logic        request,
   output logic [2:0]  request_register,
   output logic        request_write,
-  output logic [3:0]  request_data,
+  output logic [4:0]  request_data,
   input  logic        acknowledge,          // clk domain
   input  logic [31:0] response_data         // clk domain, stable while acknowledge is high
 );
@@ -133,7 +133,7 @@
     if (start && is_core) begin
       request_register <= core_register;
       request_write <= apb_pwrite;
-      request_data <= apb_pwdata[3:0];
+      request_data <= apb_pwdata[4:0];
     end
   end
 
--- a/rtl/pktbuf_refcount.sv
+++ b/rtl/pktbuf_refcount.sv
@@ -24,7 +24,10 @@
   // ZERO-COUNT HANDLES TO FREE ENGINE
   output logic       zero_valid,
   input  logic       zero_ready,
-  output logic [8:0] zero_handle
+  output logic [8:0] zero_handle,
+
+  // STATUS EVENT
+  output logic       zero_release       // a release found a count of 0 and was dropped
 );
 
   localparam int ZERO_DEPTH = 4;
@@ -161,8 +164,8 @@
 
   // READ-MODIFY-WRITE
   // Every nibble of the row is stepped at once and the write mask picks the one that lands, so the path from
-  // the macro output back to its write pins has no nibble select. Keep 80 ps of setup slack on it for the
-  // release guard of revision B0.
+  // the macro output back to its write pins has no nibble select. A release holds a count of 0, which puts
+  // a zero test and one gate more on that path.
   // Bits 16 to 19 of a row mark the handles published since the reset. A raise or release of an unmarked
   // handle, which the queue manager can hold across a reset, leaves its count at 0.
   logic [63:0] row_data;
@@ -179,7 +182,7 @@
   function automatic logic [3:0] step(input logic [3:0] count, input logic published, input logic [1:0] op);
     case (op)
       OP_RAISE: return published ? count + 4'd1 : count;
-      OP_RELEASE: return published ? count - 4'd1 : count;
+      OP_RELEASE: return (published && (count != 4'd0)) ? count - 4'd1 : count;
       default: return 4'd1;
     endcase
   endfunction
@@ -234,15 +237,21 @@
 
   // ZERO TEST
   // A release reaches zero exactly when the old count is one, which is tested ahead of the subtraction.
-  logic old_one;
-
-  assign old_one = update_bypass ? (last_count == 4'd1) : (row_data[4*update_handle[1:0] +: 4] == 4'd1);
+  logic [3:0] old_count;
+  logic       old_one;
+  logic       old_zero;
+
+  assign old_count = update_bypass ? last_count : row_data[4*update_handle[1:0] +: 4];
+  assign old_one = (old_count == 4'd1);
+  assign old_zero = (old_count == 4'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       zero_push <= 1'b0;
+      zero_release <= 1'b0;
     end else begin
       zero_push <= update_valid && (update_op == OP_RELEASE) && old_one;
+      zero_release <= update_valid && (update_op == OP_RELEASE) && old_zero;
     end
   end
 
