  // WORKLOAD
  // Six carriers in aligned slots with in_valid held high and the detector always ready.
  task automatic test_workload();
    int  records;
    real interval;
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h3F, file_threshold);
    for (int c = 0; c < CARRIERS; c++) setup_source(c, 0, core_cycle + 1);
    for (int slot = 0; slot < 5; slot++) for (int c = 0; c < CARRIERS; c++) add_burst(c, c, BURST_WORDS);
    record_cycles.delete();
    wait_idle(60000);
    records = record_cycles.size();
    if (records != 5 * CARRIERS) begin
      fail($sformatf("%0d records for %0d bursts", records, 5 * CARRIERS));
    end else begin
      interval = real'(record_cycles[records - 1] - record_cycles[CARRIERS - 1]) / real'(records - CARRIERS);
      $display("FIGURE burst_cycles %0.1f", interval);
      if (interval > 560.0) fail($sformatf("mean interval between records %0.1f cycles, over 560", interval));
    end
    final_checks();
  endtask

  // SINGLE CARRIER AT FULL RATE
  task automatic test_single();
    int first;
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h04, file_threshold);
    setup_source(0, 0, core_cycle + 1);
    for (int i = 0; i < 6; i++) add_burst(0, 2, BURST_WORDS);
    wait_idle(20000);

    // closed bursts in every buffer stream one beat a cycle while the estimator reads later windows
    // The eight bursts are closed long before the first estimate and no buffer is reused, so the
    // feed alone reads other buffers while a burst streams.
    first = burst_count;
    for (int i = 0; i < 8; i++) add_burst(0, 2, 100);
    wait_idle(12000);
    for (int b = first; b < first + 8; b++) begin
      if (burst_closed_at[b] < 0 || burst_closed_at[b] >= burst_sob_at[b])
        fail($sformatf("%s was still open at its out_sob", burst_text(b)));
      else if (burst_eob_at[b] - burst_sob_at[b] != burst_length[b] - 1)
        fail($sformatf("%s took %0d cycles on out_ with out_ready held high", burst_text(b), burst_eob_at[b] - burst_sob_at[b] + 1));
    end
    sweep_vectors();
    threshold_edges();
    final_checks();
  endtask

  // EVERY VECTOR ONCE
  // Each vector of the set goes once, on carriers 0 to 5 in turn from six sources, so bursts of
  // different carriers interleave beat by beat; lengths vary from the UW window to a whole burst.
  task automatic sweep_vectors();
    configure(6'h3F, file_threshold);
    for (int s = 0; s < CARRIERS; s++) setup_source(s, 0, core_cycle + 1);
    for (int v = 0; v < vector_count; v++) add_vector_burst(v % CARRIERS, v % CARRIERS, WINDOW + (v * 53) % (BURST_WORDS - WINDOW + 1), v);
    wait_idle(120000);
    for (int v = 0; v < vector_count; v++) if (!vector_seen[v]) fail($sformatf("no record of vector %0d was checked", v));
    other_uw_patterns();
  endtask

  // OTHER UW PATTERNS
  // The vectors made for other UW patterns go in groups of one pattern, written to UW_0 to UW_3
  // while BUFFER_STATUS reads 0, so est_phase is taken against each reference state r (specification,
  // Peak picker). The file's pattern is back in place before the task returns.
  task automatic write_uw_pattern(input logic [63:0] pattern);
    read_expect(ADDR_BUFFER_STATUS, 16'h0000, "before UW_0 to UW_3 are written");
    for (int i = 0; i < 4; i++) write(ADDR_UW_0 + i[5:0], pattern[16 * i +: 16]);
  endtask

  task automatic other_uw_patterns();
    logic [63:0] pattern;
    int          v;
    v = vector_count;
    while (v < vector_count + uw_vector_count) begin
      pattern = vector_patterns[v][63:0];
      write_uw_pattern(pattern);
      for (int n = 0; v < vector_count + uw_vector_count && vector_patterns[v][63:0] == pattern; n++, v++)
        add_vector_burst(n % CARRIERS, n % CARRIERS, WINDOW + (v * 29) % 64, v);
      wait_idle(30000);
    end
    write_uw_pattern(uw_pattern);
    for (int u = vector_count; u < vector_count + uw_vector_count; u++)
      if (!vector_seen[u]) fail($sformatf("no record of vector %0d of uw_bursts.hex was checked", u - vector_count));
  endtask

  // THRESHOLD AT THE METRIC
  // For the smallest, the median and the largest metric of the set, THRESHOLD is written to the
  // metric less one, the metric and the metric plus one, with the burst sent after each write:
  // est_flags[0] is set only for THRESHOLD above the metric (interface specification, Registers).
  task automatic threshold_edges();
    int          chosen [3];
    logic [15:0] target;
    chosen = '{0, 0, 0};
    for (int v = 1; v < vector_count; v++) begin
      if ($signed(record_metric(v)) < $signed(record_metric(chosen[0]))) chosen[0] = v;
      if ($signed(record_metric(v)) > $signed(record_metric(chosen[2]))) chosen[2] = v;
      if (record_metric(v) == median_metric()) chosen[1] = v;
    end
    for (int i = 0; i < 3; i++) begin
      for (int step = -1; step <= 1; step++) begin
        target = record_metric(chosen[i]) + step[15:0];
        write(ADDR_THRESHOLD, target);
        add_vector_burst(i, (i + step + 1) % CARRIERS, WINDOW + 6, chosen[i]);
        wait_idle(4000);
      end
    end
    write(ADDR_THRESHOLD, file_threshold);
  endtask

  // STAGGERED SLOTS
  task automatic test_staggered();
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h3F, median_metric());
    for (int s = 0; s < CARRIERS; s++) begin
      setup_source(s, 0, core_cycle + 1 + 700 * s);
      add_burst(s, CARRIERS - 1 - s, BURST_WORDS);
      add_burst(s, CARRIERS - 1 - s, 480 - 40 * s);
      add_burst(s, CARRIERS - 1 - s, BURST_WORDS);
    end
    wait_idle(40000);
    final_checks();
  endtask

  // SLOW AND FAST CARRIERS
  task automatic test_slow_fast();
    int waited;
    int fast_done;
    int slow;
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h12, file_threshold);
    setup_source(0, 7, core_cycle + 1);
    setup_source(1, 0, core_cycle + 1);
    add_burst(0, 4, BURST_WORDS);
    add_burst(0, 4, 300);
    for (int i = 0; i < 9; i++) add_burst(1, 1, BURST_WORDS);

    // fast bursts leave while the slow one arrives
    waited = 0;
    while (source_count[0] > 1 && waited < 10000) begin
      tick(1);
      waited++;
    end
    tick(2);
    fast_done = carrier_finished(1);
    $display("fast bursts finished while the slow burst arrived: %0d", fast_done);
    if (fast_done < 3) fail($sformatf("only %0d fast bursts left egress while one slow burst arrived", fast_done));
    slow = -1;
    for (int b = 0; b < burst_count; b++) if (slow < 0 && burst_carrier[b] == 3'd4) slow = b;
    if (slow < 0 || burst_sob_at[slow] < 0 || burst_sob_at[slow] > burst_closed_at[slow])
      fail("the slow burst was not streamed while it arrived");
    wait_idle(30000);
    final_checks();
  endtask

  // BUFFER REUSE
  // Open holders of the five other carriers, and closed bursts of the carrier that must wait for the
  // older burst, keep every buffer but target busy, so the newer burst can only reuse target. The
  // older burst leaves slowly, so the newer burst's writes must wait behind its reads, and the newer
  // burst closes before the older one's last beat, with the other kind of close.
  task automatic reuse_buffer(input int target, input bit truncate_older);
    int          carrier;
    int          holders [5];
    int          base;
    int          older;
    int          newer;
    int          waited;
    logic [15:0] value;
    carrier = target % CARRIERS;
    for (int i = 0; i < 5; i++) holders[i] = (carrier + 1 + i) % CARRIERS;
    base  = burst_count;
    older = base + target;
    newer = base + 8 + (target > 5 ? target - 5 : 0);
    setup_source(0, 0, core_cycle + 1);
    for (int i = 0; i < 5 && i < target; i++) void'(add_plan(0, holders[i], 8, 1'b1, 1'b0));
    for (int i = 5; i < target; i++) add_burst(0, carrier, WINDOW + 6);
    void'(add_plan(0, carrier, 150, 1'b1, !truncate_older));
    for (int i = target; i < 5; i++) void'(add_plan(0, holders[i], 8, 1'b1, 1'b0));
    for (int i = 0; i < 2; i++) add_burst(0, carrier, WINDOW + 6);
    void'(add_plan(0, carrier, 60, 1'b1, truncate_older));

    // the newer burst opens in the target buffer once the older one streams
    waited = 0;
    while ((burst_count <= newer || burst_sob_at[older] < 0) && waited < 8000) begin
      tick(1);
      waited++;
    end
    waited = 0;
    do begin
      read_register(ADDR_CARRIER_STATE + carrier[5:0], value);
      waited++;
    end while (!value[0] && waited < 40);
    if (!value[0] || int'(value[3:1]) != target)
      fail($sformatf("reuse of buffer %0d: CARRIER_STATE_%0d is %04x, the newer burst should be open in buffer %0d", target, carrier, value, target));
    if (burst_sob_at[older] < 0 || burst_eob_at[older] >= 0)
      fail($sformatf("reuse of buffer %0d: %s is not streaming as the newer burst opens", target, burst_text(older)));

    // the newer burst closes while the older one still streams
    // Its writes wait behind the older burst's reads, so the enable is cleared only once
    // CARRIER_STATE counts every beat written.
    wait_cycles_for_source(0, 8000);
    if (!truncate_older) begin
      waited = 0;
      do begin
        read_register(ADDR_CARRIER_STATE + carrier[5:0], value);
        waited++;
      end while (value[0] && int'(value[13:4]) < burst_length[newer] && waited < 100);
      if (!value[0] || int'(value[13:4]) != burst_length[newer])
        fail($sformatf("reuse of buffer %0d: CARRIER_STATE_%0d is %04x with %s", target, carrier, value, burst_text(newer)));
      write(ADDR_CARRIER_EN, 16'h003F & ~(16'h0001 << carrier));
      write(ADDR_CARRIER_EN, 16'h003F);
    end
    if (burst_eob_at[older] >= 0)
      fail($sformatf("reuse of buffer %0d: %s had left before %s closed", target, burst_text(older), burst_text(newer)));
    for (int i = 0; i < 5; i++) void'(add_plan(0, holders[i], 2, 1'b0, 1'b1));
    wait_idle(20000);
    if (!burst_trunc[older] != !truncate_older || !burst_trunc[newer] != truncate_older)
      fail($sformatf("reuse of buffer %0d: %s and %s did not close as planned", target, burst_text(older), burst_text(newer)));
  endtask

  // EGRESS AND ESTIMATE STALLS
  task automatic test_stalls();
    int records;
    int tags [4];
    tags = '{0, 2, 3, 5};
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h3F, median_metric());

    // random ready on both channels
    set_readies(READY_RANDOM, 60, READY_RANDOM, 45);
    in_gap_percent = 20;
    for (int s = 0; s < 4; s++) begin
      setup_source(s, pick(3), core_cycle + 1 + pick(200));
      add_burst(s, tags[s], BURST_WORDS);
      add_burst(s, tags[s], pick_range(200, BURST_WORDS));
      add_burst(s, tags[s], BURST_WORDS);
    end
    wait_idle(60000);
    check_counters("random ready");

    // long egress stall while one carrier sends back to back
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    in_gap_percent = 0;
    setup_source(4, 0, core_cycle + 1);
    for (int i = 0; i < 4; i++) add_burst(4, 1, BURST_WORDS);
    records = record_cycles.size();
    while (record_cycles.size() == records) tick(1);
    set_readies(READY_ALWAYS, 100, READY_NEVER, 0);
    tick(1200);
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_idle(20000);

    // long estimate stall, so no first beat may leave
    setup_source(5, 0, core_cycle + 1);
    setup_source(6, 0, core_cycle + 1);
    for (int i = 0; i < 2; i++) begin
      add_burst(5, 2, BURST_WORDS);
      add_burst(6, 3, BURST_WORDS);
    end
    set_readies(READY_NEVER, 0, READY_ALWAYS, 100);
    tick(1500);
    set_readies(READY_RANDOM, 50, READY_RANDOM, 80);
    wait_idle(20000);

    // eight closed bursts that cannot stream hold every buffer, so a ninth start waits
    // The bursts come one after another from one source, so no start beat follows another closely.
    set_readies(READY_NEVER, 0, READY_NEVER, 0);
    for (int s = 0; s < CARRIERS; s++) setup_source(s, 0, core_cycle + 1);
    for (int c = 0; c < CARRIERS; c++) add_burst(0, c, WINDOW + 6);
    for (int c = 0; c < 2; c++) begin
      add_burst(0, c, 10 + c);
      add_burst(0, c, WINDOW + 6);
    end
    wait_cycles_for_source(0, 2000);
    tick(100);
    read_expect(ADDR_BUFFER_STATUS, 16'h00FF, "eight bursts held");
    add_burst(2, 2, WINDOW + 6);
    tick(300);
    if (source_left(2) < WINDOW + 3) fail($sformatf("%0d beats of a ninth burst went in while eight buffers were held", WINDOW + 6 - source_left(2)));
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_idle(20000);

    // every buffer reused behind a slow detector
    set_readies(READY_ALWAYS, 100, READY_RANDOM, 25);
    for (int target = 0; target < 8; target++) reuse_buffer(target, target % 2 == 1);
    check_counters("buffer reuse");
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    five_bursts_one_carrier();
    third_record_waits();

    // every buffer held, each open burst streamed while it is open, then closed by a new start
    set_readies(READY_NEVER, 0, READY_NEVER, 0);
    add_burst(0, 0, BURST_WORDS);
    add_burst(1, 1, BURST_WORDS);
    for (int s = 0; s < CARRIERS; s++) void'(add_plan(s, s, 300, 1'b1, 1'b0));
    for (int s = 0; s < CARRIERS; s++) wait_cycles_for_source(s, 6000);
    tick(100);
    read_expect(ADDR_BUFFER_STATUS, 16'h00FF, "eight bursts held before the handover");
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    for (int c = 0; c < CARRIERS; c++) wait_catch_up(c, 12000);
    for (int s = 0; s < CARRIERS; s++) add_burst(s, s, BURST_WORDS);
    final_checks();
  endtask

  // FIVE BURSTS OF ONE CARRIER BEHIND A STALLED EGRESS
  // An open burst of carrier 0, too short to be estimated, holds buffer 0, and five closed bursts
  // of carrier 3 fill buffers 1 to 5 while out_ready is low. Only the oldest may send its record,
  // and the others follow in ingress order once out_ready returns.
  task automatic five_bursts_one_carrier();
    wait_idle(20000);
    set_readies(READY_ALWAYS, 100, READY_NEVER, 0);
    setup_source(0, 0, core_cycle + 1);
    void'(add_plan(0, 0, 8, 1'b1, 1'b0));
    for (int i = 0; i < 5; i++) add_burst(0, 3, WINDOW + 6);
    wait_cycles_for_source(0, 2000);
    tick(3500);
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    void'(add_plan(0, 0, 2, 1'b0, 1'b1));
    wait_idle(20000);
  endtask

  // THIRD RECORD BEHIND A FULL ESTIMATE PORT
  // Bursts A, B and C (carriers 0, 1 and 2) are estimated while out_ready is low, and est_ready
  // falls once the record of the carrier 3 burst ahead of them is taken. A is then written at full rate, so its first beat leaves
  // its buffer only in a one-cycle gap, and B's first beat follows it directly. Records of A and B
  // fill both entries of est_, and the record of C must wait for room.
  task automatic third_record_waits();
    int records;
    wait_idle(20000);
    set_readies(READY_ALWAYS, 100, READY_NEVER, 0);
    records = record_cycles.size();
    setup_source(0, 0, core_cycle + 1);
    add_burst(0, 3, WINDOW + 6);
    void'(add_plan(0, 0, WINDOW + 2, 1'b1, 1'b0));
    add_burst(0, 1, WINDOW + 6);
    add_burst(0, 2, WINDOW + 6);
    while (record_cycles.size() == records) tick(1);
    set_readies(READY_NEVER, 0, READY_NEVER, 0);
    tick(2200);

    // A at full rate, then the gap
    void'(add_plan(0, 0, 400, 1'b0, 1'b1));
    tick(30);
    set_readies(READY_NEVER, 0, READY_ALWAYS, 100);
    tick(120);
    source_paused[0] = 1'b1;
    tick(1);
    source_paused[0] = 1'b0;
    tick(60);
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_idle(20000);
  endtask

  // BUFFER ALLOCATION
  // A start beat takes the lowest-numbered empty buffer, and a buffer whose closed, announced burst
  // is read past word 2 only when no buffer is empty, since writes behind that burst wait for its
  // reads. Each case starts from a reset, so that the buffers in use are known.
  task automatic allocation_start();
    model_reset();
    shadow_reset();
    flush_sources();
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h3F, file_threshold);
  endtask

  // The source is paused once its first beat is taken, so that CARRIER_STATE is read with exactly
  // one beat written.
  task automatic first_beat_alone(input int source, input string what);
    int waited;
    waited = 0;
    while (source_beat[source] == 0 && waited < 200) begin
      tick(1);
      waited++;
    end
    source_paused[source] = 1'b1;
    if (source_beat[source] != 1) fail($sformatf("%s: the first beat of source %0d did not go in alone", what, source));
    tick(4);
  endtask

  // EMPTY BUFFER BEFORE A SHARED ONE
  // A burst of carrier 0 leaves buffer 0 slowly, either with est_ready high and out_ready high about
  // one cycle in ten, or with est_ready low so that its record waits on est_. A 200-beat burst of
  // carrier 1 must then open in buffer 1 and go in at one beat a cycle. No ingress rule holds
  // in_ready low for a burst in an empty buffer, so the beats take 200 cycles, and the bound of 260
  // leaves 60 cycles of slack. Behind carrier 0's reads, which free a word about every ten cycles,
  // the same beats need about 1,800 cycles, and with est_ready low they do not go in at all.
  task automatic empty_before_shared(input bit record_waits);
    string what;
    int    older;
    int    started;
    int    cycles;
    int    waited;
    if (record_waits) what = "allocation with a record waiting on est_";
    else what = "allocation behind a slow detector";
    allocation_start();
    if (record_waits) set_readies(READY_NEVER, 0, READY_RANDOM, 10);
    else set_readies(READY_ALWAYS, 100, READY_RANDOM, 10);

    // carrier 0 announced in buffer 0
    older = burst_count;
    setup_source(0, 0, core_cycle + 1);
    add_burst(0, 0, record_waits ? 100 : BURST_WORDS);
    waited = 0;
    while ((record_waits ? !est_valid : (burst_count <= older || burst_sob_at[older] < 0)) && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%s: the burst of carrier 0 was not announced", what));
    tick(20);
    read_expect(ADDR_BUFFER_STATUS, 16'h0001, $sformatf("%s, carrier 0 leaving", what));

    // carrier 1 opens in buffer 1
    setup_source(1, 0, core_cycle + 1);
    add_burst(1, 1, 200);
    first_beat_alone(1, what);
    read_expect(ADDR_CARRIER_STATE + 6'd1, 16'h0013, $sformatf("%s, first beat of carrier 1", what));
    read_expect(ADDR_BUFFER_STATUS, 16'h0003, $sformatf("%s, first beat of carrier 1", what));

    // the other 199 beats
    source_paused[1] = 1'b0;
    started = core_cycle;
    while (source_count[1] > 0 && core_cycle - started < 3000) tick(1);
    cycles = core_cycle - started + 1;
    if (source_count[1] > 0) begin
      fail($sformatf("%s: %0d of 200 beats of carrier 1 went in within 3000 cycles", what, 200 - source_left(1)));
    end else begin
      $display("%s: the 200 beats of carrier 1 took %0d cycles to go in", what, cycles);
      if (cycles > 260) fail($sformatf("%s: the 200 beats of carrier 1 took %0d cycles, over 260", what, cycles));
    end
    if (burst_eob_at[older] >= 0) fail($sformatf("%s: %s had left before carrier 1's beats went in", what, burst_text(older)));

    // est_ready rises 3000 cycles after carrier 1 resumed
    if (record_waits) while (core_cycle - started < 3000) tick(1);
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_idle(20000);
    check_counters(what);
  endtask

  // SHARED BUFFER WHEN NONE IS EMPTY
  // Buffer 0 holds an open burst of carrier 5 and bursts of carriers 0 and 1 leave buffers 1 and 2
  // slowly. Three open bursts, and a closed burst of each of carriers 0 and 1 that waits behind the
  // carrier's older one, fill buffers 3 to 7. A start beat must then take buffer 1, the lowest buffer
  // whose burst is read past word 2, rather than wait for a buffer to empty, and the next start
  // buffer 2.
  task automatic shared_when_none_empty();
    string what;
    int    base;
    int    waited;
    what = "start with no buffer empty";
    allocation_start();
    set_readies(READY_ALWAYS, 100, READY_RANDOM, 10);

    // buffer 0 open, buffers 1 and 2 leaving
    base = burst_count;
    setup_source(0, 0, core_cycle + 1);
    void'(add_plan(0, 5, 10, 1'b1, 1'b0));
    add_burst(0, 0, 160);
    add_burst(0, 1, 160);
    waited = 0;
    while ((burst_count <= base + 2 || burst_sob_at[base + 1] < 0 || burst_sob_at[base + 2] < 0) && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%s: the bursts of carriers 0 and 1 were not announced", what));
    tick(20);
    read_expect(ADDR_BUFFER_STATUS, 16'h0007, $sformatf("%s, buffers 1 and 2 leaving", what));

    // buffers 3 to 7
    for (int c = 2; c < 5; c++) void'(add_plan(0, c, 10, 1'b1, 1'b0));
    add_burst(0, 0, WINDOW + 6);
    add_burst(0, 1, WINDOW + 6);
    wait_cycles_for_source(0, 1000);
    tick(20);
    read_expect(ADDR_BUFFER_STATUS, 16'h00FF, $sformatf("%s, every buffer held", what));

    // a start beat of carrier 0 shares buffer 1
    setup_source(1, 0, core_cycle + 1);
    add_burst(1, 0, 60);
    first_beat_alone(1, what);
    read_expect(ADDR_CARRIER_STATE, 16'h0013, $sformatf("%s, first beat of carrier 0", what));

    // the next start beat, of carrier 1, shares buffer 2
    setup_source(2, 0, core_cycle + 1);
    add_burst(2, 1, 60);
    first_beat_alone(2, what);
    read_expect(ADDR_CARRIER_STATE + 6'd1, 16'h0015, $sformatf("%s, first beat of carrier 1", what));
    read_expect(ADDR_BUFFER_STATUS, 16'h00FF, $sformatf("%s, two buffers shared", what));
    if (burst_eob_at[base + 1] >= 0 || burst_eob_at[base + 2] >= 0)
      fail($sformatf("%s: %s or %s had left before the start beats", what, burst_text(base + 1), burst_text(base + 2)));

    // every burst out, the open ones closed short
    source_paused[1] = 1'b0;
    source_paused[2] = 1'b0;
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    for (int c = 2; c < CARRIERS; c++) void'(add_plan(0, c, 2, 1'b0, 1'b1));
    wait_idle(20000);
    check_counters(what);
  endtask

  task automatic test_allocation();
    empty_before_shared(1'b0);
    empty_before_shared(1'b1);
    shared_when_none_empty();
    final_checks();
  endtask

  // MALFORMED BURSTS
  task automatic test_malformed();
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h1F, file_threshold);
    for (int s = 0; s < 5; s++) setup_source(s, 0, core_cycle + 1);

    // short bursts and the smallest estimated one
    add_burst(0, 0, 20);
    add_burst(0, 0, 33);
    add_burst(0, 0, WINDOW);
    wait_idle(8000);
    check_counters("short bursts");

    // long bursts
    add_burst(1, 1, 520);
    add_burst(1, 1, BURST_WORDS);
    add_burst(1, 1, BURST_WORDS + 1);
    wait_idle(8000);
    check_counters("long bursts");

    // unknown and disabled carriers, beats with no open burst
    add_burst(2, 6, 5);
    add_burst(2, 7, 5);
    void'(add_plan(2, 7, 3, 1'b0, 1'b0));
    add_burst(3, 5, 40);
    void'(add_plan(4, 2, 3, 1'b0, 1'b1));
    wait_idle(8000);
    check_counters("dropped beats");

    // a start beat on an open burst
    void'(add_plan(0, 3, 100, 1'b1, 1'b0));
    add_burst(0, 3, 60);
    void'(add_plan(0, 3, 10, 1'b1, 1'b0));
    add_burst(0, 3, 40);
    wait_idle(8000);
    check_counters("restarts");

    // egress catches up with an open burst, then a start beat closes it
    void'(add_plan(1, 4, 80, 1'b1, 1'b0));
    wait_cycles_for_source(1, 2000);
    stall_exempt = 1'b1;
    wait_catch_up(4, 3000);
    check_carrier_states("open burst");
    add_burst(1, 4, 40);
    stall_exempt = 1'b0;
    wait_idle(8000);
    check_counters("restart after catch-up");

    // egress catches up, then clearing the enable closes the burst and power-down completes
    void'(add_plan(2, 2, 90, 1'b1, 1'b0));
    wait_cycles_for_source(2, 2000);
    stall_exempt = 1'b1;
    wait_catch_up(2, 3000);
    write(ADDR_CARRIER_EN, 16'h001B);
    stall_exempt = 1'b0;
    wait_idle(8000);
    check_counters("enable cleared");
    power_down("power-down after an enable was cleared");
    board_cycle(100);
    power_up_request();
    wait_restart(200, "power-up after an enable was cleared");

    // clearing the enable of a short open burst
    write(ADDR_CARRIER_EN, 16'h001F);
    void'(add_plan(3, 2, 12, 1'b1, 1'b0));
    wait_cycles_for_source(3, 2000);
    tick(20);
    write(ADDR_CARRIER_EN, 16'h001B);
    write(ADDR_CARRIER_EN, 16'h001F);
    wait_idle(8000);
    short_closed_by_start();
    final_checks();
  endtask

  // SHORT BURSTS CLOSED BY A START BEAT
  // Every carrier, carrier 5 included, gets an open burst of fewer than 34 beats that the next
  // start beat closes as truncated, so SHORT counts it and no record or beat of it leaves.
  task automatic short_closed_by_start();
    write(ADDR_CARRIER_EN, 16'h003F);
    for (int c = 0; c < CARRIERS; c++) begin
      setup_source(c, 0, core_cycle + 1);
      void'(add_plan(c, c, 10 + 4 * c, 1'b1, 1'b0));
      add_burst(c, c, WINDOW + 2);
    end
    wait_idle(8000);
    check_counters("short bursts closed by a start beat");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [15:0] value;
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h0F, file_threshold);
    for (int s = 0; s < 4; s++) begin
      setup_source(s, 0, core_cycle + 1);
      for (int i = 0; i < 3; i++) add_burst(s, s, BURST_WORDS);
    end
    tick(2500);

    // reset in mid-traffic with a register access waiting
    flush_allowed = 1'b1;
    rst_core_n    = 1'b0;
    #1;
    if (in_ready || est_valid || out_valid) fail("rst_core_n left in_ready, est_valid or out_valid high until a clock edge");
    model_reset();
    tick(2);
    fork
      host_access(1'b1, ADDR_CARRIER_EN, 16'h002A, value);
      begin
        repeat (14) begin
          tick(1);
          if (host_ack) fail("host_ack during rst_core_n");
        end
        rst_core_n = 1'b1;
        flush_sources();
        shadow_reset();
      end
    join
    flush_allowed = 1'b0;
    if (value !== 16'h0000) fail($sformatf("write during rst_core_n returned %04x, not the reset value", value));
    shadow[ADDR_CARRIER_EN] = 16'h002A;
    for (int c = 0; c < CARRIERS; c++) carrier_enable[c] = c[0];
    wait_domain_on(200);
    for (int a = 0; a < 64; a++) begin
      if (a == ADDR_STATUS) read_expect(a[5:0], status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0), "after rst_core_n");
      else read_expect(a[5:0], shadow[a], "after rst_core_n");
    end

    // traffic again, then a reset followed by an access in the first host cycle
    configure(6'h0F, file_threshold);
    for (int s = 0; s < 4; s++) for (int i = 0; i < 2; i++) add_burst(s, s, BURST_WORDS);
    tick(1500);
    flush_allowed = 1'b1;
    rst_core_n    = 1'b0;
    #1;
    if (in_ready || est_valid || out_valid) fail("rst_core_n left in_ready, est_valid or out_valid high until a clock edge");
    model_reset();
    tick(10);
    rst_core_n = 1'b1;
    flush_sources();
    shadow_reset();
    host_access(1'b1, ADDR_THRESHOLD, 16'h1234, value);
    flush_allowed = 1'b0;
    if (value !== 16'h0000) fail($sformatf("first write after rst_core_n returned %04x", value));
    shadow[ADDR_THRESHOLD] = 16'h1234;
    model_threshold        = 16'h1234;
    read_expect(ADDR_THRESHOLD, 16'h1234, "first access after rst_core_n");
    read_expect(ADDR_ID, RESET_ID, "after rst_core_n");
    reset_after_completed_access();
    wait_domain_on(200);
    configure(6'h0F, file_threshold);
    for (int s = 0; s < 4; s++) add_burst(s, s, BURST_WORDS);
    final_checks();
  endtask

  // RESET AFTER THE CORE COMPLETED AN ACCESS
  // A write of THRESHOLD is cut by a short rst_core_n at a sweep of times around the clk_host edge
  // that takes the core's acknowledge. When host_ack returns the value from before the reset, the
  // write was completed before it and must not be carried out again, so THRESHOLD reads its reset
  // value. When host_ack returns the reset value, the write was carried out after the reset.
  task automatic reset_after_completed_access();
    logic [15:0] original;
    logic [15:0] written;
    logic [15:0] returned;
    logic [15:0] value;
    int          ack_edges;
    int          completed;
    int          waited;
    bit          ack_at_reset;

    // host cycles from host_req to host_ack
    wait_domain_on(200);
    @(negedge clk_host);
    host_we    = 1'b0;
    host_addr  = ADDR_ID;
    host_req   = 1'b1;
    ack_edges  = 0;
    do begin
      @(negedge clk_host);
      ack_edges++;
    end while (!host_ack && ack_edges < HOST_TIMEOUT);
    host_req = 1'b0;
    while (host_ack) @(negedge clk_host);
    if (ack_edges < 3 || ack_edges >= HOST_TIMEOUT) fail($sformatf("host_ack came %0d clk_host cycles after host_req", ack_edges));

    completed = 0;
    for (int offset = -20; offset <= 40; offset += 2) begin
      original = 16'h0200 + offset[15:0];
      written  = 16'hA500 + offset[15:0];
      write(ADDR_THRESHOLD, original);
      @(negedge clk_host);
      host_we    = 1'b1;
      host_addr  = ADDR_THRESHOLD;
      host_wdata = written;
      host_req   = 1'b1;
      repeat (ack_edges - 2) @(negedge clk_host);
      #(20.0 + offset);

      // The pulse spans a negedge of clk_core and ends a quarter period after a posedge, as every
      // other reset of the bench does, so the exact restart checks stay valid.
      ack_at_reset  = host_ack;
      flush_allowed = 1'b1;
      rst_core_n    = 1'b0;
      model_reset();
      @(negedge clk_core);
      @(posedge clk_core);
      #(core_period / 4.0);
      rst_core_n = 1'b1;
      shadow_reset();

      waited = 0;
      while (!host_ack && waited < HOST_TIMEOUT) begin
        @(negedge clk_host);
        waited++;
      end
      if (!host_ack) fail($sformatf("no host_ack for a write of THRESHOLD cut by rst_core_n at offset %0d ns", offset));
      returned = host_rdata;
      host_req = 1'b0;
      while (host_ack) @(negedge clk_host);
      flush_allowed = 1'b0;
      wait_domain_on(200);
      read_register(ADDR_THRESHOLD, value);

      if (returned === original) begin
        if (!ack_at_reset) completed++;
        if (value !== 16'h0000)
          fail($sformatf("write of THRESHOLD completed before rst_core_n (offset %0d ns) was carried out again: THRESHOLD %04x", offset, value));
      end else if (returned === 16'h0000) begin
        if (value !== written)
          fail($sformatf("write of THRESHOLD carried out after rst_core_n (offset %0d ns): THRESHOLD %04x, expected %04x", offset, value, written));
      end else begin
        fail($sformatf("write of THRESHOLD cut by rst_core_n (offset %0d ns) returned %04x, expected %04x or 0000", offset, returned, original));
      end
      shadow[ADDR_THRESHOLD] = value;
      model_threshold        = value;
    end
    $display("resets after a completed access, before its host_ack: %0d", completed);
    if (completed == 0) fail("no rst_core_n fell between the core's acknowledge and host_ack");
  endtask

  // HOST RESET
  task automatic host_reset_in_access(input int phase, input bit short_pulse, input int index);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    old_value = shadow[ADDR_DRAIN_LIMIT];
    new_value = 16'h0040 + 16'h0111 * index[15:0];
    @(negedge clk_host);
    host_we    = 1'b1;
    host_addr  = ADDR_DRAIN_LIMIT;
    host_wdata = new_value;
    host_req   = 1'b1;
    if (phase == 1) @(negedge clk_host);
    if (phase >= 2) while (!host_ack) @(negedge clk_host);
    if (phase == 3) host_req = 1'b0;
    #5;
    rst_host_n = 1'b0;
    host_req   = 1'b0;
    #2;
    if (host_ack || host_rdata != 16'h0000) fail($sformatf("rst_host_n left host_ack %0d host_rdata %04x until a clock edge", host_ack, host_rdata));

    // A pulse that ends before the next clk_host edge leaves the core to finish the old access alone.
    if (short_pulse) begin
      #6;
    end else begin
      repeat (3) @(negedge clk_host);
      #7;
    end
    rst_host_n = 1'b1;

    // first host cycle after the reset
    host_access(1'b0, ADDR_DRAIN_LIMIT, 16'h0000, value);
    if (phase == 0 && value !== old_value)
      fail($sformatf("DRAIN_LIMIT reads %04x after a write that no clk_host edge had taken, expected %04x", value, old_value));
    if (phase == 1 && value !== old_value && value !== new_value)
      fail($sformatf("DRAIN_LIMIT reads %04x after a write cut by rst_host_n, expected %04x or %04x", value, old_value, new_value));
    if (phase >= 2 && value !== new_value)
      fail($sformatf("DRAIN_LIMIT reads %04x after an acknowledged write of %04x", value, new_value));
    shadow[ADDR_DRAIN_LIMIT] = value;
    write(ADDR_DRAIN_LIMIT, 16'h0100 + index[15:0]);
    read_expect(ADDR_DRAIN_LIMIT, 16'h0100 + index[15:0], "after rst_host_n");
  endtask

  task automatic test_host_reset();
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h07, file_threshold);
    for (int s = 0; s < 3; s++) begin
      setup_source(s, 0, core_cycle + 1);
      for (int i = 0; i < 4; i++) add_burst(s, s, BURST_WORDS);
    end
    tick(600);
    for (int index = 0; index < 8; index++) begin
      host_reset_in_access(index % 4, index >= 4, index);
      tick(200);
    end
    read_expect(ADDR_ID, RESET_ID, "after rst_host_n");
    final_checks();
  endtask

  // POWER SEQUENCING
  task automatic test_power();
    logic [15:0] value;
    int request;
    int acknowledged;
    int open_burst;
    int waited;
    bit board_done;

    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h0F, file_threshold);
    write(ADDR_DRAIN_LIMIT, 16'h0040);
    for (int s = 0; s < 4; s++) setup_source(s, 0, core_cycle + 1);

    // power-down with traffic in flight
    void'(add_plan(0, 0, 300, 1'b1, 1'b0));
    void'(add_plan(1, 1, 100, 1'b1, 1'b0));
    add_burst(2, 2, BURST_WORDS);
    void'(add_plan(3, 3, 60, 1'b1, 1'b0));
    wait_cycles_for_source(0, 4000);
    wait_cycles_for_source(1, 4000);
    wait_cycles_for_source(3, 4000);
    stall_exempt = 1'b1;
    wait_catch_up(0, 4000);
    waited = 0;
    while (in_flight > 3 && waited < 4000) begin
      tick(1);
      waited++;
    end
    open_burst = carrier_burst[0];
    mark_pending(0);
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    request      = access_start;
    acknowledged = access_end;
    up_requested = 1'b0;
    tick(4);
    draining = 1'b1;
    read_expect(ADDR_STATUS, status_word(STATE_DRAIN, 1'b1, 1'b0, 1'b0, 1'b0, 3), "drain");
    void'(add_plan(1, 1, 412, 1'b0, 1'b1));
    add_burst(3, 3, 50);
    add_burst(2, 2, 40);
    add_burst(4, 7, 3);
    waited = 0;
    while (!burst_done[open_burst] && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (!burst_done[open_burst] || !burst_trunc[open_burst]) begin
      fail($sformatf("the drain limit did not close %s", burst_text(open_burst)));
    end else if (burst_eob_at[open_burst] < request + 16 * 'h40 || burst_eob_at[open_burst] > acknowledged + 16 * 'h40 + 64) begin
      fail($sformatf("drain limit closed the burst at cycle %0d, the request was at %0d to %0d", burst_eob_at[open_burst], request, acknowledged));
    end
    wait_down_ready(4000, "drain");
    stall_exempt = 1'b0;
    draining     = 1'b0;
    read_expect(ADDR_STATUS, status_word(STATE_OFF, 1'b1, 1'b1, 1'b1, 1'b0, 0), "off before the rail drops");
    read_expect(ADDR_BUFFER_STATUS, 16'h0000, "off");
    check_counters("drain");

    // power-up requested before pwr_good returns
    tick(30);
    pwr_good = 1'b0;
    tick(20);
    read_expect(ADDR_STATUS, status_word(STATE_OFF, 1'b0, 1'b1, 1'b1, 1'b1, 0), "rail dropped");
    power_up_request();
    hold_down(200, "power_on while pwr_good is low");
    pwr_good = 1'b1;
    waited = 0;
    while (pwr_dn_ready && waited < 100) begin
      tick(1);
      waited++;
    end
    if (waited > 8) fail($sformatf("pwr_dn_ready fell %0d cycles after pwr_good rose", waited));
    wait_domain_on(80);
    read_expect(ADDR_STATUS, status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0), "on again");
    add_burst(0, 0, BURST_WORDS);
    add_burst(1, 1, 200);
    wait_idle(8000);
    check_counters("after power-up");

    // power-up requested after pwr_good has returned
    power_down("idle power-down");
    tick(30);
    pwr_good = 1'b0;
    tick(100);
    pwr_good = 1'b1;
    hold_down(300, "pwr_good returned with power_on 0");
    read_expect(ADDR_STATUS, status_word(STATE_OFF, 1'b1, 1'b1, 1'b1, 1'b1, 0), "pwr_good back, power_on 0");
    power_up_request();
    wait_restart(100, "power_on after pwr_good returned");

    // power-up request in the cycle after pwr_dn_ready rises
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    up_requested = 1'b0;
    board_done   = 1'b0;
    fork
      begin
        while (!pwr_dn_ready) @(negedge clk_host);
        up_requested = 1'b1;
        host_access(1'b1, ADDR_CTRL, 16'h0001, value, 1'b1);
        shadow[ADDR_CTRL] = 16'h0001;
      end
      begin
        while (!pwr_dn_ready) tick(1);
        for (int i = 0; i < 60; i++) begin
          tick(1);
          if (!pwr_dn_ready) fail("restart while pwr_good was still high after pwr_dn_ready");
        end
        pwr_good = 1'b0;
        hold_down(100, "pwr_good low after a quick power-up request");
        pwr_good   = 1'b1;
        board_done = 1'b1;
      end
    join
    wait_restart(100, "power-up after the rail cycled");
    read_expect(ADDR_STATUS, status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0), "on after a quick power-up request");

    // power_on returns to 1 during the drain
    write(ADDR_DRAIN_LIMIT, 16'h0100);
    void'(add_plan(0, 1, 50, 1'b1, 1'b0));
    wait_cycles_for_source(0, 2000);
    stall_exempt = 1'b1;
    tick(100);
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    up_requested = 1'b0;
    tick(20);
    read_expect(ADDR_STATUS, status_word(STATE_DRAIN, 1'b1, 1'b0, 1'b0, 1'b0, 1), "drain with an open burst");
    power_up_request();
    down_allowed = 1'b0;
    read_expect(ADDR_STATUS, status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 1), "back on from drain");
    void'(add_plan(0, 1, 100, 1'b0, 1'b1));
    stall_exempt = 1'b0;
    wait_idle(8000);
    check_counters("back on from drain");

    // a short drain limit closes a burst that egress has caught up with
    write(ADDR_DRAIN_LIMIT, 16'h0003);
    void'(add_plan(1, 2, 45, 1'b1, 1'b0));
    wait_cycles_for_source(1, 2000);
    stall_exempt = 1'b1;
    wait_catch_up(2, 3000);
    open_burst = carrier_burst[2];
    mark_pending(2);
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    request      = access_start;
    acknowledged = access_end;
    up_requested = 1'b0;
    wait_down_ready(2000, "short drain limit");
    stall_exempt = 1'b0;
    if (!burst_done[open_burst] || burst_eob_at[open_burst] < request + 16 * 3 || burst_eob_at[open_burst] > acknowledged + 16 * 3 + 64)
      fail($sformatf("a drain limit of 3 closed %s at cycle %0d, the request was at %0d to %0d", burst_text(open_burst),
                     burst_eob_at[open_burst], request, acknowledged));
    board_cycle(50);
    power_up_request();
    wait_restart(100, "power-up after a short drain");
    check_counters("short drain limit");
    drain_limit_expiry(16'h0100);

    // loss of pwr_good during a drain
    write(ADDR_DRAIN_LIMIT, 16'h0100);
    void'(add_plan(0, 1, 50, 1'b1, 1'b0));
    wait_cycles_for_source(0, 2000);
    stall_exempt = 1'b1;
    wait_catch_up(1, 3000);
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    up_requested = 1'b0;
    tick(10);
    read_expect(ADDR_STATUS, status_word(STATE_DRAIN, 1'b1, 1'b0, 1'b0, 1'b0, 1), "drain before the loss");
    flush_allowed = 1'b1;
    pwr_good      = 1'b0;
    waited = 0;
    while (!pwr_dn_ready && waited < 20) begin
      tick(1);
      waited++;
    end
    if (waited > 5) fail($sformatf("pwr_dn_ready rose %0d cycles after pwr_good fell in a drain", waited));
    model_lose();
    tick(10);
    flush_allowed = 1'b0;
    stall_exempt  = 1'b0;
    read_expect(ADDR_STATUS, status_word(STATE_OFF, 1'b0, 1'b1, 1'b1, 1'b1, 0), "loss in a drain");
    check_counters("loss in a drain");
    pwr_good = 1'b1;
    hold_down(100, "pwr_good back after a loss in a drain, power_on 0");
    power_up_request();
    wait_restart(100, "power-up after a loss in a drain");

    // loss of pwr_good in mid-traffic, at three points
    for (int loss = 0; loss < 3; loss++) begin
      for (int s = 0; s < 3; s++) for (int i = 0; i < 2; i++) add_burst(s, s, BURST_WORDS);
      tick(700 + 600 * loss);
      for (int s = 0; s < SOURCES; s++) source_paused[s] = 1'b1;
      while (holding) tick(1);
      set_readies(READY_NEVER, 0, READY_NEVER, 0);
      tick(12);
      $display("pwr_good lost with %0d bursts in flight", in_flight);
      flush_allowed = 1'b1;
      down_allowed  = 1'b1;
      pwr_good      = 1'b0;
      waited = 0;
      while (!pwr_dn_ready && waited < 20) begin
        tick(1);
        waited++;
      end
      if (waited > 5) fail($sformatf("pwr_dn_ready rose %0d cycles after pwr_good fell", waited));
      model_lose();
      flush_sources();
      tick(10);
      flush_allowed = 1'b0;
      set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
      tick(20);
      read_expect(ADDR_STATUS, status_word(STATE_OFF, 1'b0, 1'b1, 1'b1, 1'b1, 0), "after loss of pwr_good");
      read_expect(ADDR_BUFFER_STATUS, 16'h0000, "after loss of pwr_good");
      check_counters("after loss of pwr_good");
      check_carrier_states("after loss of pwr_good");
      tick(100);
      pwr_good = 1'b1;
      wait_restart(100, "power-up after loss of pwr_good");
    end
    records_waiting_at_loss();
    for (int s = 0; s < 3; s++) add_burst(s, s, BURST_WORDS);
    final_checks();
  endtask

  // DRAIN LIMIT EXPIRY
  // An open burst that egress has caught up with must be closed as truncated once the drain has
  // lasted limit x 16 cycles. A limit of 0x100 lasts 4096 cycles, beyond the 12-bit count of smaller limits.
  task automatic drain_limit_expiry(input logic [15:0] limit);
    int open_burst;
    int request;
    int acknowledged;
    write(ADDR_DRAIN_LIMIT, limit);
    void'(add_plan(1, 2, 45, 1'b1, 1'b0));
    wait_cycles_for_source(1, 2000);
    stall_exempt = 1'b1;
    wait_catch_up(2, 3000);
    open_burst = carrier_burst[2];
    mark_pending(2);
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    request      = access_start;
    acknowledged = access_end;
    up_requested = 1'b0;
    wait_down_ready(16 * int'(limit) + 400, $sformatf("drain limit %04x", limit));
    stall_exempt = 1'b0;
    if (!burst_done[open_burst] || burst_eob_at[open_burst] < request + 16 * int'(limit)
        || burst_eob_at[open_burst] > acknowledged + 16 * int'(limit) + 16)
      fail($sformatf("a drain limit of %04x closed %s at cycle %0d, the request was at %0d to %0d", limit, burst_text(open_burst),
                     burst_eob_at[open_burst], request, acknowledged));
    board_cycle(50);
    power_up_request();
    wait_restart(100, $sformatf("power-up after a drain limit of %04x", limit));
    check_counters($sformatf("drain limit %04x", limit));
  endtask

  // RECORDS WAITING AT A LOSS OF PWR_GOOD
  // est_ready stays low until records fill both entries of the estimate port, then pwr_good falls.
  // The port registers are cleared with the loss, so no record may show on est_ afterwards.
  task automatic records_waiting_at_loss();
    int waited;
    wait_idle(8000);
    set_readies(READY_NEVER, 0, READY_ALWAYS, 100);
    for (int s = 0; s < 4; s++) begin
      setup_source(s, 0, core_cycle + 1);
      add_burst(s, s, WINDOW + 6);
    end
    tick(2500);
    if (!est_valid) fail("no record waiting on est_ before the loss of pwr_good");
    flush_allowed = 1'b1;
    down_allowed  = 1'b1;
    pwr_good      = 1'b0;
    waited = 0;
    while (!pwr_dn_ready && waited < 20) begin
      tick(1);
      waited++;
    end
    model_lose();
    flush_sources();
    tick(10);
    flush_allowed = 1'b0;
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    tick(200);
    if (est_valid || out_valid) fail($sformatf("est_valid %0d out_valid %0d after a loss of pwr_good with records waiting", est_valid, out_valid));
    check_counters("loss with records waiting");
    pwr_good = 1'b1;
    wait_restart(100, "power-up after a loss with records waiting");
    tick(200);
    if (est_valid || out_valid) fail($sformatf("est_valid %0d out_valid %0d after the restart, with no burst sent", est_valid, out_valid));
  endtask

  // REGISTERS AND REQUESTS THAT MEET
  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] remaining;
    logic [5:0]  writable [7];
    logic [15:0] masks [7];
    int total;
    writable = '{ADDR_CARRIER_EN, ADDR_DRAIN_LIMIT, ADDR_THRESHOLD, ADDR_UW_0, ADDR_UW_0 + 6'd1, ADDR_UW_0 + 6'd2, ADDR_UW_0 + 6'd3};
    masks    = '{16'h003F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};

    // reset values with the rail still down
    start_up(1'b0);
    tick(20);
    for (int a = 0; a < 64; a++) read_expect(a[5:0], reset_value(a[5:0]), "reset value");
    if (in_ready || pwr_dn_ready) fail("in_ready or pwr_dn_ready high before pwr_good");
    pwr_good = 1'b1;
    wait_domain_on(200);
    read_expect(ADDR_STATUS, status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0), "on");

    // read-write registers
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int i = 0; i < 7; i++) begin
        case (pattern)
          0:       value = 16'h5555;
          1:       value = 16'hAAAA;
          default: value = 16'h1C3B + 16'h2417 * i[15:0];
        endcase
        write(writable[i], value & masks[i]);
      end
      for (int i = 0; i < 7; i++) read_expect(writable[i], shadow[writable[i]], "read-write register");
    end
    write(ADDR_CTRL, 16'h0001);
    read_expect(ADDR_CTRL, 16'h0001, "CTRL");

    // read-only and unmapped addresses ignore writes
    for (int a = 0; a < 64; a++) begin
      if (is_read_write(a[5:0]) || is_counter(a[5:0])) continue;
      write_register(a[5:0], 16'hFFFF, previous);
      if (a == ADDR_STATUS && previous !== status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0)) fail($sformatf("write of STATUS returned %04x", previous));
      if (a == ADDR_BUFFER_STATUS && previous !== 16'h0000) fail($sformatf("write of BUFFER_STATUS returned %04x", previous));
      if (a >= ADDR_CARRIER_STATE && a < ADDR_CARRIER_STATE + CARRIERS && previous !== 16'h0000) fail($sformatf("write of 0x%02x returned %04x", a, previous));
      if (a == ADDR_STATUS) read_expect(a[5:0], status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 0), "STATUS after a write");
      else read_expect(a[5:0], reset_value(a[5:0]), "read-only or unmapped after a write");
    end
    for (int i = 0; i < 7; i++) read_expect(writable[i], shadow[writable[i]], "after writes elsewhere");
    read_expect(ADDR_CTRL, 16'h0001, "CTRL after writes elsewhere");

    // counters count their events and clear on a write
    configure(6'h3F, file_threshold);
    for (int s = 0; s < 4; s++) setup_source(s, 0, core_cycle + 1);
    add_burst(0, 7, 5);
    add_burst(1, 0, 40);
    add_burst(1, 0, 10);
    void'(add_plan(2, 1, 60, 1'b1, 1'b0));
    add_burst(2, 1, 35);
    wait_idle(8000);
    check_counters("events");
    for (int i = 0; i < COUNTERS; i++) begin
      total = count[i];
      write_register(ADDR_BURSTS + i[5:0], 16'h5A5A, previous);
      if (int'(previous) != total) fail($sformatf("clearing counter 0x%02x returned %0d, expected %0d", ADDR_BURSTS + i, previous, total));
    end
    check_counters("cleared");

    // a counter read or cleared in the cycle of its event
    void'(add_plan(0, 7, 400, 1'b0, 1'b0));
    tick(60);
    read_counter_range(COUNT_DROPPED);
    write_register(ADDR_DROPPED_BEATS, 16'h0000, previous);
    wait_cycles_for_source(0, 2000);
    tick(30);
    read_register(ADDR_DROPPED_BEATS, remaining);
    if (int'(previous) + int'(remaining) != 400 || previous == 0 || remaining == 0)
      fail($sformatf("DROPPED_BEATS cleared mid-stream: %0d before and %0d after, for 400 beats", previous, remaining));
    count[COUNT_DROPPED] = remaining;
    for (int i = 0; i < 300; i++) void'(add_plan(0, 0, 1, 1'b1, 1'b1));
    tick(80);
    write_register(ADDR_SHORT, 16'h0000, previous);
    wait_cycles_for_source(0, 2000);
    tick(30);
    read_register(ADDR_SHORT, remaining);
    if (int'(previous) + int'(remaining) != 300 || previous == 0 || remaining == 0)
      fail($sformatf("SHORT cleared mid-stream: %0d before and %0d after, for 300 bursts", previous, remaining));
    count[COUNT_SHORT] = remaining;
    check_counters("after clears that met events");

    // refused starts during a drain, cleared mid-stream, then back on
    write(ADDR_DRAIN_LIMIT, 16'h0100);
    void'(add_plan(1, 1, 40, 1'b1, 1'b0));
    wait_cycles_for_source(1, 1000);
    stall_exempt = 1'b1;
    down_allowed = 1'b1;
    write(ADDR_CTRL, 16'h0000);
    up_requested = 1'b0;
    tick(4);
    draining = 1'b1;
    read_expect(ADDR_STATUS, status_word(STATE_DRAIN, 1'b1, 1'b0, 1'b0, 1'b0, 1), "drain");
    for (int i = 0; i < 300; i++) void'(add_plan(2, 2, 1, 1'b1, 1'b1));
    tick(80);
    write_register(ADDR_REFUSED, 16'h0000, previous);
    wait_cycles_for_source(2, 2000);
    tick(30);
    read_register(ADDR_REFUSED, remaining);
    if (int'(previous) + int'(remaining) != 300 || previous == 0 || remaining == 0)
      fail($sformatf("REFUSED cleared mid-stream: %0d before and %0d after, for 300 start beats", previous, remaining));
    count[COUNT_REFUSED] = remaining;
    power_up_request();
    draining     = 1'b0;
    down_allowed = 1'b0;
    read_expect(ADDR_STATUS, status_word(STATE_ON, 1'b1, 1'b0, 1'b0, 1'b0, 1), "back on");
    void'(add_plan(1, 1, 60, 1'b0, 1'b1));
    stall_exempt = 1'b0;
    wait_idle(8000);
    check_counters("refused");

    // clearing an enable as beats of that carrier arrive, with start beats of another
    void'(add_plan(0, 2, 400, 1'b1, 1'b1));
    for (int i = 0; i < 200; i++) void'(add_plan(1, 3, 1, 1'b1, 1'b1));
    tick(220);
    write(ADDR_CARRIER_EN, 16'h003B);
    wait_idle(8000);
    check_counters("enable cleared against beats");

    // setting an enable as start beats of that carrier arrive
    for (int i = 0; i < 200; i++) void'(add_plan(0, 2, 1, 1'b1, 1'b1));
    tick(60);
    write(ADDR_CARRIER_EN, 16'h003F);
    wait_idle(8000);
    read_register(ADDR_DROPPED_BEATS, previous);
    read_register(ADDR_SHORT, remaining);
    if (int'(previous) + int'(remaining) != count[COUNT_DROPPED] + count[COUNT_SHORT] || int'(remaining) < count[COUNT_SHORT])
      fail($sformatf("enable set against start beats: DROPPED_BEATS %0d and SHORT %0d, expected a split of %0d with SHORT at least %0d",
                     previous, remaining, count[COUNT_DROPPED] + count[COUNT_SHORT], count[COUNT_SHORT]));
    count[COUNT_DROPPED] = previous;
    count[COUNT_SHORT]   = remaining;

    // a counter stops at 0xFFFF
    for (int i = 0; i < 132; i++) void'(add_plan(0, 6, 500, 1'b0, 1'b0));
    wait_cycles_for_source(0, 70000);
    wait_idle(8000);
    read_expect(ADDR_DROPPED_BEATS, 16'hFFFF, "saturated counter");
    write(ADDR_DROPPED_BEATS, 16'h0000);
    count[COUNT_DROPPED] = 0;

    // carrier state and buffer status with open bursts
    void'(add_plan(0, 1, 77, 1'b1, 1'b0));
    void'(add_plan(1, 4, 35, 1'b1, 1'b0));
    wait_cycles_for_source(0, 1000);
    wait_cycles_for_source(1, 1000);
    stall_exempt = 1'b1;
    tick(50);
    check_carrier_states("open bursts");
    void'(add_plan(0, 1, 10, 1'b0, 1'b1));
    void'(add_plan(1, 4, 5, 1'b0, 1'b1));
    stall_exempt = 1'b0;
    enables_cleared_together();
    final_checks();
  endtask

  // ENABLES CLEARED TOGETHER
  // The carriers below one streaming carrier hold open bursts, and one write clears every enable.
  // The closes go out lowest carrier first, so beats of the streaming carrier are dropped while it
  // waits for its own close, which must still end its burst in its own buffer.
  task automatic enables_cleared_together();
    for (int top = 1; top < CARRIERS; top++) begin
      wait_idle(8000);
      write(ADDR_CARRIER_EN, 16'h003F);
      for (int c = 0; c < top; c++) begin
        setup_source(c, 0, core_cycle + 1);
        void'(add_plan(c, c, WINDOW + 4 + c, 1'b1, 1'b0));
      end
      for (int c = 0; c < top; c++) wait_cycles_for_source(c, 2000);
      setup_source(top, 0, core_cycle + 1);
      void'(add_plan(top, top, 300, 1'b1, 1'b1));
      tick(120);
      write(ADDR_CARRIER_EN, 16'h0000);
      wait_idle(8000);
      check_counters($sformatf("enables cleared with carrier %0d streaming", top));
    end
    check_carrier_states("enables cleared together");
    write(ADDR_CARRIER_EN, 16'h003F);
  endtask

  // WEAK COUNTER
  // A burst's flag follows from its vector's metric and the threshold, so the records that WEAK
  // must count are known when the bursts are planned.
  task automatic weak_round(input logic [15:0] threshold, input int bursts, input string what, output int flagged);
    int plan;
    int expected_bursts;
    int expected_weak;
    write(ADDR_THRESHOLD, threshold);
    expected_bursts = count[COUNT_BURSTS] + bursts;
    expected_weak   = count[COUNT_WEAK];
    flagged         = 0;
    for (int i = 0; i < bursts; i++) begin
      plan = add_plan(i % CARRIERS, i % CARRIERS, WINDOW + 7 * (i / CARRIERS) + i % 3, 1'b1, 1'b1);
      if ($signed(record_metric(plan_vector[plan])) < $signed(threshold)) flagged++;
    end
    expected_weak += flagged;
    if (expected_weak > 16'hFFFF) expected_weak = 16'hFFFF;
    wait_idle(20000);
    $display("%s: %0d of %0d records flagged", what, flagged, bursts);
    read_expect(ADDR_BURSTS, expected_bursts[15:0], what);
    read_expect(ADDR_WEAK, expected_weak[15:0], what);
    check_counters(what);
  endtask

  // One flagged record waits on est_ while the host reads or clears WEAK, and est_ready rises for
  // one cycle at offset cycles after the access starts. The core's cycle of the access is not seen
  // at the ports, so a sweep of offsets must cross it.
  task automatic weak_meet(input bit clear, input int offset, output logic [15:0] during, output logic [15:0] after);
    int waited;
    int bursts;
    waited = 0;
    while (!est_valid && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (!est_valid || !est_flags[0]) begin
      fail($sformatf("no flagged record waited on est_ to meet an access to WEAK (est_valid %0d est_flags %b)", est_valid, est_flags));
      return;
    end
    bursts = count[COUNT_BURSTS];
    @(negedge clk_host);
    est_take_cycle = core_cycle + offset;
    host_access(clear, ADDR_WEAK, 16'h0000, during, 1'b1);
    while (core_cycle <= est_take_cycle + 1) tick(1);
    est_take_cycle = -1;
    if (count[COUNT_BURSTS] != bursts + 1) fail($sformatf("the record was not taken %0d cycles into the access to WEAK", offset));
    read_register(ADDR_WEAK, after);
  endtask

  task automatic weak_sweep(input bit clear, input int offsets);
    logic [15:0] during;
    logic [15:0] after;
    int          held;
    int          earlier;
    int          later;
    string       access;
    earlier = 0;
    later   = 0;
    if (clear) access = "cleared";
    else access = "read";
    for (int offset = 1; offset <= offsets; offset++) begin
      held = count[COUNT_WEAK];
      weak_meet(clear, offset, during, after);
      if (clear) begin
        if (during == held[15:0] && after == 16'h0001) later++;
        else if (during == held[15:0] + 16'h0001 && after == 16'h0000) earlier++;
        else fail($sformatf("WEAK at %0d cleared with a record taken %0d cycles into the access returned %0d, then read %0d",
                            held, offset, during, after));
        count[COUNT_WEAK] = after;
      end else begin
        if (during == held[15:0]) later++;
        else if (during == held[15:0] + 16'h0001) earlier++;
        else fail($sformatf("WEAK at %0d read %0d with a record taken %0d cycles into the access", held, during, offset));
        if (after != held[15:0] + 16'h0001) fail($sformatf("WEAK at %0d read %0d after a record met a read", held, after));
      end
    end
    $display("WEAK %s against a record: taken before the access %0d times, with or after it %0d times", access, earlier, later);
    if (earlier == 0 || later == 0) fail($sformatf("the record offsets did not cross the cycle in which WEAK is %s", access));
  endtask

  task automatic test_weak();
    logic [15:0] value;
    logic [15:0] previous;
    int          flagged;
    int          kept;
    model_reset();
    shadow_reset();
    flush_sources();
    start_up(1'b1);
    read_expect(ADDR_WEAK, 16'h0000, "WEAK reset value");
    wait_domain_on(200);
    configure(6'h3F, 16'h0000);
    for (int s = 0; s < CARRIERS; s++) setup_source(s, 0, core_cycle + 1);

    // records below the threshold and others
    weak_round(median_metric(), 24, "WEAK at the median metric", flagged);
    if (flagged == 0 || flagged == 24) fail($sformatf("%0d of 24 records flagged at the median metric, so WEAK and BURSTS cannot differ", flagged));
    weak_round(16'h8000, 12, "WEAK with no record flagged", flagged);
    if (flagged != 0) fail($sformatf("%0d records flagged below the lowest threshold", flagged));
    weak_round(16'h7FFF, 12, "WEAK with every record flagged", flagged);
    if (flagged != 12) fail($sformatf("only %0d of 12 records flagged below the highest threshold", flagged));

    // unmapped neighbours while WEAK is not 0
    for (int a = ADDR_WEAK + 1; a < ADDR_CARRIER_STATE; a++) read_expect(a[5:0], 16'h0000, "unmapped beside WEAK");
    write(ADDR_WEAK + 6'd1, 16'hFFFF);
    read_expect(ADDR_WEAK, count[COUNT_WEAK][15:0], "WEAK after a write of 0x17");

    // a write clears
    kept = count[COUNT_WEAK];
    write_register(ADDR_WEAK, 16'hA5A5, previous);
    if (int'(previous) != kept) fail($sformatf("clearing WEAK returned %0d, expected %0d", previous, kept));
    check_counters("WEAK cleared");

    // WEAK cleared and read in the cycle of a record
    // Every record here is flagged, and est_ready is held low so that each waits for its offset.
    set_readies(READY_NEVER, 0, READY_ALWAYS, 100);
    // Two passes of each sweep start at other phases of clk_host against clk_core.
    for (int i = 0; i < 84; i++) add_burst(i % CARRIERS, i % CARRIERS, WINDOW + 6);
    for (int pass = 0; pass < 2; pass++) begin
      weak_sweep(1'b1, 20);
      weak_sweep(1'b0, 20);
    end
    set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
    wait_idle(20000);
    check_counters("WEAK after the records that met accesses");

    // WEAK through a power-down and power-up
    weak_round(16'h7FFF, 6, "WEAK before the power-down", flagged);
    kept = count[COUNT_WEAK];
    power_down("WEAK power-down");
    read_expect(ADDR_WEAK, kept[15:0], "WEAK with the domain off");
    tick(30);
    pwr_good = 1'b0;
    tick(50);
    read_expect(ADDR_WEAK, kept[15:0], "WEAK with the rail down");
    pwr_good = 1'b1;
    power_up_request();
    wait_restart(200, "WEAK power-up");
    read_expect(ADDR_WEAK, kept[15:0], "WEAK after the power-up");
    weak_round(16'h7FFF, 6, "WEAK after the power-up", flagged);

    // rst_host_n alone leaves WEAK, read in the first host cycle after the reset
    kept = count[COUNT_WEAK];
    @(negedge clk_host);
    #5;
    rst_host_n = 1'b0;
    repeat (3) @(negedge clk_host);
    #7;
    rst_host_n = 1'b1;
    host_access(1'b0, ADDR_WEAK, 16'h0000, value);
    if (value !== kept[15:0]) fail($sformatf("WEAK read %04x in the first host cycle after rst_host_n, expected %04x", value, kept));
    weak_round(16'h7FFF, 6, "WEAK after rst_host_n", flagged);

    // rst_core_n clears WEAK, read in the first host cycle after the reset
    rst_core_n = 1'b0;
    model_reset();
    tick(10);
    rst_core_n = 1'b1;
    shadow_reset();
    host_access(1'b0, ADDR_WEAK, 16'h0000, value);
    if (value !== 16'h0000) fail($sformatf("WEAK read %04x in the first host cycle after rst_core_n", value));
    wait_domain_on(200);
    configure(6'h3F, 16'h0000);
    weak_round(16'h7FFF, 6, "WEAK after rst_core_n", flagged);

    // rst_core_n, then a clear of WEAK in the first host cycle after the reset
    rst_core_n = 1'b0;
    model_reset();
    tick(10);
    rst_core_n = 1'b1;
    shadow_reset();
    host_access(1'b1, ADDR_WEAK, 16'h0000, value);
    if (value !== 16'h0000) fail($sformatf("clearing WEAK in the first host cycle after rst_core_n returned %04x", value));
    read_expect(ADDR_WEAK, 16'h0000, "WEAK after a clear in the first host cycle after rst_core_n");
    wait_domain_on(200);
    configure(6'h3F, median_metric());
    weak_round(median_metric(), 12, "WEAK after a second rst_core_n", flagged);
    final_checks();
  endtask

  // WEAK SATURATION
  // 65,535 records take over two million cycles, so WEAK is preset near its limit instead. Only
  // tb/unit/bte_weak_saturation_tb.sv, which wraps this bench on the RTL, answers the preset.
  task automatic test_weak_saturation();
    logic [15:0] previous;
    int          flagged;
    int          waited;
    start_up(1'b1);
    wait_domain_on(200);
    configure(6'h3F, 16'h7FFF);
    for (int s = 0; s < CARRIERS; s++) setup_source(s, 0, core_cycle + 1);
    weak_round(16'h7FFF, 6, "WEAK before the preset", flagged);

    // preset by the wrapper
    preset_counter = COUNT_WEAK;
    preset_value   = 16'hFFF9;
    preset_calls++;
    waited = 0;
    while (preset_served != preset_calls && waited < 100) begin
      tick(1);
      waited++;
    end
    if (preset_served != preset_calls) begin
      $display("WEAK saturation not checked: no preset answered, so this build lacks the RTL wrapper bte_weak_saturation_tb");
      fail("WEAK saturation could not run");
      return;
    end
    count[COUNT_WEAK] = preset_value;
    read_expect(ADDR_WEAK, 16'hFFF9, "WEAK preset");

    // counting stops at 0xFFFF
    weak_round(16'h7FFF, 12, "WEAK saturated", flagged);
    weak_round(median_metric(), 12, "WEAK held at 0xFFFF", flagged);
    write_register(ADDR_WEAK, 16'h0000, previous);
    if (previous !== 16'hFFFF) fail($sformatf("clearing the saturated WEAK returned %04x", previous));
    weak_round(16'h7FFF, 6, "WEAK after a clear at 0xFFFF", flagged);
    final_checks();
  endtask

  // RANDOM MIXED TRAFFIC
  task automatic random_item(input int source, input int tag);
    int choice;
    choice = pick(100);
    if (choice < 45) begin
      add_burst(source, tag, BURST_WORDS);
    end else if (choice < 60) begin
      add_burst(source, tag, pick_range(WINDOW, BURST_WORDS - 1));
    end else if (choice < 68) begin
      add_burst(source, tag, pick_range(1, WINDOW - 1));
    end else if (choice < 78) begin
      add_burst(source, tag, pick_range(BURST_WORDS + 1, BURST_WORDS + 20));
    end else if (choice < 93) begin
      void'(add_plan(source, tag, pick_range(WINDOW, 300), 1'b1, 1'b0));
      add_burst(source, tag, pick_range(WINDOW, BURST_WORDS));
    end else begin
      void'(add_plan(source, tag, pick_range(1, 5), 1'b0, pick(2)));
    end
  endtask

  task automatic test_random();
    logic [5:0]  enables;
    logic [15:0] value;
    int          mode;
    enables = pick(64);
    for (int i = 0; i < 3; i++) enables[pick(CARRIERS)] = 1'b1;
    start_up(1'b1);
    wait_domain_on(200);
    configure(enables, pick(2) ? file_threshold : median_metric());
    $display("random traffic with enables %b", enables);
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < CARRIERS; s++) begin
        setup_source(s, pick(4) == 0 ? pick_range(1, 6) : 0, core_cycle + 1 + pick(1500));
        for (int i = pick_range(2, 4); i > 0; i--) random_item(s, (s + round) % CARRIERS);
      end
      setup_source(CARRIERS, 3, core_cycle + 1 + pick(3000));
      for (int i = 0; i < 4; i++) void'(add_plan(CARRIERS, 6 + pick(2), pick_range(1, 8), pick(2), pick(2)));
      in_gap_percent = pick(30);
      while (!sources_empty()) begin
        mode = pick(10);
        if (mode < 5) set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
        else if (mode < 9) set_readies(READY_RANDOM, pick_range(30, 90), READY_RANDOM, pick_range(30, 90));
        else set_readies(READY_RANDOM, 70, READY_NEVER, 0);
        tick(pick_range(200, 500));
        read_counter_range(pick(COUNTERS));
        read_register(ADDR_STATUS, value);
        if (value[7:0] != 8'h0A || value[15:13] != 3'b000) fail($sformatf("STATUS %04x in traffic", value));
      end
      set_readies(READY_ALWAYS, 100, READY_ALWAYS, 100);
      wait_idle(40000);
      check_counters("random round");
      write(ADDR_THRESHOLD, pick(65536));
    end
    final_checks();
  endtask
