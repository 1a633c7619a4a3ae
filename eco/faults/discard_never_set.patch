deliberate test bug: STATUS bit 5 is never set, so a refused word leaves
no trace.
--- a/build/cle_top_eco/src/rtl/top/cle_sym_fifo.v
+++ b/build/cle_top_eco/src/rtl/top/cle_sym_fifo.v
@@ -150,7 +150,7 @@
     assign wr_open = wr_state == XCH_OPEN;
 
     // A word offered while the write side is not live is lost.
-    assign discard_evt = any_word && !wr_live;
+    assign discard_evt = 1'b0;
 
     // MERGE INPUT COMPACTION
     // Source 0 is the chip word, sources 1 to 4 are lanes 0 to 3.
