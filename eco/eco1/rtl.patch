diff -ru a/rtl/dmx_datapath.sv b/rtl/dmx_datapath.sv
--- a/rtl/dmx_datapath.sv
+++ b/rtl/dmx_datapath.sv
@@ -35,6 +35,7 @@
   output logic                      deskew_overflow,
   output logic                      realign,
   output logic                      jc_crc_error,
+  output logic [NUM_CLIENTS-1:0]    jc_reject,
   output logic [4*8-1:0]            skew,
   output logic [3:0]                bip_valid,
   output logic [4*4-1:0]            bip_errors,
@@ -166,6 +167,7 @@
     .client_enable    (client_enable),
     .client_pass      (client_pass),
     .jc_crc_error     (jc_crc_error),
+    .jc_reject        (jc_reject),
     .client_cm        (client_cm),
     .client_cm_valid  (client_cm_valid),
     .client_active    (client_active),
diff -ru a/rtl/dmx_gmp.sv b/rtl/dmx_gmp.sv
--- a/rtl/dmx_gmp.sv
+++ b/rtl/dmx_gmp.sv
@@ -21,6 +21,7 @@
 
   output logic [15:0]               client_pass,
   output logic                      jc_crc_error,
+  output logic [NUM_CLIENTS-1:0]    jc_reject,
   output logic [NUM_CLIENTS*10-1:0] client_cm,
   output logic [NUM_CLIENTS-1:0]    client_cm_valid,
   output logic [NUM_CLIENTS-1:0]    client_active,
@@ -202,6 +203,15 @@
     end
   end
 
+  // ECO 1: the rejection of client c's JC set, in the cycle in which
+  // error_seen records it for ALARM.JC_CRC. a client is taken at most once a
+  // step, so at most one bit is set a cycle.
+  always_comb begin
+    for (int c = 0; c < NUM_CLIENTS; c++) begin
+      jc_reject[c] = take[c] && !take_good && !(rst || lost || step[0]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       jc_crc_error <= 1'b0;
diff -ru a/rtl/dmx_regs.sv b/rtl/dmx_regs.sv
--- a/rtl/dmx_regs.sv
+++ b/rtl/dmx_regs.sv
@@ -9,7 +9,7 @@
   input  logic                      access_write,
   input  logic [11:0]               access_address,
   // verilator lint_off UNUSEDSIGNAL
-  // no register holds write data above bit 14
+  // no register holds write data above bit 15 (JC_REJECT, bits 15:0 as released)
   input  logic [31:0]               access_data,
   // verilator lint_on UNUSEDSIGNAL
   output logic                      response_valid,
@@ -39,6 +39,7 @@
   input  logic                      deskew_overflow,
   input  logic                      realign,
   input  logic                      jc_crc_error,
+  input  logic [NUM_CLIENTS-1:0]    jc_reject_set,
   input  logic [4*8-1:0]            skew,
   input  logic [3:0]                bip_valid,
   input  logic [4*4-1:0]            bip_errors,
@@ -171,6 +172,24 @@
     end
   end
 
+  // ECO 1: JC_REJECT, a write-one-clear flag for each client whose JC set the
+  // demapper rejected. the address decode is the registered in_misc and
+  // offset, a set in the clearing cycle wins, and only the core reset clears it
+  logic                   hit_jc_reject;
+  logic [NUM_CLIENTS-1:0] jc_reject;
+  logic [NUM_CLIENTS-1:0] jc_reject_clear;
+
+  assign hit_jc_reject   = in_misc && (offset == 4'h6);
+  assign jc_reject_clear = (write && hit_jc_reject) ? access_data[NUM_CLIENTS-1:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      jc_reject <= '0;
+    end else begin
+      jc_reject <= (jc_reject & ~jc_reject_clear) | jc_reject_set;
+    end
+  end
+
   // bip-8 error counters, clear on read
   logic [3:0]  bip_valid_q;
   logic [15:0] bip_errors_q;
@@ -296,6 +315,10 @@
     if (in_client_status) begin
       low_word = client_status_word;
     end
+    // ECO 1: JC_REJECT reads at 0x006, whose misc word is otherwise zero
+    if (hit_jc_reject) begin
+      low_word[NUM_CLIENTS-1:0] = low_word[NUM_CLIENTS-1:0] | jc_reject;
+    end
   end
 
   always_comb begin
diff -ru a/rtl/lagos_dmx.sv b/rtl/lagos_dmx.sv
--- a/rtl/lagos_dmx.sv
+++ b/rtl/lagos_dmx.sv
@@ -93,6 +93,7 @@
   logic                      deskew_overflow;
   logic                      realign;
   logic                      jc_crc_error;
+  logic [NUM_CLIENTS-1:0]    jc_reject;
   logic [4*8-1:0]            skew;
   logic [3:0]                bip_valid;
   logic [4*4-1:0]            bip_errors;
@@ -272,6 +273,7 @@
     .deskew_overflow  (deskew_overflow),
     .realign          (realign),
     .jc_crc_error     (jc_crc_error),
+    .jc_reject        (jc_reject),
     .skew             (skew),
     .bip_valid        (bip_valid),
     .bip_errors       (bip_errors),
@@ -315,6 +317,7 @@
     .deskew_overflow (deskew_overflow),
     .realign         (realign),
     .jc_crc_error    (jc_crc_error),
+    .jc_reject_set   (jc_reject),
     .skew            (skew),
     .bip_valid       (bip_valid),
     .bip_errors      (bip_errors),
