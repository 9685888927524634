Release 1.3.1 on release 1.3: window scale above 14 stored as 14, ID and IDCODE version 2 (RTL and interface specification)

diff --git a/doc/interface.rst b/doc/interface.rst
index 0ddab88..4c7368c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -149,7 +149,10 @@ Bits      Field
 95:0      write data
 ========= ============================================
 
-A receive-state write replaces the connection's word (data bits 63:0, laid out as in the receive-state table below).
+A receive-state write replaces the connection's word (data bits 63:0, laid out as in the receive-state table below),
+except that a window scale above 14 is stored as 14, as the TCP extensions for high performance (RFC 7323, section
+2.3) require. Every later record of the connection and every read of its word see 14. The other fields, and every
+transmit-state and global-register write, are stored as written.
 A transmit-state write replaces only the configurable fields (data bits 56:0). A global-register write uses bits
 31:0. A read returns a configuration response descriptor. Configuration records take effect in stream order: every
 earlier record of the stream sees the old state, every later one the new. Configuration responses of one target
@@ -163,7 +166,7 @@ Bits    Field
 ======= =====================
 63:32   ``rcv_nxt``
 31:12   free window, bytes
-11:8    window scale
+11:8    window scale, 0 to 14
 7:0     read-request count
 ======= =====================
 
@@ -194,7 +197,7 @@ Global registers
 ======= =========== ====== ===================================================================
 Address Name        Access Content
 ======= =========== ====== ===================================================================
-0x000   ID          RO     31:16 0x70E1, 15:8 version 0x01, 7:0 ``NUM_CONTEXTS``
+0x000   ID          RO     31:16 0x70E1, 15:8 version 0x02, 7:0 ``NUM_CONTEXTS``
 0x001   STATUS      RO     0 ports open, 1 BIST active, 2 BIST entry in progress
 0x002   VIOLATIONS  RW     15:0 payload stream violations, saturating, cleared by a write
 0x003   SHORT       RW     15:0 short and long read responses, saturating, cleared by a write
@@ -523,7 +526,7 @@ TAP
 ============ ====== ====================================================================================
 Instruction  Code   Data register
 ============ ====== ====================================================================================
-IDCODE       0x1    32 bits, 0x10E70001, the instruction after a TAP reset
+IDCODE       0x1    32 bits, 0x20E70001, the instruction after a TAP reset
 MBIST_CTRL   0x8    15 bits: 0 start, 14:1 macro select (bit k+1 for macro k; all 0 selects all 14)
 MBIST_STATUS 0x9    16 bits, read only: 0 done, 1 pass, 15:2 failing-macro map (bit k+2 for macro k)
 BYPASS       0xF    1 bit, also every code not listed
diff --git a/rtl/toe_cfg.sv b/rtl/toe_cfg.sv
index 17c9c17..baa42c8 100644
--- a/rtl/toe_cfg.sv
+++ b/rtl/toe_cfg.sv
@@ -25,7 +25,7 @@ module toe_cfg
 );
 
   localparam logic [15:0] ID_CODE = 16'h70E1;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   logic [15:0] violations_q;
   logic [15:0] short_q;
diff --git a/rtl/toe_hdr_ingest.sv b/rtl/toe_hdr_ingest.sv
index 632d216..4ea121e 100644
--- a/rtl/toe_hdr_ingest.sv
+++ b/rtl/toe_hdr_ingest.sv
@@ -341,6 +341,11 @@ module toe_hdr_ingest
     new_word = old_word;
     if (rd_rx_write_q) begin
       new_word = rd_data_q[63:0];
+      // A window scale above 14 is stored as 14 (RFC 7323, section 2.3). Capped here, on the written word only,
+      // the write-back, the forwards and the read-back all carry 14, and transmit-state words are left alone.
+      if (rd_data_q[RS_SCALE_HI:RS_SCALE_LO] > SCALE_MAX) begin
+        new_word[RS_SCALE_HI:RS_SCALE_LO] = SCALE_MAX;
+      end
     end else if (accept) begin
       new_word[RS_RCV_NXT_HI:RS_RCV_NXT_LO] = rd_seq_end_q;
       new_word[RS_WINDOW_HI:RS_WINDOW_LO] = window_sum;
diff --git a/rtl/toe_pkg.sv b/rtl/toe_pkg.sv
index 2f66f31..ca06943 100644
--- a/rtl/toe_pkg.sv
+++ b/rtl/toe_pkg.sv
@@ -110,6 +110,7 @@ package toe_pkg;
   localparam int RS_WINDOW_LO = 12;
   localparam int RS_SCALE_HI = 11;
   localparam int RS_SCALE_LO = 8;
+  localparam logic [3:0] SCALE_MAX = 4'd14;
   localparam int RS_COUNT_HI = 7;
   localparam int RS_COUNT_LO = 0;
 
@@ -184,6 +185,6 @@ package toe_pkg;
   localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
   localparam logic [3:0] IR_BYPASS = 4'hF;
-  localparam logic [31:0] IDCODE = 32'h10E7_0001;
+  localparam logic [31:0] IDCODE = 32'h20E7_0001;
 
 endpackage
