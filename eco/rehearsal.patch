--- a/rtl/top/nbic_core_regs.sv
+++ b/rtl/top/nbic_core_regs.sv
@@ -13,7 +13,7 @@
     input  logic [7:0]             address,
     input  logic [31:0]            data,
     output logic                   done,
-    output logic [31:0]            rdata,
+    output logic [31:0]            read_data,
 
     input  logic                   header_error,
     input  logic                   offer_made,
@@ -65,6 +65,7 @@
     logic [PORTS-1:0]    set_enable;
     logic [15:0]         header_errors;
     logic                header_error_seen;
+    logic                header_error_flag;
     logic [15:0]         offers_made;
     logic [15:0]         offers_accepted;
     logic [31:0]         port_state;
@@ -74,6 +75,8 @@
     logic                grid_write;
     logic [7:0]          words_limited;
     logic [7:0]          bins_limited;
+    logic [31:0]         rdata;
+    logic                flag_read;
 
     assign power_read = (address == CORE_BIN_POWER) && !write;
     assign execute    = request && !done && !power_read;
@@ -232,6 +235,14 @@
         end
     end
 
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            header_error_flag <= 1'b0;
+        end else if (header_error_seen) begin
+            header_error_flag <= 1'b1;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Reads
     // ------------------------------------------------------------------------
@@ -280,4 +291,10 @@
         end
     end
 
+    // Bit 16 takes the header error flag after the read register, where a
+    // metal change can add it. The engine takes the reply only in the cycle
+    // of done, while the request's address and write are still held.
+    assign flag_read = header_error_flag && (address == CORE_HEADER_ERRORS) && !write;
+    assign read_data = {rdata[31:17], rdata[16] | flag_read, rdata[15:0]};
+
 endmodule
--- a/rtl/top/nbic_top.sv
+++ b/rtl/top/nbic_top.sv
@@ -676,7 +676,7 @@
         .address            (config_address),
         .data               (config_data),
         .done               (core_done),
-        .rdata              (core_rdata),
+        .read_data          (core_rdata),
         .header_error       (header_error),
         .offer_made         (offer_made),
         .offer_accepted     (offer_accepted),
--- a/tb/nbic_top_tb_tests.svh
+++ b/tb/nbic_top_tb_tests.svh
@@ -158,7 +158,7 @@
             fail($sformatf("SWEEP_CYCLES %0d does not agree with the measured %0d", register_cycles, measured));
         end
 
-        core_check(CORE_HEADER_ERRORS, 32'h0000_FFFF);
+        core_check(CORE_HEADER_ERRORS, 32'h0001_FFFF);
         wait_core(600);
         expect_offers_register(0, 0);
         check_sweep(8'hFF, 8'h00);
@@ -368,15 +368,20 @@
         watch_fec(2, 1'b1);
 
         // Header sync errors, and a data word that starts with 0xA5
+        core_check(CORE_HEADER_ERRORS, 32'h0);
         send_junk(5);
         wait_core(50);
         if (reply_words.size() != 0) begin
             fail("reply to a word without header sync");
         end
-        core_check(CORE_HEADER_ERRORS, 32'd5);
+        core_check(CORE_HEADER_ERRORS, 32'h0001_0005);
         core_write(CORE_GRID_BASE, 32'hA5A0_0001);
         core_check(CORE_GRID_BASE, 32'h00A0_0001);
-        core_check(CORE_HEADER_ERRORS, 32'd5);
+        core_check(CORE_HEADER_ERRORS, 32'h0001_0005);
+
+        // A write with the error flag set replies 0
+        core_write(CORE_HEADER_ERRORS, '1);
+        core_check(CORE_HEADER_ERRORS, 32'h0001_0005);
 
         // Gaps and back pressure
         word_gaps = 1'b1;
@@ -440,7 +445,12 @@
         core_check(CORE_SWEEP_STATUS, {16'(count + 2), 16'h0});
         check_sweep(8'hFF, 8'h00);
         expect_offers_register(0, 0);
-        core_check(CORE_HEADER_ERRORS, 32'd5);
+        core_check(CORE_HEADER_ERRORS, 32'h0001_0005);
+
+        // The error flag clears with the core reset
+        pulse_core_reset(12.0);
+        core_reset_settings();
+        core_check(CORE_HEADER_ERRORS, 32'h0);
     endtask
 
     // ------------------------------------------------------------------------
@@ -595,7 +605,7 @@
                 if (reply_words.size() != 0) begin
                     fail("reply to a data word sent after a core reset");
                 end
-                core_check(CORE_HEADER_ERRORS, 32'd1);
+                core_check(CORE_HEADER_ERRORS, 32'h0001_0001);
             end else begin
                 core_check(CORE_HEADER_ERRORS, 32'd0);
             end
