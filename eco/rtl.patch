--- a/rtl/top/cle_cfg_regs.v
+++ b/rtl/top/cle_cfg_regs.v
@@ -19,6 +19,7 @@
     input  wire         win_err_evt,
     input  wire         conflict_evt,
     input  wire         fifo_closed,
+    input  wire         discard_evt,
     input  wire [11:0]  committed,
     input  wire [11:0]  retain,
     output reg          chip_out,
@@ -119,6 +120,7 @@
     reg status_overrun;
     reg status_win_err;
     reg status_conflict;
+    reg status_discard;
 
     wire [4:0] channel = ring_addr[4:0] - 5'd16;
     wire       channel_hit = ring_addr[7:4] == 4'h1 || ring_addr[7:2] == 6'b0010_00;
@@ -136,7 +138,7 @@
         local_hit = 1'b1;
         case (ring_addr)
             8'h00: read_value = ID_VALUE;
-            8'h01: read_value = {11'd0, fifo_closed, status_conflict, status_win_err, status_overrun, idle};
+            8'h01: read_value = {10'd0, status_discard, fifo_closed, status_conflict, status_win_err, status_overrun, idle};
             8'h02: read_value = {15'd0, chip_out};
             8'h03: read_value = {10'd0, red_shift};
             8'h04: read_value = scr_init[15:0];
@@ -166,10 +168,12 @@
             status_overrun <= 1'b0;
             status_win_err <= 1'b0;
             status_conflict <= 1'b0;
+            status_discard <= 1'b0;
         end else begin
             status_overrun <= overrun_evt || (status_overrun && !(status_clear && ring_wdata[1]));
             status_win_err <= win_err_evt || (status_win_err && !(status_clear && ring_wdata[2]));
             status_conflict <= conflict_evt || (status_conflict && !(status_clear && ring_wdata[3]));
+            status_discard <= discard_evt || (status_discard && !(status_clear && ring_wdata[5]));
         end
     end
 
--- a/rtl/top/cle_sym_fifo.v
+++ b/rtl/top/cle_sym_fifo.v
@@ -9,6 +9,7 @@
     input  wire         mb_last,
     output reg  [9:0]   free_words,
     output wire         wr_open,
+    output wire         discard_evt,
     input  wire         clk_sym,
     input  wire         rst_sym_n,
     output reg          sym_valid,
@@ -148,6 +149,9 @@
 
     assign wr_open = wr_state == XCH_OPEN;
 
+    // A word offered while the write side is not live is lost.
+    assign discard_evt = any_word && !wr_live;
+
     // MERGE INPUT COMPACTION
     // Source 0 is the chip word, sources 1 to 4 are lanes 0 to 3.
     wire [SOURCES-1:0] source_valid = {mb_valid, mb_chip_valid};
--- a/rtl/top/cle_top.v
+++ b/rtl/top/cle_top.v
@@ -121,6 +121,7 @@
     wire                mb_last;
     wire [9:0]          free_words;
     wire                wr_open;
+    wire                fifo_discard;
 
     wire                head_valid;
     wire [63:0]         head_data;
@@ -528,6 +529,7 @@
         .mb_last       (mb_last),
         .free_words    (free_words),
         .wr_open       (wr_open),
+        .discard_evt   (fifo_discard),
         .clk_sym       (clk_sym),
         .rst_sym_n     (sym_rst_n),
         .sym_valid     (sym_valid),
@@ -592,6 +594,7 @@
         .win_err_evt   (win_err_evt),
         .conflict_evt  (conflict),
         .fifo_closed   (!wr_open),
+        .discard_evt   (fifo_discard),
         .committed     (committed),
         .retain        (retain)
     );
