diff -ruN a/tb/bte_tb.sv b/tb/bte_tb.sv
--- a/tb/bte_tb.sv
+++ b/tb/bte_tb.sv
@@ -493,6 +493,7 @@
     record_cycles.push_back(core_cycle);
     if (record_queue.size() == 1) watch_first_beat(burst);
     count[COUNT_BURSTS]++;
+    if (flags[0]) count[COUNT_WEAK]++;
   endfunction
 
   function automatic void model_out_beat(input logic [31:0] data, input logic [2:0] carrier, input bit sob, input bit eob, input bit trunc);
@@ -682,6 +683,7 @@
   int          out_mode;
   int          est_percent;
   int          out_percent;
+  int          est_take_cycle;
   bit          flush_allowed;
   bit          down_allowed;
   bit          up_requested;
@@ -870,7 +872,7 @@
                core_cycle, in_valid, in_ready, est_valid, out_valid, pwr_dn_ready, in_flight);
 
     // INPUTS FOR THE NEXT EDGE
-    est_ready = ready_choice(est_mode, est_percent);
+    est_ready = ready_choice(est_mode, est_percent) || core_cycle == est_take_cycle;
     out_ready = ready_choice(out_mode, out_percent);
     if (!holding) pick_beat();
     in_valid = holding;
@@ -1364,6 +1366,14 @@
     pwr_good = 1'b1;
   endtask
 
+  // COUNTER PRESET
+  // A bench that wraps this one on the RTL answers these calls by writing the counter's register,
+  // so that saturation is reached without 65,535 events. Nothing answers them on a netlist.
+  int          preset_counter;
+  logic [15:0] preset_value;
+  int          preset_calls;
+  int          preset_served;
+
   // TESTS
   `include "bte_tb_tests.svh"
 
@@ -1411,6 +1421,9 @@
     down_fall_expected_at = -1;
     stall_cycles   = 0;
     stall_exempt   = 1'b0;
+    est_take_cycle = -1;
+    preset_calls   = 0;
+    preset_served  = 0;
     last_est_valid = 1'b0;
     last_out_valid = 1'b0;
     last_down_ready = 1'b0;
@@ -1452,7 +1465,13 @@
       "core_reset": test_core_reset();
       "host_reset": test_host_reset();
       "power":      test_power();
-      "registers":  test_registers();
+      // The sign-off command takes twelve runs at most, so the WEAK test also runs in the registers run.
+      "registers": begin
+        test_registers();
+        test_weak();
+      end
+      "weak":       test_weak();
+      "weak_saturation": test_weak_saturation();
       "random":     test_random();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/bte_tb_pkg.sv b/tb/bte_tb_pkg.sv
--- a/tb/bte_tb_pkg.sv
+++ b/tb/bte_tb_pkg.sv
@@ -15,16 +15,18 @@
   localparam logic [5:0] ADDR_TRUNCATED     = 6'h13;
   localparam logic [5:0] ADDR_REFUSED       = 6'h14;
   localparam logic [5:0] ADDR_LOST          = 6'h15;
+  localparam logic [5:0] ADDR_WEAK          = 6'h16;
   localparam logic [5:0] ADDR_CARRIER_STATE = 6'h20;
 
   // COUNTERS, IN ADDRESS ORDER
-  localparam int COUNTERS          = 6;
+  localparam int COUNTERS          = 7;
   localparam int COUNT_BURSTS      = 0;
   localparam int COUNT_DROPPED     = 1;
   localparam int COUNT_SHORT       = 2;
   localparam int COUNT_TRUNCATED   = 3;
   localparam int COUNT_REFUSED     = 4;
   localparam int COUNT_LOST        = 5;
+  localparam int COUNT_WEAK        = 6;
 
   // RESET VALUES
   localparam logic [15:0] RESET_ID          = 16'hB7E1;
@@ -60,12 +62,12 @@
   function automatic bit is_mapped(input logic [5:0] address);
     return address <= ADDR_BUFFER_STATUS
         || (address >= ADDR_UW_0 && address <= ADDR_UW_0 + 6'd3)
-        || (address >= ADDR_BURSTS && address <= ADDR_LOST)
+        || (address >= ADDR_BURSTS && address <= ADDR_WEAK)
         || (address >= ADDR_CARRIER_STATE && address <= ADDR_CARRIER_STATE + 6'd5);
   endfunction
 
   function automatic bit is_counter(input logic [5:0] address);
-    return address >= ADDR_BURSTS && address <= ADDR_LOST;
+    return address >= ADDR_BURSTS && address <= ADDR_WEAK;
   endfunction
 
   function automatic bit is_read_write(input logic [5:0] address);
diff -ruN a/tb/bte_tb_tests.svh b/tb/bte_tb_tests.svh
--- a/tb/bte_tb_tests.svh
+++ b/tb/bte_tb_tests.svh
@@ -1137,6 +1137,225 @@
     write(ADDR_CARRIER_EN, 16'h003F);
   endtask
 
+  // WEAK COUNTER
+  // A burst's flag follows from its vector's metric and the threshold, so the records that WEAK
+  // must count are known when the bursts are planned.
+  task automatic weak_round(input logic [15:0] threshold, input int bursts, input string what, output int flagged);
+    int plan;
+    int expected_bursts;
+    int expected_weak;
+    write(ADDR_THRESHOLD, threshold);
+    expected_bursts = count[COUNT_BURSTS] + bursts;
+    expected_weak   = count[COUNT_WEAK];
+    flagged         = 0;
+    for (int i = 0; i < bursts; i++) begin
+      plan = add_plan(i % CARRIERS, i % CARRIERS, WINDOW + 7 * (i / CARRIERS) + i % 3, 1'b1, 1'b1);
+      if ($signed(record_metric(plan_vector[plan])) < $signed(threshold)) flagged++;
+    end
+    expected_weak += flagged;
+    if (expected_weak > 16'hFFFF) expected_weak = 16'hFFFF;
+    wait_idle(20000);
+    $display("%s: %0d of %0d records flagged", what, flagged, bursts);
+    read_expect(ADDR_BURSTS, expected_bursts[15:0], what);
+    read_expect(ADDR_WEAK, expected_weak[15:0], what);
+    check_counters(what);
+  endtask
+
+  // One flagged record waits on est_ while the host reads or clears WEAK, and est_ready rises for
+  // one cycle at offset cycles after the access starts. The core's cycle of the access is not seen
+  // at the ports, so a sweep of offsets must cross it.
+  task automatic weak_meet(input bit clear, input int offset, output logic [15:0] during, output logic [15:0] after);
+    int waited;
+    int bursts;
+    waited = 0;
+    while (!est_valid && waited < 4000) begin
+      tick(1);
+      waited++;
+    end
+    if (!est_valid || !est_flags[0]) begin
+      fail($sformatf("no flagged record waited on est_ to meet an access to WEAK (est_valid %0d est_flags %b)", est_valid, est_flags));
+      return;
+    end
+    bursts = count[COUNT_BURSTS];
+    @(negedge clk_host);
+    est_take_cycle = core_cycle + offset;
+    host_access(clear, ADDR_WEAK, 16'h0000, during, 1'b1);
+    while (core_cycle <= est_take_cycle + 1) tick(1);
+    est_take_cycle = -1;
+    if (count[COUNT_BURSTS] != bursts + 1) fail($sformatf("the record was not taken %0d cycles into the access to WEAK", offset));
+    read_register(ADDR_WEAK, after);
+  endtask
+
+  task automatic weak_sweep(input bit clear, input int offsets);
+    logic [15:0] during;
+    logic [15:0] after;
+    int          held;
+    int          earlier;
+    int          later;
+    string       access;
+    earlier = 0;
+    later   = 0;
+    if (clear) access = "cleared";
+    else access = "read";
+    for (int offset = 1; offset <= offsets; offset++) begin
+      held = count[COUNT_WEAK];
+      weak_meet(clear, offset, during, after);
+      if (clear) begin
+        if (during == held[15:0] && after == 16'h0001) later++;
+        else if (during == held[15:0] + 16'h0001 && after == 16'h0000) earlier++;
+        else fail($sformatf("WEAK at %0d cleared with a record taken %0d cycles into the access returned %0d, then read %0d",
+                            held, offset, during, after));
+        count[COUNT_WEAK] = after;
+      end else begin
+        if (during == held[15:0]) later++;
+        else if (during == held[15:0] + 16'h0001) earlier++;
+        else fail($sformatf("WEAK at %0d read %0d with a record taken %0d cycles into the access", held, during, offset));
+        if (after != held[15:0] + 16'h0001) fail($sformatf("WEAK at %0d read %0d after a record met a read", held, after));
+      end
+    end
+    $display("WEAK %s against a record: taken before the access %0d times, with or after it %0d times", access, earlier, later);
+    if (earlier == 0 || later == 0) fail($sformatf("the record offsets did not cross the cycle in which WEAK is %s", access));
+  endtask
+
+  task automatic test_weak();
+    logic [15:0] value;
+    logic [15:0] previous;
+    int          flagged;
+    int          kept;
+    model_reset();
+    shadow_reset();
+    flush_sources();
+    start_up(1'b1);
+    read_expect(ADDR_WEAK, 16'h0000, "WEAK reset value");
+    wait_domain_on(200);
+    configure(6'h3F, 16'h0000);
+    for (int s = 0; s < CARRIERS; s++) setup_source(s, 0, core_cycle + 1);
+
+    // records below the threshold and others
+    weak_round(median_metric(), 24, "WEAK at the median metric", flagged);
+    if (flagged == 0 || flagged == 24) fail($sformatf("%0d of 24 records flagged at the median metric, so WEAK and BURSTS cannot differ", flagged));
+    weak_round(16'h8000, 12, "WEAK with no record flagged", flagged);
+    if (flagged != 0) fail($sformatf("%0d records flagged below the lowest threshold", flagged));
+    weak_round(16'h7FFF, 12, "WEAK with every record flagged", flagged);
+    if (flagged != 12) fail($sformatf("only %0d of 12 records flagged below the highest threshold", flagged));
+
+    // unmapped neighbours while WEAK is not 0
+    for (int a = ADDR_WEAK + 1; a < ADDR_CARRIER_STATE; a++) read_expect(a[5:0], 16'h0000, "unmapped beside WEAK");
+    write(ADDR_WEAK + 6'd1, 16'hFFFF);
+    read_expect(ADDR_WEAK, count[COUNT_WEAK][15:0], "WEAK after a write of 0x17");
+
+    // a write clears
+    kept = count[COUNT_WEAK];
+    write_register(ADDR_WEAK, 16'hA5A5, previous);
+    if (int'(previous) != kept) fail($sformatf("clearing WEAK returned %0d, expected %0d", previous, kept));
+    check_counters("WEAK cleared");
+
+    // WEAK cleared and read in the cycle of a record
+    // Every record here is flagged, and est_ready is held low so that each waits for its offset.
+    set_readies(READY_NEVER, 0, READY_ALWAYS, 100);
+    // Two passes of each sweep start at other phases of clk_host against clk_core.
+    for (int i = 0; i < 84; i++) add_burst(i % CARRIERS, i % CARRIERS, WINDOW + 6);
+    for (int pass = 0; pass < 2; pass++) begin
+      weak_sweep(1'b1, 20);
+      weak_sweep(1'b0, 20);
+    end
+    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
+    wait_idle(20000);
+    check_counters("WEAK after the records that met accesses");
+
+    // WEAK through a power-down and power-up
+    weak_round(16'h7FFF, 6, "WEAK before the power-down", flagged);
+    kept = count[COUNT_WEAK];
+    power_down("WEAK power-down");
+    read_expect(ADDR_WEAK, kept[15:0], "WEAK with the domain off");
+    tick(30);
+    pwr_good = 1'b0;
+    tick(50);
+    read_expect(ADDR_WEAK, kept[15:0], "WEAK with the rail down");
+    pwr_good = 1'b1;
+    power_up_request();
+    wait_restart(200, "WEAK power-up");
+    read_expect(ADDR_WEAK, kept[15:0], "WEAK after the power-up");
+    weak_round(16'h7FFF, 6, "WEAK after the power-up", flagged);
+
+    // rst_host_n alone leaves WEAK, read in the first host cycle after the reset
+    kept = count[COUNT_WEAK];
+    @(negedge clk_host);
+    #5;
+    rst_host_n = 1'b0;
+    repeat (3) @(negedge clk_host);
+    #7;
+    rst_host_n = 1'b1;
+    host_access(1'b0, ADDR_WEAK, 16'h0000, value);
+    if (value !== kept[15:0]) fail($sformatf("WEAK read %04x in the first host cycle after rst_host_n, expected %04x", value, kept));
+    weak_round(16'h7FFF, 6, "WEAK after rst_host_n", flagged);
+
+    // rst_core_n clears WEAK, read in the first host cycle after the reset
+    rst_core_n = 1'b0;
+    model_reset();
+    tick(10);
+    rst_core_n = 1'b1;
+    shadow_reset();
+    host_access(1'b0, ADDR_WEAK, 16'h0000, value);
+    if (value !== 16'h0000) fail($sformatf("WEAK read %04x in the first host cycle after rst_core_n", value));
+    wait_domain_on(200);
+    configure(6'h3F, 16'h0000);
+    weak_round(16'h7FFF, 6, "WEAK after rst_core_n", flagged);
+
+    // rst_core_n, then a clear of WEAK in the first host cycle after the reset
+    rst_core_n = 1'b0;
+    model_reset();
+    tick(10);
+    rst_core_n = 1'b1;
+    shadow_reset();
+    host_access(1'b1, ADDR_WEAK, 16'h0000, value);
+    if (value !== 16'h0000) fail($sformatf("clearing WEAK in the first host cycle after rst_core_n returned %04x", value));
+    read_expect(ADDR_WEAK, 16'h0000, "WEAK after a clear in the first host cycle after rst_core_n");
+    wait_domain_on(200);
+    configure(6'h3F, median_metric());
+    weak_round(median_metric(), 12, "WEAK after a second rst_core_n", flagged);
+    final_checks();
+  endtask
+
+  // WEAK SATURATION
+  // 65,535 records take over two million cycles, so WEAK is preset near its limit instead. Only
+  // tb/unit/bte_weak_saturation_tb.sv, which wraps this bench on the RTL, answers the preset.
+  task automatic test_weak_saturation();
+    logic [15:0] previous;
+    int          flagged;
+    int          waited;
+    start_up(1'b1);
+    wait_domain_on(200);
+    configure(6'h3F, 16'h7FFF);
+    for (int s = 0; s < CARRIERS; s++) setup_source(s, 0, core_cycle + 1);
+    weak_round(16'h7FFF, 6, "WEAK before the preset", flagged);
+
+    // preset by the wrapper
+    preset_counter = COUNT_WEAK;
+    preset_value   = 16'hFFF9;
+    preset_calls++;
+    waited = 0;
+    while (preset_served != preset_calls && waited < 100) begin
+      tick(1);
+      waited++;
+    end
+    if (preset_served != preset_calls) begin
+      $display("WEAK saturation not checked: no preset answered, so this build lacks the RTL wrapper bte_weak_saturation_tb");
+      fail("WEAK saturation could not run");
+      return;
+    end
+    count[COUNT_WEAK] = preset_value;
+    read_expect(ADDR_WEAK, 16'hFFF9, "WEAK preset");
+
+    // counting stops at 0xFFFF
+    weak_round(16'h7FFF, 12, "WEAK saturated", flagged);
+    weak_round(median_metric(), 12, "WEAK held at 0xFFFF", flagged);
+    write_register(ADDR_WEAK, 16'h0000, previous);
+    if (previous !== 16'hFFFF) fail($sformatf("clearing the saturated WEAK returned %04x", previous));
+    weak_round(16'h7FFF, 6, "WEAK after a clear at 0xFFFF", flagged);
+    final_checks();
+  endtask
+
   // RANDOM MIXED TRAFFIC
   task automatic random_item(input int source, input int tag);
     int choice;
@@ -1181,7 +1400,7 @@
         else if (mode < 9) set_readies(READY_RANDOM, pick_range(30, 90), READY_RANDOM, pick_range(30, 90));
         else set_readies(READY_RANDOM, 70, READY_NEVER, 0);
         tick(pick_range(200, 500));
-        read_counter_range(pick(COUNTERS - 1));
+        read_counter_range(pick(COUNTERS));
         read_register(ADDR_STATUS, value);
         if (value[7:0] != 8'h0A || value[15:13] != 3'b000) fail($sformatf("STATUS %04x in traffic", value));
       end
diff -ruN a/tb/unit/bte_weak_saturation_tb.sv b/tb/unit/bte_weak_saturation_tb.sv
--- a/tb/unit/bte_weak_saturation_tb.sv
+++ b/tb/unit/bte_weak_saturation_tb.sv
@@ -0,0 +1,20 @@
+// Wraps the top-level bench on the RTL and answers its counter presets by writing the register
+// in bte_regs, for the runs that must reach a counter's limit. It reaches inside the design, so
+// it is not one of the sign-off command's benches and cannot run on a netlist.
+module bte_weak_saturation_tb;
+
+  bte_tb bench ();
+
+  // PRESET
+  // The write lands at a falling edge of clk_core, between two updates of the counter.
+  always @(bench.preset_calls) begin
+    @(negedge bench.clk_core);
+    case (bench.preset_counter)
+      bte_tb_pkg::COUNT_BURSTS: bench.dut.u_aon.u_regs.counter[0] = bench.preset_value;
+      bte_tb_pkg::COUNT_WEAK:   bench.dut.u_aon.u_regs.weak_count = bench.preset_value;
+      default: $display("ERROR no preset for counter %0d", bench.preset_counter);
+    endcase
+    bench.preset_served = bench.preset_calls;
+  end
+
+endmodule
