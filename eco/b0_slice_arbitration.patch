--- a/rtl/pktbuf_bank_arbiter.sv
+++ b/rtl/pktbuf_bank_arbiter.sv
@@ -30,6 +30,11 @@
   logic                  same_bank;
   logic [1:0]            write_blocked;                  // a read takes the bank of the write head
   logic                  write_same_bank;
+  logic [BANKS-1:0][1:0] bank_age;                       // cycles a write head lost the bank to reads
+  logic [1:0]            read_new;                       // the read candidate arrived this cycle
+  logic [BANKS-1:0]      read_waiting;                   // a read that has waited asks for the bank
+  logic [BANKS-1:0]      write_request;
+  logic [BANKS-1:0]      write_first;                    // an aged bank goes to its write
 
   // ORDER OF THE CANDIDATES
   assign read_tie = read_age[0] == read_age[1];
@@ -45,12 +50,26 @@
     end
   end
 
+  // AGED WRITES
+  // A bank that a write head has lost to reads in three cycles goes to the write over new reads, never over a
+  // read that has waited, so a read loses its bank to a write at most once, in the cycle it arrives.
+  assign read_new[0] = read_age[0] == 2'd0;
+  assign read_new[1] = read_age[1] == 2'd0;
+
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      read_waiting[bank] = (read_hit[0][bank] & !read_new[0]) | (read_hit[1][bank] & !read_new[1]);
+      write_request[bank] = write_hit[0][bank] | write_hit[1][bank];
+      write_first[bank] = write_request[bank] & (bank_age[bank] == 2'd3) & !read_waiting[bank];
+    end
+  end
+
   // READS
-  // A read takes its bank whenever it asks for it, so writes only get what reads leave.
+  // A read takes its bank whenever it asks for it, unless the bank is aged and only new reads ask for it.
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      bank_read[bank][0] = read_hit[0][bank] & (!read_hit[1][bank] | read0_first);
-      bank_read[bank][1] = read_hit[1][bank] & (!read_hit[0][bank] | !read0_first);
+      bank_read[bank][0] = read_hit[0][bank] & (!read_hit[1][bank] | read0_first) & !write_first[bank];
+      bank_read[bank][1] = read_hit[1][bank] & (!read_hit[0][bank] | !read0_first) & !write_first[bank];
       read_taken[bank] = bank_read[bank][0] | bank_read[bank][1];
     end
   end
@@ -71,8 +90,8 @@
   // A candidate names one bank, so the read grant is the OR of bank_read over the banks. It is formed
   // from the shared-bank test instead, which saves the OR tree on the path into the read slots.
   assign same_bank = |(read_hit[0] & read_hit[1]);
-  assign read_grant[0] = read_valid[0] & (!same_bank | read0_first);
-  assign read_grant[1] = read_valid[1] & (!same_bank | !read0_first);
+  assign read_grant[0] = read_valid[0] & (!same_bank | read0_first) & !(|(read_hit[0] & write_first));
+  assign read_grant[1] = read_valid[1] & (!same_bank | !read0_first) & !(|(read_hit[1] & write_first));
 
   // Likewise the write grant is the OR of bank_write over the banks.
   assign write_blocked[0] = |(write_hit[0] & read_taken);
@@ -87,7 +106,7 @@
       read_priority <= 1'b0;
       write_priority <= 1'b0;
     end else begin
-      if (same_bank && read_tie) begin
+      if (same_bank && read_tie && !(|(read_hit[0] & write_first))) begin
         read_priority <= !read_priority;
       end
       if (|(write_conflict & ~read_taken) && write_tie) begin
@@ -95,5 +114,20 @@
       end
     end
   end
+
+  // BANK AGES
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      bank_age <= '0;
+    end else begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        if (!(write_request[bank] && read_taken[bank])) begin
+          bank_age[bank] <= 2'd0;
+        end else if (bank_age[bank] != 2'd3) begin
+          bank_age[bank] <= bank_age[bank] + 2'd1;
+        end
+      end
+    end
+  end
 
 endmodule
