module bte_tb;
  import bte_tb_pkg::*;

  // LIMITS
  localparam int MAX_VECTORS  = 256;
  localparam int MAX_BURSTS   = 8192;
  localparam int MAX_PLANS    = 8192;
  localparam int SLOTS        = 64;
  localparam int SOURCES      = 8;
  localparam int HISTORY      = 256;
  localparam int HOST_TIMEOUT = 400;
  localparam int STALL_LIMIT  = 6000;
  localparam int QUEUE        = 64;
  localparam int PLAN_QUEUE   = 512;
  localparam int SOB_WAIT     = 24;

  // READY POLICIES
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;

  // DESIGN PORTS
  logic        clk_core;
  logic        clk_host;
  logic        rst_core_n;
  logic        rst_host_n;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [2:0]  in_carrier;
  logic        in_sob;
  logic        in_eob;
  logic        est_valid;
  logic        est_ready;
  logic [2:0]  est_carrier;
  logic [3:0]  est_timing;
  logic [2:0]  est_phase;
  logic [15:0] est_metric;
  logic [1:0]  est_flags;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [2:0]  out_carrier;
  logic        out_sob;
  logic        out_eob;
  logic        out_trunc;
  logic        host_req;
  logic        host_we;
  logic [5:0]  host_addr;
  logic [15:0] host_wdata;
  logic        host_ack;
  logic [15:0] host_rdata;
  logic        pwr_good;
  logic        pwr_dn_ready;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  bte dut (
    .clk_core     (clk_core),
    .clk_host     (clk_host),
    .rst_core_n   (rst_core_n),
    .rst_host_n   (rst_host_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_carrier   (in_carrier),
    .in_sob       (in_sob),
    .in_eob       (in_eob),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_carrier  (est_carrier),
    .est_timing   (est_timing),
    .est_phase    (est_phase),
    .est_metric   (est_metric),
    .est_flags    (est_flags),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_carrier  (out_carrier),
    .out_sob      (out_sob),
    .out_eob      (out_eob),
    .out_trunc    (out_trunc),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .pwr_good     (pwr_good),
    .pwr_dn_ready (pwr_dn_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN OPTIONS
  string       test_name;
  int          seed;
  real         core_period;
  int          cycle_limit;
  bit          trace;

  // CLOCKS
  initial begin
    core_period = 8.695;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_host = 1'b0;
    #(3.3);
    forever #(20.0) clk_host = ~clk_host;
  end

  // CHECK RESULTS
  int errors;
  int core_cycle;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d at %0t: %s", core_cycle, $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_test();
    $display("records checked against the reference model: %0d, from %0d of %0d vectors, flags set: %0d %0d; restart cycles checked: %0d",
             records_checked, vectors_seen(), vector_count + uw_vector_count, flag_seen[0], flag_seen[1], restarts_checked);
    if (errors == 0) begin
      $display("run %s ended at cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // Own generators keep the stimulus identical whatever seeds the simulator itself is given.
  int unsigned sequence_state;
  int unsigned cycle_state;

  function automatic int pick(input int limit);
    sequence_state ^= sequence_state << 13;
    sequence_state ^= sequence_state >> 17;
    sequence_state ^= sequence_state << 5;
    return int'(sequence_state % limit);
  endfunction

  function automatic int pick_range(input int low, input int high);
    return low + pick(high - low + 1);
  endfunction

  function automatic int chance(input int limit);
    cycle_state ^= cycle_state << 13;
    cycle_state ^= cycle_state >> 17;
    cycle_state ^= cycle_state << 5;
    return int'(cycle_state % limit);
  endfunction

  // VECTORS
  logic [32:0] vector_words   [MAX_VECTORS * BURST_WORDS];
  logic [32:0] vector_records [MAX_VECTORS];
  logic [64:0] vector_config  [2];
  int          vector_count;
  int          vector_next;
  logic [63:0] uw_pattern;
  logic [15:0] file_threshold;

  task automatic load_vectors();
    int words;
    int records;
    for (int i = 0; i < MAX_VECTORS * BURST_WORDS; i++) vector_words[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_VECTORS; i++) vector_records[i] = {1'b1, 32'h0};
    for (int i = 0; i < 2; i++) vector_config[i] = {1'b1, 64'h0};
    $readmemh("tests/cases/bursts.hex", vector_words);
    $readmemh("tests/cases/expected.hex", vector_records);
    $readmemh("tests/cases/config.hex", vector_config);
    words = 0;
    while (words < MAX_VECTORS * BURST_WORDS && !vector_words[words][32]) words++;
    records = 0;
    while (records < MAX_VECTORS && !vector_records[records][32]) records++;
    vector_count = words / BURST_WORDS;
    if (words == 0 || words % BURST_WORDS != 0) fail($sformatf("bursts.hex holds %0d words, not whole bursts of 512", words));
    if (records != vector_count) fail($sformatf("expected.hex holds %0d records for %0d bursts", records, vector_count));
    if (vector_config[0][64] || vector_config[1][64]) fail("config.hex lacks the UW pattern or the threshold");
    if (vector_count < 8) fail($sformatf("only %0d bursts in bursts.hex", vector_count));
    uw_pattern     = vector_config[0][63:0];
    file_threshold = vector_config[1][15:0];
    vector_next    = 0;
    $display("vectors: %0d bursts, UW pattern %016x, threshold %04x", vector_count, uw_pattern, file_threshold);
  endtask

  // Vectors for other UW patterns follow the file's own, at indices vector_count and up, so
  // next_vector never hands them out.
  logic [64:0] vector_patterns [MAX_VECTORS];
  int          uw_vector_count;

  task automatic load_pattern_vectors();
    int words;
    int records;
    int patterns;
    for (int i = 0; i < MAX_VECTORS; i++) vector_patterns[i] = {1'b1, 64'h0};
    $readmemh("tests/cases/uw_bursts.hex", vector_words, vector_count * BURST_WORDS);
    $readmemh("tests/cases/uw_expected.hex", vector_records, vector_count);
    $readmemh("tests/cases/uw_patterns.hex", vector_patterns, vector_count);
    words = 0;
    while (vector_count * BURST_WORDS + words < MAX_VECTORS * BURST_WORDS && !vector_words[vector_count * BURST_WORDS + words][32]) words++;
    records = 0;
    while (vector_count + records < MAX_VECTORS && !vector_records[vector_count + records][32]) records++;
    patterns = 0;
    while (vector_count + patterns < MAX_VECTORS && !vector_patterns[vector_count + patterns][64]) patterns++;
    uw_vector_count = words / BURST_WORDS;
    if (uw_vector_count == 0) fail("uw_bursts.hex holds no bursts");
    if (records != uw_vector_count || patterns != uw_vector_count)
      fail($sformatf("uw_expected.hex and uw_patterns.hex hold %0d records and %0d patterns for %0d bursts", records, patterns, uw_vector_count));
    for (int v = 0; v < vector_count; v++) vector_patterns[v] = {1'b0, uw_pattern};
    for (int v = vector_count; v < vector_count + uw_vector_count; v++)
      if (vector_patterns[v][63:0] == uw_pattern) fail($sformatf("vector %0d of uw_bursts.hex uses the file's own UW pattern", v - vector_count));
    $display("vectors for other UW patterns: %0d bursts", uw_vector_count);
  endtask

  function automatic int next_vector();
    int vector;
    vector      = vector_next % vector_count;
    vector_next = vector_next + 1;
    return vector;
  endfunction

  // Records whose values were compared with the reference model, and the vectors they came from.
  int          records_checked;
  bit          vector_seen [MAX_VECTORS];
  bit          flag_seen   [2];

  function automatic int vectors_seen();
    int total;
    total = 0;
    for (int i = 0; i < vector_count + uw_vector_count; i++) total += vector_seen[i];
    return total;
  endfunction

  function automatic logic [3:0] record_timing(input int vector);
    return vector_records[vector][19:16];
  endfunction

  function automatic logic [2:0] record_phase(input int vector);
    return vector_records[vector][22:20];
  endfunction

  function automatic logic [15:0] record_metric(input int vector);
    return vector_records[vector][15:0];
  endfunction

  function automatic logic [1:0] record_flags(input int vector);
    return vector_records[vector][25:24];
  endfunction

  function automatic logic [15:0] median_metric();
    logic signed [15:0] metrics [$];
    for (int i = 0; i < vector_count; i++) metrics.push_back(record_metric(i));
    metrics.sort();
    return metrics[vector_count / 2];
  endfunction

  // BURST MODEL
  int          burst_count;
  logic [2:0]  burst_carrier   [MAX_BURSTS];
  int          burst_vector    [MAX_BURSTS];
  int          burst_slot      [MAX_BURSTS];
  int          burst_length    [MAX_BURSTS];
  bit          burst_closed    [MAX_BURSTS];
  bit          burst_trunc     [MAX_BURSTS];
  bit          burst_pending   [MAX_BURSTS];
  int          burst_minimum   [MAX_BURSTS];
  bit          burst_record    [MAX_BURSTS];
  int          burst_position  [MAX_BURSTS];
  bit          burst_done      [MAX_BURSTS];
  int          burst_closed_at [MAX_BURSTS];
  int          burst_sob_at    [MAX_BURSTS];
  int          burst_eob_at    [MAX_BURSTS];
  int          burst_wait_from [MAX_BURSTS];
  logic [31:0] slot_words      [SLOTS * BURST_WORDS];
  int          free_slots      [$];

  bit          carrier_open    [CARRIERS];
  int          carrier_burst   [CARRIERS];
  bit          carrier_enable  [CARRIERS];
  int          carrier_list    [CARRIERS][QUEUE];
  int          carrier_first   [CARRIERS];
  int          carrier_count   [CARRIERS];
  bit          egress_open     [CARRIERS];
  int          egress_burst    [CARRIERS];
  int          record_queue    [$];
  int          record_cycles   [$];
  bit          draining;
  logic [15:0] model_threshold;
  int          count           [COUNTERS];
  int          in_flight;
  int          out_beats;

  function automatic void model_clear();
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_open[c] = 1'b0;
      carrier_burst[c] = 0;
      carrier_first[c] = 0;
      carrier_count[c] = 0;
      egress_open[c] = 1'b0;
      egress_burst[c] = 0;
    end
    record_queue.delete();
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++) free_slots.push_back(s);
    in_flight = 0;
  endfunction

  function automatic void model_reset();
    model_clear();
    for (int c = 0; c < CARRIERS; c++) carrier_enable[c] = 1'b0;
    for (int i = 0; i < COUNTERS; i++) count[i] = 0;
    draining        = 1'b0;
    model_threshold = 16'h0000;
  endfunction

  function automatic void model_lose();
    count[COUNT_LOST] += in_flight;
    model_clear();
    draining = 1'b0;
  endfunction

  function automatic logic [31:0] burst_word(input int burst, input int index);
    return slot_words[burst_slot[burst] * BURST_WORDS + index];
  endfunction

  function automatic string burst_text(input int burst);
    return $sformatf("burst %0d (carrier %0d, %0d beats%s%s, %0d sent)", burst, burst_carrier[burst], burst_length[burst],
                     burst_closed[burst] ? ", closed" : ", open", burst_trunc[burst] ? " truncated" : "", burst_position[burst]);
  endfunction

  function automatic void model_open(input int carrier, input logic [31:0] data, input int vector);
    int burst;
    if (free_slots.size() == 0 || burst_count >= MAX_BURSTS) begin
      fail("bench model is out of burst storage");
      return;
    end
    burst = burst_count;
    burst_count++;
    burst_carrier[burst]   = carrier[2:0];
    burst_vector[burst]    = vector;
    burst_slot[burst]      = free_slots.pop_front();
    burst_length[burst]    = 1;
    burst_closed[burst]    = 1'b0;
    burst_trunc[burst]     = 1'b0;
    burst_pending[burst]   = 1'b0;
    burst_minimum[burst]   = 0;
    burst_record[burst]    = 1'b0;
    burst_position[burst]  = 0;
    burst_done[burst]      = 1'b0;
    burst_closed_at[burst] = -1;
    burst_sob_at[burst]    = -1;
    burst_eob_at[burst]    = -1;
    burst_wait_from[burst] = -1;
    slot_words[burst_slot[burst] * BURST_WORDS] = data;
    enqueue(carrier, burst);
    carrier_open[carrier]  = 1'b1;
    carrier_burst[carrier] = burst;
    in_flight++;
  endfunction

  // Arrays of queues are kept as rings, because a queue method on an element indexed by a
  // function argument loses the queue's contents in this Verilator.
  function automatic int queued(input int carrier, input int index);
    return carrier_list[carrier][(carrier_first[carrier] + index) % QUEUE];
  endfunction

  function automatic void enqueue(input int carrier, input int burst);
    if (carrier_count[carrier] >= QUEUE) begin
      fail("bench model queue is full");
      return;
    end
    carrier_list[carrier][(carrier_first[carrier] + carrier_count[carrier]) % QUEUE] = burst;
    carrier_count[carrier]++;
  endfunction

  function automatic void model_retire(input int burst);
    free_slots.push_back(burst_slot[burst]);
    burst_done[burst] = 1'b1;
    in_flight--;
  endfunction

  function automatic void model_close(input int carrier, input bit truncated);
    int burst;
    burst = carrier_burst[carrier];
    carrier_open[carrier] = 1'b0;
    burst_closed_at[burst] = core_cycle;
    if (burst_length[burst] < WINDOW) begin
      count[COUNT_SHORT]++;
      if (carrier_count[carrier] == 0 || queued(carrier, carrier_count[carrier] - 1) != burst) fail($sformatf("bench model lost %s", burst_text(burst)));
      else carrier_count[carrier]--;
      if (burst_record[burst] || burst_position[burst] > 0) fail($sformatf("short %s already had a record or beats on out_", burst_text(burst)));
      model_retire(burst);
      return;
    end
    if (burst_position[burst] >= burst_length[burst])
      fail($sformatf("%s closed after every beat had left without out_eob", burst_text(burst)));
    burst_closed[burst] = 1'b1;
    burst_trunc[burst]  = truncated;
    if (truncated) count[COUNT_TRUNCATED]++;
  endfunction

  function automatic void model_in_beat(input logic [2:0] tag, input logic [31:0] data, input bit sob, input bit eob, input int vector);
    int carrier;
    int burst;
    carrier = int'(tag);
    if (carrier >= CARRIERS || !carrier_enable[carrier]) begin
      count[COUNT_DROPPED]++;
      return;
    end
    if (sob) begin
      if (carrier_open[carrier]) model_close(carrier, 1'b1);
      if (draining) begin
        count[COUNT_REFUSED]++;
        return;
      end
      model_open(carrier, data, vector);
      if (eob) model_close(carrier, 1'b0);
      return;
    end
    if (!carrier_open[carrier]) begin
      count[COUNT_DROPPED]++;
      return;
    end
    burst = carrier_burst[carrier];
    if (burst_length[burst] == BURST_WORDS) begin
      model_close(carrier, 1'b1);
      count[COUNT_DROPPED]++;
      return;
    end
    slot_words[burst_slot[burst] * BURST_WORDS + burst_length[burst]] = data;
    burst_length[burst]++;
    if (eob) model_close(carrier, 1'b0);
  endfunction

  // A closed burst whose record is the oldest waiting takes no more writes, so round robin must
  // bring its first beat within a few beats of the other buffers.
  function automatic void watch_first_beat(input int burst);
    burst_wait_from[burst] = burst_closed[burst] ? out_beats : -1;
  endfunction

  function automatic void model_record(input logic [2:0] carrier, input logic [3:0] timing, input logic [2:0] phase,
                                       input logic [15:0] metric, input logic [1:0] flags);
    int burst;
    int vector;
    logic [1:0] expected_flags;
    burst = -1;
    if (int'(carrier) >= CARRIERS) begin
      fail($sformatf("record for carrier %0d", carrier));
      return;
    end
    for (int i = 0; i < carrier_count[carrier]; i++) begin
      if (burst < 0 && !burst_record[queued(carrier, i)]) burst = queued(carrier, i);
    end
    if (burst < 0) begin
      fail($sformatf("record for carrier %0d, which has no burst waiting for one", carrier));
      return;
    end
    if (burst_length[burst] < WINDOW) fail($sformatf("record for %s before its UW window was written", burst_text(burst)));
    vector = burst_vector[burst];
    if (vector < 0) fail($sformatf("record for %s, whose start beat carried no vector, so its value goes unchecked", burst_text(burst)));
    else begin
      records_checked++;
      vector_seen[vector] = 1'b1;
      expected_flags[1] = record_timing(vector) == 4'd0 || record_timing(vector) == 4'd15;
      expected_flags[0] = $signed(record_metric(vector)) < $signed(model_threshold);
      if (model_threshold == file_threshold && expected_flags != record_flags(vector))
        fail($sformatf("expected.hex flags of burst %0d disagree with its metric and threshold", vector));
      if (timing != record_timing(vector) || phase != record_phase(vector) || metric != record_metric(vector) || flags != expected_flags)
        fail($sformatf("record of %s from vector %0d: timing %0d phase %0d metric %0d flags %b, expected %0d %0d %0d %b",
                       burst_text(burst), vector, timing, phase, $signed(metric), flags, record_timing(vector), record_phase(vector),
                       $signed(record_metric(vector)), expected_flags));
      if (expected_flags[0]) flag_seen[0] = 1'b1;
      if (expected_flags[1]) flag_seen[1] = 1'b1;
    end
    if (trace) $display("cycle %0d: record of %s", core_cycle, burst_text(burst));
    burst_record[burst] = 1'b1;
    record_queue.push_back(burst);
    record_cycles.push_back(core_cycle);
    if (record_queue.size() == 1) watch_first_beat(burst);
    count[COUNT_BURSTS]++;
    if (flags[0]) count[COUNT_WEAK]++;
  endfunction

  function automatic void model_out_beat(input logic [31:0] data, input logic [2:0] carrier, input bit sob, input bit eob, input bit trunc);
    int burst;
    int position;
    bit last;
    if (int'(carrier) >= CARRIERS) begin
      fail($sformatf("out_ beat for carrier %0d", carrier));
      return;
    end
    out_beats++;
    if (sob) begin
      if (egress_open[carrier]) begin
        fail($sformatf("out_sob for carrier %0d inside its %s", carrier, burst_text(egress_burst[carrier])));
        return;
      end
      if (carrier_count[carrier] == 0) begin
        fail($sformatf("out_sob for carrier %0d, which has no burst", carrier));
        return;
      end
      burst = queued(carrier, 0);
      if (record_queue.size() == 0) begin
        fail($sformatf("out_sob of %s before its record", burst_text(burst)));
      end else if (record_queue[0] != burst) begin
        fail($sformatf("out_sob of %s, but the oldest record waiting is that of %s", burst_text(burst), burst_text(record_queue[0])));
      end else begin
        if (burst_wait_from[burst] >= 0 && out_beats - 1 - burst_wait_from[burst] > SOB_WAIT)
          fail($sformatf("out_sob of closed %s came after %0d beats of other bursts since its record was the oldest waiting",
                         burst_text(burst), out_beats - 1 - burst_wait_from[burst]));
        void'(record_queue.pop_front());
        if (record_queue.size() > 0) watch_first_beat(record_queue[0]);
      end
      if (trace) $display("cycle %0d: out_sob of %s", core_cycle, burst_text(burst));
      egress_open[carrier]  = 1'b1;
      egress_burst[carrier] = burst;
      burst_sob_at[burst]   = core_cycle;
    end else begin
      if (!egress_open[carrier]) begin
        fail($sformatf("out_ beat for carrier %0d without an out_sob before it", carrier));
        return;
      end
      burst = egress_burst[carrier];
    end
    position = burst_position[burst];
    if (position >= burst_length[burst]) begin
      fail($sformatf("out_ beat %0d of %s, which has not been written", position, burst_text(burst)));
      return;
    end
    if (data != burst_word(burst, position))
      fail($sformatf("out_data %08x at beat %0d of %s, expected %08x", data, position, burst_text(burst), burst_word(burst, position)));
    last = burst_closed[burst] && position == burst_length[burst] - 1;
    if (eob) begin
      if (last) begin
        if (trunc != burst_trunc[burst]) fail($sformatf("out_trunc %0d on the last beat of %s", trunc, burst_text(burst)));
      end else if (burst_pending[burst] && !burst_closed[burst] && position + 1 >= burst_minimum[burst] && trunc) begin
        count[COUNT_DROPPED] += burst_length[burst] - position - 1;
        count[COUNT_TRUNCATED]++;
        burst_length[burst] = position + 1;
        burst_closed[burst] = 1'b1;
        burst_trunc[burst]  = 1'b1;
        if (carrier_open[carrier] && carrier_burst[carrier] == burst) carrier_open[carrier] = 1'b0;
      end else begin
        fail($sformatf("out_eob (out_trunc %0d) at beat %0d of %s", trunc, position, burst_text(burst)));
      end
      burst_position[burst] = position + 1;
      burst_eob_at[burst]   = core_cycle;
      if (trace) $display("cycle %0d: out_eob of %s", core_cycle, burst_text(burst));
      egress_open[carrier]  = 1'b0;
      if (carrier_count[carrier] > 0 && queued(carrier, 0) == burst) begin
        carrier_first[carrier] = (carrier_first[carrier] + 1) % QUEUE;
        carrier_count[carrier]--;
      end
      model_retire(burst);
      return;
    end
    if (last) fail($sformatf("no out_eob on the last beat of %s", burst_text(burst)));
    if (trunc) fail($sformatf("out_trunc without out_eob at beat %0d of %s", position, burst_text(burst)));
    burst_position[burst] = position + 1;
  endfunction

  function automatic void mark_pending(input int carrier);
    int burst;
    if (!carrier_open[carrier]) return;
    burst = carrier_burst[carrier];
    burst_pending[burst] = 1'b1;
    burst_minimum[burst] = burst_length[burst];
  endfunction

  function automatic int carrier_finished(input int carrier);
    int total;
    total = 0;
    for (int b = 0; b < burst_count; b++) if (burst_done[b] && burst_carrier[b] == carrier[2:0] && burst_eob_at[b] >= 0) total++;
    return total;
  endfunction

  // STIMULUS PLANS
  int          plan_count;
  logic [2:0]  plan_tag      [MAX_PLANS];
  int          plan_vector   [MAX_PLANS];
  int          plan_length   [MAX_PLANS];
  bit          plan_sob      [MAX_PLANS];
  bit          plan_eob      [MAX_PLANS];
  int          source_list   [SOURCES][PLAN_QUEUE];
  int          source_first  [SOURCES];
  int          source_count  [SOURCES];
  int          source_beat   [SOURCES];
  int          source_gap    [SOURCES];
  int          source_start  [SOURCES];
  int          source_next   [SOURCES];
  bit          source_paused [SOURCES];
  int          last_source;
  bit          holding;
  int          hold_source;
  int          hold_plan;
  int          hold_beat;
  int          in_gap_percent;

  function automatic int add_plan(input int source, input int tag, input int length, input bit sob, input bit eob);
    int plan;
    if (plan_count >= MAX_PLANS) begin
      fail("bench is out of stimulus plans");
      return 0;
    end
    plan = plan_count;
    plan_count++;
    plan_tag[plan]    = tag[2:0];
    plan_vector[plan] = sob ? next_vector() : -1;
    plan_length[plan] = length;
    plan_sob[plan]    = sob;
    plan_eob[plan]    = eob;
    if (source_count[source] >= PLAN_QUEUE) begin
      fail("bench source queue is full");
      return plan;
    end
    source_list[source][(source_first[source] + source_count[source]) % PLAN_QUEUE] = plan;
    source_count[source]++;
    return plan;
  endfunction

  // A burst that carries a given vector, whatever the rotation of next_vector.
  function automatic void add_vector_burst(input int source, input int tag, input int length, input int vector);
    int plan;
    plan = add_plan(source, tag, length, 1'b1, 1'b1);
    plan_vector[plan] = vector;
  endfunction

  function automatic void add_burst(input int source, input int tag, input int length);
    void'(add_plan(source, tag, length, 1'b1, 1'b1));
  endfunction

  function automatic logic [31:0] plan_word(input int plan, input int beat);
    if (plan_vector[plan] >= 0 && beat < BURST_WORDS) return vector_words[plan_vector[plan] * BURST_WORDS + beat][31:0];
    return {plan[15:0], beat[15:0]} ^ 32'h3C5A_A5C3;
  endfunction

  function automatic void setup_source(input int source, input int gap, input int start);
    source_gap[source]    = gap;
    source_start[source]  = start;
    source_next[source]   = 0;
    source_paused[source] = 1'b0;
  endfunction

  function automatic void flush_sources();
    for (int s = 0; s < SOURCES; s++) begin
      source_first[s] = 0;
      source_count[s] = 0;
      source_beat[s]   = 0;
      source_paused[s] = 1'b0;
    end
    holding = 1'b0;
  endfunction

  function automatic bit sources_empty();
    for (int s = 0; s < SOURCES; s++) if (source_count[s] > 0) return 1'b0;
    return !holding;
  endfunction

  function automatic int source_left(input int source);
    int beats;
    beats = 0;
    for (int i = 0; i < source_count[source]; i++) beats += plan_length[source_list[source][(source_first[source] + i) % PLAN_QUEUE]];
    return beats - source_beat[source];
  endfunction

  // CYCLE STATE
  int          est_mode;
  int          out_mode;
  int          est_percent;
  int          out_percent;
  int          est_take_cycle;
  bit          flush_allowed;
  bit          down_allowed;
  bit          up_requested;
  bit          rail_cycled;
  int          good_cycles;
  int          reset_cycles;
  int          restart_cycles;
  int          stall_cycles;
  bit          stall_exempt;
  bit          last_est_valid;
  bit          last_est_taken;
  logic [27:0] last_est_fields;
  bit          last_out_valid;
  bit          last_out_taken;
  logic [37:0] last_out_fields;
  bit          last_down_ready;
  int          restart_deadline;
  bit          last_in_ready;
  int          reset_release_at;
  int          ready_expected_at;
  int          restarts_checked;
  string       ready_reason;
  int          down_fall_expected_at;

  function automatic void expect_ready(input int cycle, input string reason);
    ready_expected_at = cycle;
    ready_reason      = reason;
  endfunction
  int          history [HISTORY][COUNTERS];

  function automatic bit ready_choice(input int mode, input int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      default:      return chance(100) < percent;
    endcase
  endfunction

  function automatic void check_outputs();
    if (!flush_allowed) begin
      if (last_est_valid && !last_est_taken) begin
        if (!est_valid) fail("est_valid fell before the record was taken");
        else if ({est_carrier, est_timing, est_phase, est_metric, est_flags} != last_est_fields) fail("est_ fields changed while est_valid waited for est_ready");
      end
      if (last_out_valid && !last_out_taken) begin
        if (!out_valid) fail("out_valid fell before the beat was taken");
        else if ({out_data, out_carrier, out_sob, out_eob, out_trunc} != last_out_fields) fail("out_ fields changed while out_valid waited for out_ready");
      end
    end
    if (out_valid && out_trunc && !out_eob) fail("out_trunc on a beat without out_eob");
    if (pwr_dn_ready && (in_ready || est_valid || out_valid))
      fail($sformatf("pwr_dn_ready with in_ready %0d, est_valid %0d, out_valid %0d", in_ready, est_valid, out_valid));
    if (in_ready && restart_cycles < 16) fail($sformatf("in_ready %0d cycles after the restart began", restart_cycles));
    if (in_ready) restart_deadline = 0;
    if (restart_deadline > 0 && restart_cycles >= restart_deadline) begin
      fail($sformatf("in_ready still low %0d cycles after the restart began", restart_cycles));
      restart_deadline = 0;
    end
    // Exact restart cycles (interface specification, Power sequencing and Resets; specification,
    // Clocks and resets): two edges of the reset synchronizer, two of the pwr_good synchronizer,
    // one edge into RESTART, 18 cycles of RESTART, then ON with in_ready high.
    if (!pwr_good) ready_expected_at = -1;
    if (ready_expected_at >= 0) begin
      if (in_ready) begin
        restarts_checked++;
        if (core_cycle != ready_expected_at)
          fail($sformatf("in_ready rose %0d cycles from the expected cycle of the restart (%s)", core_cycle - ready_expected_at, ready_reason));
        ready_expected_at = -1;
      end else if (core_cycle >= ready_expected_at) begin
        fail($sformatf("in_ready still low at the expected cycle of the restart (%s)", ready_reason));
        ready_expected_at = -1;
      end
    end
    if (down_fall_expected_at >= 0) begin
      if (!pwr_dn_ready) restarts_checked++;
      if (!pwr_dn_ready && core_cycle != down_fall_expected_at)
        fail($sformatf("pwr_dn_ready fell %0d cycles from the expected cycle after pwr_good rose", core_cycle - down_fall_expected_at));
      else if (pwr_dn_ready && core_cycle >= down_fall_expected_at)
        fail("pwr_dn_ready still high three cycles after pwr_good rose with power_on 1 and pwr_good seen low");
      if (!pwr_dn_ready || core_cycle >= down_fall_expected_at) down_fall_expected_at = -1;
    end
    if (pwr_dn_ready && !last_down_ready) begin
      if (!down_allowed) fail("pwr_dn_ready rose with no power-down request and no loss of pwr_good");
      if (in_flight != 0 && !flush_allowed) fail($sformatf("pwr_dn_ready rose with %0d bursts in flight", in_flight));
      rail_cycled = 1'b0;
    end
    if (pwr_dn_ready && !pwr_good) rail_cycled = 1'b1;
    if (!pwr_dn_ready && last_down_ready) begin
      expect_ready(core_cycle + 18, "18 cycles after pwr_dn_ready fell");
      restart_cycles = 0;
      if (!rail_cycled) fail("pwr_dn_ready fell although pwr_good had not been low since it rose");
      if (good_cycles < 2) fail("pwr_dn_ready fell before pwr_good could be synchronized");
      if (!up_requested) fail("pwr_dn_ready fell with power_on 0");
      down_allowed = 1'b0;
      restart_deadline = 21;
    end
  endfunction

  function automatic void pick_beat();
    int source;
    int plan;
    int beat;
    if (in_gap_percent > 0 && chance(100) < in_gap_percent) return;
    for (int i = 1; i <= SOURCES; i++) begin
      source = (last_source + i) % SOURCES;
      if (source_paused[source] || source_count[source] == 0) continue;
      if (core_cycle < source_start[source] || core_cycle < source_next[source]) continue;
      plan = source_list[source][source_first[source]];
      beat = source_beat[source];
      in_data     = plan_word(plan, beat);
      in_carrier  = plan_tag[plan];
      in_sob      = plan_sob[plan] && beat == 0;
      in_eob      = plan_eob[plan] && beat == plan_length[plan] - 1;
      holding     = 1'b1;
      hold_source = source;
      hold_plan   = plan;
      hold_beat   = beat;
      last_source = source;
      return;
    end
  endfunction

  function automatic void take_beat();
    int source;
    source = hold_source;
    model_in_beat(in_carrier, in_data, in_sob, in_eob, hold_beat == 0 ? plan_vector[hold_plan] : -1);
    source_beat[source]++;
    if (source_beat[source] >= plan_length[hold_plan]) begin
      source_first[source] = (source_first[source] + 1) % PLAN_QUEUE;
      source_count[source]--;
      source_beat[source] = 0;
    end
    source_next[source] = core_cycle + 1 + source_gap[source];
    holding = 1'b0;
  endfunction

  function automatic void core_step();
    bit in_taken;
    bit est_taken;
    bit out_taken;

    if (pwr_good) good_cycles++;
    else good_cycles = 0;
    // RESTART lasts 18 cycles, after the synchronizers of the reset and of pwr_good.
    // The cycles count from the first clk_core edge that samples the new level, so inputs that
    // change at a clk_host phase are counted as the synchronizers see them.
    if (good_edges == 1 && rst_core_n) begin
      // pwr_good returns after a rail cycle with power_on 1: two synchronizer edges and one more
      if (pwr_dn_ready && rail_cycled && up_requested && host_calls == host_served) down_fall_expected_at = core_cycle + 2;
      // pwr_good rises after rst_core_n has ended and its synchronizer has let go
      if (!pwr_dn_ready && reset_release_at >= 0 && core_cycle > reset_release_at + 2 && in_flight == 0 && !in_ready && up_requested) begin
        expect_ready(core_cycle + 20, "20 cycles after the first edge that saw pwr_good high, after rst_core_n");
        reset_release_at = -1;
      end
    end
    if (good_cycles == 1) begin
      restart_cycles = 0;
      if (rst_core_n && !pwr_dn_ready) restart_deadline = 23;
    end

    // RESET
    if (!rst_core_n) begin
      ready_expected_at     = -1;
      down_fall_expected_at = -1;
      reset_cycles++;
      restart_cycles = 0;
      if (reset_cycles > 1 && (in_ready || est_valid || out_valid || pwr_dn_ready))
        fail($sformatf("during rst_core_n in_ready %0d est_valid %0d out_valid %0d pwr_dn_ready %0d", in_ready, est_valid, out_valid, pwr_dn_ready));
      last_est_valid  = 1'b0;
      last_out_valid  = 1'b0;
      last_down_ready = 1'b0;
      restart_deadline = pwr_good ? 26 : 0;
      return;
    end
    if (released_edges == 1) begin
      reset_release_at = pwr_good ? -1 : core_cycle;
      if (pwr_good) expect_ready(core_cycle + 22, "22 cycles after the first edge that saw rst_core_n high, with pwr_good high");
    end
    reset_cycles = 0;
    restart_cycles++;

    // OUTPUT CHECKS
    check_outputs();
    if (trace && core_cycle % 1000 == 0)
      $display("cycle %0d: in_valid %0d in_ready %0d est_valid %0d out_valid %0d pwr_dn_ready %0d, %0d bursts in flight",
               core_cycle, in_valid, in_ready, est_valid, out_valid, pwr_dn_ready, in_flight);

    // INPUTS FOR THE NEXT EDGE
    est_ready = ready_choice(est_mode, est_percent) || core_cycle == est_take_cycle;
    out_ready = ready_choice(out_mode, out_percent);
    if (!holding) pick_beat();
    in_valid = holding;

    // TRANSFERS AT THE NEXT EDGE
    out_taken = out_valid && out_ready;
    est_taken = est_valid && est_ready;
    in_taken  = in_valid && in_ready;
    if (out_taken) model_out_beat(out_data, out_carrier, out_sob, out_eob, out_trunc);
    if (est_taken) model_record(est_carrier, est_timing, est_phase, est_metric, est_flags);
    if (in_taken) take_beat();

    // STALL WATCH
    if (in_taken || est_taken || out_taken || stall_exempt || (!holding && in_flight == 0)) stall_cycles = 0;
    else stall_cycles++;
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with %0d bursts in flight and in_valid %0d", STALL_LIMIT, in_flight, in_valid));
      stall_cycles = 0;
    end

    last_est_valid  = est_valid;
    last_est_taken  = est_taken;
    last_est_fields = {est_carrier, est_timing, est_phase, est_metric, est_flags};
    last_out_valid  = out_valid;
    last_out_taken  = out_taken;
    last_out_fields = {out_data, out_carrier, out_sob, out_eob, out_trunc};
    last_down_ready = pwr_dn_ready;
    last_in_ready   = in_ready;
  endfunction

  // levels of pwr_good and rst_core_n as the clk_core edges see them
  int          good_edges;
  int          released_edges;

  always @(posedge clk_core) begin
    good_edges     = pwr_good ? good_edges + 1 : 0;
    released_edges = rst_core_n ? released_edges + 1 : 0;
  end

  always @(negedge clk_core) begin
    core_cycle++;
    core_step();
    for (int i = 0; i < COUNTERS; i++) history[core_cycle % HISTORY][i] = count[i];
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      finish_test();
    end
  end

  // HOST PORT MONITOR
  bit          host_ack_seen;
  bit          host_req_seen;
  logic [15:0] host_rdata_seen;
  int          host_reset_cycles;
  bit          host_checking;
  bit          host_reset_pulse;
  int          host_cycle;

  // A reset pulse may fall between two samples, so its edge is noted here.
  always @(negedge rst_host_n) host_reset_pulse = 1'b1;

  always @(negedge clk_host) begin
    #1;
    host_cycle++;
    if (!rst_host_n) begin
      host_reset_pulse = 1'b0;
      host_reset_cycles++;
      if (host_reset_cycles > 1 && (host_ack || host_rdata != 16'h0000))
        fail($sformatf("during rst_host_n host_ack %0d host_rdata %04x", host_ack, host_rdata));
      host_ack_seen   = 1'b0;
      host_req_seen   = 1'b0;
      host_rdata_seen = 16'h0000;
    end else if (host_reset_pulse) begin
      if (host_ack || host_rdata != 16'h0000) fail($sformatf("after a pulse on rst_host_n host_ack %0d host_rdata %04x", host_ack, host_rdata));
      host_reset_pulse = 1'b0;
      host_ack_seen    = host_ack;
      host_req_seen    = host_req;
      host_rdata_seen  = host_rdata;
    end else begin
      if (host_reset_cycles > 1) host_checking = 1'b1;
      host_reset_cycles = 0;
      if (host_checking) begin
        if (host_rdata != host_rdata_seen && !(host_ack && !host_ack_seen))
          fail($sformatf("host_rdata changed from %04x to %04x without a new host_ack", host_rdata_seen, host_rdata));
        if (host_ack && !host_ack_seen && !host_req_seen) fail("host_ack rose while host_req was low");
        if (!host_ack && host_ack_seen && host_req_seen) fail("host_ack fell while host_req was high");
      end
      host_ack_seen   = host_ack;
      host_req_seen   = host_req;
      host_rdata_seen = host_rdata;
    end
  end

  // REGISTER ACCESS
  localparam int CALL_RAW   = 0;
  localparam int CALL_WRITE = 1;
  localparam int CALL_CHECK = 2;

  logic [15:0] shadow [64];
  int          access_start;
  int          access_end;
  int          host_calls;
  int          host_served;
  int          call_kind;
  bit          call_write;
  logic [5:0]  call_address;
  logic [15:0] call_data;
  logic [15:0] call_expected;
  string       call_text;
  bit          call_at_once;
  logic [15:0] call_value;
  bit          closing [CARRIERS];

  function automatic void shadow_reset();
    for (int a = 0; a < 64; a++) shadow[a] = reset_value(a[5:0]);
  endfunction

  task automatic carry_out_access();
    int waited;
    if (!call_at_once) @(negedge clk_host);
    host_we      = call_write;
    host_addr    = call_address;
    host_wdata   = call_data;
    host_req     = 1'b1;
    access_start = core_cycle;
    waited       = 0;
    do begin
      @(negedge clk_host);
      waited++;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("no host_ack for the access to 0x%02x", call_address));
        finish_test();
      end
    end while (!host_ack);
    call_value = host_rdata;
    access_end = core_cycle;
    host_req   = 1'b0;
    waited     = 0;
    do begin
      @(negedge clk_host);
      waited++;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("host_ack stayed high after the access to 0x%02x", call_address));
        finish_test();
      end
    end while (host_ack);
    host_we    = pick(2);
    host_addr  = pick(64);
    host_wdata = pick(65536);
  endtask

  // A burst that loses its enable closes at a cycle the bench cannot see, so it is left open
  // in the model and settled by its out_eob.
  function automatic void before_write();
    for (int c = 0; c < CARRIERS; c++) begin
      closing[c] = call_address == ADDR_CARRIER_EN && carrier_enable[c] && !call_data[c] && carrier_open[c];
      if (closing[c]) mark_pending(c);
    end
  endfunction

  function automatic void after_write();
    logic [5:0]  address;
    logic [15:0] old;
    address = call_address;
    old     = call_value;
    if (is_read_write(address) && old !== shadow[address])
      fail($sformatf("write of 0x%02x returned %04x, the register held %04x", address, old, shadow[address]));
    if (!is_mapped(address) && old !== 16'h0000) fail($sformatf("write of unmapped 0x%02x returned %04x", address, old));
    if (address == ADDR_ID && old !== RESET_ID) fail($sformatf("write of ID returned %04x", old));
    if (is_read_write(address)) shadow[address] = call_data;
    if (address == ADDR_CARRIER_EN) begin
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_enable[c] = call_data[c];
        if (closing[c] && carrier_open[c] && burst_length[carrier_burst[c]] < WINDOW) model_close(c, 1'b1);
      end
    end
    if (address == ADDR_THRESHOLD) model_threshold = call_data;
    if (is_counter(address)) count[address - ADDR_BURSTS] = 0;
  endfunction

  // One process carries out every access, so each call in a sequence only posts a request.
  initial begin
    host_calls  = 0;
    host_served = 0;
    forever begin
      wait (host_calls != host_served);
      if (call_kind == CALL_WRITE) before_write();
      carry_out_access();
      if (call_kind == CALL_WRITE) after_write();
      if (call_kind == CALL_CHECK && call_value !== call_expected)
        fail($sformatf("%s: register 0x%02x read %04x, expected %04x", call_text, call_address, call_value, call_expected));
      host_served = host_calls;
    end
  end

  task automatic host_call(input int kind, input bit write, input logic [5:0] address, input logic [15:0] data,
                           input logic [15:0] expected, input string what, output logic [15:0] value, input bit at_once);
    call_kind     = kind;
    call_write    = write;
    call_address  = address;
    call_data     = data;
    call_expected = expected;
    call_text     = what;
    call_at_once  = at_once;
    host_calls++;
    wait (host_served == host_calls);
    value = call_value;
  endtask

  task automatic host_access(input bit write, input logic [5:0] address, input logic [15:0] data, output logic [15:0] value,
                             input bit at_once = 1'b0);
    host_call(CALL_RAW, write, address, data, 16'h0000, "", value, at_once);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [15:0] value);
    host_call(CALL_RAW, 1'b0, address, 16'h0000, 16'h0000, "", value, 1'b0);
  endtask

  task automatic read_expect(input logic [5:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    host_call(CALL_CHECK, 1'b0, address, 16'h0000, expected, what, value, 1'b0);
  endtask

  // Writes to CARRIER_EN, THRESHOLD and the counters reach the model at the acknowledge, so
  // the caller keeps the traffic that they touch away from the access.
  task automatic write_register(input logic [5:0] address, input logic [15:0] data, output logic [15:0] old);
    host_call(CALL_WRITE, 1'b1, address, data, 16'h0000, "", old, 1'b0);
  endtask

  task automatic write(input logic [5:0] address, input logic [15:0] data);
    logic [15:0] old;
    host_call(CALL_WRITE, 1'b1, address, data, 16'h0000, "", old, 1'b0);
  endtask

  task automatic read_counter_range(input int index);
    logic [15:0] value;
    int low;
    int high;
    read_register(ADDR_BURSTS + index[5:0], value);
    low  = history[(access_start - 24 + HISTORY) % HISTORY][index];
    high = count[index];
    if (access_start < 24) low = 0;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("counter 0x%02x read %0d, expected %0d to %0d", ADDR_BURSTS + index, value, low, high));
  endtask

  // SEQUENCE HELPERS
  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic start_up(input bit power_good);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    pwr_good   = power_good;
    tick(6);
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    tick(2);
  endtask

  task automatic wait_domain_on(input int limit);
    int waited;
    waited = 0;
    while (!in_ready) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail("in_ready did not rise, so the domain did not come on");
        return;
      end
    end
  endtask

  task automatic configure(input logic [5:0] enables, input logic [15:0] threshold);
    for (int i = 0; i < 4; i++) write(ADDR_UW_0 + i[5:0], uw_pattern[16 * i +: 16]);
    write(ADDR_THRESHOLD, threshold);
    write(ADDR_CARRIER_EN, {10'h000, enables});
    tick(2);
  endtask

  function automatic bit traffic_idle();
    return sources_empty() && in_flight == 0 && record_queue.size() == 0 && !out_valid && !est_valid;
  endfunction

  task automatic wait_cycles_for_source(input int source, input int limit);
    int waited;
    waited = 0;
    while (source_count[source] > 0) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("source %0d did not finish within %0d cycles", source, limit));
        return;
      end
    end
  endtask

  // LONG CHECKS
  localparam int SERVICE_IDLE     = 0;
  localparam int SERVICE_COUNTERS = 1;
  localparam int SERVICE_STATES   = 2;
  localparam int SERVICE_FINAL    = 3;
  localparam int SERVICE_CATCH_UP = 4;

  int          service_calls;
  int          service_served;
  int          service_command;
  int          service_first;
  int          service_second;
  string       service_text;

  task automatic serve_wait_idle(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 24) begin
      tick(1);
      waited++;
      if (traffic_idle()) quiet++;
      else quiet = 0;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles: %0d bursts in flight, %0d records waiting", limit, in_flight, record_queue.size()));
        for (int c = 0; c < CARRIERS; c++) for (int i = 0; i < carrier_count[c]; i++) $display("  left: %s", burst_text(queued(c, i)));
        for (int s = 0; s < SOURCES; s++) if (source_count[s] > 0) $display("  source %0d has %0d beats to send", s, source_left(s));
        finish_test();
      end
    end
  endtask

  task automatic serve_catch_up(input int carrier, input int limit);
    int waited;
    int burst;
    waited = 0;
    burst  = carrier_burst[carrier];
    while (burst_position[burst] < burst_length[burst] - 1) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("egress did not catch up with open %s", burst_text(burst)));
        return;
      end
    end
    tick(40);
    if (burst_position[burst] != burst_length[burst] - 1)
      fail($sformatf("egress of open %s is not one beat behind its newest", burst_text(burst)));
  endtask

  task automatic serve_counters(input string what);
    for (int i = 0; i < COUNTERS; i++) read_expect(ADDR_BURSTS + i[5:0], count[i] > 16'hFFFF ? 16'hFFFF : count[i][15:0], what);
  endtask

  task automatic serve_carrier_states(input string what);
    logic [15:0] value;
    logic [15:0] buffers;
    read_register(ADDR_BUFFER_STATUS, buffers);
    for (int c = 0; c < CARRIERS; c++) begin
      read_register(ADDR_CARRIER_STATE + c[5:0], value);
      if (value[0] != carrier_open[c]) fail($sformatf("%s: CARRIER_STATE_%0d is %04x, open should be %0d", what, c, value, carrier_open[c]));
      if (!carrier_open[c] && value != 16'h0000) fail($sformatf("%s: CARRIER_STATE_%0d is %04x with no burst open, expected 0000", what, c, value));
      if (value[15:14] != 2'b00) fail($sformatf("%s: CARRIER_STATE_%0d is %04x, bits 15:14 set", what, c, value));
      if (carrier_open[c] && value[0]) begin
        if (int'(value[13:4]) != burst_length[carrier_burst[c]])
          fail($sformatf("%s: CARRIER_STATE_%0d counts %0d beats, expected %0d", what, c, value[13:4], burst_length[carrier_burst[c]]));
        if (!buffers[value[3:1]]) fail($sformatf("%s: CARRIER_STATE_%0d names buffer %0d, which BUFFER_STATUS %04x shows empty", what, c, value[3:1], buffers));
      end
    end
    if (buffers[15:8] != 8'h00) fail($sformatf("%s: BUFFER_STATUS %04x", what, buffers));
    if (in_flight == 0 && buffers != 16'h0000) fail($sformatf("%s: BUFFER_STATUS %04x with no burst in flight", what, buffers));
    if (in_flight > 0 && (buffers == 16'h0000 || $countones(buffers) > in_flight))
      fail($sformatf("%s: BUFFER_STATUS %04x with %0d bursts in flight", what, buffers, in_flight));
  endtask

  // These checks run in a process of their own, so that each use in a sequence stays small.
  initial begin
    service_calls  = 0;
    service_served = 0;
    forever begin
      wait (service_calls != service_served);
      case (service_command)
        SERVICE_IDLE:     serve_wait_idle(service_first);
        SERVICE_COUNTERS: serve_counters(service_text);
        SERVICE_STATES:   serve_carrier_states(service_text);
        SERVICE_CATCH_UP: serve_catch_up(service_first, service_second);
        SERVICE_FINAL: begin
          serve_wait_idle(40000);
          serve_counters("final");
          read_expect(ADDR_STATUS, status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0), "final STATUS");
          serve_carrier_states("final");
        end
        default: fail($sformatf("bench service %0d is unknown", service_command));
      endcase
      service_served = service_calls;
    end
  end

  task automatic service(input int command, input int first, input int second, input string what);
    service_command = command;
    service_first   = first;
    service_second  = second;
    service_text    = what;
    service_calls++;
    wait (service_served == service_calls);
  endtask

  task automatic wait_idle(input int limit);
    service(SERVICE_IDLE, limit, 0, "");
  endtask

  task automatic wait_catch_up(input int carrier, input int limit);
    service(SERVICE_CATCH_UP, carrier, limit, "");
  endtask

  task automatic check_counters(input string what);
    service(SERVICE_COUNTERS, 0, 0, what);
  endtask

  task automatic check_carrier_states(input string what);
    service(SERVICE_STATES, 0, 0, what);
  endtask

  task automatic final_checks();
    service(SERVICE_FINAL, 0, 0, "");
  endtask

  task automatic set_readies(input int est, input int est_chance, input int out, input int out_chance);
    est_mode    = est;
    est_percent = est_chance;
    out_mode    = out;
    out_percent = out_chance;
  endtask

  // POWER HELPERS
  task automatic wait_down_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (!pwr_dn_ready) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: pwr_dn_ready did not rise within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_restart(input int limit, input string what);
    int waited;
    waited = 0;
    while (pwr_dn_ready) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: pwr_dn_ready did not fall within %0d cycles", what, limit));
        return;
      end
    end
    wait_domain_on(80);
  endtask

  task automatic hold_down(input int cycles, input string what);
    repeat (cycles) begin
      tick(1);
      if (!pwr_dn_ready) begin
        fail($sformatf("%s: the domain restarted", what));
        return;
      end
    end
  endtask

  task automatic power_down(input string what);
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    up_requested = 1'b0;
    draining     = 1'b1;
    wait_down_ready(12000, what);
    draining = 1'b0;
  endtask

  task automatic power_up_request();
    up_requested = 1'b1;
    write(ADDR_CTRL, 16'h0001);
  endtask

  task automatic board_cycle(input int low_cycles);
    tick(30);
    pwr_good = 1'b0;
    tick(low_cycles);
    pwr_good = 1'b1;
  endtask

  // COUNTER PRESET
  // A bench that wraps this one on the RTL answers these calls by writing the counter's register,
  // so that saturation is reached without 65,535 events. Nothing answers them on a netlist.
  int          preset_counter;
  logic [15:0] preset_value;
  int          preset_calls;
  int          preset_served;

  // TESTS
  `include "bte_tb_tests.svh"

  // MAIN SEQUENCE
  initial begin
    errors         = 0;
    core_cycle     = 0;
    host_cycle     = 0;
    rst_core_n     = 1'b0;
    rst_host_n     = 1'b0;
    pwr_good       = 1'b0;
    in_valid       = 1'b0;
    in_data        = 32'h0;
    in_carrier     = 3'd0;
    in_sob         = 1'b0;
    in_eob         = 1'b0;
    est_ready      = 1'b0;
    out_ready      = 1'b0;
    host_req       = 1'b0;
    host_we        = 1'b0;
    host_addr      = 6'h00;
    host_wdata     = 16'h0000;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 10'h000;
    burst_count    = 0;
    out_beats      = 0;
    plan_count     = 0;
    last_source    = SOURCES - 1;
    holding        = 1'b0;
    in_gap_percent = 0;
    flush_allowed  = 1'b0;
    down_allowed   = 1'b0;
    up_requested   = 1'b1;
    rail_cycled    = 1'b0;
    good_cycles    = 0;
    reset_cycles   = 0;
    good_edges     = 0;
    released_edges = 0;
    restart_cycles = 0;
    restart_deadline = 0;
    last_in_ready  = 1'b0;
    reset_release_at = -1;
    ready_expected_at = -1;
    down_fall_expected_at = -1;
    stall_cycles   = 0;
    stall_exempt   = 1'b0;
    est_take_cycle = -1;
    preset_calls   = 0;
    preset_served  = 0;
    last_est_valid = 1'b0;
    last_out_valid = 1'b0;
    last_down_ready = 1'b0;
    host_reset_cycles = 0;
    host_checking  = 1'b0;
    host_reset_pulse = 1'b0;
    host_ack_seen  = 1'b0;
    host_req_seen  = 1'b0;
    host_rdata_seen = 16'h0000;
    records_checked = 0;
    restarts_checked = 0;
    for (int i = 0; i < MAX_VECTORS; i++) vector_seen[i] = 1'b0;
    flag_seen = '{1'b0, 1'b0};
    for (int i = 0; i < HISTORY; i++) for (int j = 0; j < COUNTERS; j++) history[i][j] = 0;
    for (int s = 0; s < SOURCES; s++) setup_source(s, 0, 0);
    flush_sources();
    model_reset();
    shadow_reset();
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    sequence_state = 32'h9E37_79B9 ^ seed;
    cycle_state    = 32'h7F4A_7C15 + seed * 32'h0101_0101;
    cycle_limit    = 200000;
    load_vectors();
    load_pattern_vectors();
    if (errors != 0) finish_test();
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload":   test_workload();
      "single":     test_single();
      "staggered":  test_staggered();
      "slow_fast":  test_slow_fast();
      // The sign-off command takes twelve runs at most, so the allocation tests also run in the stalls run.
      "stalls": begin
        test_stalls();
        test_allocation();
      end
      "malformed":  test_malformed();
      "core_reset": test_core_reset();
      "host_reset": test_host_reset();
      "power":      test_power();
      // The sign-off command takes twelve runs at most, so the WEAK test also runs in the registers run.
      "registers": begin
        test_registers();
        test_weak();
      end
      "weak":       test_weak();
      "allocation": test_allocation();
      "weak_saturation": test_weak_saturation();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
