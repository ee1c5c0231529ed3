--- a/rtl/bte_aon.sv
+++ b/rtl/bte_aon.sv
@@ -128,6 +128,7 @@
   logic                   event_truncated;
   logic [4:0]             event_lost;
   logic                   record_event;
+  logic                   weak_event;
   logic                   end_event;
 
   // CLAMPED NETS
@@ -214,7 +215,8 @@
     .event_short      (event_short),
     .event_truncated  (event_truncated),
     .event_refused    (event_refused),
-    .event_lost       (event_lost)
+    .event_lost       (event_lost),
+    .event_weak       (weak_event)
   );
 
   // POWER SEQUENCER
@@ -382,6 +384,7 @@
     .est_metric    (est_metric),
     .est_flags     (est_flags),
     .record_event  (record_event),
+    .weak_event    (weak_event),
     .end_event     (end_event)
   );
 
--- a/rtl/bte_out_port.sv
+++ b/rtl/bte_out_port.sv
@@ -42,6 +42,7 @@
 
   // EVENTS, REGISTERED
   output logic        record_event,
+  output logic        weak_event,
   output logic        end_event
 );
 
@@ -164,10 +165,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       record_event   <= 1'b0;
+      weak_event     <= 1'b0;
       record_counted <= 1'b0;
       end_event      <= 1'b0;
     end else begin
       record_event   <= record_taken;
+      weak_event     <= record_taken && est_flags[0];
       record_counted <= record_taken && !power_lost;
       end_event      <= out_eob_taken;
     end
--- a/rtl/bte_regs.sv
+++ b/rtl/bte_regs.sv
@@ -35,7 +35,8 @@
   input  logic [1:0]           event_short,
   input  logic                 event_truncated,
   input  logic                 event_refused,
-  input  logic [4:0]           event_lost
+  input  logic [4:0]           event_lost,
+  input  logic                 event_weak
 );
 
   localparam int COUNTERS = 6;
@@ -49,6 +50,7 @@
   localparam logic [5:0] ADDR_BUFFER_STATUS = 6'h06;
   localparam logic [5:0] ADDR_UW            = 6'h08;
   localparam logic [5:0] ADDR_COUNTER       = 6'h10;
+  localparam logic [5:0] ADDR_WEAK          = 6'h16;
   localparam logic [5:0] ADDR_CARRIER_STATE = 6'h20;
 
   localparam logic [15:0] BLOCK_ID = 16'hB7E1;
@@ -59,6 +61,9 @@
   logic [15:0]         counter_next [COUNTERS];
   logic [4:0]          increment [COUNTERS];
   logic [COUNTERS-1:0] counter_clear;
+  logic [15:0]         weak_count;
+  logic [15:0]         weak_count_next;
+  logic                weak_clear;
 
   assign write = access_valid && access_we;
 
@@ -138,6 +143,30 @@
     end
   end
 
+  // WEAK RECORD COUNTER
+  // It follows the counter array's rules but stands outside the array, because a seventh element would renumber
+  // the array's flattened register names in the released layout.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weak_clear <= 1'b0;
+    end else begin
+      weak_clear <= write && access_addr == ADDR_WEAK;
+    end
+  end
+
+  logic [16:0] weak_sum;
+
+  assign weak_sum        = (weak_clear ? 17'd0 : {1'b0, weak_count}) + {16'd0, event_weak};
+  assign weak_count_next = weak_sum[16] ? 16'hFFFF : weak_sum[15:0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weak_count <= 16'd0;
+    end else begin
+      weak_count <= weak_count_next;
+    end
+  end
+
   // READ BACK
   assign status = {3'd0, bursts_in_flight, 1'b0, low_seen, isolate, pwr_dn_ready, pwr_good_sync, power_state};
 
@@ -183,6 +212,9 @@
             read_data = counter_next[index];
           end
         end
+        if (access_addr == ADDR_WEAK) begin
+          read_data = weak_count_next;
+        end
         for (int carrier = 0; carrier < CARRIERS; carrier++) begin
           if (access_addr == ADDR_CARRIER_STATE + 6'(carrier)) begin
             read_data = {2'd0, carrier_state[carrier*14 +: 14]};
