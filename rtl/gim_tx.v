module gim_tx (
  input  wire         lclk,
  input  wire         lrst,

  input  wire         rsp_valid,
  output wire         rsp_ready,
  input  wire         rsp_write,
  input  wire         rsp_error,
  input  wire [7:0]   rsp_tag,
  input  wire [11:0]  rsp_src,
  input  wire [11:0]  rsp_otag,

  output wire [3:0]   rdb_rd_en,
  output wire [27:0]  rdb_rd_line,
  output wire         rdb_rd_hold,
  input  wire [511:0] rdb_rd_data,

  output wire         ltx_valid,
  input  wire         ltx_ready,
  output wire [511:0] ltx_data,
  output wire         ltx_last,
  input  wire         ltx_credit,

  output reg          free_valid,
  output reg  [7:0]   free_tag,
  output wire         cnt_cpl
);

  integer s;
  integer j;

  // egress stall
  // ltx_ready reaches only the flags and read pointer of a two-beat queue at
  // the port. Every stage before it, the read-data buffer's output register
  // included, stops on a full queue instead, a cycle after the link holds a
  // beat, and the queue's second entry takes the beat already under way.
  reg  [1:0] queue_full;
  wire stall = &queue_full;

  assign rdb_rd_hold = stall;

  // completion queue, held until the header is sent
  // Thirty-two entries. The planner and the beat stages hold four to six
  // completions whose headers are not yet sent, and the rest hold what the
  // release sends ahead of the link while a run of reads leaves at the
  // link's rate for reads, so that the room flag does not stop the release
  // where three completions in five are reads.
  reg [11:0] entry_otag [0:31];
  reg [11:0] entry_src [0:31];
  reg [6:0]  entry_line [0:31];
  reg [31:0] entry_write;
  reg [31:0] entry_error;

  reg [5:0] tail;
  reg [5:0] plan_head;
  reg [5:0] headed;
  reg       room;

  assign rsp_ready = room & ~lrst;

  wire take = rsp_valid & rsp_ready;

  always @(posedge lclk) begin
    if (take) begin
      entry_otag[tail[4:0]] <= rsp_otag;
      entry_src[tail[4:0]] <= rsp_src;
      entry_line[tail[4:0]] <= rsp_tag[6:0];
      entry_write[tail[4:0]] <= rsp_write;
      entry_error[tail[4:0]] <= rsp_error;
    end
  end

  wire [31:0] entry_has_line = ~entry_write & ~entry_error;

  // plan window, the next four unplanned entries
  wire [5:0] unplanned = tail - plan_head;
  reg  [3:0] present;
  reg  [3:0] has_line;
  reg  [6:0] window_line [0:3];

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      present[j] = (unplanned > j[5:0]);
      has_line[j] = entry_has_line[plan_head[4:0] + j[4:0]];
      window_line[j] = entry_line[plan_head[4:0] + j[4:0]];
    end
  end

  // beat plan
  // A beat finishes the line in progress and may start one more. The two
  // never need the same quarter, so each macro pair reads one line per beat.
  reg [1:0] beat;
  reg       cont;
  reg [1:0] cont_quarter;
  reg [6:0] cont_line;
  reg [7:0] credits;

  wire [2:0] first_slot = (beat == 2'd0) ? 3'd1 : 3'd0;
  wire [2:0] payload = (beat == 2'd1 || beat == 2'd2) ? 3'd4 : 3'd3;
  wire [2:0] cont_left = cont ? 3'd4 - {1'b0, cont_quarter} : 3'd0;
  wire       cont_done = cont & (cont_left <= payload);
  wire [2:0] cont_slots = cont_done ? cont_left : (cont ? payload : 3'd0);
  wire [2:0] open_slots = payload - cont_slots;

  // entries are placed up to the first one with a line
  reg [3:0] placed;
  reg [3:0] line_first;
  reg [2:0] started;
  reg [1:0] line_item;
  reg [6:0] start_line;

  always @(*) begin
    started = 3'd0;
    line_item = 2'd0;
    start_line = 7'd0;
    for (j = 0; j < 4; j = j + 1) begin
      placed[j] = (j[2:0] < open_slots) && present[j] && !(|(has_line & ((4'd1 << j) - 4'd1)));
      line_first[j] = placed[j] & has_line[j];
      started = started + {2'd0, placed[j]};
      line_item = line_item | (j[1:0] & {2{line_first[j]}});
      start_line = start_line | (window_line[j] & {7{line_first[j]}});
    end
  end

  wire line_start = |line_first;
  wire [2:0] line_header = cont_slots + {1'b0, line_item};
  wire [2:0] line_quarters = payload - 3'd1 - line_header;
  wire [4:0] header_base = plan_head[4:0] - {2'b0, first_slot} - {2'b0, cont_slots};

  // slot kinds and quarters
  reg [3:0] fill_header;
  reg [3:0] fill_data;
  reg [7:0] fill_quarter;
  reg [2:0] position;

  always @(*) begin
    fill_header = 4'd0;
    fill_data = 4'd0;
    fill_quarter = 8'd0;
    for (s = 0; s < 4; s = s + 1) begin
      position = s[2:0] - first_slot;
      if (s[2:0] >= first_slot && position < payload) begin
        if (position < cont_slots) begin
          fill_data[s] = 1'b1;
          fill_quarter[2*s +: 2] = cont_quarter + position[1:0];
        end else if (position < cont_slots + started) begin
          fill_header[s] = 1'b1;
        end else if (line_start) begin
          fill_data[s] = 1'b1;
          fill_quarter[2*s +: 2] = position[1:0] - line_header[1:0] - 2'd1;
        end
      end
    end
  end

  // macro pair reads
  reg [3:0]  read_cont;
  reg [3:0]  read_start;
  reg [27:0] read_line;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      read_cont[j] = cont && j[2:0] >= {1'b0, cont_quarter} && j[2:0] < {1'b0, cont_quarter} + cont_slots;
      read_start[j] = line_start && j[2:0] < line_quarters;
      read_line[7*j +: 7] = read_cont[j] ? cont_line : start_line;
    end
  end

  // a flit starts only with a credit and something to send
  wire plan_go = (beat != 2'd0) || (credits != 8'd0 && (cont || present[0]));
  wire advance = plan_go & ~stall;

  assign rdb_rd_en = (read_cont | read_start) & {4{advance}};
  assign rdb_rd_line = read_line;

  // Returned credits are counted one cycle late, and the credit of a new
  // flit is taken off one cycle late, which keeps both link inputs off the
  // counter. The next flit cannot start sooner.
  reg credit_back;
  reg credit_used;

  always @(posedge lclk) begin
    if (lrst) begin
      beat <= 2'd0;
      cont <= 1'b0;
      plan_head <= 6'd0;
      credits <= 8'd0;
      credit_back <= 1'b0;
      credit_used <= 1'b0;
    end else begin
      credits <= credits + {7'd0, credit_back} - {7'd0, credit_used};
      credit_back <= ltx_credit;
      credit_used <= advance && beat == 2'd0;
      if (advance) begin
        beat <= beat + 2'd1;
        plan_head <= plan_head + {3'b0, started};
        if (line_start) begin
          cont <= 1'b1;
        end else if (cont_done) begin
          cont <= 1'b0;
        end
      end
    end
    if (advance) begin
      if (line_start) begin
        cont_quarter <= line_quarters[1:0];
        cont_line <= start_line;
      end else begin
        cont_quarter <= cont_quarter + cont_slots[1:0];
      end
    end
  end

  // beat stages
  // Stage 1 is at the macro inputs, stage 2 at the macro outputs, stage 3
  // in the buffer's output register. The skid mirrors the buffer's skid.
  localparam PLAN = 30;

  wire [PLAN-1:0] plan = {beat == 2'd3, cont_done, cont_line, header_base, fill_quarter, fill_data, fill_header};

  reg            stage1_valid;
  reg            stage2_valid;
  reg            skid_valid;
  reg            stage3_valid;
  reg [PLAN-1:0] stage1;
  reg [PLAN-1:0] stage2;
  reg [PLAN-1:0] skid;
  reg [PLAN-1:0] stage3;
  reg            skid_full;

  always @(posedge lclk) begin
    stage1 <= plan;
    if (!skid_full) begin
      stage2 <= stage1;
      skid <= stage2;
    end
    if (!stall) begin
      stage3 <= skid_full ? skid : stage2;
    end
    if (lrst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      skid_valid <= 1'b0;
      stage3_valid <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      stage1_valid <= advance;
      if (!skid_full) begin
        stage2_valid <= stage1_valid;
        skid_valid <= stage2_valid;
      end
      if (!stall) begin
        stage3_valid <= skid_full ? skid_valid : stage2_valid;
      end
      skid_full <= stall;
    end
  end

  wire       send_last = stage3[29];
  wire       send_free = stage3[28];
  wire [6:0] send_line = stage3[27:21];
  wire [4:0] send_base = stage3[20:16];
  wire [7:0] send_quarter = stage3[15:8];
  wire [3:0] send_data = stage3[7:4];
  wire [3:0] send_header = stage3[3:0];

  // beat assembly
  // The slot selects are one-hot, so each bit of the beat is a plain and-or
  // of its sources.
  wire sent = stage3_valid & ~stall;

  reg [15:0] quarter_select;
  reg [127:0] entry_select;
  reg [2:0]  headers;

  always @(*) begin
    headers = 3'd0;
    for (s = 0; s < 4; s = s + 1) begin
      headers = headers + {2'd0, send_header[s]};
      for (j = 0; j < 4; j = j + 1) begin
        quarter_select[4*s + j] = send_data[s] & (send_quarter[2*s +: 2] == j[1:0]);
      end
      for (j = 0; j < 32; j = j + 1) begin
        entry_select[32*s + j] = send_header[s] & (send_base + s[4:0] == j[4:0]);
      end
    end
  end

  reg [511:0] beat_next;
  reg [26:0]  header_fields;

  always @(*) begin
    beat_next = 512'd0;
    for (s = 0; s < 4; s = s + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        beat_next[128*s +: 128] = beat_next[128*s +: 128] | (rdb_rd_data[128*j +: 128] & {128{quarter_select[4*s + j]}});
      end
      header_fields = 27'd0;
      for (j = 0; j < 32; j = j + 1) begin
        header_fields = header_fields | ({entry_otag[j], entry_src[j], entry_has_line[j], entry_error[j], entry_write[j]}
                                         & {27{entry_select[32*s + j]}});
      end
      beat_next[128*s +: 28] = beat_next[128*s +: 28] | {header_fields, |entry_select[32*s +: 32]};
    end
  end

  // egress queue, two beats
  // The read pointer is kept in both polarities once for every 64 bits of
  // the beat, so each pin is one and-or gate from registers and no register
  // drives more than 64 of them. keep stops synthesis from merging the copies.
  reg [511:0] queue_data [0:1];
  reg [1:0]   queue_last;
  reg         write_entry;
  (* keep *) reg [7:0] read_first;
  (* keep *) reg [7:0] read_second;

  wire taken = ltx_valid & ltx_ready;

  always @(posedge lclk) begin
    if (sent) begin
      queue_data[write_entry] <= beat_next;
    end
    if (lrst) begin
      queue_full <= 2'b00;
      queue_last <= 2'b00;
      write_entry <= 1'b0;
      read_first <= 8'hff;
      read_second <= 8'h00;
      headed <= 6'd0;
    end else begin
      queue_full <= (queue_full & ~({1'b0, taken} << read_second[0])) | ({1'b0, sent} << write_entry);
      if (sent) begin
        queue_last[write_entry] <= send_last;
        write_entry <= ~write_entry;
        headed <= headed + {3'b0, headers};
      end
      if (taken) begin
        read_first <= ~read_first;
        read_second <= ~read_second;
      end
    end
  end

  assign ltx_valid = |queue_full & ~lrst;
  assign ltx_last = queue_last[read_second[7]];

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      assign ltx_data[64*lane +: 64] = (queue_data[0][64*lane +: 64] & {64{read_first[lane]}})
                                     | (queue_data[1][64*lane +: 64] & {64{read_second[lane]}});
    end
  endgenerate

  // tag release, one per cycle
  // A read tag is freed one cycle after the beat that sends its last
  // quarter, so its line is never read again once the tag is free.
  // Header-only completions free their tags when taken, through a queue
  // that yields to the reads.
  reg       read_free;
  reg [6:0] free_line;
  reg [7:0] bare_tag [0:31];
  reg [5:0] bare_tail;
  reg [5:0] bare_head;

  wire       bare_take = take & (rsp_write | rsp_error);
  wire       bare_free = (bare_tail != bare_head) & ~read_free;
  wire [5:0] bare_tail_next = bare_tail + {5'd0, bare_take};
  wire [5:0] tail_next = tail + {5'd0, take};
  wire [5:0] bare_held = bare_tail_next - bare_head - {5'd0, bare_free};

  wire [5:0] headed_next = headed + (sent ? {3'b0, headers} : 6'd0);
  wire       room_next = (tail_next - headed_next != 6'd32) && (bare_held != 6'd32);

  always @(posedge lclk) begin
    if (bare_take) begin
      bare_tag[bare_tail[4:0]] <= rsp_tag;
    end
    free_line <= send_line;
    free_tag <= read_free ? {1'b0, free_line} : bare_tag[bare_head[4:0]];
    if (lrst) begin
      read_free <= 1'b0;
      tail <= 6'd0;
      bare_tail <= 6'd0;
      bare_head <= 6'd0;
      free_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      read_free <= sent & send_free;
      tail <= tail_next;
      bare_tail <= bare_tail_next;
      bare_head <= bare_head + {5'd0, bare_free};
      free_valid <= read_free | bare_free;
      room <= room_next;
    end
  end

  assign cnt_cpl = free_valid;

endmodule
