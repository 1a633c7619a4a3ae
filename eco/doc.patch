--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -111,6 +111,15 @@
 a filter group, for every word that the group will produce, so a full FIFO
 holds the filter back and never loses a word.
 
+A reset of either domain closes the FIFO's write side until the exchange in
+Resets and crossings has completed. After a symbol reset, the write side
+refuses words from the core cycle in which the read side's clear request
+reaches it until it reopens. ``STATUS`` bit 4 rises one core cycle later,
+so words offered in that first cycle are refused while bit 4 is still 0.
+Every core cycle in which the write side refuses a word offered to it sets
+``STATUS`` bit 5, whatever the cause. Words that the FIFO had taken before
+it closed are lost with its contents and set nothing.
+
 Operations
 ----------
 
@@ -312,7 +321,8 @@
 ========= =============== ====== ===========================================================
 0x00      ID              RO     0xC1E5
 0x01      STATUS          RO/W1C 0 idle (RO), 1 overrun, 2 window error, 3 bank conflict,
-                                 4 symbol FIFO closed (RO); sticky bits cleared by writing 1
+                                 4 symbol FIFO closed (RO), 5 symbol word discarded; sticky
+                                 bits cleared by writing 1
 0x02      CTRL            RW     0 chip_out (0)
 0x03      RED_SHIFT       RW     5:0 (13)
 0x04      SCR_INIT_LO     RW     x initial state bits 15:0 (0x0001)
@@ -338,6 +348,31 @@
 ``LOAD_LAT`` counts from the slice's registered request port to its
 registered return port.
 
+``STATUS`` bits:
+
+=== ===================== ====== ========================================================
+Bit Name                  Access State, or event that sets the bit
+=== ===================== ====== ========================================================
+0   idle                  RO     ``op_idle`` high
+1   overrun               W1C    a sample word offered into a full window
+2   window error          W1C    a filter group reaching before the retained start
+3   bank conflict         W1C    a bank request refused (never in operation)
+4   symbol FIFO closed    RO     the symbol FIFO's write side not open
+5   symbol word discarded W1C    a word offered to the symbol FIFO's write side and
+                                 refused
+=== ===================== ====== ========================================================
+
+The sticky bits 1, 2, 3 and 5 are set in every core cycle with their event.
+They read 0 after the core reset and stay set until a write with a 1 in the
+bit. A 0 leaves the bit as it is, and an event in the core cycle of the
+clearing write leaves its bit set. A symbol reset or a ring reset never
+clears them.
+
+A ring access reaches ``STATUS`` in one core cycle, in which a clearing
+write acts. The answer, to a read or a write, gives the sticky bits with
+every event up to the end of that cycle, and bits 0 and 4 as they are in the
+next core cycle.
+
 Resets and crossings
 --------------------
 
@@ -354,6 +389,7 @@
 - The symbol FIFO's write side closes. The read side clears and stops
   offering words. The FIFO reopens empty only after both sides have seen
   each other cleared.
+- ``STATUS`` bit 5 returns to 0 with the other sticky bits.
 - The ring node answers engine requests with errors until the core has come
   out of reset and both sides have seen each other idle. A request
   outstanding when the core reset arrives gets an error response and is not
@@ -366,6 +402,8 @@
   reopens empty at a set boundary once both sides have seen each other
   cleared. Filter operations go on. The credits follow from the empty FIFO
   less the words still in flight.
+- Discarded words set ``STATUS`` bit 5, which the symbol reset does not
+  clear.
 
 Ring reset alone:
 
@@ -373,6 +411,7 @@
   sent. A request that the core was executing completes in the core; its
   response is lost. The core accepts a new request only after it has seen
   the ring side idle after its reset.
+- ``STATUS`` keeps its sticky bits, bit 5 included.
 
 A domain whose reset is shorter than the other domain's clock period still
 completes this exchange: each side keeps its crossing closed until the other
@@ -382,4 +421,5 @@
 operation taken in the first core cycles after a core release may therefore
 be kept or dropped, also where the core and symbol resets overlap in either
 order. Software waits until ``STATUS`` bit 4 reads 0 before it relies on
-them.
+them. Dropped words set ``STATUS`` bit 5, so operations issued after a reset
+and before bit 4 falls can leave bit 5 set.
