--- a/rtl/gim_ord.v
+++ b/rtl/gim_ord.v
@@ -154,7 +154,6 @@
   reg  [7:0]   follow_tag0;
   reg  [7:0]   follow_tag1;
   reg  [7:0]   follow_tag2;
-  reg  [1:0]   follow_known;
   reg          follow_next_has;
   reg  [7:0]   follow_next;
 
@@ -194,25 +193,19 @@
   wire       follow_used = follow_lane0 | follow_lane1;
 
   // successor of the follow tag
-  // A follow slot loaded behind a lane 1 release, or behind a follow tag
-  // whose successor was held, gets its own successor in flops. Slot 0 and
-  // slot 2 are never loaded that way at the same edge, because a follow tag
-  // in lane 0 means that the walker and the picks are empty. With the
-  // successor held, the link lookup reads the successor's own link instead,
-  // which the walk needs.
-  wire       follow_next_known = follow_done[0] ? follow_known[0] : follow_known[1];
-  wire [7:0] follow_index0 = follow_known[0] ? follow_next : follow_tag0;
-  wire [7:0] follow_index2 = follow_known[1] ? follow_next : follow_tag2;
-  wire [7:0] follow_index = follow_done[0] ? follow_index0 : follow_index2;
-  wire       follow_index_has = has_succ[follow_index];
-  wire [7:0] follow_index_succ = succ[8*follow_index +: 8];
-  wire       follow_has = follow_next_known ? follow_next_has : follow_index_has;
-  wire [7:0] follow_succ = follow_next_known ? follow_next : follow_index_succ;
+  // Every slot that can hold a done tag holds that tag's successor in flops:
+  // slot 2 behind a lane 1 release, slot 0 behind a walk from a lone pick or
+  // a lone follow tag. Slot 0 loaded in any other way takes a tag that was
+  // not done at the load, so it cannot take a lane at the next edge. Slot 0
+  // and slot 2 never take a successor at the same edge, because a lone walk
+  // leaves no lane 1 pick or lane 1 follow tag behind it.
   wire       follow_next_done = done[follow_next] | (cpl_valid[0] & (cpl_tag0 == follow_next)) | (cpl_valid[1] & (cpl_tag1 == follow_next));
   wire       follow_next_error = current_error(follow_next, error[follow_next]);
+  wire       follow_next_succ_has = has_succ[follow_next];
+  wire [7:0] follow_next_succ = succ[8*follow_next +: 8];
 
   // a follow tag released alone takes its done successor into lane 1
-  wire       follow_walk = follow_lane0 & follow_next_known & follow_next_has & follow_next_done;
+  wire       follow_walk = follow_lane0 & follow_next_has & follow_next_done;
 
   // with the walker empty, the pick whose successor is done takes lane 0,
   // so that the walker keeps the successor, and a lone pick walks at once
@@ -257,18 +250,24 @@
   wire       ahead_has = has_succ[ahead_tag];
   wire [7:0] ahead_succ = succ[8*ahead_tag +: 8];
 
-  // after a walk from a lone pick, the next tag of the chain becomes a head
+  // after a walk from a lone pick or follow tag, slot 0 takes the next tag
+  // of the chain, and a lookup of its own reads that tag's successor, two
+  // steps ahead as the walker does
   wire       pick_walk_has = has_succ[pick0_succ];
   wire [7:0] pick_walk_succ = succ[8*pick0_succ +: 8];
-  wire       keep_follow = keep_head | (pick_walk & pick_walk_has) | (follow_lane0 & ~follow_walk & follow_has)
-                         | (follow_walk & follow_index_has);
-  wire [7:0] keep_follow_tag = pick_walk ? pick_walk_succ : (follow_lane0 ? (follow_walk ? follow_index_succ : follow_succ) : keep_tag);
+  wire       chain_walk = pick_walk | follow_walk;
+  wire       chain_has = pick0_valid ? pick_walk_has : follow_next_succ_has;
+  wire [7:0] chain_tag = pick0_valid ? pick_walk_succ : follow_next_succ;
+  wire       chain_next_has = has_succ[chain_tag];
+  wire [7:0] chain_next = succ[8*chain_tag +: 8];
+  wire       keep_follow = keep_head | (chain_walk & chain_has) | (follow_lane0 & ~follow_walk & follow_next_has);
+  wire [7:0] keep_follow_tag = chain_walk ? chain_tag : (follow_lane0 ? follow_next : keep_tag);
 
   wire       walk_head = go & walk_valid & ~walked & walk_has_next & ~walk_step;
 
   wire [7:0] pick_lane1_succ = (walk_valid | swap) ? pick0_succ : pick1_succ;
-  wire       lane1_has = follow_lane1 ? follow_has : ((walk_valid | swap) ? pick0_has : pick1_has);
-  wire [7:0] lane1_succ = follow_lane1 ? follow_succ : pick_lane1_succ;
+  wire       lane1_has = follow_lane1 ? follow_next_has : ((walk_valid | swap) ? pick0_has : pick1_has);
+  wire [7:0] lane1_succ = follow_lane1 ? follow_next : pick_lane1_succ;
   wire       lane1_head = go & (lane1_pick | follow_lane1) & lane1_has;
 
   // enqueue links
@@ -303,12 +302,11 @@
   // path looks up two steps ahead of each pick.
   wire       pick_lane1_next_has = (walk_valid | swap) ? pick_walk_has : ahead_has;
   wire [7:0] pick_lane1_next = (walk_valid | swap) ? pick_walk_succ : ahead_succ;
-  wire [1:0] follow_new_known = {follow_lane1 ? follow_next_known : lane1_pick, follow_lane0 & ~follow_walk & follow_next_known};
-  wire [7:0] follow_new_tag = lane1_pick ? pick_lane1_succ : follow_next;
+  wire [7:0] follow_new_tag = lane1_pick ? pick_lane1_succ : (chain_walk ? chain_tag : follow_next);
   wire       follow_snoop0 = link0 & (pair_prev0 == follow_new_tag);
   wire       follow_snoop1 = link1 & (pair_prev1 == follow_new_tag);
-  wire       follow_new_has = lane1_pick ? pick_lane1_next_has : follow_index_has;
-  wire [7:0] follow_new_next = lane1_pick ? pick_lane1_next : follow_index_succ;
+  wire       follow_new_has = lane1_pick ? pick_lane1_next_has : (chain_walk ? chain_next_has : follow_next_succ_has);
+  wire [7:0] follow_new_next = lane1_pick ? pick_lane1_next : (chain_walk ? chain_next : follow_next_succ);
 
   reg  [1:0] orphan_valid;
   reg  [7:0] orphan_tag0;
@@ -584,7 +582,6 @@
       pick_wrap <= 1'b1;
       walk_run <= 3'd0;
       follow_valid <= 3'b000;
-      follow_known <= 2'b00;
       orphan_valid <= 2'b00;
       picked_valid <= 2'b00;
       rel_valid <= 2'b00;
@@ -597,7 +594,6 @@
         walk_run <= walked ? walk_run + {2'b00, walk_run != 3'd7} : 3'd0;
       end
       follow_valid <= {lane1_head, walk_head, keep_follow};
-      follow_known <= follow_new_known;
       orphan_valid <= {orphan1, orphan0};
       picked_valid <= {use_b, use_a};
       pick0_valid <= load0_valid;
