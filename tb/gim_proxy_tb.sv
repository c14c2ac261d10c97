`timescale 1ns/1ps

module gim_proxy_tb;
  import gim_ref_pkg::*;

  localparam int SOURCE_SLOTS = 32;
  // two completions for every tag
  localparam int OVERTAKEN_LIMIT = 512;

  logic          lclk = 0;
  logic          pclk = 0;
  logic          rst_n = 0;
  logic          presetn = 0;
  logic          div_sync = 0;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [31:0]   scan_in = '0;
  wire  [31:0]   scan_out;
  logic          lrx_valid = 0;
  wire           lrx_ready;
  logic [511:0]  lrx_data = '0;
  logic          lrx_last = 0;
  wire           lrx_credit;
  wire           ltx_valid;
  logic          ltx_ready = 0;
  wire  [511:0]  ltx_data;
  wire           ltx_last;
  logic          ltx_credit = 0;
  wire  [1:0]    hreq_valid;
  wire  [33:0]   hreq_hdr0;
  wire  [33:0]   hreq_hdr1;
  wire  [1023:0] hreq_data;
  logic [1:0]    hreq_rd_credit = '0;
  logic [1:0]    hreq_wr_credit = '0;
  logic [1:0]    hcpl_valid = '0;
  logic [9:0]    hcpl_hdr0 = '0;
  logic [9:0]    hcpl_hdr1 = '0;
  logic [1023:0] hcpl_data = '0;
  wire  [1:0]    hcpl_rd_credit;
  wire  [1:0]    hcpl_wr_credit;
  logic          mgt_in_valid = 0;
  wire           mgt_in_ready;
  logic [63:0]   mgt_in_data = '0;
  wire           mgt_out_valid;
  logic          mgt_out_ready = 0;
  wire  [63:0]   mgt_out_data;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  gim_proxy dut (
    .lclk           (lclk),
    .rst_n          (rst_n),
    .div_sync       (div_sync),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lrx_valid      (lrx_valid),
    .lrx_ready      (lrx_ready),
    .lrx_data       (lrx_data),
    .lrx_last       (lrx_last),
    .lrx_credit     (lrx_credit),
    .ltx_valid      (ltx_valid),
    .ltx_ready      (ltx_ready),
    .ltx_data       (ltx_data),
    .ltx_last       (ltx_last),
    .ltx_credit     (ltx_credit),
    .hreq_valid     (hreq_valid),
    .hreq_hdr0      (hreq_hdr0),
    .hreq_hdr1      (hreq_hdr1),
    .hreq_data      (hreq_data),
    .hreq_rd_credit (hreq_rd_credit),
    .hreq_wr_credit (hreq_wr_credit),
    .hcpl_valid     (hcpl_valid),
    .hcpl_hdr0      (hcpl_hdr0),
    .hcpl_hdr1      (hcpl_hdr1),
    .hcpl_data      (hcpl_data),
    .hcpl_rd_credit (hcpl_rd_credit),
    .hcpl_wr_credit (hcpl_wr_credit),
    .mgt_in_valid   (mgt_in_valid),
    .mgt_in_ready   (mgt_in_ready),
    .mgt_in_data    (mgt_in_data),
    .mgt_out_valid  (mgt_out_valid),
    .mgt_out_ready  (mgt_out_ready),
    .mgt_out_data   (mgt_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  string     test_name = "workload";
  int        seed = 0;
  int        seeds [$];
  int        reorder_seeds [$];
  int        classes_seeds [$];
  int        mix_seeds [$];
  int        classes_spread = 23;
  int        classes_held = 20;
  int        mix_period = 5;
  string     seed_name;
  int        pclk_generation = 0;
  real       period_ns = 1.0;
  real       pclk_period_ns = 10.0;
  longint    cycle_limit = 40000;
  gim_random rng;
  gim_ref    ref_model;

  // time base and partner dividers
  longint    cycle = 0;
  longint    hcycle = 0;
  longint    qcycle = 0;
  logic [1:0] part_count = '0;
  bit        hclk_rise = 0;
  bit        qclk_rise = 0;
  int        div_phase = 0;
  real       lclk_rise_time = -1.0;
  real       hclk_rise_time = -1.0;
  real       qclk_rise_time = -1.0;
  real       lclk_drive_time = -1.0;
  real       reset_change_time = -1.0;
  real       rst_release_time = 0.0;
  real       presetn_release_time = 0.0;
  int        lclk_since_release = 0;
  int        hclk_since_release = 0;
  int        qclk_since_release = 0;
  int        reset_edges = 0;
  bit        judging = 0;
  bit        after_test_mode = 0;

  // ingress link layer
  slot_t      rx_slot [$];
  gim_request rx_req [$];
  bit         rx_header [$];
  bit         rx_last_slot [$];
  gim_request beat_req [4];
  bit         beat_header [4];
  bit         beat_last_slot [4];
  logic       lrx_valid_next = 0;
  logic       lrx_last_next = 0;
  logic [511:0] lrx_data_next = '0;
  int         rx_beat = 0;
  int         link_allotment = 8;
  int         link_credits = 8;
  bit         credit_due = 0;
  bit         ingress_must_wait = 1;
  bit         ingress_open = 0;
  real        open_deadline = 0.0;
  bit         open_deadline_armed = 0;
  longint     rx_stall_cycles = 0;

  // traffic generator
  bit          gen_auto = 0;
  int          gen_read_pct = 50;
  int          gen_empty_pct = 0;
  int          gen_gap_pct = 0;
  int          gen_range_fail_pct = 0;
  int          gen_reuse_pct = 30;
  bit          gen_alternate = 0;
  bit          gen_last_write = 0;
  logic [11:0] gen_source_base = 12'h010;
  int          gen_source_count = 16;
  bit          gen_class_sources = 0;
  int          gen_source_cycle = 0;
  int          gen_write_period = 0;
  bit          gen_index_in_turn = 0;
  longint      gen_count = 0;
  int          gen_index [$];
  int          gen_bad_source_pct = 0;
  logic [11:0] gen_bad_source = 12'h0;
  int          gen_bad_index [$];
  logic [11:0] otag_next [4096];
  logic [41:0] recent_line [$];

  // egress link layer
  int         tx_beat = 0;
  bit         tx_open = 0;
  int         tx_data_left = 0;
  slot_t      tx_header = '0;
  line_t      tx_line = '0;
  bit         tx_prev_valid = 0;
  bit         tx_prev_ready = 0;
  logic [511:0] tx_prev_data = '0;
  bit         tx_prev_last = 0;
  int         ltx_credit_view = 0;
  int         ltx_owed = 0;
  longint     ltx_due [$];
  int         ltx_allotment = 16;
  int         ltx_return_delay = 2;
  int         ltx_return_spread = 0;
  bit         ltx_credit_hold = 0;
  int         ltx_ready_pct = 100;
  longint     ltx_block_until = 0;
  logic       ltx_ready_next = 0;
  logic       ltx_credit_next = 0;
  longint     cpl_seen = 0;
  longint     read_hold_sum = 0;
  longint     read_hold_count = 0;

  // switch core
  class core_entry;
    int         tag;
    bit         write;
    bit         error;
    line_t      data;
    longint     due;
    bit         held;
    longint     release_cycle;
    longint     key;
    gim_request req;
  endclass

  core_entry  core_pending [$];
  gim_request core_tag_req [256];
  bit         core_outstanding [256];
  line_t      core_memory [int];
  int         core_cpl_credit [2];
  int         proxy_req_credit [2];
  int         req_credit_owed [2];
  longint     req_credit_due [2][$];
  int         req_credit_spread = 0;
  int         req_allotment [2];
  bit         req_credit_hold [2];
  int         core_rt_min = 2;
  int         core_rt_max = 2;
  bit         core_random_order = 0;
  bit         core_random_pick = 0;
  bit         core_hold_all = 0;
  int         core_key_spread = -1;
  int         core_key_held = 0;
  int         core_slot = -1;
  int         core_error_pct [2];
  logic [1:0] hreq_rd_credit_next = '0;
  logic [1:0] hreq_wr_credit_next = '0;
  logic [1:0] hcpl_valid_next = '0;
  logic [9:0] hcpl_hdr0_next = '0;
  logic [9:0] hcpl_hdr1_next = '0;
  logic [1023:0] hcpl_data_next = '0;
  int         inject_tag [$];
  bit         inject_data [$];
  bit         inject_error [$];
  bit         inject_duplicate = 0;
  bit         inject_same_cycle = 0;
  bit         same_cycle_window = 0;
  longint     issued_count = 0;
  int         in_use [2];
  int         in_use_max [2];
  int         limit_expected [2];
  bit         limit_check = 0;
  int         source_active [4096];
  int         sources_active = 0;
  int         sources_active_max = 0;
  int         latency_max = 0;
  int         bank_use [2][4];
  int         bank_skew_max [2];
  int         writes_held = 0;
  int         writes_held_max = 0;
  longint     free_wait_max = 0;
  longint     overtaken_max = 0;
  longint     pads_sent = 0;
  longint     free_pads [int];
  int         padded_count = 0;
  longint     padded_wait_max = 0;
  longint     padded_slots_max = 0;

  // management fabric
  logic [63:0] mgt_queue [$];
  logic       mgt_in_valid_next = 0;
  logic [63:0] mgt_in_data_next = '0;
  longint     mgt_present_cycle = 0;
  bit         mgt_presenting = 0;
  longint     mgt_wait_max = 0;
  longint     mgt_transfers = 0;
  longint     mgt_first_transfer = 0;
  longint     mgt_last_transfer = 0;
  int         mgt_ready_pct = 100;
  longint     mgt_block_until = 0;
  logic       mgt_out_ready_next = 0;
  bit         mgt_prev_valid = 0;
  bit         mgt_prev_ready = 0;
  logic [63:0] mgt_prev_data = '0;
  longint     events_seen = 0;

  // apb master
  real         presetn_fall_time = -1.0;
  int          pclk_reset_edges = 0;
  int          pclk_release_edges = 0;
  bit          pclk_judging = 0;
  int          apb_window_waits = 0;
  bit          presetn_busy = 0;
  bit          pclk_stopped = 0;

  // reference egress
  class model_entry;
    logic [11:0] source;
    int          order;
    int          slots;
  endclass

  localparam int MODEL_SLOTS = 19;
  localparam int MIX_WARM_UP = 3000;
  localparam int MIX_WINDOW = 100000;
  localparam real MIX_TOLERANCE = 0.0001;
  bit          model_on = 0;
  int          model_order [int];
  int          model_order_next [4096];
  int          model_take_next [4096];
  model_entry  model_incoming [$];
  model_entry  model_pool [$];
  bit          model_slot_header [$];
  int          model_beat = 0;
  bit          model_flit_open = 0;
  longint      model_fed = 0;
  longint      model_sent = 0;

  // per-edge record for the rate windows
  int  rec_headers [$];
  int  rec_wslots [$];
  bit  rec_ready [$];
  int  rec_cpl [$];
  int  rec_rslots [$];
  bit  rec_pad [$];
  int  rec_pad_slots [$];
  int  rec_payload [$];
  int  rec_taken [$];
  int  rec_issued [$];
  int  rec_returned [$];
  bit  rec_hclk [$];
  int  rec_model [$];
  int  taken_now = 0;
  int  issued_now = 0;

  function automatic void fail(string message);
    ref_model.fail(message);
  endfunction

  // ingress

  function automatic void push_slot(slot_t value, gim_request r, bit header, bit last);
    rx_slot.push_back(value);
    rx_req.push_back(r);
    rx_header.push_back(header);
    rx_last_slot.push_back(last);
  endfunction

  function automatic slot_t empty_slot();
    slot_t value = rng.slot();
    value[1:0] = rng.chance(50) ? 2'b00 : 2'b11;
    return value;
  endfunction

  function automatic void push_empty();
    push_slot(empty_slot(), null, 0, 0);
  endfunction

  function automatic void push_request(gim_request r);
    slot_t header = rng.slot();
    header[1:0] = r.write ? 2'b10 : 2'b01;
    header[13:2] = r.source;
    header[25:14] = r.otag;
    header[79:32] = r.addr;
    push_slot(header, r, 1, !r.write);
    if (r.write)
      for (int i = 0; i < 4; i++)
        push_slot(r.data[128*i +: 128], r, 0, i == 3);
  endfunction

  function automatic gim_request make_request(bit write, logic [11:0] source, logic [47:0] addr);
    gim_request r = ref_model.create(write, source, otag_next[source], addr, rng.line());
    otag_next[source] = otag_next[source] + 1;
    return r;
  endfunction

  function automatic logic [47:0] make_addr(logic [7:0] index, logic [33:0] offset);
    logic [5:0] low = rng.next32();
    return {index, offset, low};
  endfunction

  function automatic logic [33:0] pick_offset(logic [7:0] index, bit out_of_range);
    logic [4:0]  size = ref_model.entry[index][29:25];
    logic [33:0] value = {rng.next32(), rng.next32()};
    logic [33:0] span = 34'd1 << size;
    if (!ref_model.entry_valid[index])
      return value;
    if (out_of_range && size < 33)
      return span + (value % (~34'd0 - span));
    return value % span;
  endfunction

  function automatic bit generate_one();
    bit          write;
    logic [11:0] source;
    logic [7:0]  index;
    logic [33:0] offset;
    gim_request  r;
    for (int attempt = 0; attempt < 8; attempt++) begin
      // alternating classes keep the offered rate above one request per cycle in every window
      if (gen_source_cycle > 0)
        write = gen_count[0];
      else if (gen_write_period > 0)
        write = (gen_count % gen_write_period) % 2;
      else
        write = gen_alternate ? !gen_last_write : !rng.chance(gen_read_pct);
      if (gen_bad_index.size() > 0 && gen_bad_source_pct > 0 && rng.chance(gen_bad_source_pct)) begin
        source = gen_bad_source;
        index = gen_bad_index[rng.range(0, gen_bad_index.size() - 1)];
        offset = pick_offset(index, 0);
      end else begin
        // reads from the even sources of the range and writes from the odd ones
        if (gen_source_cycle > 0)
          source = gen_source_base + gen_count % gen_source_cycle;
        else if (gen_class_sources)
          source = gen_source_base + 2 * rng.range(0, gen_source_count / 2 - 1) + write;
        else
          source = gen_source_base + rng.range(0, gen_source_count - 1);
        if (!write && recent_line.size() > 0 && rng.chance(gen_reuse_pct)) begin
          logic [41:0] line = recent_line[rng.range(0, recent_line.size() - 1)];
          index = line[41:34];
          offset = line[33:0];
        end else begin
          if (gen_index_in_turn)
            index = gen_index[gen_count % gen_index.size()];
          else
            index = gen_index[rng.range(0, gen_index.size() - 1)];
          offset = pick_offset(index, rng.chance(gen_range_fail_pct));
        end
      end
      r = make_request(write, source, make_addr(index, offset));
      if (r.pass && !ref_model.line_free(r.write, r.local_line))
        continue;
      ref_model.lock(r);
      gen_last_write = write;
      gen_count++;
      if (r.pass && r.write) begin
        recent_line.push_back(r.line());
        if (recent_line.size() > 64)
          void'(recent_line.pop_front());
      end
      push_request(r);
      if (gen_empty_pct > 0 && rng.chance(gen_empty_pct))
        push_empty();
      return 1;
    end
    return 0;
  endfunction

  function automatic void build_beat();
    logic [511:0] data;
    lrx_valid_next = 0;
    lrx_last_next = 0;
    for (int s = 0; s < 4; s++) begin
      beat_req[s] = null;
      beat_header[s] = 0;
      beat_last_slot[s] = 0;
    end
    if (gen_gap_pct > 0 && rng.chance(gen_gap_pct))
      return;
    while (gen_auto && rx_slot.size() < 4)
      if (!generate_one())
        break;
    if (rx_beat == 0) begin
      if (rx_slot.size() == 0 || link_credits == 0)
        return;
      link_credits--;
    end
    for (int s = 0; s < 4; s++) begin
      if ((rx_beat == 0 && s == 0) || (rx_beat == 3 && s == 3)) begin
        data[128*s +: 128] = rng.slot();
      end else if (rx_slot.size() > 0) begin
        data[128*s +: 128] = rx_slot.pop_front();
        beat_req[s] = rx_req.pop_front();
        beat_header[s] = rx_header.pop_front();
        beat_last_slot[s] = rx_last_slot.pop_front();
      end else begin
        data[128*s +: 128] = empty_slot();
      end
    end
    lrx_data_next = data;
    lrx_valid_next = 1;
    lrx_last_next = (rx_beat == 3);
  endfunction

  function automatic void ingress_edge();
    int headers = 0;
    int wslots = 0;
    bit accepted = rst_n && lrx_valid && lrx_ready;
    if (rst_n && judging && lrx_credit !== credit_due)
      fail($sformatf("lrx_credit is %0d, expected %0d (one pulse in the cycle after each accepted last beat)",
                     lrx_credit, credit_due));
    credit_due = 0;
    if (rst_n && lrx_credit)
      link_credits++;
    if (rst_n && lrx_ready) begin
      if (ingress_must_wait && !presetn)
        fail("lrx_ready rose while presetn is held after rst_n");
      ingress_must_wait = 0;
      ingress_open = 1;
    end
    if (accepted) begin
      for (int s = 0; s < 4; s++) begin
        if (beat_req[s] == null)
          continue;
        if (beat_header[s]) begin
          ref_model.accept(beat_req[s], cycle);
          mark_free(beat_req[s]);
          if (model_on && beat_req[s].pass)
            model_order[beat_req[s].id] = model_order_next[beat_req[s].source]++;
          if (beat_req[s].write && beat_req[s].pass) begin
            writes_held++;
            if (writes_held > writes_held_max)
              writes_held_max = writes_held;
          end
          headers++;
        end
        if (beat_last_slot[s])
          beat_req[s].last_cycle = cycle;
        if (beat_req[s].write)
          wslots++;
      end
      if (lrx_last)
        credit_due = 1;
      rx_beat = lrx_last ? 0 : rx_beat + 1;
      rx_stall_cycles = 0;
    end else if (rst_n && lrx_valid) begin
      rx_stall_cycles++;
    end else begin
      rx_stall_cycles = 0;
    end
    rec_headers.push_back(headers);
    rec_wslots.push_back(wslots);
    rec_ready.push_back(rst_n && lrx_ready);
    if (rst_n && (accepted || !lrx_valid))
      build_beat();
  endfunction

  // egress

  // a completion is free to leave once the core has completed it and every older one of its source has left
  function automatic void mark_free(gim_request r);
    if (r == null || r.free_to_leave || (r.pass && !r.core_done))
      return;
    if (ref_model.source_queue[r.source].size() == 0 || ref_model.source_queue[r.source][0] != r)
      return;
    r.free_to_leave = 1;
    r.free_cycle = cycle;
    r.free_sent = cpl_seen;
    free_pads[r.id] = pads_sent;
  endfunction

  function automatic void deliver(slot_t header, line_t line);
    gim_request r;
    bit write = header[1];
    bit error = header[2];
    bit data_flag = header[3];
    if (!write && !error && !data_flag)
      fail($sformatf("ltx: read completion without error has data bit 0: %h", header));
    r = ref_model.egress(header[15:4], header[27:16], write, error, data_flag, line);
    if (r != null && r.free_to_leave) begin
      if (cycle - r.free_cycle > free_wait_max)
        free_wait_max = cycle - r.free_cycle;
      if (cpl_seen - r.free_sent > overtaken_max)
        overtaken_max = cpl_seen - r.free_sent;
      if (cpl_seen - r.free_sent > OVERTAKEN_LIMIT)
        fail($sformatf("ltx: %s left after %0d other completions, %0d lclk after it was free to leave",
                       r.describe(), cpl_seen - r.free_sent, cycle - r.free_cycle));
      if (free_pads.exists(r.id)) begin
        longint passed = pads_sent - free_pads[r.id];
        if (passed > 0) begin
          padded_count++;
          if (cycle - r.free_cycle > padded_wait_max)
            padded_wait_max = cycle - r.free_cycle;
          if (passed > padded_slots_max)
            padded_slots_max = passed;
        end
        free_pads.delete(r.id);
      end
    end
    cpl_seen++;
    if (r != null && ref_model.source_queue[r.source].size() > 0)
      mark_free(ref_model.source_queue[r.source][0]);
    if (r != null && !write && r.issued) begin
      read_hold_sum += cycle - r.header_cycle;
      read_hold_count++;
    end
  endfunction

  function automatic void egress_slot(slot_t value, inout int cpl, inout int rslots, inout int pad);
    if (tx_data_left > 0) begin
      tx_line[128*(4 - tx_data_left) +: 128] = value;
      tx_data_left--;
      rslots++;
      if (tx_data_left == 0)
        deliver(tx_header, tx_line);
    end else if (!value[0]) begin
      if (value != 0)
        fail($sformatf("ltx: padding slot is not zero: %h", value));
      pad++;
      pads_sent++;
    end else begin
      if (value[127:28] != 0)
        fail($sformatf("ltx: completion header has bits above 27 set: %h", value));
      if (value[3] && (value[1] || value[2]))
        fail($sformatf("ltx: data bit set on a write or error completion: %h", value));
      cpl++;
      if (!value[1])
        rslots++;
      if (value[3]) begin
        tx_header = value;
        tx_data_left = 4;
      end else begin
        deliver(value, '0);
      end
    end
  endfunction

  function automatic void egress_edge();
    int cpl = 0;
    int rslots = 0;
    int pad = 0;
    int payload = 0;
    if (rst_n) begin
      if (tx_prev_valid && !tx_prev_ready && (!ltx_valid || ltx_data != tx_prev_data || ltx_last != tx_prev_last))
        fail("ltx beat withdrawn or changed before it was taken");
      if (ltx_valid) begin
        if (!tx_open) begin
          if (tx_beat != 0)
            fail("ltx: internal beat count lost");
          if (ltx_credit_view < 1)
            fail("ltx: flit started without an egress flit credit");
          tx_open = 1;
        end
        if (ltx_ready) begin
          if (ltx_last != (tx_beat == 3))
            fail($sformatf("ltx_last is %0d on beat %0d of a flit", ltx_last, tx_beat));
          if (tx_beat == 0)
            ltx_credit_view--;
          for (int s = 0; s < 4; s++) begin
            slot_t value = ltx_data[128*s +: 128];
            if ((tx_beat == 0 && s == 0) || (tx_beat == 3 && s == 3)) begin
              if (value != 0)
                fail($sformatf("ltx: %s slot is not zero", s == 0 ? "flit header" : "crc"));
            end else begin
              egress_slot(value, cpl, rslots, pad);
              payload++;
            end
          end
          if (tx_beat == 3) begin
            tx_open = 0;
            ltx_due.push_back(cycle + ltx_return_delay + rng.range(0, ltx_return_spread));
          end
          tx_beat = (tx_beat + 1) % 4;
        end
      end else if (tx_open) begin
        fail($sformatf("ltx_valid fell inside a flit before beat 3 was taken (beat %0d)", tx_beat));
      end
      if (ltx_credit)
        ltx_credit_view++;
    end
    tx_prev_valid = rst_n && ltx_valid;
    tx_prev_ready = ltx_ready;
    tx_prev_data = ltx_data;
    tx_prev_last = ltx_last;
    rec_cpl.push_back(cpl);
    rec_rslots.push_back(rslots);
    rec_pad.push_back(pad > 0);
    rec_pad_slots.push_back(pad);
    rec_payload.push_back(payload);

    while (ltx_due.size() > 0 && ltx_due[0] <= cycle) begin
      void'(ltx_due.pop_front());
      ltx_owed++;
    end
    ltx_credit_next = 0;
    if (rst_n && lclk_since_release >= 3 && !ltx_credit_hold && ltx_owed > 0) begin
      ltx_credit_next = 1;
      ltx_owed--;
    end
    ltx_ready_next = (cycle + 1 >= ltx_block_until) && rng.chance(ltx_ready_pct);
  endfunction

  // switch core

  function automatic line_t core_read(logic [24:0] local_line);
    if (core_memory.exists(int'(local_line)))
      return core_memory[int'(local_line)];
    return initial_line(local_line);
  endfunction

  function automatic void core_receive();
    int used [2];
    used[0] = 0;
    used[1] = 0;
    if (hreq_valid[1] && !hreq_valid[0])
      fail("hreq: header 1 valid without header 0");
    for (int h = 0; h < 2; h++) begin
      logic [33:0] header;
      line_t       data;
      bit          write;
      int          tag;
      core_entry   e;
      gim_request  r;
      if (!hreq_valid[h])
        continue;
      header = h ? hreq_hdr1 : hreq_hdr0;
      data = hreq_data[512*h +: 512];
      write = header[33];
      tag = header[32:25];
      used[write]++;
      issued_count++;
      issued_now++;
      if (core_outstanding[tag])
        fail($sformatf("hreq: tag %0d issued again while it is outstanding", tag));
      r = ref_model.issue(write, tag, header[24:0], data, cycle);
      if (write)
        writes_held--;
      if (r != null) begin
        int latency = int'(cycle - r.last_cycle);
        if (latency > latency_max)
          latency_max = latency;
        if (source_active[r.source] == 0) begin
          sources_active++;
          if (sources_active > sources_active_max)
            sources_active_max = sources_active;
          if (sources_active > SOURCE_SLOTS)
            fail($sformatf("hreq: %0d sources have requests in flight, more than %0d slots", sources_active,
                           SOURCE_SLOTS));
        end
        source_active[r.source]++;
      end
      in_use[write]++;
      if (in_use[write] > in_use_max[write])
        in_use_max[write] = in_use[write];
      if (limit_check && in_use[write] > limit_expected[write])
        fail($sformatf("hreq: %0d %s tags in use, limit %0d", in_use[write], write ? "write" : "read",
                       limit_expected[write]));
      bank_use[write][tag & 3]++;
      begin
        int most = bank_use[write][0];
        int least = bank_use[write][0];
        for (int b = 1; b < 4; b++) begin
          most = bank_use[write][b] > most ? bank_use[write][b] : most;
          least = bank_use[write][b] < least ? bank_use[write][b] : least;
        end
        if (most - least > bank_skew_max[write])
          bank_skew_max[write] = most - least;
      end
      core_outstanding[tag] = 1;
      core_tag_req[tag] = r;
      e = new();
      e.tag = tag;
      e.write = write;
      e.req = r;
      e.error = rng.chance(core_error_pct[write]);
      if (write) begin
        if (!e.error)
          core_memory[int'(header[24:0])] = data;
      end else begin
        e.data = e.error ? rng.line() : core_read(header[24:0]);
      end
      if (r != null) begin
        r.core_error = e.error;
        r.core_done = 0;
      end
      e.due = hcycle + rng.range(core_rt_min, core_rt_max);
      // in halves, so that header 1 sorts after a header 0 of equal key
      if (core_key_spread >= 0)
        e.key = 2 * (issued_count - 1 + rng.range(0, core_key_spread)) + h;
      e.held = core_hold_all;
      e.release_cycle = 0;
      core_pending.push_back(e);
      if (req_credit_spread > 0)
        req_credit_due[write].push_back(hcycle + rng.range(0, req_credit_spread));
      else
        req_credit_owed[write]++;
    end
    for (int c = 0; c < 2; c++) begin
      if (used[c] > proxy_req_credit[c])
        fail($sformatf("hreq: %0d %s requests issued with %0d credits", used[c], c ? "write" : "read",
                       proxy_req_credit[c]));
      proxy_req_credit[c] -= used[c];
    end
    proxy_req_credit[0] += hreq_rd_credit;
    proxy_req_credit[1] += hreq_wr_credit;
  endfunction

  function automatic void core_take_credits();
    if (hcpl_rd_credit == 2'd3 || hcpl_wr_credit == 2'd3)
      fail("hcpl: credit return of 3");
    core_cpl_credit[0] += hcpl_rd_credit;
    core_cpl_credit[1] += hcpl_wr_credit;
    for (int c = 0; c < 2; c++)
      if (core_cpl_credit[c] > 8)
        fail($sformatf("hcpl: %s completion credits returned beyond the 8 given", c ? "write" : "read"));
  endfunction

  // the proxy takes what is decided here at the next hclk edge
  function automatic bit core_send(int slot, int tag, bit data_flag, bit error, line_t line);
    bit class_write = !data_flag;
    bit not_out = !core_outstanding[tag];
    bit mismatch = data_flag ? (tag >= 128) : (tag < 128);
    if (core_cpl_credit[class_write] == 0)
      return 0;
    core_cpl_credit[class_write]--;
    hcpl_valid_next[slot] = 1;
    if (slot == 0)
      hcpl_hdr0_next = {error, data_flag, tag[7:0]};
    else
      hcpl_hdr1_next = {error, data_flag, tag[7:0]};
    hcpl_data_next[512*slot +: 512] = line;
    if (not_out || mismatch) begin
      ref_model.expect_drop(tag[7:0], not_out, mismatch, data_flag);
    end else begin
      gim_request r = core_tag_req[tag];
      core_outstanding[tag] = 0;
      core_tag_req[tag] = null;
      in_use[tag >= 128]--;
      bank_use[tag >= 128][tag & 3]--;
      taken_now++;
      if (r != null && model_on)
        model_feed(r, data_flag && !error);
      if (r != null) begin
        ref_model.core_completion(r, error);
        mark_free(r);
        source_active[r.source]--;
        if (source_active[r.source] == 0)
          sources_active--;
      end
    end
    return 1;
  endfunction

  function automatic bit core_ready(core_entry e);
    if (e.held)
      return e.release_cycle != 0 && cycle + 2 >= e.release_cycle;
    return e.due <= hcycle;
  endfunction

  // the keyed core holds core_key_held ready completions and sends the lowest keys beyond them
  function automatic int core_keyed_pick(int credits [2]);
    int pick = -1;
    int ready_count = 0;
    foreach (core_pending[i]) begin
      if (!core_ready(core_pending[i]))
        continue;
      ready_count++;
      if (credits[core_pending[i].write] > 0 && (pick < 0 || core_pending[i].key < core_pending[pick].key))
        pick = i;
    end
    return ready_count > core_key_held ? pick : -1;
  endfunction

  // any ready completion with a credit of its class, each as likely as the others
  function automatic int core_any_pick(int credits [2]);
    int ready [$];
    foreach (core_pending[i])
      if (core_ready(core_pending[i]) && credits[core_pending[i].write] > 0)
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    return ready[rng.range(0, ready.size() - 1)];
  endfunction

  function automatic void core_decide();
    int    pick_tag [2];
    bit    pick_data [2];
    bit    pick_error [2];
    line_t pick_line [2];
    int    chosen = 0;
    int    most = core_slot >= 0 ? 1 : 2;
    int    credits [2];
    hcpl_valid_next = '0;
    hcpl_hdr0_next = '0;
    hcpl_hdr1_next = '0;
    hcpl_data_next = {rng.line(), rng.line()};
    same_cycle_window = 0;
    if (inject_same_cycle) begin
      same_cycle_window = 1;
      return;
    end
    credits[0] = core_cpl_credit[0];
    credits[1] = core_cpl_credit[1];

    // injected completions go first, but only while they are still drops
    while (chosen < most && inject_tag.size() > 0) begin
      int tag = inject_tag[0];
      bit data_flag = inject_data[0];
      bit mismatch = data_flag ? (tag >= 128) : (tag < 128);
      if (core_outstanding[tag] && !mismatch)
        break;
      if (credits[!data_flag] == 0)
        break;
      credits[!data_flag]--;
      pick_tag[chosen] = tag;
      pick_data[chosen] = data_flag;
      pick_error[chosen] = inject_error[0];
      pick_line[chosen] = rng.line();
      void'(inject_tag.pop_front());
      void'(inject_data.pop_front());
      void'(inject_error.pop_front());
      chosen++;
    end

    while (chosen < most) begin
      int pick = -1;
      int ready_count = 0;
      core_entry e;
      if (core_key_spread >= 0)
        pick = core_keyed_pick(credits);
      else if (core_random_pick)
        pick = core_any_pick(credits);
      else
        for (int i = 0; i < core_pending.size(); i++) begin
          if (!core_ready(core_pending[i]) || credits[core_pending[i].write] == 0)
            continue;
          ready_count++;
          if (pick < 0 || (core_random_order && rng.chance(100 / ready_count)))
            pick = i;
          if (!core_random_order)
            break;
        end
      if (pick < 0)
        break;
      e = core_pending[pick];
      core_pending.delete(pick);
      credits[e.write]--;
      pick_tag[chosen] = e.tag;
      pick_data[chosen] = !e.write;
      pick_error[chosen] = e.error;
      pick_line[chosen] = e.data;
      chosen++;
      // header 1 repeats the tag of header 0 and must be dropped
      if (inject_duplicate && chosen == 1 && credits[e.write] > 0) begin
        credits[e.write]--;
        pick_tag[1] = e.tag;
        pick_data[1] = !e.write;
        pick_error[1] = 0;
        pick_line[1] = e.data;
        chosen = 2;
        inject_duplicate = 0;
        void'(core_send(0, pick_tag[0], pick_data[0], pick_error[0], pick_line[0]));
        void'(core_send(1, pick_tag[1], pick_data[1], pick_error[1], pick_line[1]));
        return;
      end
    end

    // the proxy takes header 0 first, so the expectations follow the slots
    if (chosen == 1) begin
      void'(core_send(core_slot >= 0 ? core_slot : rng.range(0, 1), pick_tag[0], pick_data[0], pick_error[0],
                      pick_line[0]));
    end else if (chosen == 2) begin
      int first = rng.range(0, 1);
      void'(core_send(0, pick_tag[first], pick_data[first], pick_error[first], pick_line[first]));
      void'(core_send(1, pick_tag[1 - first], pick_data[1 - first], pick_error[1 - first], pick_line[1 - first]));
    end
  endfunction

  // a completion for the header now on hreq, taken at the same edge as the request
  function automatic void core_same_cycle();
    int tag;
    bit data_flag;
    if (!same_cycle_window || !inject_same_cycle || !rst_n || !hreq_valid[0])
      return;
    tag = hreq_hdr0[32:25];
    data_flag = !hreq_hdr0[33];
    if (core_cpl_credit[!data_flag] == 0)
      return;
    void'(core_send(0, tag, data_flag, 0, rng.line()));
    hcpl_valid = hcpl_valid_next;
    hcpl_hdr0 = hcpl_hdr0_next;
    hcpl_data = hcpl_data_next;
    inject_same_cycle = 0;
  endfunction

  function automatic void core_credits();
    hreq_rd_credit_next = '0;
    hreq_wr_credit_next = '0;
    if (hclk_since_release < 3)
      return;
    for (int c = 0; c < 2; c++) begin
      int n;
      for (int i = req_credit_due[c].size() - 1; i >= 0; i--)
        if (req_credit_due[c][i] <= hcycle) begin
          req_credit_due[c].delete(i);
          req_credit_owed[c]++;
        end
      n = req_credit_owed[c] > 2 ? 2 : req_credit_owed[c];
      if (req_credit_hold[c])
        n = 0;
      req_credit_owed[c] -= n;
      if (c == 0)
        hreq_rd_credit_next = n[1:0];
      else
        hreq_wr_credit_next = n[1:0];
    end
  endfunction

  function automatic void core_edge();
    if (!rst_n)
      return;
    core_receive();
    core_take_credits();
    core_decide();
    core_credits();
  endfunction

  // reference egress

  // a completion decided here reaches the model at the next hclk edge, with the proxy
  function automatic void model_feed(gim_request r, bit read_data);
    model_entry e = new();
    if (!model_order.exists(r.id)) begin
      fail($sformatf("reference egress: %s has no place in the order of its source", r.describe()));
      return;
    end
    e.source = r.source;
    e.order = model_order[r.id];
    e.slots = read_data ? 5 : 1;
    model_order.delete(r.id);
    model_incoming.push_back(e);
    model_fed++;
  endfunction

  // Reads go first, so that writes are left for the edges at which a read no longer fits. An egress that pairs a
  // read with a write at every edge fills its 19 slots on this feed and falls 2.5% behind.
  function automatic void model_take();
    repeat (2) begin
      int pick;
      model_entry e;
      pick = -1;
      foreach (model_pool[i]) begin
        e = model_pool[i];
        if (e.order != model_take_next[e.source] || model_slot_header.size() + e.slots > MODEL_SLOTS)
          continue;
        if (pick < 0 || e.slots > model_pool[pick].slots)
          pick = i;
        if (e.slots == 5)
          break;
      end
      if (pick < 0)
        return;
      e = model_pool[pick];
      model_pool.delete(pick);
      model_take_next[e.source]++;
      for (int k = 0; k < e.slots; k++)
        model_slot_header.push_back(k == 0);
    end
  endfunction

  // A flit starts when a slot is held, and its four beats carry 3, 4, 4 and 3 payload slots. The link never
  // stops a flit, since the run returns every flit credit within 2 lclk and keeps ltx_ready high.
  function automatic void model_edge();
    int sent = 0;
    if (rst_n && hclk_rise) begin
      while (model_incoming.size() > 0)
        model_pool.push_back(model_incoming.pop_front());
      model_take();
    end
    if (!model_flit_open && model_beat == 0 && model_slot_header.size() > 0)
      model_flit_open = 1;
    if (model_flit_open) begin
      repeat (model_beat == 0 || model_beat == 3 ? 3 : 4)
        if (model_slot_header.size() > 0 && model_slot_header.pop_front())
          sent++;
      model_beat = (model_beat + 1) % 4;
      model_flit_open = model_beat != 0;
    end
    model_sent += sent;
    rec_model.push_back(sent);
  endfunction

  function automatic void model_clear();
    model_order.delete();
    for (int s = 0; s < 4096; s++) begin
      model_order_next[s] = 0;
      model_take_next[s] = 0;
    end
    model_incoming.delete();
    model_pool.delete();
    model_slot_header.delete();
    model_beat = 0;
    model_flit_open = 0;
    model_fed = 0;
    model_sent = 0;
  endfunction

  // management fabric

  function automatic void mgt_edge();
    if (rst_n && mgt_in_valid && mgt_in_ready) begin
      logic [63:0] word = mgt_queue.pop_front();
      longint wait_cycles = cycle - mgt_present_cycle;
      ref_model.segment_write(word[63:56], word[55:0], cycle);
      if (mgt_transfers == 0)
        mgt_first_transfer = cycle;
      mgt_last_transfer = cycle;
      mgt_transfers++;
      if (wait_cycles > mgt_wait_max)
        mgt_wait_max = wait_cycles;
      mgt_presenting = 0;
    end
    if (mgt_queue.size() > 0) begin
      mgt_in_valid_next = 1;
      mgt_in_data_next = mgt_queue[0];
      if (!mgt_presenting) begin
        mgt_presenting = 1;
        mgt_present_cycle = cycle + 4;
      end
    end else begin
      mgt_in_valid_next = 0;
    end

    if (rst_n) begin
      if (mgt_prev_valid && !mgt_prev_ready && (!mgt_out_valid || mgt_out_data != mgt_prev_data))
        fail("mgt_out event withdrawn or changed before it was taken");
      if (mgt_out_valid && mgt_out_ready) begin
        ref_model.event_word(mgt_out_data, cycle);
        events_seen++;
      end
    end
    mgt_prev_valid = rst_n && mgt_out_valid;
    mgt_prev_ready = mgt_out_ready;
    mgt_prev_data = mgt_out_data;
    mgt_out_ready_next = (cycle + 4 >= mgt_block_until) && rng.chance(mgt_ready_pct);
  endfunction

  // resets

  function automatic void check_reset_outputs();
    if (rst_n || !judging)
      return;
    if (lrx_ready || lrx_credit || ltx_valid)
      fail($sformatf("lclk port active at an edge with rst_n low (lrx_ready %0d lrx_credit %0d ltx_valid %0d)",
                     lrx_ready, lrx_credit, ltx_valid));
    if (hclk_rise && (hreq_valid != 0 || hcpl_rd_credit != 0 || hcpl_wr_credit != 0))
      fail($sformatf("hclk port active at an edge with rst_n low (hreq_valid %b hcpl credits %0d %0d)",
                     hreq_valid, hcpl_rd_credit, hcpl_wr_credit));
    if (qclk_rise && (mgt_in_ready || mgt_out_valid))
      fail($sformatf("qclk port active at an edge with rst_n low (mgt_in_ready %0d mgt_out_valid %0d)",
                     mgt_in_ready, mgt_out_valid));
  endfunction

  function automatic void reset_partners();
    rx_slot.delete();
    rx_req.delete();
    rx_header.delete();
    rx_last_slot.delete();
    for (int s = 0; s < 4; s++)
      beat_req[s] = null;
    lrx_valid_next = 0;
    lrx_last_next = 0;
    rx_beat = 0;
    link_credits = link_allotment;
    credit_due = 0;
    ingress_must_wait = 1;
    ingress_open = 0;
    open_deadline_armed = 0;

    tx_beat = 0;
    tx_open = 0;
    tx_data_left = 0;
    tx_prev_valid = 0;
    ltx_credit_view = 0;
    ltx_owed = ltx_allotment;
    ltx_due.delete();
    ltx_credit_next = 0;

    core_pending.delete();
    for (int t = 0; t < 256; t++) begin
      core_tag_req[t] = null;
      core_outstanding[t] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      core_cpl_credit[c] = 8;
      proxy_req_credit[c] = 0;
      req_credit_owed[c] = req_allotment[c];
      req_credit_due[c].delete();
      in_use[c] = 0;
      for (int b = 0; b < 4; b++)
        bank_use[c][b] = 0;
    end
    for (int s = 0; s < 4096; s++)
      source_active[s] = 0;
    sources_active = 0;
    writes_held = 0;
    hreq_rd_credit_next = '0;
    hreq_wr_credit_next = '0;
    hcpl_valid_next = '0;
    inject_tag.delete();
    inject_data.delete();
    inject_error.delete();
    inject_duplicate = 0;
    inject_same_cycle = 0;
    mgt_prev_valid = 0;
    recent_line.delete();
    model_clear();
    ref_model.clear();
  endfunction

  // clocked bench

  always @(posedge lclk) begin
    logic [1:0] count_next;
    cycle++;
    lclk_rise_time = $realtime;
    count_next = div_sync ? 2'd0 : part_count + 2'd1;
    hclk_rise = (count_next[0] == 1'b0);
    qclk_rise = (count_next == 2'd0);
    part_count = count_next;
    if (hclk_rise) begin
      hcycle++;
      hclk_rise_time = $realtime;
    end
    if (qclk_rise) begin
      qcycle++;
      qclk_rise_time = $realtime;
    end

    if (!rst_n) begin
      lclk_since_release = 0;
      hclk_since_release = 0;
      qclk_since_release = 0;
      reset_edges++;
      if (reset_edges >= 16)
        judging = 1;
    end else begin
      lclk_since_release++;
      if (hclk_rise)
        hclk_since_release++;
      if (qclk_rise)
        qclk_since_release++;
      reset_edges = 0;
    end
    check_reset_outputs();

    if (open_deadline_armed && !ingress_open && $realtime > open_deadline) begin
      fail("lrx_ready did not rise within 16 lclk and 16 pclk cycles of the reset release");
      open_deadline_armed = 0;
    end

    ingress_edge();
    egress_edge();
    model_edge();
    taken_now = 0;
    issued_now = 0;
    if (hclk_rise)
      core_edge();
    if (qclk_rise)
      mgt_edge();
    rec_taken.push_back(taken_now);
    rec_issued.push_back(issued_now);
    rec_returned.push_back(rst_n && hclk_rise ? $countones(hcpl_valid) : 0);
    rec_hclk.push_back(hclk_rise);

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d lclk cycles", cycle_limit));
      finish_run();
    end
  end

  always @(negedge lclk) begin
    lclk_drive_time = $realtime;
    div_sync = ((cycle + 1 + div_phase) % 4) == 0;
    lrx_valid = lrx_valid_next;
    lrx_data = lrx_data_next;
    lrx_last = lrx_last_next;
    ltx_ready = ltx_ready_next;
    ltx_credit = ltx_credit_next;
    hreq_rd_credit = hreq_rd_credit_next;
    hreq_wr_credit = hreq_wr_credit_next;
    hcpl_valid = hcpl_valid_next;
    hcpl_hdr0 = hcpl_hdr0_next;
    hcpl_hdr1 = hcpl_hdr1_next;
    hcpl_data = hcpl_data_next;
    mgt_in_valid = mgt_in_valid_next;
    mgt_in_data = mgt_in_data_next;
    mgt_out_ready = mgt_out_ready_next;
    core_same_cycle();
  end

  always @(posedge pclk) begin
    pclk_reset_edges = presetn ? 0 : pclk_reset_edges + 1;
    pclk_release_edges = presetn ? pclk_release_edges + 1 : 0;
    if (!presetn && pclk_judging && (apb_pready || apb_prdata != 0 || apb_pslverr))
      fail($sformatf("apb outputs not zero at pclk edge %0d with presetn low (pready %0d prdata 0x%08h pslverr %0d)",
                     pclk_reset_edges, apb_pready, apb_prdata, apb_pslverr));

    // the two synchronizer stages may hold pready low at the first two edges after the release
    if (presetn && pclk_judging && apb_psel && apb_penable && !apb_pready) begin
      if (pclk_release_edges > 2)
        fail($sformatf("apb: pready low in the access phase of 0x%03h at pclk edge %0d after the presetn release",
                       apb_paddr, pclk_release_edges));
      else
        apb_window_waits++;
    end
    if (pclk_reset_edges >= 4)
      pclk_judging = 1;
  end

  // every port of a divided clock moves only on an edge its partner sees
  // test mode runs every tree from lclk, so the check rests from then until the release of rst_n
  always @(hreq_valid or hreq_hdr0 or hreq_hdr1 or hcpl_rd_credit or hcpl_wr_credit)
    if (judging && !after_test_mode && $realtime != hclk_rise_time && $realtime != reset_change_time &&
        $realtime != lclk_drive_time)
      fail("hclk port changed off a partner hclk edge");

  always @(hreq_data)
    if (judging && !after_test_mode && hreq_valid != 0 && $realtime != hclk_rise_time && $realtime != lclk_drive_time)
      fail("hreq_data changed off a partner hclk edge while a header is valid");

  always @(mgt_in_ready or mgt_out_valid or mgt_out_data)
    if (judging && !after_test_mode && $realtime != qclk_rise_time && $realtime != reset_change_time &&
        $realtime != lclk_drive_time)
      fail("qclk port changed off a partner qclk edge");

  always @(lrx_ready or lrx_credit or ltx_valid or ltx_last)
    if (judging && $realtime != lclk_rise_time && $realtime != reset_change_time && $realtime != lclk_drive_time)
      fail("lclk port changed off an lclk edge");

  // apb master

  // the master drops a transfer that presetn cuts, as it is in reset with the proxy
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted, input bit now = 0);
    real start;
    int  waits = 0;
    if (!now)
      @(negedge pclk);
    start = $realtime;
    aborted = 0;
    rdata = '0;
    slverr = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = presetn;

    // access phase, held until pready
    forever begin
      @(posedge pclk);
      if (!presetn || presetn_fall_time >= start) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (++waits > 8) begin
        fail($sformatf("apb: access to 0x%03h waited %0d pclk edges for pready", addr, waits));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error = 0,
                           input bit now = 0);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(1, addr, wdata, rdata, slverr, aborted, now);
    if (aborted)
      return;
    if (slverr != expect_error)
      fail($sformatf("apb: write to 0x%03h gave pslverr %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 0,
                          input bit now = 0);
    bit slverr;
    bit aborted;
    apb_access(0, addr, '0, rdata, slverr, aborted, now);
    if (aborted)
      fail($sformatf("apb: read of 0x%03h cut by presetn", addr));
    else if (slverr != expect_error)
      fail($sformatf("apb: read of 0x%03h gave pslverr %0d, expected %0d", addr, slverr, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name,
                            input bit now = 0);
    logic [31:0] value;
    apb_read(addr, value, 0, now);
    if (value != expected)
      fail($sformatf("apb: %s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic pclk_wait(int n);
    repeat (n) @(posedge pclk);
  endtask

  // sequencing

  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge lclk);
      #(period_ns / 4.0);
    end
  endtask

  function automatic void report_run();
    $display("summary: %0d lclk cycles, %0d completions on egress, %0d issued, %0d events, latency max %0d, %0d apb wait states after presetn",
             cycle, cpl_seen, issued_count, events_seen, latency_max, apb_window_waits);
    $display("banks: most tags at the core %0d read %0d write, bank skew %0d read %0d write", in_use_max[0],
             in_use_max[1], bank_skew_max[0], bank_skew_max[1]);
    $display("fairness: free completions waited at most %0d lclk, overtaken by at most %0d", free_wait_max,
             overtaken_max);
    $display("lines: at most %0d passing writes between ingress and hreq", writes_held_max);
  endfunction

  function automatic void finish_run();
    report_run();
    if (ref_model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", ref_model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void arm_open_deadline();
    real later = rst_release_time > presetn_release_time ? rst_release_time : presetn_release_time;
    open_deadline = later + 16.0 * period_ns + 16.0 * pclk_period_ns;
    open_deadline_armed = 1;
  endfunction

  // rst_n is asserted while a transfer output is high, so the first edge in reset must clear it
  task automatic wait_active(int kind);
    for (int waited = 0; waited < 400; waited++) begin
      case (kind % 4)
        0: if (lrx_ready) return;
        1: if (ltx_valid) return;
        2: if (hreq_valid != 0) return;
        default: if (hcpl_rd_credit != 0 || hcpl_wr_credit != 0) return;
      endcase
      tick();
    end
  endtask

  task automatic assert_link_reset();
    gen_auto = 0;
    rst_n = 0;
    reset_change_time = $realtime;
    reset_partners();
  endtask

  task automatic release_link_reset();
    after_test_mode = 0;
    rst_n = 1;
    reset_change_time = $realtime;
    rst_release_time = $realtime;
    if (presetn)
      arm_open_deadline();
    // an access is presented in the first cycle after the release
    build_beat();
  endtask

  // presetn for its minimum of four pclk edges, then an access in the first cycle after
  task automatic presetn_minimum(input int first_write = -1);
    presetn_busy = 1;
    presetn = 0;
    reset_change_time = $realtime;
    presetn_fall_time = $realtime;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    reset_change_time = $realtime;
    presetn_release_time = $realtime;
    if (rst_n && ingress_must_wait)
      arm_open_deadline();
    if (first_write < 0) begin
      apb_expect(12'h000, 128, "RD_LIMIT in the first access after presetn", 1);
    end else begin
      apb_write(12'h000, first_write, 0, 1);
      apb_expect(12'h000, first_write, "RD_LIMIT written in the first access after presetn");
    end
    presetn_busy = 0;
  endtask

  task automatic wait_open();
    int waited = 0;
    while (!ingress_open) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("lrx_ready never rose after reset");
        finish_run();
      end
    end
  endtask

  // Both resets are asserted and the bench returns to its power-up state, so that a later seed of a run sees
  // what a run of its own would see. The next falling edge of lclk stands for time zero, pclk included,
  // because the ingress opens on the pclk handshake and a shift of one cycle there moves every rate window.
  task automatic fresh_start(int value);
    real pclk_phase;
    tick();
    rst_n = 0;
    presetn = 0;
    seed = value;

    // time base and checks
    cycle = 0;
    hcycle = 0;
    qcycle = 0;
    part_count = '0;
    hclk_rise = 0;
    qclk_rise = 0;
    div_sync = 0;
    lclk_since_release = 0;
    hclk_since_release = 0;
    qclk_since_release = 0;
    reset_edges = 0;
    judging = 0;
    after_test_mode = 0;
    reset_change_time = -1.0;
    rst_release_time = 0.0;
    presetn_release_time = 0.0;
    presetn_fall_time = -1.0;
    pclk_reset_edges = 0;
    pclk_release_edges = 0;
    pclk_judging = 0;
    apb_window_waits = 0;
    presetn_busy = 0;
    pclk_stopped = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // port drives
    lrx_valid = 0;
    lrx_data = '0;
    lrx_last = 0;
    ltx_ready = 0;
    ltx_credit = 0;
    hreq_rd_credit = '0;
    hreq_wr_credit = '0;
    hcpl_valid = '0;
    hcpl_hdr0 = '0;
    hcpl_hdr1 = '0;
    hcpl_data = '0;
    mgt_in_valid = 0;
    mgt_in_data = '0;
    mgt_out_ready = 0;
    lrx_valid_next = 0;
    lrx_last_next = 0;
    lrx_data_next = '0;
    ltx_ready_next = 0;
    ltx_credit_next = 0;
    hreq_rd_credit_next = '0;
    hreq_wr_credit_next = '0;
    hcpl_valid_next = '0;
    hcpl_hdr0_next = '0;
    hcpl_hdr1_next = '0;
    hcpl_data_next = '0;
    mgt_in_valid_next = 0;
    mgt_in_data_next = '0;
    mgt_out_ready_next = 0;

    // ingress and traffic
    rx_beat = 0;
    link_credits = link_allotment;
    credit_due = 0;
    ingress_must_wait = 1;
    ingress_open = 0;
    open_deadline = 0.0;
    open_deadline_armed = 0;
    rx_stall_cycles = 0;
    gen_auto = 0;
    gen_read_pct = 50;
    gen_empty_pct = 0;
    gen_gap_pct = 0;
    gen_range_fail_pct = 0;
    gen_reuse_pct = 30;
    gen_alternate = 0;
    gen_last_write = 0;
    gen_source_base = 12'h010;
    gen_source_count = 16;
    gen_class_sources = 0;
    gen_source_cycle = 0;
    gen_write_period = 0;
    gen_index_in_turn = 0;
    gen_count = 0;
    gen_index.delete();
    gen_bad_source_pct = 0;
    gen_bad_source = 12'h0;
    gen_bad_index.delete();

    // egress
    tx_beat = 0;
    tx_open = 0;
    tx_data_left = 0;
    tx_prev_valid = 0;
    tx_prev_ready = 0;
    tx_prev_data = '0;
    tx_prev_last = 0;
    ltx_credit_view = 0;
    ltx_owed = 0;
    ltx_due.delete();
    ltx_credit_hold = 0;
    ltx_allotment = 16;
    ltx_return_delay = 2;
    ltx_return_spread = 0;
    ltx_ready_pct = 100;
    ltx_block_until = 0;
    cpl_seen = 0;
    read_hold_sum = 0;
    read_hold_count = 0;

    // core
    core_pending.delete();
    core_memory.delete();
    core_rt_min = 2;
    core_rt_max = 2;
    core_random_order = 0;
    core_random_pick = 0;
    core_hold_all = 0;
    core_key_spread = -1;
    core_key_held = 0;
    core_slot = -1;
    req_credit_spread = 0;
    inject_tag.delete();
    inject_data.delete();
    inject_error.delete();
    inject_duplicate = 0;
    inject_same_cycle = 0;
    same_cycle_window = 0;
    issued_count = 0;
    limit_check = 0;
    sources_active_max = 0;
    latency_max = 0;
    writes_held_max = 0;
    free_wait_max = 0;
    overtaken_max = 0;
    pads_sent = 0;
    padded_count = 0;
    padded_wait_max = 0;
    padded_slots_max = 0;
    taken_now = 0;
    issued_now = 0;
    model_on = 0;

    // management fabric
    mgt_queue.delete();
    mgt_present_cycle = 0;
    mgt_presenting = 0;
    mgt_wait_max = 0;
    mgt_transfers = 0;
    mgt_first_transfer = 0;
    mgt_last_transfer = 0;
    mgt_ready_pct = 100;
    mgt_block_until = 0;
    mgt_prev_valid = 0;
    mgt_prev_ready = 0;
    mgt_prev_data = '0;
    events_seen = 0;

    // pclk from its phase and the divider pulse from its first edge, counted from the falling edge
    pclk_phase = seed_start(value);
    pclk_generation++;
    pclk = 0;
    fork
      pclk_run(pclk_phase + period_ns / 4.0, pclk_generation);
    join_none
    @(negedge lclk);
    #(period_ns / 4.0);
    div_sync = 0;
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    reset_partners();
    fork
      begin
        repeat (6) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
        presetn_release_time = $realtime;
      end
    join_none
    tick(80 + rng.range(0, 3));
    release_link_reset();
    wait_open();
  endtask

  function automatic void program_segment(logic [7:0] index, logic [55:0] value);
    mgt_queue.push_back({index, value});
  endfunction

  task automatic wait_mgt_drained();
    int waited = 0;
    while (mgt_queue.size() > 0) begin
      tick();
      if (++waited > 20000) begin
        fail("segment writes not taken");
        finish_run();
      end
    end
    // a lookup 16 cycles after the transfer sees the new entry
    tick(17);
  endtask

  task automatic standard_segments(int count = 16);
    for (int i = 0; i < count; i++)
      program_segment(i, make_entry(25'(i) << 20, 5'd20, 12'h000, 12'h000, 1, 1));
    wait_mgt_drained();
    gen_index.delete();
    for (int i = 0; i < count; i++)
      gen_index.push_back(i);
  endtask

  function automatic bit bench_idle();
    return ref_model.idle() && rx_slot.size() == 0 && !lrx_valid_next && core_pending.size() == 0 &&
           tx_data_left == 0 && inject_tag.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    gen_auto = 0;
    while (!bench_idle()) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("no idle after %0d cycles: %0d in flight, %0d waiting for hreq, %0d at the core, ingress %0d slots, lrx_ready %0d, ltx credits %0d",
                       limit, ref_model.active.size(), ref_model.issue_queue.size(), core_pending.size(),
                       rx_slot.size(), lrx_ready, ltx_credit_view));
        finish_run();
      end
    end
    tick(40);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] dropped;
    logic [31:0] violations;
    int quiet = 0;
    mgt_ready_pct = 100;
    mgt_block_until = 0;
    while (quiet < 64) begin
      tick();
      quiet = mgt_out_valid ? 0 : quiet + 1;
    end
    pclk_wait(20);
    apb_expect(12'h010, ref_model.req_count, "REQ_COUNT");
    apb_expect(12'h014, ref_model.cpl_count, "CPL_COUNT");
    apb_read(12'h018, violations);
    if (violations != ref_model.violation_count)
      fail($sformatf("apb: VIOLATION_COUNT reads %0d, expected %0d", violations, ref_model.violation_count));
    apb_expect(12'h020, ref_model.cpl_drop_count, "CPL_DROP_COUNT");
    apb_read(12'h01C, dropped);
    apb_read(12'h008, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("apb: STATUS reads %b at idle", value[1:0]));
    ref_model.close_events();
    if (ref_model.event_count_sum + dropped != violations)
      fail($sformatf("events: %0d violations in sent events plus %0d dropped differ from %0d failed lookups",
                     ref_model.event_count_sum, dropped, violations));
    if (ref_model.event_dropped != dropped)
      fail($sformatf("events: EVENT_DROP_COUNT %0d, but %0d violations are missing from the events", dropped,
                     ref_model.event_dropped));
    for (int c = 0; c < 2; c++)
      if (core_cpl_credit[c] != 8)
        fail($sformatf("hcpl: %0d %s completion credits back at idle, expected 8", core_cpl_credit[c],
                       c ? "write" : "read"));
    $display("counters: requests %0d, completions %0d, violations %0d, event drops %0d, completion drops %0d",
             ref_model.req_count, ref_model.cpl_count, violations, dropped, ref_model.cpl_drop_count);
  endtask

  // rates

  function automatic real rate_aligned(int first, int last, bit use_ready);
    int t0 = -1;
    int t1 = -1;
    longint total = 0;
    for (int e = first; e <= last && e < rec_ready.size(); e++) begin
      bit mark = use_ready ? (rec_ready[e] && !rec_ready[e - 1]) : rec_pad[e];
      if (!mark)
        continue;
      if (t0 < 0)
        t0 = e;
      t1 = e;
    end
    if (t0 < 0 || t1 - t0 < (last - first) / 2) begin
      t0 = first;
      t1 = last;
    end
    for (int e = t0; e < t1; e++)
      total += use_ready ? rec_headers[e] : rec_cpl[e];
    return 100.0 * real'(total) / real'(t1 - t0);
  endfunction

  // edges of one hclk phase at which the proxy holds the fewest completions of the window
  function automatic real rate_completions(int first, int last);
    int     t0 = -1;
    int     t1 = -1;
    longint held = 0;
    longint least = -1;
    longint total = 0;
    longint held_at [int];
    for (int e = 1; e <= last && e < rec_cpl.size(); e++) begin
      if (e >= first && rec_hclk[e]) begin
        held_at[e] = held;
        if (least < 0 || held < least)
          least = held;
      end
      held += rec_taken[e] - rec_cpl[e];
    end
    foreach (held_at[e])
      if (held_at[e] == least) begin
        if (t0 < 0)
          t0 = e;
        t1 = e;
      end
    if (t0 < 0 || t1 - t0 < (last - first) / 2) begin
      t0 = first;
      t1 = last;
    end
    for (int e = t0; e < t1; e++)
      total += rec_cpl[e];
    return 100.0 * real'(total) / real'(t1 - t0);
  endfunction

  function automatic real rate_slots(int first, int flits, bit ingress);
    longint total = 0;
    for (int e = first; e < first + 4 * flits; e++)
      total += ingress ? rec_wslots[e] : rec_rslots[e];
    return 100.0 * real'(total) / real'(14 * flits);
  endfunction

  // Rate of the requests that leave a stage, or enter it with count_enter, between two marked edges, one in
  // each outer quarter of the window, at which the stage holds as many requests. The marks are rises of
  // lrx_ready or hclk edges.
  function automatic real rate_matched(int first, int last, bit use_ready, int enter [$], int leave [$],
                                       bit count_enter = 0);
    int     start_at [longint];
    int     end_at [longint];
    int     quarter = (last - first) / 4;
    int     t0 = first;
    int     t1 = last;
    int     span = -1;
    longint held = 0;
    longint total = 0;
    for (int e = 1; e <= last && e < leave.size(); e++) begin
      bit mark = use_ready ? rec_ready[e] && !rec_ready[e - 1] : rec_hclk[e];
      if (e >= first && mark) begin
        if (e <= first + quarter && !start_at.exists(held))
          start_at[held] = e;
        if (e >= last - quarter)
          end_at[held] = e;
      end
      held += enter[e] - leave[e];
    end
    foreach (start_at[f])
      if (end_at.exists(f) && end_at[f] - start_at[f] > span) begin
        t0 = start_at[f];
        t1 = end_at[f];
        span = t1 - t0;
      end
    for (int e = t0; e < t1; e++)
      total += count_enter ? enter[e] : leave[e];
    return 100.0 * real'(total) / real'(t1 - t0);
  endfunction

  function automatic int edge_of_completion(longint count);
    longint total = 0;
    for (int e = 0; e < rec_cpl.size(); e++) begin
      total += rec_cpl[e];
      if (total >= count)
        return e;
    end
    return rec_cpl.size() - 1;
  endfunction

  function automatic real lowest_of(real values [$]);
    real lowest = values[0];
    foreach (values[i])
      if (values[i] < lowest)
        lowest = values[i];
    return lowest;
  endfunction

  // Rates are printed rounded down, so that one below 100% never prints as 100.000. A rate is a ratio of counts
  // over fewer than 10^6 cycles, so the offset only lifts a rate that lies on a step but just below it in binary.
  function automatic string percent(real value);
    return $sformatf("%0.3f", $floor(value * 1000.0 + 1.0e-6) / 1000.0);
  endfunction

  // seeds whose rate prints the same as the lowest
  function automatic string seeds_at(real lowest, int list [$], real values [$]);
    string worst = "";
    foreach (list[i])
      if (percent(values[i]) == percent(lowest))
        worst = {worst, worst == "" ? "" : " ", $sformatf("%0d", list[i])};
    return worst;
  endfunction

  function automatic string join_worst(string worst, string part, real lowest, int list [$], real values [$]);
    string at = seeds_at(lowest, list, values);
    if (at == "")
      return worst;
    return {worst, worst == "" ? "" : " and ", part, " seed ", at};
  endfunction

  function automatic void print_lowest(string run, real seed_lowest [$]);
    real lowest = lowest_of(seed_lowest);
    $display("%s: lowest rate %s%% over %0d seeds, at seed %s", run, percent(lowest), seeds.size(),
             seeds_at(lowest, seeds, seed_lowest));
    $display("FIGURE throughput_pct %s", percent(lowest));
  endfunction

  // tests

  task automatic workload_seed(output real rates [4]);
    int a_start;
    int a_end;
    int b_start;
    int c_start;
    core_rt_min = 12;
    core_rt_max = 12;
    power_up();
    standard_segments();
    gen_source_base = 12'h010;
    gen_source_count = 16;
    gen_read_pct = 50;
    gen_alternate = 1;
    gen_auto = 1;
    a_start = int'(cycle);
    tick(6000);
    a_end = int'(cycle);
    gen_alternate = 0;
    gen_read_pct = 0;
    b_start = int'(cycle);
    tick(3000);
    gen_read_pct = 100;
    c_start = int'(cycle);
    tick(3000);
    wait_idle();
    check_counters();

    rates[0] = rate_aligned(a_start + 800, a_end, 1);
    rates[1] = rate_completions(a_start + 800, a_end);
    rates[2] = rate_slots(b_start + 800, 500, 1);
    rates[3] = rate_slots(c_start + 800, 500, 0);
  endtask

  task automatic test_workload();
    real   rates [4];
    real   seed_lowest [$];
    real   reorder_lowest [$];
    real   classes_lowest [$];
    real   lowest;
    string worst;
    foreach (seeds[i]) begin
      if (i > 0) begin
        report_run();
        fresh_start(seeds[i]);
      end
      workload_seed(rates);
      seed_lowest.push_back(rates[0]);
      for (int r = 1; r < 4; r++)
        if (rates[r] < seed_lowest[i])
          seed_lowest[i] = rates[r];
      $display("workload seed %0d: requests in %s%%, completions out %s%%, write data in %s%%, read data out %s%%, lowest %s%%",
               seeds[i], percent(rates[0]), percent(rates[1]), percent(rates[2]), percent(rates[3]),
               percent(seed_lowest[i]));
    end
    if (reorder_seeds.size() == 0 && classes_seeds.size() == 0) begin
      print_lowest("workload", seed_lowest);
      mix_part();
      return;
    end

    // reorder and classes parts
    // a seed of either part draws as in a run of that part alone, so it prints the same lines there
    cycle_limit = 60000;
    seed_name = "reorder";
    foreach (reorder_seeds[i]) begin
      report_run();
      fresh_start(reorder_seeds[i]);
      steady_report("reorder", reorder_seeds[i], lowest);
      reorder_lowest.push_back(lowest);
    end
    seed_name = "classes";
    foreach (classes_seeds[i]) begin
      report_run();
      fresh_start(classes_seeds[i]);
      steady_report("classes", classes_seeds[i], lowest);
      classes_lowest.push_back(lowest);
    end

    lowest = lowest_of(seed_lowest);
    foreach (reorder_lowest[i])
      if (reorder_lowest[i] < lowest)
        lowest = reorder_lowest[i];
    foreach (classes_lowest[i])
      if (classes_lowest[i] < lowest)
        lowest = classes_lowest[i];
    worst = join_worst("", "workload", lowest, seeds, seed_lowest);
    worst = join_worst(worst, "reorder", lowest, reorder_seeds, reorder_lowest);
    worst = join_worst(worst, "classes", lowest, classes_seeds, classes_lowest);
    $display("workload: lowest rate %s%% over %0d workload, %0d reorder and %0d classes seeds, at %s", percent(lowest),
             seeds.size(), reorder_seeds.size(), classes_seeds.size(), worst);
    $display("FIGURE throughput_pct %s", percent(lowest));
    mix_part();
  endtask

  // link and core allotments of the reorder and classes parts
  function automatic void steady_partners();
    link_allotment = 8;
    ltx_allotment = 64;
    // a credit is seen 1 or 2 lclk after the last beat of its flit
    ltx_return_delay = 0;
    ltx_return_spread = 1;
    req_allotment[0] = 128;
    req_allotment[1] = 128;
    req_credit_spread = 1;
  endfunction

  // 20,000 completions after 3,000 of warm-up
  task automatic steady_measure(bit at_issue, output real rates [2], output real padding, output real returned);
    int     first;
    int     last;
    longint held = 0;
    longint held_sum = 0;
    longint pads = 0;
    longint slots = 0;
    while (cpl_seen < 23000)
      tick();
    core_key_held = 0;
    wait_idle();
    check_counters();

    first = edge_of_completion(3000);
    last = edge_of_completion(23000);
    // In the classes workload the header count between two rises of lrx_ready varies by one even at the full rate,
    // so both rates are matched at hclk edges against hreq, where a proxy at full rate issues two at every edge.
    if (at_issue) begin
      rates[0] = rate_matched(first, last, 0, rec_headers, rec_issued, 1);
      rates[1] = rate_matched(first, last, 0, rec_issued, rec_cpl);
    end else begin
      rates[0] = rate_aligned(first, last, 1);
      rates[1] = rate_matched(first, last, 1, rec_headers, rec_cpl);
    end
    for (int e = 1; e < last; e++) begin
      held += rec_returned[e] - rec_cpl[e];
      if (e >= first) begin
        held_sum += held;
        pads += rec_pad_slots[e];
        slots += rec_payload[e];
      end
    end
    padding = 100.0 * real'(pads) / real'(slots);
    returned = real'(held_sum) / real'(last - first);
  endtask

  task automatic reorder_seed(output real rates [2], output real padding, output real returned);
    steady_partners();
    // taken by the proxy 4 to 24 hclk after the request
    core_rt_min = 3;
    core_rt_max = 23;
    power_up();
    standard_segments(32);
    gen_source_base = 12'h100;
    gen_source_count = 4;
    gen_class_sources = 1;
    gen_alternate = 1;
    gen_auto = 1;
    steady_measure(0, rates, padding, returned);
  endtask

  task automatic classes_seed(output real rates [2], output real padding, output real returned);
    steady_partners();
    core_rt_min = 8;
    core_rt_max = 8;
    core_key_spread = classes_spread;
    core_key_held = classes_held;
    power_up();
    standard_segments(32);
    // request n is a write when n is odd and comes from source 0x500 + n mod 12
    gen_source_base = 12'h500;
    gen_source_cycle = 12;
    gen_auto = 1;
    steady_measure(1, rates, padding, returned);
  endtask

  task automatic steady_report(string part, int value, output real lowest);
    real rates [2];
    real padding;
    real returned;
    if (part == "classes")
      classes_seed(rates, padding, returned);
    else
      reorder_seed(rates, padding, returned);
    lowest = rates[0] < rates[1] ? rates[0] : rates[1];
    $display("%s seed %0d: requests in %s%%, completions out %s%%, lowest %s%%", part, value, percent(rates[0]),
             percent(rates[1]), percent(lowest));
    $display("%s seed %0d: padding in %0.1f%% of egress payload slots, %0.1f completions back from the core and not yet sent on average",
             part, value, padding, returned);
    $display("%s seed %0d: %0d free completions waited while egress padded, at most %0d lclk and %0d padding slots",
             part, value, padded_count, padded_wait_max, padded_slots_max);
    if (rates[0] < 100.0)
      fail($sformatf("%s seed %0d: requests in %s%%, below one per lclk cycle", part, value, percent(rates[0])));
    if (rates[1] < 100.0)
      fail($sformatf("%s seed %0d: completions out %s%%, below one per lclk cycle", part, value,
                     percent(rates[1])));
  endtask

  task automatic test_steady(string part);
    real lowest;
    real seed_lowest [$];
    foreach (seeds[i]) begin
      if (i > 0) begin
        report_run();
        fresh_start(seeds[i]);
      end
      steady_report(part, seeds[i], lowest);
      seed_lowest.push_back(lowest);
    end
    print_lowest(part, seed_lowest);
  endtask

  // Request n is a write when n mod mix_period is odd, so three in five are reads at the period of 5. The proxy's
  // completion rate is held to that of the reference egress, which is fed the completions at the edges at which
  // the proxy takes them.
  task automatic mix_seed(int value);
    int     first;
    int     last;
    longint proxy_count = 0;
    longint model_count = 0;
    real    proxy_rate;
    real    model_rate;
    steady_partners();
    core_rt_min = 3;
    core_rt_max = 23;
    core_random_pick = 1;
    power_up();
    standard_segments(32);
    gen_source_base = 12'h100;
    gen_source_count = 4;
    gen_class_sources = 1;
    gen_write_period = mix_period;
    gen_index_in_turn = 1;
    gen_reuse_pct = 0;
    model_on = 1;
    gen_auto = 1;
    while (cpl_seen < MIX_WARM_UP + MIX_WINDOW)
      tick();
    wait_idle();
    check_counters();
    if (model_fed != cpl_seen || model_sent != cpl_seen || model_pool.size() != 0)
      fail($sformatf("mix seed %0d: the reference egress took %0d and sent %0d completions, the proxy sent %0d",
                     value, model_fed, model_sent, cpl_seen));

    first = edge_of_completion(MIX_WARM_UP);
    last = edge_of_completion(MIX_WARM_UP + MIX_WINDOW);
    for (int e = first; e < last; e++) begin
      proxy_count += rec_cpl[e];
      model_count += rec_model[e];
    end
    proxy_rate = real'(proxy_count) / real'(last - first);
    model_rate = real'(model_count) / real'(last - first);
    $display("mix seed %0d: completions out %0.5f per lclk cycle, reference egress %0.5f, reference less proxy %0.5f, over %0d lclk cycles",
             value, proxy_rate, model_rate, model_rate - proxy_rate, last - first);
    if (model_rate - proxy_rate > MIX_TOLERANCE)
      fail($sformatf("mix seed %0d: completions out %0.5f per lclk cycle, %0.5f below the reference egress, more than %0.5f",
                     value, proxy_rate, model_rate - proxy_rate, MIX_TOLERANCE));
  endtask

  // the mix part of the workload run is judged against the reference egress alone, not in the throughput figure
  task automatic mix_part();
    cycle_limit = 140000;
    seed_name = "mix";
    foreach (mix_seeds[i]) begin
      report_run();
      fresh_start(mix_seeds[i]);
      mix_seed(mix_seeds[i]);
    end
  endtask

  task automatic test_mix();
    foreach (seeds[i]) begin
      if (i > 0) begin
        report_run();
        fresh_start(seeds[i]);
      end
      mix_seed(seeds[i]);
    end
  endtask

  task automatic test_latency();
    core_rt_min = 3;
    core_rt_max = 3;
    power_up();
    standard_segments();
    for (int trial = 0; trial < 64; trial++) begin
      bit          write = trial[0];
      int          leading = (trial >> 1) % 14;
      gim_request  r;
      tick(1 + rng.range(0, 3));
      for (int i = 0; i < leading; i++)
        push_empty();
      r = make_request(write, 12'h040 + trial[3:0], make_addr(trial % 16, {rng.next32(), 2'b00} & 34'hFFFFF));
      push_request(r);
      wait_idle(400);
      if (r.issued)
        $display("latency: %s at payload slot %0d: %0d lclk (last beat taken at edge %0d, hreq at edge %0d, hclk phase %0d)",
                 write ? "write" : "read", leading, r.issue_cycle - r.last_cycle, r.last_cycle, r.issue_cycle,
                 (r.last_cycle + 4 - div_phase) % 2);
    end
    check_counters();
    $display("FIGURE req_latency_cycles %0d", latency_max);
    if (latency_max > 14)
      fail($sformatf("request latency %0d lclk exceeds 14", latency_max));
  endtask

  task automatic hold_release(gim_request r, longint at_cycle);
    foreach (core_pending[i])
      if (core_pending[i].req == r) begin
        core_pending[i].held = 1;
        core_pending[i].release_cycle = at_cycle;
      end
  endtask

  task automatic release_all();
    foreach (core_pending[i])
      core_pending[i].held = 0;
    core_hold_all = 0;
  endtask

  task automatic wait_issued(longint target, int limit, string what);
    int waited = 0;
    while (issued_count < target && waited < limit) begin
      tick();
      waited++;
    end
    if (issued_count < target)
      fail($sformatf("%s: %0d of %0d requests issued", what, issued_count, target));
  endtask

  task automatic wait_gone(gim_request r, string what);
    int waited = 0;
    while (!r.accepted || ref_model.active.exists(r.id)) begin
      tick();
      if (++waited > 600) begin
        fail($sformatf("%s: %s never left on ltx", what, r.describe()));
        finish_run();
      end
    end
    tick(4);
  endtask

  // With all 256 tags held, each tag in turn is freed alone and taken by a new source in both lclk cycles of
  // an hclk cycle, completed once on each header and followed by a stale completion that must be dropped.
  task automatic tag_sweep();
    gim_request filler [$];
    longint     base = issued_count;
    core_hold_all = 1;
    for (int s = 0; s < 16; s++)
      for (int k = 0; k < 16; k++) begin
        gim_request r = make_request(k >= 8, 12'h500 + s, make_addr(s, {s[3:0], k[3:0], 8'h00}));
        filler.push_back(r);
        push_request(r);
      end
    wait_issued(base + 256, 3000, "all 256 tags");
    core_hold_all = 0;

    foreach (filler[i]) begin
      gim_request r = filler[i];
      gim_request refill;
      int         tag = r.tag;
      hold_release(r, cycle + 2);
      wait_gone(r, "sweep");
      for (int half = 0; half < 2; half++) begin
        gim_request probe = make_request(r.write, 12'h600, make_addr(i % 16, 34'h20000 + 34'(2 * i + half)));
        core_slot = half;
        while (part_count[0] != half[0])
          tick();
        push_request(probe);
        wait_gone(probe, "sweep");
        if (probe.tag != tag)
          fail($sformatf("sweep: %s took tag %0d while tag %0d was the only free one of its class", probe.describe(),
                         probe.tag, tag));
        inject_tag.push_back(tag);
        inject_data.push_back(!r.write);
        inject_error.push_back(0);
        while (inject_tag.size() > 0)
          tick();
        tick(8);
      end
      core_slot = -1;
      core_hold_all = 1;
      refill = make_request(r.write, r.source, make_addr(i % 16, 34'h40000 + 34'(i)));
      push_request(refill);
      wait_issued(base + 256 + 3 * (i + 1), 200, "sweep refill");
      core_hold_all = 0;
      if (refill.tag != tag)
        fail($sformatf("sweep: refill took tag %0d, expected %0d", refill.tag, tag));
    end
    release_all();
    wait_idle();
  endtask

  // A lone pick whose successor is done walks at once and leaves the third tag of its chain in the first
  // follow slot. That tag is given a low nibble of 11 here while tag 91 is held, which must stay in the table.
  task automatic follow_chain();
    gim_request filler [16][8];
    gim_request chain [3];
    gim_request late;
    int         held_source = -1;
    int         held_at = 0;
    int         third_source = -1;
    int         third_at = 0;
    int         spare_source = -1;
    longint     base = issued_count;

    // every read tag held
    core_hold_all = 1;
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 16; s++) begin
        filler[s][k] = make_request(0, 12'h700 + s, make_addr(s, 34'h60000 + 34'(16 * k + s)));
        push_request(filler[s][k]);
      end
    wait_issued(base + 128, 2000, "follow chain fill");

    // a tag ending in 11 with nothing of tag 91 ahead of it
    for (int s = 0; s < 16; s++)
      for (int k = 0; k < 8; k++)
        if (filler[s][k].tag == 91) begin
          held_source = s;
          held_at = k;
        end
    for (int s = 0; s < 16 && third_source < 0; s++)
      for (int k = 0; k < 8 && third_source < 0; k++)
        if (filler[s][k].tag % 16 == 11 && filler[s][k].tag != 91 && (s != held_source || k < held_at)) begin
          third_source = s;
          third_at = k;
        end
    for (int s = 0; s < 16 && spare_source < 0; s++)
      if (s != held_source && s != third_source)
        spare_source = s;
    if (held_source < 0 || third_source < 0) begin
      fail("follow chain: no tag 91 or no free choice of a tag ending in 11");
      finish_run();
    end

    // two free tags for the head and the middle, the rest taken by a held source
    for (int k = 0; k < 2; k++) begin
      hold_release(filler[spare_source][k], cycle + 2);
      wait_gone(filler[spare_source][k], "follow chain");
    end
    for (int k = 0; k < third_at; k++) begin
      hold_release(filler[third_source][k], cycle + 2);
      wait_gone(filler[third_source][k], "follow chain");
    end
    base = issued_count;
    for (int k = 0; k < 2; k++) begin
      chain[k] = make_request(0, 12'h720, make_addr(k, 34'h61000 + 34'(k)));
      push_request(chain[k]);
    end
    for (int k = 0; k < third_at; k++)
      push_request(make_request(0, 12'h721, make_addr(k % 16, 34'h62000 + 34'(k))));
    wait_issued(base + 2 + third_at, 400, "follow chain refill");

    // the third request gets the only free tag
    hold_release(filler[third_source][third_at], cycle + 2);
    wait_gone(filler[third_source][third_at], "follow chain");
    chain[2] = make_request(0, 12'h720, make_addr(2, 34'h61002));
    push_request(chain[2]);
    wait_issued(base + 3 + third_at, 200, "follow chain third");
    if (chain[2].tag != filler[third_source][third_at].tag)
      fail($sformatf("follow chain: third request took tag %0d, expected %0d", chain[2].tag,
                     filler[third_source][third_at].tag));

    // completions from the tail back to the head
    hold_release(chain[2], cycle + 2);
    hold_release(chain[1], cycle + 12);
    hold_release(chain[0], cycle + 22);
    for (int k = 0; k < 3; k++)
      wait_gone(chain[k], "follow chain");

    // a younger request of the source holding tag 91 completes first and must wait
    base = issued_count;
    late = make_request(0, 12'h700 + held_source, make_addr(held_source, 34'h63000));
    push_request(late);
    wait_issued(base + 1, 200, "follow chain late");
    hold_release(late, cycle + 2);
    tick(200);
    core_hold_all = 0;
    release_all();
    wait_idle(4000);
  endtask

  // Eight completions that the core returns in order, two per hclk edge, must leave at one per lclk cycle,
  // within 8 lclk cycles and one more for the flit position of the first. From eight sources they are eight
  // heads. From one source they are the chain of the lost lane of workload seed 16: a lone head taken with
  // its successor at one edge, and the rest of the chain done behind them.
  task automatic completion_burst(int sources);
    localparam int LENGTH = 8;
    gim_request burst [LENGTH];
    string      what = sources == 1 ? "lone pick chain" : $sformatf("burst from %0d sources", sources);
    longint     base = issued_count;
    longint     taken_first = -1;
    longint     taken_last = -1;
    longint     out_first = -1;
    int         taken = 0;
    int         left = LENGTH;
    core_random_order = 0;
    core_hold_all = 1;
    foreach (burst[k]) begin
      burst[k] = make_request(1, 12'h730 + k % sources, make_addr(k, 34'h65000 + 34'(8 * sources + k)));
      push_request(burst[k]);
    end
    wait_issued(base + LENGTH, 400, what);
    tick(20);

    release_all();
    for (int waited = 0; left > 0 && waited < 400; waited++) begin
      tick();
      taken = 0;
      left = 0;
      foreach (burst[k]) begin
        taken += burst[k].core_done;
        left += ref_model.active.exists(burst[k].id);
      end
      if (taken > 0 && taken_first < 0)
        taken_first = cycle;
      if (taken == LENGTH && taken_last < 0)
        taken_last = cycle;
      if (left < LENGTH && out_first < 0)
        out_first = cycle;
    end
    if (left > 0) begin
      fail($sformatf("%s: %0d of %0d completions never left on ltx", what, left, LENGTH));
    end else begin
      $display("%s: %0d completions taken over %0d lclk cycles, out on ltx over %0d", what, LENGTH,
               taken_last - taken_first + 1, cycle - out_first + 1);
      if (taken_last - taken_first + 1 > LENGTH - 1)
        fail($sformatf("%s: the core returned the %0d completions over %0d lclk cycles, not two per hclk edge", what,
                       LENGTH, taken_last - taken_first + 1));
      if (cycle - out_first + 1 > LENGTH + 1)
        fail($sformatf("%s: %0d completions taken two per hclk edge left ltx over %0d lclk cycles, more than the %0d of one per lclk cycle (a release lane left empty)",
                       what, LENGTH, cycle - out_first + 1, LENGTH + 1));
    end
    core_random_order = 1;
    wait_idle();
  endtask

  task automatic test_order();
    longint base;
    core_random_order = 1;
    core_rt_min = 1;
    core_rt_max = 40;
    ltx_ready_pct = 80;
    power_up();
    standard_segments();

    // random order over many sources
    gen_source_base = 12'h100;
    gen_source_count = 200;
    gen_gap_pct = 10;
    gen_empty_pct = 10;
    gen_auto = 1;
    tick(4000);
    wait_idle();
    gen_gap_pct = 0;
    gen_empty_pct = 0;
    ltx_ready_pct = 100;

    // completion of the only older request around the allocation of the next one
    core_rt_min = 1;
    core_rt_max = 1;
    for (int i = 0; i < 32; i++) begin
      gim_request first;
      gim_request second;
      gim_request other;
      logic [11:0] source = 12'h300 + i;
      longint start;
      core_hold_all = 1;
      first = make_request(0, source, make_addr(i % 16, 34'(i)));
      push_request(first);
      base = issued_count;
      wait_issued(base + 1, 200, "slot reuse setup");
      core_hold_all = 0;
      tick(4 + i[0]);
      start = cycle;
      second = make_request(i[1], source, make_addr((i + 1) % 16, 34'(i)));
      other = make_request(0, 12'h380 + i, make_addr((i + 2) % 16, 34'(i)));
      push_request(second);
      push_request(other);
      hold_release(first, start + 10 + (i - 16));
      wait_idle(600);
    end

    // source slot exhaustion, then two new sources for one free slot
    begin
      gim_request waiting [$];
      core_hold_all = 1;
      base = issued_count;
      for (int s = 0; s < SOURCE_SLOTS + 6; s++) begin
        gim_request r = make_request(0, 12'h400 + s, make_addr(s % 16, 34'(s) << 4));
        waiting.push_back(r);
        // a source that holds a slot needs no free one
        if (s == SOURCE_SLOTS)
          push_request(make_request(1, 12'h400 + SOURCE_SLOTS - 1, make_addr(1, 34'h7F0)));
        push_request(r);
      end
      tick(600);
      if (issued_count - base != SOURCE_SLOTS + 1)
        fail($sformatf("slots: %0d issued with %0d slots and every completion held, expected %0d", issued_count - base,
                       SOURCE_SLOTS, SOURCE_SLOTS + 1));
      hold_release(waiting[0], cycle + 2);
      tick(300);
      if (issued_count - base != SOURCE_SLOTS + 2)
        fail($sformatf("slots: %0d issued after one slot was freed, expected %0d", issued_count - base,
                       SOURCE_SLOTS + 2));
      hold_release(waiting[1], cycle + 2);
      tick(300);
      if (issued_count - base != SOURCE_SLOTS + 3)
        fail($sformatf("slots: %0d issued after a second slot was freed, expected %0d (two new sources, one slot)",
                       issued_count - base, SOURCE_SLOTS + 3));
      release_all();
      wait_idle();
    end

    tag_sweep();
    follow_chain();
    completion_burst(8);
    completion_burst(1);
    check_counters();
    $display("order: most sources in flight %0d", sources_active_max);
  endtask

  task automatic count_stalled_writes(output int accepted);
    gim_request batch [$];
    int quiet = 0;
    req_credit_hold[1] = 1;
    for (int i = 0; i < 300; i++) begin
      gim_request r = make_request(1, 12'h0A1, make_addr(0, 34'(i) + 34'h1000));
      batch.push_back(r);
      push_request(r);
    end
    for (int waited = 0; quiet < 300; waited++) begin
      tick();
      quiet = rx_stall_cycles > 0 ? quiet + 1 : 0;
      if (waited > 4000) begin
        fail("ingress never stalled with write credits held");
        break;
      end
    end
    accepted = 0;
    foreach (batch[i])
      if (batch[i].last_cycle != 0)
        accepted++;
    req_credit_hold[1] = 0;
    wait_idle();
  endtask

  task automatic test_violation();
    int          taken_before;
    int          taken_after;
    real         rate;
    logic [31:0] dropped;
    core_random_order = 1;
    core_rt_min = 1;
    core_rt_max = 20;
    power_up();
    for (int i = 0; i < 8; i++)
      program_segment(i, make_entry(25'(i) << 20, 5'd16, 12'h000, 12'h000, 1, 1));
    program_segment(8, make_entry(25'h0800000, 5'd12, 12'h000, 12'h000, 1, 0));
    program_segment(9, make_entry(25'h0900000, 5'd12, 12'h000, 12'h000, 0, 1));
    program_segment(10, make_entry(25'h0A00000, 5'd12, 12'h0A0, 12'hFF0, 1, 1));
    program_segment(11, make_entry(25'h0B00000, 5'd4, 12'h000, 12'h000, 1, 1));
    program_segment(12, make_entry(25'h0C00000, 5'd0, 12'h000, 12'h000, 1, 1));
    program_segment(13, make_entry(25'h1FFFFF0, 5'd31, 12'h000, 12'h000, 1, 1));
    program_segment(14, make_entry(25'h0E00000, 5'd10, 12'h123, 12'hFFF, 1, 1));
    program_segment(15, make_entry(25'h0F00000, 5'd10, 12'h000, 12'h000, 0, 0));
    wait_mgt_drained();

    // violations of every kind mid-traffic
    gen_index.delete();
    for (int i = 0; i < 24; i++)
      gen_index.push_back(i);
    gen_source_base = 12'h0A0;
    gen_source_count = 32;
    gen_range_fail_pct = 10;
    gen_bad_source = 12'h123;
    gen_bad_index.delete();
    gen_bad_index.push_back(14);
    gen_bad_index.push_back(10);
    gen_bad_source_pct = 10;
    mgt_ready_pct = 70;
    gen_auto = 1;
    tick(1500);
    program_segment(40, make_entry(25'h1400000, 5'd8, 12'h000, 12'h000, 1, 1));
    wait_mgt_drained();
    gen_index.push_back(40);
    tick(1500);
    wait_idle();
    gen_range_fail_pct = 0;
    gen_bad_source_pct = 0;
    mgt_ready_pct = 100;

    // failing writes must give their lines back
    // the writes parked behind a held credit show how many lines are free
    count_stalled_writes(taken_before);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 129; i++)
        push_request(make_request(1, 12'h0A2, make_addr(20, 34'(i))));
      push_request(make_request(1, 12'h0A2, make_addr(1, 34'h77 + 34'(round))));
      wait_idle();
    end
    count_stalled_writes(taken_after);
    $display("violation: %0d writes parked with write credits held, %0d after 387 failing writes", taken_before,
             taken_after);
    if (taken_after != taken_before)
      fail($sformatf("write-data lines: %0d writes parked before and %0d after 387 failing writes", taken_before,
                     taken_after));

    // one source violating at full rate beside good traffic
    gen_index.delete();
    for (int i = 0; i < 8; i++)
      gen_index.push_back(i);
    gen_bad_source = 12'h0B0;
    gen_bad_index.delete();
    gen_bad_index.push_back(16);
    gen_bad_source_pct = 50;
    gen_source_base = 12'h0C0;
    gen_source_count = 16;
    gen_alternate = 1;
    core_rt_min = 8;
    core_rt_max = 8;
    core_random_order = 0;
    begin
      int start = int'(cycle);
      gen_auto = 1;
      tick(2500);
      rate = rate_aligned(start + 800, int'(cycle), 1);
    end
    $display("violation: requests in %s%% with one source violating", percent(rate));
    if (rate < 100.0)
      fail($sformatf("requests in fell to %s%% with one source violating", percent(rate)));

    // events dropped on a full queue
    gen_bad_source_pct = 0;
    gen_alternate = 0;
    gen_index.delete();
    for (int i = 16; i < 24; i++)
      gen_index.push_back(i);
    gen_source_base = 12'h0D0;
    gen_source_count = 4;
    mgt_block_until = cycle + 400;
    tick(600);
    wait_idle();
    check_counters();
    apb_read(12'h01C, dropped);
    if (dropped == 0)
      fail("events: no event was dropped with the event queue held full");
  endtask

  task automatic test_starve();
    longint base;
    core_random_order = 1;
    core_rt_min = 1;
    core_rt_max = 10;
    power_up();
    standard_segments();
    gen_source_base = 12'h020;
    gen_source_count = 32;
    gen_auto = 1;

    // each request class starved in turn
    for (int c = 0; c < 2; c++) begin
      tick(300);
      req_credit_hold[c] = 1;
      tick(200);
      base = issued_count;
      tick(300);
      if (issued_count != base)
        fail($sformatf("hreq: %0d requests issued while %s credits were held and a %s waited",
                       issued_count - base, c ? "write" : "read", c ? "write" : "read"));
      req_credit_hold[c] = 0;
    end

    // egress held by credits and by ready
    tick(300);
    ltx_credit_hold = 1;
    tick(300);
    ltx_credit_hold = 0;
    ltx_ready_pct = 50;
    tick(500);
    ltx_ready_pct = 100;

    // completions held, then released in a burst
    core_hold_all = 1;
    tick(300);
    release_all();
    tick(300);
    wait_idle();

    // read data kept while egress is held
    gen_read_pct = 0;
    gen_auto = 1;
    tick(400);
    gen_read_pct = 100;
    gen_reuse_pct = 80;
    core_random_order = 0;
    core_rt_min = 10;
    core_rt_max = 10;
    tick(500);
    ltx_block_until = cycle + 200;
    tick(1000);
    wait_idle();

    // egress slower than the completions, so done heads queue in the ordering table
    gen_read_pct = 50;
    gen_reuse_pct = 30;
    gen_alternate = 1;
    core_random_order = 1;
    core_rt_min = 1;
    core_rt_max = 10;
    ltx_ready_pct = 70;
    gen_auto = 1;
    tick(4000);
    ltx_ready_pct = 100;
    wait_idle();
    gen_alternate = 0;

    // a write and then a read of one line, the write waiting for a credit
    begin
      gim_request write_first;
      gim_request read_after;
      req_credit_hold[1] = 1;
      for (int i = 0; i < 40; i++)
        push_request(make_request(1, 12'h060, make_addr(1, 34'(i))));
      tick(300);
      write_first = make_request(1, 12'h061, make_addr(2, 34'h55));
      read_after = make_request(0, 12'h061, make_addr(2, 34'h55));
      push_request(write_first);
      push_request(read_after);
      push_request(make_request(0, 12'h062, make_addr(3, 34'h66)));
      tick(300);
      if (read_after.issued || write_first.issued)
        fail("hreq: a request passed a write that was waiting for a write credit");
      req_credit_hold[1] = 0;
      wait_idle();
      if (read_after.issue_cycle < write_first.issue_cycle)
        fail("hreq: read issued before the older write to the same line");
    end
    check_counters();
  endtask

  task automatic set_limits(int reads, int writes);
    apb_write(12'h000, reads);
    apb_write(12'h004, writes);
    pclk_wait(20);
    limit_expected[0] = reads;
    limit_expected[1] = writes;
  endtask

  task automatic inject_drops();
    // free tags: class kept and class swapped
    for (int i = 0; i < 4; i++) begin
      int read_tag = rng.range(0, 127);
      int write_tag = rng.range(128, 255);
      inject_tag.push_back(read_tag);
      inject_data.push_back(1);
      inject_error.push_back(0);
      inject_tag.push_back(write_tag);
      inject_data.push_back(0);
      inject_error.push_back(0);
      inject_tag.push_back(write_tag);
      inject_data.push_back(1);
      inject_error.push_back(0);
      inject_tag.push_back(read_tag);
      inject_data.push_back(0);
      inject_error.push_back(1);
      tick(16);
    end
    tick(40);
  endtask

  // one class at a time, so a request held at its own limit blocks nothing of the other
  task automatic saturate_each_class(int cycles);
    gen_read_pct = 100;
    gen_auto = 1;
    tick(cycles);
    gen_read_pct = 0;
    tick(cycles);
    gen_read_pct = 50;
    wait_idle();
  endtask

  // with every completion held, the tags of a burst spread over the four tracker banks of each class
  task automatic bank_burst(int reads, int writes, int tolerance);
    gim_request burst [$];
    int         count [2][4];
    longint     base = issued_count;
    int         reads_left = reads;
    int         writes_left = writes;
    core_hold_all = 1;
    for (int i = 0; i < reads + writes; i++) begin
      bit write = writes_left > 0 && (reads_left == 0 || i[0]);
      gim_request r;
      if (write)
        writes_left--;
      else
        reads_left--;
      r = make_request(write, 12'h0E0 + i % 8, make_addr(i % 16, 34'h30000 + 34'(i)));
      burst.push_back(r);
      push_request(r);
    end
    wait_issued(base + reads + writes, 1000, "bank burst");
    for (int c = 0; c < 2; c++)
      for (int b = 0; b < 4; b++)
        count[c][b] = 0;
    foreach (burst[i])
      if (burst[i].issued)
        count[burst[i].write][burst[i].tag & 3]++;
    for (int c = 0; c < 2; c++) begin
      string class_name = c ? "write" : "read";
      int    most = count[c][0];
      int    least = count[c][0];
      for (int b = 1; b < 4; b++) begin
        most = count[c][b] > most ? count[c][b] : most;
        least = count[c][b] < least ? count[c][b] : least;
      end
      $display("banks: burst of %0d %s tags, %0d %0d %0d %0d per bank", c ? writes : reads, class_name,
               count[c][0], count[c][1], count[c][2], count[c][3]);
      if (most - least > tolerance)
        fail($sformatf("banks: %s tags of a held burst spread %0d %0d %0d %0d over the four banks", class_name,
                       count[c][0], count[c][1], count[c][2], count[c][3]));
    end
    release_all();
    wait_idle();
  endtask

  task automatic test_reset_link();
    logic [31:0] value;
    core_rt_min = 60;
    core_rt_max = 60;
    power_up();
    set_limits(6, 9);
    standard_segments();
    limit_check = 1;
    saturate_each_class(500);
    if (in_use_max[0] != 6 || in_use_max[1] != 9)
      fail($sformatf("limits: %0d read and %0d write tags in use at most, limits 6 and 9", in_use_max[0],
                     in_use_max[1]));

    for (int round = 0; round < 3; round++) begin
      in_use_max[0] = 0;
      in_use_max[1] = 0;
      gen_auto = 1;
      tick(300 + rng.range(0, 7));
      wait_active(round);
      assert_link_reset();
      program_segment(0, make_entry(25'h0, 5'd20, 12'h000, 12'h000, 1, 1));
      if (round == 2) begin
        // held past 16 pclk cycles, with apb used in the middle
        tick(170);
        apb_read(12'h008, value);
        if (value[1])
          fail("apb: STATUS bit 1 still set 16 pclk cycles into rst_n");
        apb_write(12'h000, 7);
        limit_expected[0] = 7;
        tick(20);
      end else begin
        tick(16);
      end
      push_request(make_request(0, 12'h070, make_addr(200, 34'h10)));
      push_request(make_request(1, 12'h071, make_addr(201, 34'h20)));
      release_link_reset();
      wait_open();
      wait_idle();
      standard_segments();
      saturate_each_class(400);
      if (in_use_max[0] != limit_expected[0] || in_use_max[1] != limit_expected[1])
        fail($sformatf("limits after rst_n: %0d read and %0d write tags in use at most, limits %0d and %0d",
                       in_use_max[0], in_use_max[1], limit_expected[0], limit_expected[1]));
      inject_drops();
      check_counters();
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    core_rt_min = 50;
    core_rt_max = 50;
    power_up();
    set_limits(10, 12);
    standard_segments();
    limit_check = 1;
    gen_auto = 1;
    tick(800);

    // presetn in the access phase of a write
    limit_check = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = 12'h000;
    apb_pwdata = 32'd3;
    @(negedge pclk);
    apb_penable = 1;
    #(pclk_period_ns / 4.0);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    presetn_minimum();
    apb_expect(12'h004, 128, "WR_LIMIT after presetn");
    pclk_wait(16);
    apb_read(12'h008, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("apb: STATUS %b 16 pclk cycles after presetn", value[1:0]));
    in_use_max[0] = 0;
    in_use_max[1] = 0;
    tick(1200);
    if (in_use_max[0] <= 10 || in_use_max[1] <= 12)
      fail($sformatf("limits: at most %0d read and %0d write tags in use after presetn restored 128",
                     in_use_max[0], in_use_max[1]));
    wait_idle();

    // register map
    apb_write(12'h000, 200);
    apb_expect(12'h000, 128, "RD_LIMIT written 200");
    apb_write(12'h004, 32'hFFFF_FFFF);
    apb_expect(12'h004, 128, "WR_LIMIT written all ones");
    apb_write(12'h003, 77);
    apb_expect(12'h000, 77, "RD_LIMIT through byte address 3");
    apb_expect(12'h006, 128, "WR_LIMIT through byte address 6");
    apb_write(12'h010, 32'h1234);
    apb_read(12'h00C, value, 1);
    if (value != 0)
      fail("apb: unmapped read returned data");
    apb_read(12'h024, value, 1);
    apb_read(12'hFFC, value, 1);
    apb_write(12'h100, 5, 1);
    apb_write(12'h024, 5, 1);
    apb_expect(12'h000, 77, "RD_LIMIT after unmapped writes");
    set_limits(128, 128);
    check_counters();
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    power_up();
    standard_segments();
    gen_source_count = 8;
    gen_gap_pct = 30;
    for (int round = 0; round < 16; round++) begin
      bit preset_first = round[0];
      gen_auto = 1;
      tick(120 + rng.range(0, 9));

      // reset at a sweep of points in the handshake that copies the limit
      fork
        apb_write(12'h000, 20 + round);
      join_none
      tick(7 * round + 1);
      if (!preset_first)
        wait_active(round);
      fork
        presetn_minimum(round[1] ? 40 + round : -1);
      join_none
      if (preset_first) begin
        tick(35);
        wait_active(round);
      end
      assert_link_reset();
      tick(16);
      push_request(make_request(0, 12'h070, make_addr(200, 34'h10)));
      push_request(make_request(1, 12'h071, make_addr(201, 34'h20)));
      release_link_reset();
      while (presetn_busy)
        tick();
      wait_open();
      pclk_wait(17);
      apb_read(12'h008, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("apb: STATUS %b 16 pclk cycles after both resets", value[1:0]));
      wait_idle();
      check_counters();
      standard_segments();
    end
  endtask

  task automatic test_phase();
    core_random_order = 1;
    core_rt_min = 1;
    core_rt_max = 12;
    mgt_ready_pct = 60;
    power_up();
    standard_segments();
    gen_source_count = 24;
    for (int round = 0; round < 6; round++) begin
      longint transfers = issued_count + mgt_transfers + events_seen;
      gen_auto = 1;
      tick(500);
      if (issued_count + mgt_transfers + events_seen == transfers)
        fail("phase: no transfer on the divided clocks in this round");
      assert_link_reset();
      tick(3);
      div_phase = (div_phase + 1 + rng.range(0, 2)) % 4;
      tick(20);
      while ((cycle + 4 - round) % 4 != 0)
        tick();
      release_link_reset();
      wait_open();
      standard_segments();
    end

    // scan shift inside both resets, then traffic on a new divider phase
    gen_auto = 1;
    tick(300);
    assert_link_reset();
    presetn = 0;
    presetn_fall_time = $realtime;
    tick(4);
    after_test_mode = 1;
    test_mode = 1;
    // the tester drives lclk alone, since test mode feeds the pclk tree from lclk
    pclk_stopped = 1;
    tick(4);
    for (int i = 0; i < 64; i++) begin
      scan_en = rng.chance(75);
      scan_in = rng.next32();
      tick();
    end
    scan_en = 0;
    tick(2);

    // capture with both resets released, which the synchronizers pass straight through in test mode
    presetn = 1;
    presetn_release_time = $realtime;
    tick(2);
    rst_n = 1;
    reset_change_time = $realtime;
    begin
      int waited = 0;
      while (!lrx_ready && waited < 100) begin
        tick();
        waited++;
      end
      if (!lrx_ready)
        fail("test mode: lrx_ready still low 100 lclk after both resets were released with pclk stopped");
      else
        $display("phase: ingress open %0d lclk after the release in test mode", waited);
    end
    assert_link_reset();
    presetn = 0;
    presetn_fall_time = $realtime;
    tick(4);
    test_mode = 0;
    pclk_stopped = 0;
    div_phase = (div_phase + 1 + rng.range(0, 2)) % 4;
    tick(20);
    pclk_wait(5);
    @(negedge pclk);
    presetn = 1;
    presetn_release_time = $realtime;
    tick(3);
    release_link_reset();
    wait_open();
    standard_segments();
    gen_auto = 1;
    tick(500);
    wait_idle();
    check_counters();
  endtask

  task automatic test_errors();
    gim_request read_held;
    gim_request write_held;
    core_random_order = 1;
    core_rt_min = 1;
    core_rt_max = 20;
    core_error_pct[0] = 20;
    core_error_pct[1] = 20;
    power_up();
    standard_segments(8);
    program_segment(8, make_entry(25'h0800000, 5'd12, 12'h000, 12'h000, 1, 0));
    program_segment(9, make_entry(25'h0900000, 5'd12, 12'h000, 12'h000, 0, 1));
    wait_mgt_drained();
    for (int i = 8; i < 10; i++)
      gen_index.push_back(i);
    gen_index.push_back(20);
    gen_source_count = 16;
    gen_auto = 1;
    tick(2000);
    wait_idle();
    core_error_pct[0] = 0;
    core_error_pct[1] = 0;

    // drops of free tags
    inject_drops();

    // class mismatch on an outstanding tag leaves it outstanding
    core_hold_all = 1;
    read_held = make_request(0, 12'h090, make_addr(1, 34'h100));
    write_held = make_request(1, 12'h091, make_addr(1, 34'h200));
    push_request(read_held);
    push_request(write_held);
    tick(60);
    if (!read_held.issued || !write_held.issued)
      fail("errors: held requests not issued");
    else begin
      inject_tag.push_back(read_held.tag);
      inject_data.push_back(0);
      inject_error.push_back(0);
      inject_tag.push_back(write_held.tag);
      inject_data.push_back(1);
      inject_error.push_back(0);
      tick(20);
    end
    release_all();
    wait_idle();

    // the same tag twice in one cycle, and a completion beside its own request
    inject_duplicate = 1;
    push_request(make_request(0, 12'h092, make_addr(2, 34'h300)));
    wait_idle();
    if (inject_duplicate)
      fail("errors: duplicate completion was never sent");
    core_rt_min = 4;
    core_rt_max = 4;
    for (int i = 0; i < 4; i++) begin
      inject_same_cycle = 1;
      push_request(make_request(i[0], 12'h093, make_addr(3, 34'h400 + 34'(i))));
      wait_idle();
      if (inject_same_cycle)
        fail("errors: completion beside its request was never sent");
    end
    inject_same_cycle = 0;
    check_counters();
    if (ref_model.drop_events_lost != 0 || ref_model.drop_events != ref_model.cpl_drop_count)
      fail($sformatf("events: %0d completion events for %0d dropped completions", ref_model.drop_events,
                     ref_model.cpl_drop_count));
  endtask

  task automatic test_mgmt();
    real rate;
    power_up();
    standard_segments();
    gen_source_count = 16;
    gen_alternate = 1;
    gen_auto = 1;
    tick(1000);

    // whole table rewritten at the full qclk rate under saturation
    mgt_transfers = 0;
    mgt_wait_max = 0;
    for (int i = 0; i < 256; i++) begin
      if (i < 16) begin
        program_segment(i, ref_model.entry[i]);
      end else begin
        logic [11:0] id = rng.next32();
        logic [11:0] mask = rng.chance(50) ? 12'h000 : 12'hF00;
        program_segment(i, make_entry(rng.next32(), rng.range(0, 24), id, mask, rng.chance(80), rng.chance(80)));
      end
    end
    while (mgt_queue.size() > 0)
      tick();
    rate = rate_aligned(int'(mgt_first_transfer) + 16, int'(mgt_last_transfer), 1);
    $display("mgmt: requests in %s%% during the rewrite, rewrite took %0d lclk, longest segment write wait %0d lclk",
             percent(rate), mgt_last_transfer - mgt_first_transfer + 4, mgt_wait_max);
    if (mgt_last_transfer - mgt_first_transfer + 4 > 1024 + 16)
      fail($sformatf("mgmt: 256 segment writes took %0d lclk cycles, not the 1,024 of the full qclk rate",
                     mgt_last_transfer - mgt_first_transfer + 4));
    if (rate < 75.0)
      fail($sformatf("mgmt: requests in fell to %s%% during the rewrite, below 75%%", percent(rate)));
    tick(17);

    // every entry in use
    gen_index.delete();
    for (int i = 0; i < 256; i++)
      gen_index.push_back(i);
    gen_source_base = 12'h000;
    gen_source_count = 4096;
    gen_alternate = 0;
    tick(1500);
    wait_idle();
    check_counters();
  endtask

  task automatic test_roundtrip();
    int  start;
    real rate;
    // completion taken exactly 200 lclk cycles after its request
    core_rt_min = 99;
    core_rt_max = 99;
    power_up();
    standard_segments();
    gen_alternate = 1;
    gen_auto = 1;
    start = int'(cycle);
    tick(5000);
    rate = rate_aligned(start + 1500, int'(cycle), 1);
    wait_idle();
    check_counters();
    $display("roundtrip: requests in %s%%, most tags at the core %0d read %0d write, bank skew %0d read %0d write",
             percent(rate), in_use_max[0], in_use_max[1], bank_skew_max[0], bank_skew_max[1]);
    $display("roundtrip: reads take %0.1f lclk from header to egress on average",
             real'(read_hold_sum) / real'(read_hold_count));
    if (rate < 100.0)
      fail($sformatf("roundtrip: requests in %s%% with a 200-cycle core round trip", percent(rate)));

    // rst_n in mid-traffic must leave every bank of each class full
    core_rt_min = 10;
    core_rt_max = 10;
    gen_auto = 1;
    tick(300);
    assert_link_reset();
    tick(16);
    release_link_reset();
    wait_open();
    standard_segments();
    bank_burst(64, 64, 4);
  endtask

  // pclk from its phase until the next seed starts it again
  task automatic pclk_run(real phase, int generation);
    #(phase);
    while (generation == pclk_generation) begin
      #(pclk_period_ns / 2.0);
      if (generation == pclk_generation)
        pclk = ~pclk & ~pclk_stopped;
    end
  endtask

  // random source, reference model, tags, divider phase and pclk of one seed
  // the error count carries over, so that a failed seed fails the run
  function automatic real seed_start(int value);
    int errors = ref_model == null ? 0 : ref_model.errors;
    rng = new(value * 7919 + seed_name.len());
    ref_model = new();
    free_pads.delete();
    ref_model.errors = errors;
    for (int s = 0; s < 4096; s++)
      otag_next[s] = '0;
    for (int c = 0; c < 2; c++) begin
      req_allotment[c] = 32;
      req_credit_hold[c] = 0;
      core_error_pct[c] = 0;
      limit_expected[c] = 128;
      in_use_max[c] = 0;
      bank_skew_max[c] = 0;
    end
    div_phase = rng.range(0, 3);
    rec_headers = {0};
    rec_wslots = {0};
    rec_ready = {0};
    rec_cpl = {0};
    rec_rslots = {0};
    rec_pad = {0};
    rec_pad_slots = {0};
    rec_payload = {0};
    rec_taken = {0};
    rec_issued = {0};
    rec_returned = {0};
    rec_hclk = {0};
    rec_model = {0};
    pclk_period_ns = 10.0 + 0.013 * real'(rng.range(0, 7));
    return 0.1 + 0.37 * real'(rng.range(0, 20));
  endfunction

  function automatic void split_seeds(string name, string list, output int values [$]);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          values.push_back(list.substr(start, i - 1).atoi());
        start = i + 1;
      end
    if (values.size() == 0) begin
      $display("ERROR %0.3f ns: no seed in +%s=%s", $realtime, name, list);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // +seeds=34,16,38 runs the workload once for each seed, and otherwise +seed gives the only one
  function automatic void read_seeds();
    string list;
    seed_name = test_name;
    if ($value$plusargs("reorder_seeds=%s", list))
      split_seeds("reorder_seeds", list, reorder_seeds);
    if ($value$plusargs("classes_seeds=%s", list))
      split_seeds("classes_seeds", list, classes_seeds);
    if ($value$plusargs("mix_seeds=%s", list))
      split_seeds("mix_seeds", list, mix_seeds);
    if (!$value$plusargs("seeds=%s", list)) begin
      seeds.push_back(seed);
      return;
    end
    split_seeds("seeds", list, seeds);
    seed = seeds[0];
  endfunction

  initial begin
    real pclk_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("classes_spread=%d", classes_spread));
    void'($value$plusargs("classes_held=%d", classes_held));
    void'($value$plusargs("mix_period=%d", mix_period));
    read_seeds();
    pclk_phase = seed_start(seed);
    fork
      forever #(period_ns / 2.0) lclk = ~lclk;
      pclk_run(pclk_phase, 0);
    join_none

    case (test_name)
      "workload":   begin cycle_limit = 20000; test_workload();        end
      "reorder":    begin cycle_limit = 60000; test_steady("reorder"); end
      "classes":    begin cycle_limit = 60000; test_steady("classes"); end
      "mix":        begin cycle_limit = 140000; test_mix();            end
      "latency":    begin cycle_limit = 12000; test_latency();         end
      "order":      begin cycle_limit = 80000; test_order();           end
      "violation":  begin cycle_limit = 30000; test_violation();       end
      "starve":     begin cycle_limit = 20000; test_starve();          end
      "reset_link": begin cycle_limit = 20000; test_reset_link();      end
      "reset_apb":  begin cycle_limit = 12000; test_reset_apb();       end
      "reset_both": begin cycle_limit = 30000; test_reset_both();      end
      "phase":      begin cycle_limit = 12000; test_phase();           end
      "errors":     begin cycle_limit = 12000; test_errors();          end
      "mgmt":       begin cycle_limit = 12000; test_mgmt();            end
      "roundtrip":  begin cycle_limit = 12000; test_roundtrip();       end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
