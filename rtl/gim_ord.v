module gim_ord (
  input  wire       hclk,
  input  wire       hrst,
  input  wire       scan_en,

  input  wire [1:0] enq_valid,
  input  wire [7:0] enq_tag0,
  input  wire [7:0] enq_tag1,
  input  wire [7:0] enq_prev0,
  input  wire [7:0] enq_prev1,
  input  wire [1:0] enq_link,
  input  wire [1:0] enq_error,

  input  wire [1:0] cpl_valid,
  input  wire [7:0] cpl_tag0,
  input  wire [7:0] cpl_tag1,
  input  wire [1:0] cpl_error,

  input  wire       rel_room,
  output reg  [1:0] rel_valid,
  output reg  [7:0] rel_tag0,
  output reg  [7:0] rel_tag1,
  output reg  [1:0] rel_error,

  output reg        hphase
);

  // lowest and highest set bit of 16, with a found flag on top
  function [4:0] lowest_of_16;
    input [15:0] bits;
    integer      i;
    begin
      lowest_of_16 = 5'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest_of_16 = {1'b1, i[3:0]};
        end
      end
    end
  endfunction

  function [4:0] highest_of_16;
    input [15:0] bits;
    integer      i;
    begin
      highest_of_16 = 5'd0;
      for (i = 0; i < 16; i = i + 1) begin
        if (bits[i]) begin
          highest_of_16 = {1'b1, i[3:0]};
        end
      end
    end
  endfunction

  function [3:0] lowest_of_8;
    input [7:0] bits;
    integer     i;
    begin
      lowest_of_8 = 4'd0;
      for (i = 7; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest_of_8 = {1'b1, i[2:0]};
        end
      end
    end
  endfunction

  function [3:0] highest_of_8;
    input [7:0] bits;
    integer     i;
    begin
      highest_of_8 = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (bits[i]) begin
          highest_of_8 = {1'b1, i[2:0]};
        end
      end
    end
  endfunction

  // two or more bits set of 16 and of 8
  function two_of_16;
    input [15:0] bits;
    reg   [15:0] any;
    reg   [15:0] two;
    integer      width;
    integer      i;
    begin
      any = bits;
      two = 16'd0;
      for (width = 8; width >= 1; width = width / 2) begin
        for (i = 0; i < width; i = i + 1) begin
          two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
          any[i] = any[2*i] | any[2*i+1];
        end
      end
      two_of_16 = two[0];
    end
  endfunction

  function two_of_8;
    input [7:0] bits;
    begin
      two_of_8 = two_of_16({8'd0, bits});
    end
  endfunction

  // error of a tag, taken from its completion when that arrives at this edge
  function current_error;
    input [7:0] tag;
    input       stored;
    begin
      if (cpl_valid[0] & (cpl_tag0 == tag)) begin
        current_error = cpl_error[0];
      end else if (cpl_valid[1] & (cpl_tag1 == tag)) begin
        current_error = cpl_error[1];
      end else begin
        current_error = stored;
      end
    end
  endfunction

  function [255:0] decode;
    input [7:0]  index;
    reg   [15:0] high;
    reg   [15:0] low;
    integer      i;
    begin
      high = 16'd1 << index[7:4];
      low = 16'd1 << index[3:0];
      for (i = 0; i < 256; i = i + 1) begin
        decode[i] = high[i / 16] & low[i % 16];
      end
    end
  endfunction

  // the enqueue pair and the release room cross from lclk into flops with
  // no logic in front, so the table works from hclk flops only
  reg  [1:0] pair_valid;
  reg  [7:0] pair_tag0;
  reg  [7:0] pair_tag1;
  reg  [7:0] pair_prev0;
  reg  [7:0] pair_prev1;
  reg  [1:0] pair_link;
  reg  [1:0] pair_error;
  reg        room;

  always @(posedge hclk) begin
    if (hrst) begin
      pair_valid <= 2'b00;
      room <= 1'b0;
    end else begin
      pair_valid <= enq_valid;
      room <= rel_room;
    end
    pair_tag0 <= enq_tag0;
    pair_tag1 <= enq_tag1;
    pair_prev0 <= enq_prev0;
    pair_prev1 <= enq_prev1;
    pair_link <= enq_link;
    pair_error <= enq_error;
  end

  reg  [255:0] live;
  reg  [255:0] head;
  reg  [255:0] done;
  reg  [255:0] error;
  reg  [255:0] has_succ;
  wire [2047:0] succ;

  reg          walk_valid;
  reg  [7:0]   walk_tag;
  reg          walk_has_next;
  reg  [7:0]   walk_next;
  reg          pick0_valid;
  reg  [7:0]   pick0_tag;
  reg          pick0_has;
  reg  [7:0]   pick0_succ;
  reg          pick1_valid;
  reg  [7:0]   pick1_tag;
  reg          pick1_has;
  reg  [7:0]   pick1_succ;
  reg  [6:0]   read_pointer;
  reg  [6:0]   write_pointer;
  reg  [2:0]   walk_run;
  reg  [2:0]   pick0_age;
  reg  [2:0]   pick1_age;
  wire [1:0]   class_found;
  reg  [2:0]   follow_valid;
  reg  [7:0]   follow_tag0;
  reg  [7:0]   follow_tag1;
  reg  [7:0]   follow_tag2;
  reg          follow_next_has;
  reg  [7:0]   follow_next;

  // one-hot halves of the tags that are looked up
  reg  [15:0]  walk_next_high;
  reg  [15:0]  walk_next_low;
  reg  [15:0]  pick0_succ_high;
  reg  [15:0]  pick0_succ_low;
  reg  [15:0]  pick1_succ_high;
  reg  [15:0]  pick1_succ_low;
  reg  [15:0]  follow_next_high;
  reg  [15:0]  follow_next_low;
  reg  [15:0]  follow_tag0_high;
  reg  [15:0]  follow_tag0_low;
  reg  [15:0]  follow_tag2_high;
  reg  [15:0]  follow_tag2_low;

  // successor flag and link of a tag, its done flag and its error flag, as
  // one-hot and-or trees of sixteen groups of sixteen. The index comes as
  // one-hot halves, which the registers that hold a tag to look up keep
  // beside the tag, so the lookup starts without a decoder.
  function [15:0] hot;
    input [3:0] nibble;
    begin
      hot = 16'd1 << nibble;
    end
  endfunction

  function bit_at;
    input [255:0] bits;
    input [15:0]  high;
    input [15:0]  low;
    reg   [15:0]  groups;
    integer       g;
    begin
      for (g = 0; g < 16; g = g + 1) begin
        groups[g] = |(bits[16*g +: 16] & low);
      end
      bit_at = |(groups & high);
    end
  endfunction

  function [8:0] link_at;
    input [15:0] high;
    input [15:0] low;
    reg   [255:0] column;
    integer      b;
    integer      i;
    begin
      for (b = 0; b < 9; b = b + 1) begin
        for (i = 0; i < 256; i = i + 1) begin
          column[i] = (b == 8) ? has_succ[i] : succ[8*i+b];
        end
        link_at[b] = bit_at(column, high, low);
      end
    end
  endfunction

  // egress slot estimate
  // A read completion takes five egress slots and a write or an error
  // completion one, and the egress sends seven per hclk cycle. The estimate
  // counts the slots released beyond that rate, from the release outputs of
  // the last edge, and holds over an edge that the room flag stopped. While
  // it is above zero the release wants writes, and reads otherwise, so that
  // reads and writes of different sources leave mixed and the egress is kept
  // full without a run of reads that would stop its feed.
  reg  [4:0] slot_backlog;
  reg        want_write;
  reg        rel_stopped;
  wire [3:0] slot_cost0 = ~rel_valid[0] ? 4'd0 : ((rel_tag0[7] | rel_error[0]) ? 4'd1 : 4'd5);
  wire [3:0] slot_cost1 = ~rel_valid[1] ? 4'd0 : ((rel_tag1[7] | rel_error[1]) ? 4'd1 : 4'd5);
  wire [5:0] slot_total = {1'b0, slot_backlog} + {2'b00, slot_cost0} + {2'b00, slot_cost1};
  wire [5:0] slot_left = (slot_total > 6'd7) ? slot_total - 6'd7 : 6'd0;
  wire [4:0] slot_backlog_next = rel_stopped ? slot_backlog : ((slot_left > 6'd31) ? 5'd31 : slot_left[4:0]);
  wire       want_write_next = slot_backlog_next != 5'd0;

  // release lanes
  // After eight walks of two in a row the walker releases one tag and gives
  // lane 1 to a waiting pick, so one long chain of done tags cannot hold
  // both lanes while other sources wait. It also gives lane 1 to a pick of
  // the wanted class when its own next tag is of the other class.
  wire       go = room;
  wire       next_cpl0 = cpl_valid[0] & (cpl_tag0 == walk_next);
  wire       next_cpl1 = cpl_valid[1] & (cpl_tag1 == walk_next);
  wire       walk_ready = walk_valid & walk_has_next & (bit_at(done, walk_next_high, walk_next_low) | next_cpl0 | next_cpl1);
  wire       class_yield = (walk_next[7] ^ want_write) & ~(pick0_tag[7] ^ want_write);
  wire       pick0_due = pick0_age == 3'd7;
  wire       walk_yield = ((walk_run == 3'd7) | class_yield | pick0_due) & pick0_valid;
  wire       walked = walk_ready & ~walk_yield;
  wire       walk_step = go & walk_ready & walk_yield;

  // successors of the walker and of both picks
  // The picks keep their successors in registers loaded with the pick, so
  // that a walk from a pick reads one successor link in the cycle.
  wire [8:0] walk_link = link_at(walk_next_high, walk_next_low);
  wire       walk_succ_has = walk_link[8];
  wire [7:0] walk_succ = walk_link[7:0];
  wire       walk_succ_done = bit_at(done, hot(walk_succ[7:4]), hot(walk_succ[3:0])) | (cpl_valid[0] & (cpl_tag0 == walk_succ)) | (cpl_valid[1] & (cpl_tag1 == walk_succ));
  wire       pick0_succ_done = bit_at(done, pick0_succ_high, pick0_succ_low) | (cpl_valid[0] & (cpl_tag0 == pick0_succ)) | (cpl_valid[1] & (cpl_tag1 == pick0_succ));
  wire       pick1_succ_done = bit_at(done, pick1_succ_high, pick1_succ_low) | (cpl_valid[0] & (cpl_tag0 == pick1_succ)) | (cpl_valid[1] & (cpl_tag1 == pick1_succ));
  wire       pick0_chain = pick0_has & pick0_succ_done;
  wire       pick1_chain = pick1_has & pick1_succ_done;

  // a done tag left behind at the last edge fills a lane that has no pick
  // Slot 1 takes the walker's next tag only when that tag is neither done
  // nor completing, and its done flag cannot be set before the next edge, so
  // the slot only makes the tag a head.
  wire [2:0] follow_done = follow_valid & {bit_at(done, follow_tag2_high, follow_tag2_low), 1'b0, bit_at(done, follow_tag0_high, follow_tag0_low)};
  wire [2:0] follow_first = {follow_done[2] & ~follow_done[0], 1'b0, follow_done[0]};
  wire       follow_found = |follow_done;
  wire [7:0] follow_tag = follow_done[0] ? follow_tag0 : follow_tag2;
  wire       follow_lane0 = go & ~walk_valid & ~pick0_valid & follow_found;
  wire       follow_lane1 = go & follow_found & (walk_valid ? (~walked & ~pick0_valid) : (pick0_valid & ~pick1_valid));
  wire       follow_used = follow_lane0 | follow_lane1;

  // successor of the follow tag
  // Every slot that can hold a done tag holds that tag's successor in flops:
  // slot 2 behind a lane 1 release, slot 0 behind a walk from a lone pick or
  // a lone follow tag. Slot 0 loaded in any other way takes a tag that was
  // not done at the load, so it cannot take a lane at the next edge. Slot 0
  // and slot 2 never take a successor at the same edge, because a lone walk
  // leaves no lane 1 pick or lane 1 follow tag behind it.
  wire       follow_next_done = bit_at(done, follow_next_high, follow_next_low) | (cpl_valid[0] & (cpl_tag0 == follow_next)) | (cpl_valid[1] & (cpl_tag1 == follow_next));
  wire       follow_next_error = current_error(follow_next, bit_at(error, follow_next_high, follow_next_low));
  wire [8:0] follow_next_link = link_at(follow_next_high, follow_next_low);
  wire       follow_next_succ_has = follow_next_link[8];
  wire [7:0] follow_next_succ = follow_next_link[7:0];

  // a follow tag released alone takes its done successor into lane 1
  wire       follow_walk = follow_lane0 & follow_next_has & follow_next_done;

  // with the walker empty, the pick whose successor is done takes lane 0,
  // so that the walker keeps the successor, and a lone pick walks at once
  wire       swap = ~walk_valid & pick1_valid & pick1_chain & ~pick0_chain;
  wire       pick_walk = go & ~walk_valid & pick0_valid & ~pick1_valid & pick0_chain & ~follow_found;

  wire       lane0_valid = go & (walk_valid | pick0_valid | follow_found);
  wire [7:0] lane0_tag = walk_valid ? walk_tag : (pick0_valid ? (swap ? pick1_tag : pick0_tag) : follow_tag);
  wire       lane1_pick = walk_valid ? (~walked & pick0_valid) : pick1_valid;
  wire [7:0] lane1_pick_tag = (walk_valid | swap) ? pick0_tag : pick1_tag;
  wire       lane1_valid = go & (walked | lane1_pick) | pick_walk | follow_lane1 | follow_walk;
  wire [7:0] lane1_tag = walked ? walk_next
                       : (pick_walk ? pick0_succ : (follow_lane1 ? follow_tag : (follow_walk ? follow_next : lane1_pick_tag)));

  // lane errors
  // The error flags are read at every tag that a lane can take, and the lane
  // choice picks one of them, because a read at the chosen tag would wait
  // for the successor lookups.
  wire       walk_tag_error = error[walk_tag];
  wire       pick0_error = error[pick0_tag];
  wire       pick1_error = error[pick1_tag];
  wire       follow_error = error[follow_tag];
  wire       lane0_error = walk_valid ? walk_tag_error : (pick0_valid ? (swap ? pick1_error : pick0_error) : follow_error);
  wire       walk_next_error = current_error(walk_next, bit_at(error, walk_next_high, walk_next_low));
  wire       pick_walk_error = current_error(pick0_succ, bit_at(error, pick0_succ_high, pick0_succ_low));
  wire       lane1_pick_error = (walk_valid | swap) ? current_error(pick0_tag, pick0_error) : current_error(pick1_tag, pick1_error);
  wire       lane1_error = walked ? walk_next_error
                         : (pick_walk ? pick_walk_error
                         : (follow_lane1 ? current_error(follow_tag, follow_error) : (follow_walk ? follow_next_error : lane1_pick_error)));

  // the walker keeps the successor of the walked tag, or of the lane 0 pick
  // when it was empty
  wire       keep_active = go & (walk_valid ? walked : (pick0_valid & ~pick_walk));
  wire       keep_has = walk_valid ? walk_succ_has : (swap ? pick1_has : pick0_has);
  wire [7:0] keep_tag = walk_valid ? walk_succ : (swap ? pick1_succ : pick0_succ);
  wire       keep_done = walk_valid ? walk_succ_done : (swap ? pick1_succ_done : pick0_succ_done);
  wire       walk_load = (keep_active & keep_has & keep_done) | walk_step;
  wire       keep_head = keep_active & keep_has & ~keep_done;

  // successors two steps ahead, looked up before the lane choice
  wire [15:0] ahead_high = walk_valid ? hot(walk_succ[7:4]) : pick1_succ_high;
  wire [15:0] ahead_low = walk_valid ? hot(walk_succ[3:0]) : pick1_succ_low;
  wire [8:0] ahead_link = link_at(ahead_high, ahead_low);
  wire       ahead_has = ahead_link[8];
  wire [7:0] ahead_succ = ahead_link[7:0];

  // after a walk from a lone pick or follow tag, slot 0 takes the next tag
  // of the chain, and a lookup of its own reads that tag's successor, two
  // steps ahead as the walker does
  wire [8:0] pick_walk_link = link_at(pick0_succ_high, pick0_succ_low);
  wire       pick_walk_has = pick_walk_link[8];
  wire [7:0] pick_walk_succ = pick_walk_link[7:0];
  wire       chain_walk = pick_walk | follow_walk;

  // A pick that takes lane 1 beside the walker and whose successor is done
  // is followed in slot 0 by that successor, so that the walker and the pick
  // each leave one tag of their own chain at every edge. A due pick in slot 1,
  // or one of the wanted class beside a successor of the other, takes slot 0
  // instead.
  wire       pick1_due = pick1_age == 3'd7;
  wire       pick1_before_succ = pick1_valid & (pick0_succ[7] ^ want_write_next) & ~(pick1_tag[7] ^ want_write_next);
  wire       chain_ready = pick0_chain & ~(pick0_due & class_found[pick0_succ[7]]) & ~pick1_due & ~pick1_before_succ;
  wire       chain_keep = go & walk_valid & lane1_pick & chain_ready;
  wire       chain_has = pick0_valid ? pick_walk_has : follow_next_succ_has;
  wire [7:0] chain_tag = pick0_valid ? pick_walk_succ : follow_next_succ;
  wire [8:0] chain_link = link_at(hot(chain_tag[7:4]), hot(chain_tag[3:0]));
  wire       chain_next_has = chain_link[8];
  wire [7:0] chain_next = chain_link[7:0];
  wire       keep_follow = keep_head | (chain_walk & chain_has) | (follow_lane0 & ~follow_walk & follow_next_has);
  wire [7:0] keep_follow_tag = chain_walk ? chain_tag : (follow_lane0 ? follow_next : keep_tag);

  wire       walk_head = go & walk_valid & ~walked & walk_has_next & ~walk_step;

  wire [7:0] pick_lane1_succ = (walk_valid | swap) ? pick0_succ : pick1_succ;
  wire       lane1_has = follow_lane1 ? follow_next_has : ((walk_valid | swap) ? pick0_has : pick1_has);
  wire [7:0] lane1_succ = follow_lane1 ? follow_next : pick_lane1_succ;
  wire       lane1_head = go & (lane1_pick | follow_lane1) & lane1_has & ~chain_keep;

  // enqueue links
  // A tag released at the last edge keeps its flags until this edge, so the
  // release outputs are compared here. An entry whose previous tag is
  // released at this edge still links to it, which keeps the release lanes
  // off the link writes. That entry becomes a head at the next edge through
  // the orphan registers, and the release clears the stale link there.
  wire       walk_tag_out = go & walk_valid;
  wire       walk_next_out = go & walked;
  wire       pick0_out = go & pick0_valid & ~(walk_valid & walked);
  wire       pick1_out = go & pick1_valid & ~walk_valid;
  wire [2:0] follow_out = follow_first & {3{follow_used}};
  wire released0 = (walk_tag_out & (walk_tag == pair_prev0)) | (walk_next_out & (walk_next == pair_prev0))
                 | (pick0_out & (pick0_tag == pair_prev0)) | (pick1_out & (pick1_tag == pair_prev0))
                 | (pick_walk & (pick0_succ == pair_prev0)) | (follow_out[0] & (follow_tag0 == pair_prev0))
                 | (follow_out[2] & (follow_tag2 == pair_prev0)) | (follow_walk & (follow_next == pair_prev0));
  wire released1 = (walk_tag_out & (walk_tag == pair_prev1)) | (walk_next_out & (walk_next == pair_prev1))
                 | (pick0_out & (pick0_tag == pair_prev1)) | (pick1_out & (pick1_tag == pair_prev1))
                 | (pick_walk & (pick0_succ == pair_prev1)) | (follow_out[0] & (follow_tag0 == pair_prev1))
                 | (follow_out[2] & (follow_tag2 == pair_prev1)) | (follow_walk & (follow_next == pair_prev1));
  wire gone0 = (rel_valid[0] & (rel_tag0 == pair_prev0)) | (rel_valid[1] & (rel_tag1 == pair_prev0));
  wire gone1 = (rel_valid[0] & (rel_tag0 == pair_prev1)) | (rel_valid[1] & (rel_tag1 == pair_prev1));
  wire pair_linked = pair_valid[0] & (pair_prev1 == pair_tag0);
  wire link0 = pair_valid[0] & pair_link[0] & live[pair_prev0] & ~gone0;
  wire link1 = pair_valid[1] & pair_link[1] & (pair_linked | (live[pair_prev1] & ~gone1));
  wire orphan0 = link0 & released0;
  wire orphan1 = link1 & released1;

  // successor of the next follow slot, with a link written at this edge
  // A slot loaded behind a lane 1 pick takes the successor that the walker
  // path looks up two steps ahead of each pick.
  wire       pick_lane1_next_has = (walk_valid | swap) ? pick_walk_has : ahead_has;
  wire [7:0] pick_lane1_next = (walk_valid | swap) ? pick_walk_succ : ahead_succ;
  wire [7:0] follow_new_tag = lane1_pick ? pick_lane1_succ : (chain_walk ? chain_tag : follow_next);
  wire       follow_snoop0 = link0 & (pair_prev0 == follow_new_tag);
  wire       follow_snoop1 = link1 & (pair_prev1 == follow_new_tag);
  wire       follow_new_has = lane1_pick ? pick_lane1_next_has : (chain_walk ? chain_next_has : follow_next_succ_has);
  wire [7:0] follow_new_next = lane1_pick ? pick_lane1_next : (chain_walk ? chain_next : follow_next_succ);
  wire [7:0] follow_next_new = follow_snoop0 ? pair_tag0 : (follow_snoop1 ? pair_tag1 : follow_new_next);

  reg  [1:0] orphan_valid;
  reg  [7:0] orphan_tag0;
  reg  [7:0] orphan_tag1;
  wire [255:0] orphan_onehot = ({256{orphan_valid[0]}} & decode(orphan_tag0)) | ({256{orphan_valid[1]}} & decode(orphan_tag1));

  // successor copy for the walker, including a link written at this edge
  // each candidate tag of the walker is compared before the choice
  wire [7:0] walk_new_tag = walk_step ? walk_next : (walk_load ? keep_tag : walk_tag);
  wire [4:0] prev0_match = {pair_prev0 == walk_tag, pair_prev0 == pick0_succ, pair_prev0 == pick1_succ,
                            pair_prev0 == walk_succ, pair_prev0 == walk_next};
  wire [4:0] prev1_match = {pair_prev1 == walk_tag, pair_prev1 == pick0_succ, pair_prev1 == pick1_succ,
                            pair_prev1 == walk_succ, pair_prev1 == walk_next};
  wire [4:0] walk_new_pick = {~walk_step & ~walk_load, ~walk_step & walk_load & ~walk_valid & ~swap,
                              ~walk_step & walk_load & ~walk_valid & swap, ~walk_step & walk_load & walk_valid, walk_step};
  wire       snoop0 = link0 & |(prev0_match & walk_new_pick);
  wire       snoop1 = link1 & |(prev1_match & walk_new_pick);
  wire       keep_ahead_has = (walk_valid | swap) ? ahead_has : pick_walk_has;
  wire [7:0] keep_ahead_succ = (walk_valid | swap) ? ahead_succ : pick_walk_succ;
  wire [7:0] walk_new_next = walk_step ? walk_succ : (walk_load ? keep_ahead_succ : walk_next);
  wire       walk_new_has = walk_step ? walk_succ_has : (walk_load ? keep_ahead_has : walk_has_next);
  wire [7:0] walk_next_new = snoop0 ? pair_tag0 : (snoop1 ? pair_tag1 : walk_new_next);

  // picks
  // Each class has a pointer of its own. The first pick of a class is its
  // first ready head above that pointer, or its first from the bottom of the
  // class when none lies above, and the second is its last ready head. A
  // head is ready when it is done or its completion is taken at this edge.
  // The pointer stops just below each first pick, so a pick handed back is
  // the next first pick of its class and keeps its turn.
  wire [2:0]   follow_left = follow_valid & ~follow_out;
  wire [255:0] follow_onehot = ({256{follow_left[0]}} & decode(follow_tag0)) | ({256{follow_left[1]}} & decode(follow_tag1))
                             | ({256{follow_left[2]}} & decode(follow_tag2));

  // heads picked at the last edge lose their flag at this edge, and a pick
  // handed back at the last edge is a head again
  reg  [1:0]   picked_valid;
  reg  [7:0]   picked_tag0;
  reg  [7:0]   picked_tag1;
  reg          returned_valid;
  reg  [7:0]   returned_tag;
  wire [255:0] picked_onehot = ({256{picked_valid[0]}} & decode(picked_tag0)) | ({256{picked_valid[1]}} & decode(picked_tag1));
  wire [255:0] returned_onehot = {256{returned_valid}} & decode(returned_tag);
  wire [255:0] cpl0_onehot = {256{cpl_valid[0]}} & decode(cpl_tag0);
  wire [255:0] cpl1_onehot = {256{cpl_valid[1]}} & decode(cpl_tag1);
  wire [255:0] ready = ((head & ~picked_onehot) | follow_onehot | orphan_onehot | returned_onehot)
                     & (done | cpl0_onehot | cpl1_onehot);
  wire [255:0] upper_ready;
  wire [15:0]  ready_any;
  wire [15:0]  upper_any;

  // tags above the pointer of their class, compared by halves
  wire [15:0]  high_above;
  wire [15:0]  high_equal;

  genvar g;
  genvar i;
  generate
    for (g = 0; g < 16; g = g + 1) begin : pick_groups
      localparam [2:0] PLACE = g % 8;
      wire [6:0] pointer = (g < 8) ? read_pointer : write_pointer;
      assign high_above[g] = PLACE > pointer[6:4];
      assign high_equal[g] = PLACE == pointer[6:4];
      for (i = 0; i < 16; i = i + 1) begin : pick_bits
        assign upper_ready[16*g+i] = ready[16*g+i] & (high_above[g] | (high_equal[g] & (i > pointer[3:0])));
      end
      assign ready_any[g] = |ready[16*g +: 16];
      assign upper_any[g] = |upper_ready[16*g +: 16];
    end
  endgenerate

  // link writes and releases at this edge that name a tag
  function [2:0] link_match;
    input [7:0] tag;
    begin
      link_match[0] = pair_prev0 == tag;
      link_match[1] = pair_prev1 == tag;
      link_match[2] = (rel_valid[0] & (rel_tag0 == tag)) | (rel_valid[1] & (rel_tag1 == tag));
    end
  endfunction

  // successor of a tag and its flag after this edge
  function [8:0] link_after;
    input [2:0] match;
    input       has;
    input [7:0] next;
    begin
      link_after[8] = (has & ~match[2]) | (link0 & match[0]) | (link1 & match[1]);
      if (pair_valid[0] & pair_link[0] & match[0]) begin
        link_after[7:0] = pair_tag0;
      end else if (pair_valid[1] & pair_link[1] & match[1]) begin
        link_after[7:0] = pair_tag1;
      end else begin
        link_after[7:0] = next;
      end
    end
  endfunction

  // successors of the new picks, read in every group and chosen with the group
  wire [15:0]  upper_two_group;
  wire [3:0]   lowest_bit [0:15];
  wire [3:0]   upper_lowest_bit [0:15];
  wire [3:0]   highest_bit [0:15];
  wire [11:0]  lowest_link [0:15];
  wire [11:0]  upper_lowest_link [0:15];
  wire [11:0]  highest_link [0:15];

  generate
    for (g = 0; g < 16; g = g + 1) begin : link_groups
      localparam [3:0] GROUP = g;
      wire [4:0] lowest = lowest_of_16(ready[16*g +: 16]);
      wire [4:0] upper_lowest = lowest_of_16(upper_ready[16*g +: 16]);
      wire [4:0] highest = highest_of_16(ready[16*g +: 16]);
      wire [7:0] lowest_tag = {GROUP, lowest[3:0]};
      wire [7:0] upper_lowest_tag = {GROUP, upper_lowest[3:0]};
      wire [7:0] highest_tag = {GROUP, highest[3:0]};
      assign lowest_bit[g] = lowest[3:0];
      assign upper_lowest_bit[g] = upper_lowest[3:0];
      assign highest_bit[g] = highest[3:0];
      assign upper_two_group[g] = two_of_16(upper_ready[16*g +: 16]);
      assign lowest_link[g] = {link_match(lowest_tag), has_succ[lowest_tag], succ[8*lowest_tag +: 8]};
      assign upper_lowest_link[g] = {link_match(upper_lowest_tag), has_succ[upper_lowest_tag], succ[8*upper_lowest_tag +: 8]};
      assign highest_link[g] = {link_match(highest_tag), has_succ[highest_tag], succ[8*highest_tag +: 8]};
    end
  endgenerate

  // first and second pick of each class
  // The second is the first from the bottom exactly when a single ready
  // head lies above the pointer. That case is counted here, so the choice
  // does not wait for the tag compare.
  wire [7:0] class_first [0:1];
  wire [7:0] class_second [0:1];
  wire [1:0] class_second_valid;
  wire [8:0] class_first_after [0:1];
  wire [8:0] class_second_after [0:1];

  genvar k;
  generate
    for (k = 0; k < 2; k = k + 1) begin : classes
      localparam CLASS = k;
      wire [7:0]  any = ready_any[8*k +: 8];
      wire [7:0]  upper = upper_any[8*k +: 8];
      wire [3:0]  first_group = lowest_of_8(any);
      wire [3:0]  upper_group = lowest_of_8(upper);
      wire [3:0]  last_group = highest_of_8(any);
      wire [3:0]  first_index = {CLASS[0], first_group[2:0]};
      wire [3:0]  upper_index = {CLASS[0], upper_group[2:0]};
      wire [3:0]  last_index = {CLASS[0], last_group[2:0]};
      wire [7:0]  first_tag = {first_index, lowest_bit[first_index]};
      wire [7:0]  upper_tag = {upper_index, upper_lowest_bit[upper_index]};
      wire [7:0]  last_tag = {last_index, highest_bit[last_index]};
      wire        upper_found = upper_group[3];
      wire        upper_two = |upper_two_group[8*k +: 8] | two_of_8(upper);
      wire        second_first = upper_found & ~upper_two;
      wire [11:0] first_link = lowest_link[first_index];
      wire [11:0] upper_link = upper_lowest_link[upper_index];
      wire [11:0] last_link = highest_link[last_index];
      wire [11:0] pick_link = upper_found ? upper_link : first_link;
      wire [11:0] second_link = second_first ? first_link : last_link;

      assign class_found[k] = first_group[3];
      assign class_first[k] = upper_found ? upper_tag : first_tag;
      assign class_second[k] = second_first ? first_tag : last_tag;
      assign class_second_valid[k] = first_group[3] & (first_tag != last_tag);
      assign class_first_after[k] = link_after(pick_link[11:9], pick_link[8], pick_link[7:0]);
      assign class_second_after[k] = link_after(second_link[11:9], second_link[8], second_link[7:0]);
    end
  endgenerate

  // new picks into empty slots
  // The first pick of the class wanted at the next edge goes to slot 0, and
  // slot 1 takes the first pick of the other class, or the second of the
  // same class when the other has no ready head.
  wire       fresh_write = want_write_next ? class_found[1] : ~class_found[0];
  wire       fresh_both = &class_found;
  wire       fresh0_valid = |class_found;
  wire [7:0] fresh0_tag = fresh_write ? class_first[1] : class_first[0];
  wire [8:0] fresh0_after = fresh_write ? class_first_after[1] : class_first_after[0];
  wire       fresh1_valid = fresh_both | (fresh_write ? class_second_valid[1] : class_second_valid[0]);
  wire [7:0] fresh1_tag = fresh_both ? (fresh_write ? class_first[0] : class_first[1])
                        : (fresh_write ? class_second[1] : class_second[0]);
  wire [8:0] fresh1_after = fresh_both ? (fresh_write ? class_first_after[0] : class_first_after[1])
                          : (fresh_write ? class_second_after[1] : class_second_after[0]);

  // Two kept picks are ordered so that pick 0, which the walker hands lane 1
  // to, is of the class wanted at the next edge. Each pick carries its age
  // in edges since the search took it, through moves between the slots and
  // on to a chain successor that follows it into slot 0, and the age holds
  // over a stopped edge. A pick of age seven is due: pick 1 then moves to
  // slot 0, and pick 0 takes lane 1 at the next edge, where its successor
  // is not kept while another head of the same class is ready. So neither
  // the class order nor a chain in slot 0 holds a head back without bound.
  wire       pick_class_order = (pick0_tag[7] ^ want_write_next) & ~(pick1_tag[7] ^ want_write_next);
  wire       pick_order = pick0_valid & pick1_valid & ~pick0_due & (pick1_due | pick_class_order);

  // picks left after this edge
  // The walker's ready flag arrives last, so the picks are worked out both
  // for a walk of two and for lane 1 going to pick 0, and the flag chooses.
  // Two kept picks of one class that is not wanted at the next edge trade
  // slot 1 for the first pick of the other class, and the pick given up is
  // a head again at the next edge. Neither pick may be due.
  reg        pick_load0_valid [0:1];
  reg  [7:0] pick_load0_tag [0:1];
  reg        pick_load1_valid [0:1];
  reg  [7:0] pick_load1_tag [0:1];
  reg  [1:0] pick_new [0:1];
  reg  [1:0] pick_take [0:1];
  reg        pick_trade [0:1];
  reg  [7:0] pick_given [0:1];
  wire [8:0] pick_load0_after [0:1];
  wire [8:0] pick_load1_after [0:1];
  wire [2:0] pick_age0_next [0:1];
  wire [2:0] pick_age1_next [0:1];

  wire [8:0] pick0_after = link_after(link_match(pick0_tag), pick0_has, pick0_succ);
  wire [8:0] pick1_after = link_after(link_match(pick1_tag), pick1_has, pick1_succ);
  wire [8:0] chain_after = link_after(link_match(pick0_succ), pick_walk_has, pick_walk_succ);

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : pick_case
      wire       taken = (c == 1) & go & walk_valid & pick0_valid;
      wire       chain = taken & chain_ready;
      wire       keep0_from_pick1 = (taken | pick_order) & ~chain;
      reg        keep0_valid;
      reg  [7:0] keep0_tag;
      reg        keep1_valid;
      reg  [7:0] keep1_tag;
      reg        other_write;
      reg        single_write;
      reg        trade;

      always @(*) begin
        keep0_valid = pick0_valid;
        keep0_tag = pick_order ? pick1_tag : pick0_tag;
        keep1_valid = pick1_valid;
        keep1_tag = pick_order ? pick0_tag : pick1_tag;
        if (go & ~walk_valid) begin
          keep0_valid = 1'b0;
          keep1_valid = 1'b0;
        end else if (chain) begin
          keep0_valid = 1'b1;
          keep0_tag = pick0_succ;
          keep1_valid = pick1_valid;
          keep1_tag = pick1_tag;
        end else if (taken) begin
          keep0_valid = pick1_valid;
          keep0_tag = pick1_tag;
          keep1_valid = 1'b0;
        end

        other_write = ~keep0_tag[7];
        single_write = keep0_tag[7] ? ~class_found[0] : class_found[1];
        trade = keep0_valid & keep1_valid & ~pick0_due & ~pick1_due & (keep0_tag[7] == keep1_tag[7])
              & (keep0_tag[7] ^ want_write_next) & (other_write ? class_found[1] : class_found[0]);

        pick_new[c] = 2'b00;
        pick_take[c] = 2'b00;
        pick_trade[c] = 1'b0;
        pick_given[c] = keep1_tag;
        pick_load0_valid[c] = keep0_valid;
        pick_load0_tag[c] = keep0_tag;
        pick_load1_valid[c] = keep1_valid;
        pick_load1_tag[c] = keep1_tag;
        if (~keep0_valid) begin
          pick_new[c] = {fresh1_valid, fresh0_valid};
          pick_take[c][fresh_write] = fresh0_valid;
          pick_take[c][~fresh_write] = fresh_both;
          pick_load0_valid[c] = fresh0_valid;
          pick_load0_tag[c] = fresh0_tag;
          pick_load1_valid[c] = fresh1_valid;
          pick_load1_tag[c] = fresh1_tag;
        end else if (~keep1_valid) begin
          pick_new[c] = {fresh0_valid, 1'b0};
          pick_take[c][single_write] = fresh0_valid;
          pick_load1_valid[c] = fresh0_valid;
          pick_load1_tag[c] = class_first[single_write];
        end else if (trade) begin
          pick_new[c] = 2'b01;
          pick_take[c][other_write] = 1'b1;
          pick_trade[c] = 1'b1;
          pick_load0_tag[c] = class_first[other_write];
          pick_load1_tag[c] = keep0_tag;
        end
      end

      wire [8:0] keep0_after = chain ? chain_after : (keep0_from_pick1 ? pick1_after : pick0_after);
      assign pick_load0_after[c] = ~keep0_valid ? fresh0_after : (trade ? class_first_after[other_write] : keep0_after);
      assign pick_load1_after[c] = ~keep0_valid ? fresh1_after
                                 : (~keep1_valid ? class_first_after[single_write]
                                 : (trade ? keep0_after : ((pick_order & ~chain) ? pick0_after : pick1_after)));
      wire [2:0] keep0_age = (keep0_from_pick1 & ~chain) ? pick1_age : pick0_age;
      wire [2:0] keep1_age = (pick_order & ~chain) ? pick0_age : pick1_age;
      wire [2:0] keep0_older = keep0_age + {2'b00, go & (keep0_age != 3'd7)};
      wire [2:0] keep1_older = keep1_age + {2'b00, go & (keep1_age != 3'd7)};
      assign pick_age0_next[c] = (~keep0_valid | trade) ? 3'd0 : keep0_older;
      assign pick_age1_next[c] = (~keep0_valid | ~keep1_valid) ? 3'd0 : (trade ? keep0_older : keep1_older);
    end
  endgenerate

  wire       lane1_taken = ~walked;
  wire       load0_valid = lane1_taken ? pick_load0_valid[1] : pick_load0_valid[0];
  wire [7:0] load0_tag = lane1_taken ? pick_load0_tag[1] : pick_load0_tag[0];
  wire       load1_valid = lane1_taken ? pick_load1_valid[1] : pick_load1_valid[0];
  wire [7:0] load1_tag = lane1_taken ? pick_load1_tag[1] : pick_load1_tag[0];
  wire [1:0] load_new = lane1_taken ? pick_new[1] : pick_new[0];
  wire [1:0] load_take = lane1_taken ? pick_take[1] : pick_take[0];
  wire       load_trade = lane1_taken ? pick_trade[1] : pick_trade[0];
  wire [7:0] load_given = lane1_taken ? pick_given[1] : pick_given[0];
  wire [8:0] load0_after = lane1_taken ? pick_load0_after[1] : pick_load0_after[0];
  wire [8:0] load1_after = lane1_taken ? pick_load1_after[1] : pick_load1_after[0];

  // per tag flags
  // The flags of a released tag are cleared one edge later, from the release
  // outputs. Nothing reads them in between, because the tag is no head and
  // no lane or follow slot holds it.
  wire [255:0] enq0_onehot = {256{pair_valid[0]}} & decode(pair_tag0);
  wire [255:0] enq1_onehot = {256{pair_valid[1]}} & decode(pair_tag1);
  wire [255:0] release_onehot = ({256{rel_valid[0]}} & decode(rel_tag0)) | ({256{rel_valid[1]}} & decode(rel_tag1));
  wire [255:0] prev0_onehot = {256{pair_valid[0] & pair_link[0]}} & decode(pair_prev0);
  wire [255:0] prev1_onehot = {256{pair_valid[1] & pair_link[1]}} & decode(pair_prev1);
  wire [255:0] link0_onehot = {256{link0}} & decode(pair_prev0);
  wire [255:0] link1_onehot = {256{link1}} & decode(pair_prev1);

  genvar t;
  generate
    for (t = 0; t < 256; t = t + 1) begin : tag_flags
      wire enq0_hit = enq0_onehot[t];
      wire enq1_hit = enq1_onehot[t];
      wire cpl0_hit = cpl0_onehot[t];
      wire cpl1_hit = cpl1_onehot[t];
      wire release_hit = release_onehot[t];
      wire link0_hit = link0_onehot[t];
      wire link1_hit = link1_onehot[t];
      wire head_set = (enq0_hit & ~link0) | (enq1_hit & ~link1);
      wire picked = picked_onehot[t];
      wire link_clock;
      reg  [7:0] link;

      always @(posedge hclk) begin
        if (hrst) begin
          live[t] <= 1'b0;
          head[t] <= 1'b0;
          done[t] <= 1'b0;
          has_succ[t] <= 1'b0;
        end else begin
          live[t] <= (live[t] & ~release_hit) | enq0_hit | enq1_hit;
          head[t] <= (((head[t] & ~picked) | follow_onehot[t] | orphan_onehot[t] | returned_onehot[t]) & ~release_hit) | head_set;
          done[t] <= ((done[t] | cpl0_hit | cpl1_hit) & ~release_hit) | (enq0_hit & pair_error[0]) | (enq1_hit & pair_error[1]);
          has_succ[t] <= (has_succ[t] & ~release_hit) | link0_hit | link1_hit;
        end
      end

      always @(posedge hclk) begin
        if (cpl0_hit) begin
          error[t] <= cpl_error[0];
        end else if (cpl1_hit) begin
          error[t] <= cpl_error[1];
        end else if ((enq0_hit & pair_error[0]) | (enq1_hit & pair_error[1])) begin
          error[t] <= 1'b1;
        end
      end

      // a successor link is written once per request
      // The gate opens for every entry that names this tag. A link written
      // where the entry does not link stays unread, because the successor
      // flag stays clear.
      gim_clkgate link_gate (
        .clk_in      (hclk),
        .enable      (prev0_onehot[t] | prev1_onehot[t]),
        .test_enable (scan_en),
        .clk_out     (link_clock)
      );

      always @(posedge link_clock) begin
        link <= prev0_onehot[t] ? pair_tag0 : pair_tag1;
      end

      assign succ[8*t +: 8] = link;
    end
  endgenerate

  // release engine
  always @(posedge hclk) begin
    if (hrst) begin
      walk_valid <= 1'b0;
      pick0_valid <= 1'b0;
      pick1_valid <= 1'b0;
      read_pointer <= 7'd127;
      write_pointer <= 7'd127;
      walk_run <= 3'd0;
      slot_backlog <= 5'd0;
      want_write <= 1'b0;
      rel_stopped <= 1'b0;
      pick0_age <= 3'd0;
      pick1_age <= 3'd0;
      follow_valid <= 3'b000;
      orphan_valid <= 2'b00;
      picked_valid <= 2'b00;
      returned_valid <= 1'b0;
      rel_valid <= 2'b00;
      hphase <= 1'b0;
    end else begin
      if (go) begin
        walk_valid <= walk_load;
      end
      if (go) begin
        walk_run <= walked ? walk_run + {2'b00, walk_run != 3'd7} : 3'd0;
      end
      slot_backlog <= slot_backlog_next;
      want_write <= want_write_next;
      rel_stopped <= ~go;
      pick0_age <= lane1_taken ? pick_age0_next[1] : pick_age0_next[0];
      pick1_age <= lane1_taken ? pick_age1_next[1] : pick_age1_next[0];
      follow_valid <= {lane1_head, walk_head, keep_follow};
      orphan_valid <= {orphan1, orphan0};
      picked_valid <= load_new;
      returned_valid <= load_trade;
      pick0_valid <= load0_valid;
      pick1_valid <= load1_valid;
      if (load_take[0]) begin
        read_pointer <= class_first[0][6:0] - 7'd1;
      end
      if (load_take[1]) begin
        write_pointer <= class_first[1][6:0] - 7'd1;
      end
      rel_valid <= {lane1_valid, lane0_valid};
      hphase <= ~hphase;
    end
  end

  always @(posedge hclk) begin
    walk_tag <= walk_new_tag;
    walk_has_next <= walk_new_has | snoop0 | snoop1;
    walk_next <= walk_next_new;
    walk_next_high <= hot(walk_next_new[7:4]);
    walk_next_low <= hot(walk_next_new[3:0]);
    follow_tag0 <= keep_follow_tag;
    follow_tag0_high <= hot(keep_follow_tag[7:4]);
    follow_tag0_low <= hot(keep_follow_tag[3:0]);
    follow_tag1 <= walk_next;
    follow_tag2 <= lane1_succ;
    follow_tag2_high <= hot(lane1_succ[7:4]);
    follow_tag2_low <= hot(lane1_succ[3:0]);
    follow_next_has <= follow_new_has | follow_snoop0 | follow_snoop1;
    follow_next <= follow_next_new;
    follow_next_high <= hot(follow_next_new[7:4]);
    follow_next_low <= hot(follow_next_new[3:0]);
    orphan_tag0 <= pair_tag0;
    orphan_tag1 <= pair_tag1;
    picked_tag0 <= load0_tag;
    picked_tag1 <= load1_tag;
    returned_tag <= load_given;
    pick0_tag <= load0_tag;
    pick0_has <= load0_after[8];
    pick0_succ <= load0_after[7:0];
    pick0_succ_high <= hot(load0_after[7:4]);
    pick0_succ_low <= hot(load0_after[3:0]);
    pick1_tag <= load1_tag;
    pick1_has <= load1_after[8];
    pick1_succ <= load1_after[7:0];
    pick1_succ_high <= hot(load1_after[7:4]);
    pick1_succ_low <= hot(load1_after[3:0]);
    rel_tag0 <= lane0_tag;
    rel_tag1 <= lane1_tag;
    rel_error <= {lane1_error, lane0_error};
  end

endmodule
