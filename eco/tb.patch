diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -43,7 +43,8 @@
        completion fields, padding zero, error completions as a header alone,
        read data, order per source, at most 512 other completions (two for
        every tag) sent between the time a completion is free to leave and
-       its own egress
+       its own egress, eight completions taken two per hclk edge leaving
+       within 9 lclk cycles
    * - ``hreq``
      - arrival order across both classes, local line address, write data,
        tag range of the class, no tag issued twice, credits per class, tags in
@@ -92,12 +93,13 @@
 
    * - Plusargs
      - What the run does
-   * - ``+test=workload +seed=34``
+   * - ``+test=workload +seeds=34,16,38``
      - Alternating reads and writes at saturation for 6,000 cycles, then
-       writes only and reads only for 3,000 each. Prints the four rates and
-       ``FIGURE throughput_pct``, the lowest of them. Seed 34 is the worst of
-       seeds 0 to 199 (completions out at 99.942%, printed 99.9; design
-       review row R4), so the figure is set by it.
+       writes only and reads only for 3,000 each, once for each seed of the
+       list. Prints the four rates of each seed and ``FIGURE
+       throughput_pct``, the lowest rate over all the seeds. Seeds 16 and 38
+       are among the worst of seeds 0 to 199 on release 1.0, where their
+       completions leave at 99.962%.
    * - ``+test=latency``
      - 64 isolated reads and writes at every payload slot and hclk phase.
        Prints ``FIGURE req_latency_cycles`` and fails above 14.
@@ -111,7 +113,14 @@
        completed once on each completion header and followed by a completion
        for the freed tag, which must be dropped. Last, a chain of three reads
        completed from the tail back to the head while every other read tag
-       is held, with a tag ending in 11 steered to the third.
+       is held, with a tag ending in 11 steered to the third. Then eight
+       write completions returned in order, two per hclk edge, first from
+       eight sources and then from one. From one source they repeat the lost
+       lane of workload seed 16: a lone head and its successor are taken at
+       one edge, and the rest of the chain is done behind them. Both bursts
+       must leave on ``ltx`` within 9 lclk cycles, which is one completion
+       per lclk cycle and one cycle more for the slot of the first in its
+       flit.
    * - ``+test=violation +seed=2``
      - Every violation reason in mid-traffic with a segment written on the
        way, three rounds of 129 failing writes each followed by a permitted
@@ -152,17 +161,27 @@
    * - ``+test=roundtrip +seed=10``
      - Saturation with a core round trip of 200 lclk cycles. Prints the
        request rate, the tag use per bank and the time a read is held, and
-       fails unless the rate is 100.0. Then ``rst_n`` in mid-traffic and a
+       fails below 100%. Then ``rst_n`` in mid-traffic and a
        burst of 64 reads and 64 writes with every completion held, whose
        tags must differ by at most 4 between the banks of a class.
 
-The rates are counted at the ports over a steady window and printed to one
-decimal. Requests in are counted between two rises of ``lrx_ready``, and
-completions out between two hclk edges at which the proxy holds the fewest
-completions taken from the core and not yet sent. The data rates are counted
-over a whole number of flits. A proxy that keeps up therefore gives exactly
-100. The mixed phases alternate reads and writes, because a random mix offers
-less than one request per cycle during a run of writes.
+The rates are counted at the ports over a steady window. Requests in are
+counted between two rises of ``lrx_ready``, and completions out between two
+hclk edges at which the proxy holds the fewest completions taken from the core
+and not yet sent. The data rates are counted over a whole number of flits. A
+proxy that keeps up therefore gives exactly 100. The mixed phases alternate
+reads and writes, because a random mix offers less than one request per cycle
+during a run of writes. Rates are printed to three decimals and judged
+unrounded, since one completion lost in a window of 2,600 to 5,200 cycles is
+only 0.038 to 0.019%.
+
+Each seed of ``+seeds`` starts afresh: both resets are asserted, and the
+partners, the reference model and every counter and record of the bench
+return to their power-up values. pclk and the divider pulse restart from the
+phases that the seed draws, counted from the next falling edge of lclk. The
+ingress opens on the pclk handshake, and a shift of one cycle there moves
+every rate window. A seed therefore gives the same rates in a list as in a run
+of its own. Without ``+seeds`` the run takes the seed of ``+seed``.
 
 
 Running
diff -ruN a/tb/gim_proxy_tb.sv b/tb/gim_proxy_tb.sv
--- a/tb/gim_proxy_tb.sv
+++ b/tb/gim_proxy_tb.sv
@@ -103,6 +103,8 @@
 
   string     test_name = "workload";
   int        seed = 0;
+  int        seeds [$];
+  int        pclk_generation = 0;
   real       period_ns = 1.0;
   real       pclk_period_ns = 10.0;
   longint    cycle_limit = 40000;
@@ -1196,7 +1198,7 @@
     end
   endtask
 
-  function automatic void finish_run();
+  function automatic void report_run();
     $display("summary: %0d lclk cycles, %0d completions on egress, %0d issued, %0d events, latency max %0d, %0d apb wait states after presetn",
              cycle, cpl_seen, issued_count, events_seen, latency_max, apb_window_waits);
     $display("banks: most tags at the core %0d read %0d write, bank skew %0d read %0d write", in_use_max[0],
@@ -1204,6 +1206,10 @@
     $display("fairness: free completions waited at most %0d lclk, overtaken by at most %0d", free_wait_max,
              overtaken_max);
     $display("lines: at most %0d passing writes between ingress and hreq", writes_held_max);
+  endfunction
+
+  function automatic void finish_run();
+    report_run();
     if (ref_model.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1284,6 +1290,166 @@
     end
   endtask
 
+  // Both resets are asserted and the bench returns to its power-up state, so that a later seed of a run sees
+  // what a run of its own would see. The next falling edge of lclk stands for time zero, pclk included,
+  // because the ingress opens on the pclk handshake and a shift of one cycle there moves every rate window.
+  task automatic fresh_start(int value);
+    real pclk_phase;
+    tick();
+    rst_n = 0;
+    presetn = 0;
+    seed = value;
+
+    // time base and checks
+    cycle = 0;
+    hcycle = 0;
+    qcycle = 0;
+    part_count = '0;
+    hclk_rise = 0;
+    qclk_rise = 0;
+    div_sync = 0;
+    lclk_since_release = 0;
+    hclk_since_release = 0;
+    qclk_since_release = 0;
+    reset_edges = 0;
+    judging = 0;
+    after_test_mode = 0;
+    reset_change_time = -1.0;
+    rst_release_time = 0.0;
+    presetn_release_time = 0.0;
+    presetn_fall_time = -1.0;
+    pclk_reset_edges = 0;
+    pclk_release_edges = 0;
+    pclk_judging = 0;
+    apb_window_waits = 0;
+    presetn_busy = 0;
+    pclk_stopped = 0;
+    test_mode = 0;
+    scan_en = 0;
+    scan_in = '0;
+
+    // port drives
+    lrx_valid = 0;
+    lrx_data = '0;
+    lrx_last = 0;
+    ltx_ready = 0;
+    ltx_credit = 0;
+    hreq_rd_credit = '0;
+    hreq_wr_credit = '0;
+    hcpl_valid = '0;
+    hcpl_hdr0 = '0;
+    hcpl_hdr1 = '0;
+    hcpl_data = '0;
+    mgt_in_valid = 0;
+    mgt_in_data = '0;
+    mgt_out_ready = 0;
+    lrx_valid_next = 0;
+    lrx_last_next = 0;
+    lrx_data_next = '0;
+    ltx_ready_next = 0;
+    ltx_credit_next = 0;
+    hreq_rd_credit_next = '0;
+    hreq_wr_credit_next = '0;
+    hcpl_valid_next = '0;
+    hcpl_hdr0_next = '0;
+    hcpl_hdr1_next = '0;
+    hcpl_data_next = '0;
+    mgt_in_valid_next = 0;
+    mgt_in_data_next = '0;
+    mgt_out_ready_next = 0;
+
+    // ingress and traffic
+    rx_beat = 0;
+    link_credits = link_allotment;
+    credit_due = 0;
+    ingress_must_wait = 1;
+    ingress_open = 0;
+    open_deadline = 0.0;
+    open_deadline_armed = 0;
+    rx_stall_cycles = 0;
+    gen_auto = 0;
+    gen_read_pct = 50;
+    gen_empty_pct = 0;
+    gen_gap_pct = 0;
+    gen_range_fail_pct = 0;
+    gen_reuse_pct = 30;
+    gen_alternate = 0;
+    gen_last_write = 0;
+    gen_source_base = 12'h010;
+    gen_source_count = 16;
+    gen_index.delete();
+    gen_bad_source_pct = 0;
+    gen_bad_source = 12'h0;
+    gen_bad_index.delete();
+
+    // egress
+    tx_beat = 0;
+    tx_open = 0;
+    tx_data_left = 0;
+    tx_prev_valid = 0;
+    tx_prev_ready = 0;
+    tx_prev_data = '0;
+    tx_prev_last = 0;
+    ltx_credit_view = 0;
+    ltx_owed = 0;
+    ltx_due.delete();
+    ltx_credit_hold = 0;
+    ltx_ready_pct = 100;
+    ltx_block_until = 0;
+    cpl_seen = 0;
+    read_hold_sum = 0;
+    read_hold_count = 0;
+
+    // core
+    core_pending.delete();
+    core_memory.delete();
+    core_rt_min = 2;
+    core_rt_max = 2;
+    core_random_order = 0;
+    core_hold_all = 0;
+    core_slot = -1;
+    inject_tag.delete();
+    inject_data.delete();
+    inject_error.delete();
+    inject_duplicate = 0;
+    inject_same_cycle = 0;
+    same_cycle_window = 0;
+    issued_count = 0;
+    limit_check = 0;
+    sources_active_max = 0;
+    latency_max = 0;
+    writes_held_max = 0;
+    free_wait_max = 0;
+    overtaken_max = 0;
+    taken_now = 0;
+
+    // management fabric
+    mgt_queue.delete();
+    mgt_present_cycle = 0;
+    mgt_presenting = 0;
+    mgt_wait_max = 0;
+    mgt_transfers = 0;
+    mgt_first_transfer = 0;
+    mgt_last_transfer = 0;
+    mgt_ready_pct = 100;
+    mgt_block_until = 0;
+    mgt_prev_valid = 0;
+    mgt_prev_ready = 0;
+    mgt_prev_data = '0;
+    events_seen = 0;
+
+    // pclk from its phase and the divider pulse from its first edge, counted from the falling edge
+    pclk_phase = seed_start(value);
+    pclk_generation++;
+    pclk = 0;
+    fork
+      pclk_run(pclk_phase + period_ns / 4.0, pclk_generation);
+    join_none
+    @(negedge lclk);
+    #(period_ns / 4.0);
+    div_sync = 0;
+  endtask
+
   task automatic power_up();
     rst_n = 0;
     presetn = 0;
@@ -1445,22 +1611,13 @@
     return 100.0 * real'(total) / real'(14 * flits);
   endfunction
 
-  function automatic real round_tenth(real value);
-    return $floor(value * 10.0 + 0.5) / 10.0;
-  endfunction
-
   // tests
 
-  task automatic test_workload();
-    int  a_start;
-    int  a_end;
-    int  b_start;
-    int  c_start;
-    real requests_in;
-    real completions_out;
-    real write_data;
-    real read_data;
-    real lowest;
+  task automatic workload_seed(output real rates [4]);
+    int a_start;
+    int a_end;
+    int b_start;
+    int c_start;
     core_rt_min = 12;
     core_rt_max = 12;
     power_up();
@@ -1483,20 +1640,39 @@
     wait_idle();
     check_counters();
 
-    requests_in = rate_aligned(a_start + 800, a_end, 1);
-    completions_out = rate_completions(a_start + 800, a_end);
-    write_data = rate_slots(b_start + 800, 500, 1);
-    read_data = rate_slots(c_start + 800, 500, 0);
-    lowest = requests_in;
-    if (completions_out < lowest)
-      lowest = completions_out;
-    if (write_data < lowest)
-      lowest = write_data;
-    if (read_data < lowest)
-      lowest = read_data;
-    $display("rates: requests in %0.3f%%, completions out %0.3f%%, write data in %0.3f%%, read data out %0.3f%%",
-             requests_in, completions_out, write_data, read_data);
-    $display("FIGURE throughput_pct %0.1f", round_tenth(lowest));
+    rates[0] = rate_aligned(a_start + 800, a_end, 1);
+    rates[1] = rate_completions(a_start + 800, a_end);
+    rates[2] = rate_slots(b_start + 800, 500, 1);
+    rates[3] = rate_slots(c_start + 800, 500, 0);
+  endtask
+
+  task automatic test_workload();
+    real   rates [4];
+    real   seed_lowest [$];
+    real   lowest;
+    string worst = "";
+    foreach (seeds[i]) begin
+      if (i > 0) begin
+        report_run();
+        fresh_start(seeds[i]);
+      end
+      workload_seed(rates);
+      seed_lowest.push_back(rates[0]);
+      for (int r = 1; r < 4; r++)
+        if (rates[r] < seed_lowest[i])
+          seed_lowest[i] = rates[r];
+      $display("workload seed %0d: requests in %0.3f%%, completions out %0.3f%%, write data in %0.3f%%, read data out %0.3f%%, lowest %0.3f%%",
+               seeds[i], rates[0], rates[1], rates[2], rates[3], seed_lowest[i]);
+    end
+    lowest = seed_lowest[0];
+    foreach (seed_lowest[i])
+      if (seed_lowest[i] < lowest)
+        lowest = seed_lowest[i];
+    foreach (seeds[i])
+      if ($sformatf("%0.3f", seed_lowest[i]) == $sformatf("%0.3f", lowest))
+        worst = {worst, worst == "" ? "" : " ", $sformatf("%0d", seeds[i])};
+    $display("workload: lowest rate %0.3f%% over %0d seeds, at seed %s", lowest, seeds.size(), worst);
+    $display("FIGURE throughput_pct %0.3f", lowest);
   endtask
 
   task automatic test_latency();
@@ -1702,6 +1878,61 @@
     wait_idle(4000);
   endtask
 
+  // Eight completions that the core returns in order, two per hclk edge, must leave at one per lclk cycle,
+  // within 8 lclk cycles and one more for the flit position of the first. From eight sources they are eight
+  // heads. From one source they are the chain of the lost lane of workload seed 16: a lone head taken with
+  // its successor at one edge, and the rest of the chain done behind them.
+  task automatic completion_burst(int sources);
+    localparam int LENGTH = 8;
+    gim_request burst [LENGTH];
+    string      what = sources == 1 ? "lone pick chain" : $sformatf("burst from %0d sources", sources);
+    longint     base = issued_count;
+    longint     taken_first = -1;
+    longint     taken_last = -1;
+    longint     out_first = -1;
+    int         taken = 0;
+    int         left = LENGTH;
+    core_random_order = 0;
+    core_hold_all = 1;
+    foreach (burst[k]) begin
+      burst[k] = make_request(1, 12'h730 + k % sources, make_addr(k, 34'h65000 + 34'(8 * sources + k)));
+      push_request(burst[k]);
+    end
+    wait_issued(base + LENGTH, 400, what);
+    tick(20);
+
+    release_all();
+    for (int waited = 0; left > 0 && waited < 400; waited++) begin
+      tick();
+      taken = 0;
+      left = 0;
+      foreach (burst[k]) begin
+        taken += burst[k].core_done;
+        left += ref_model.active.exists(burst[k].id);
+      end
+      if (taken > 0 && taken_first < 0)
+        taken_first = cycle;
+      if (taken == LENGTH && taken_last < 0)
+        taken_last = cycle;
+      if (left < LENGTH && out_first < 0)
+        out_first = cycle;
+    end
+    if (left > 0) begin
+      fail($sformatf("%s: %0d of %0d completions never left on ltx", what, left, LENGTH));
+    end else begin
+      $display("%s: %0d completions taken over %0d lclk cycles, out on ltx over %0d", what, LENGTH,
+               taken_last - taken_first + 1, cycle - out_first + 1);
+      if (taken_last - taken_first + 1 > LENGTH - 1)
+        fail($sformatf("%s: the core returned the %0d completions over %0d lclk cycles, not two per hclk edge", what,
+                       LENGTH, taken_last - taken_first + 1));
+      if (cycle - out_first + 1 > LENGTH + 1)
+        fail($sformatf("%s: %0d completions taken two per hclk edge left ltx over %0d lclk cycles, more than the %0d of one per lclk cycle (a release lane left empty)",
+                       what, LENGTH, cycle - out_first + 1, LENGTH + 1));
+    end
+    core_random_order = 1;
+    wait_idle();
+  endtask
+
   task automatic test_order();
     longint base;
     core_random_order = 1;
@@ -1781,6 +2012,8 @@
 
     tag_sweep();
     follow_chain();
+    completion_burst(8);
+    completion_burst(1);
     check_counters();
     $display("order: most sources in flight %0d", sources_active_max);
   endtask
@@ -1891,9 +2124,9 @@
       tick(2500);
       rate = rate_aligned(start + 800, int'(cycle), 1);
     end
-    $display("violation: requests in %0.2f%% with one source violating", rate);
-    if (round_tenth(rate) < 100.0)
-      fail($sformatf("requests in fell to %0.2f%% with one source violating", rate));
+    $display("violation: requests in %0.3f%% with one source violating", rate);
+    if (rate < 100.0)
+      fail($sformatf("requests in fell to %0.3f%% with one source violating", rate));
 
     // events dropped on a full queue
     gen_bad_source_pct = 0;
@@ -2417,13 +2650,13 @@
     while (mgt_queue.size() > 0)
       tick();
     rate = rate_aligned(int'(mgt_first_transfer) + 16, int'(mgt_last_transfer), 1);
-    $display("mgmt: requests in %0.2f%% during the rewrite, rewrite took %0d lclk, longest segment write wait %0d lclk",
+    $display("mgmt: requests in %0.3f%% during the rewrite, rewrite took %0d lclk, longest segment write wait %0d lclk",
              rate, mgt_last_transfer - mgt_first_transfer + 4, mgt_wait_max);
     if (mgt_last_transfer - mgt_first_transfer + 4 > 1024 + 16)
       fail($sformatf("mgmt: 256 segment writes took %0d lclk cycles, not the 1,024 of the full qclk rate",
                      mgt_last_transfer - mgt_first_transfer + 4));
-    if (round_tenth(rate) < 75.0)
-      fail($sformatf("mgmt: requests in fell to %0.2f%% during the rewrite, below 75%%", rate));
+    if (rate < 75.0)
+      fail($sformatf("mgmt: requests in fell to %0.3f%% during the rewrite, below 75%%", rate));
     tick(17);
 
     // every entry in use
@@ -2453,12 +2686,12 @@
     rate = rate_aligned(start + 1500, int'(cycle), 1);
     wait_idle();
     check_counters();
-    $display("roundtrip: requests in %0.2f%%, most tags at the core %0d read %0d write, bank skew %0d read %0d write",
+    $display("roundtrip: requests in %0.3f%%, most tags at the core %0d read %0d write, bank skew %0d read %0d write",
              rate, in_use_max[0], in_use_max[1], bank_skew_max[0], bank_skew_max[1]);
     $display("roundtrip: reads take %0.1f lclk from header to egress on average",
              real'(read_hold_sum) / real'(read_hold_count));
-    if (round_tenth(rate) < 100.0)
-      fail($sformatf("roundtrip: requests in %0.2f%% with a 200-cycle core round trip", rate));
+    if (rate < 100.0)
+      fail($sformatf("roundtrip: requests in %0.3f%% with a 200-cycle core round trip", rate));
 
     // rst_n in mid-traffic must leave every bank of each class full
     core_rt_min = 10;
@@ -2473,13 +2706,23 @@
     bank_burst(64, 64, 4);
   endtask
 
-  initial begin
-    real pclk_phase;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", period_ns));
-    rng = new(seed * 7919 + test_name.len());
+  // pclk from its phase until the next seed starts it again
+  task automatic pclk_run(real phase, int generation);
+    #(phase);
+    while (generation == pclk_generation) begin
+      #(pclk_period_ns / 2.0);
+      if (generation == pclk_generation)
+        pclk = ~pclk & ~pclk_stopped;
+    end
+  endtask
+
+  // random source, reference model, tags, divider phase and pclk of one seed
+  // the error count carries over, so that a failed seed fails the run
+  function automatic real seed_start(int value);
+    int errors = ref_model == null ? 0 : ref_model.errors;
+    rng = new(value * 7919 + test_name.len());
     ref_model = new();
+    ref_model.errors = errors;
     for (int s = 0; s < 4096; s++)
       otag_next[s] = '0;
     for (int c = 0; c < 2; c++) begin
@@ -2491,22 +2734,50 @@
       bank_skew_max[c] = 0;
     end
     div_phase = rng.range(0, 3);
-    rec_headers.push_back(0);
-    rec_wslots.push_back(0);
-    rec_ready.push_back(0);
-    rec_cpl.push_back(0);
-    rec_rslots.push_back(0);
-    rec_pad.push_back(0);
-    rec_taken.push_back(0);
-    rec_hclk.push_back(0);
+    rec_headers = {0};
+    rec_wslots = {0};
+    rec_ready = {0};
+    rec_cpl = {0};
+    rec_rslots = {0};
+    rec_pad = {0};
+    rec_taken = {0};
+    rec_hclk = {0};
     pclk_period_ns = 10.0 + 0.013 * real'(rng.range(0, 7));
-    pclk_phase = 0.1 + 0.37 * real'(rng.range(0, 20));
+    return 0.1 + 0.37 * real'(rng.range(0, 20));
+  endfunction
+
+  // +seeds=34,16,38 runs the workload once for each seed, and otherwise +seed gives the only one
+  function automatic void read_seeds();
+    string list;
+    int    start = 0;
+    if (!$value$plusargs("seeds=%s", list)) begin
+      seeds.push_back(seed);
+      return;
+    end
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start)
+          seeds.push_back(list.substr(start, i - 1).atoi());
+        start = i + 1;
+      end
+    if (seeds.size() == 0) begin
+      $display("ERROR %0.3f ns: no seed in +seeds=%s", $realtime, list);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    seed = seeds[0];
+  endfunction
+
+  initial begin
+    real pclk_phase;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    read_seeds();
+    pclk_phase = seed_start(seed);
     fork
       forever #(period_ns / 2.0) lclk = ~lclk;
-      begin
-        #(pclk_phase);
-        forever #(pclk_period_ns / 2.0) pclk = ~pclk & ~pclk_stopped;
-      end
+      pclk_run(pclk_phase, 0);
     join_none
 
     case (test_name)
