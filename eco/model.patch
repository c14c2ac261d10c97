--- a/model/Makefile
+++ b/model/Makefile
@@ -6,7 +6,7 @@
 
 CONFIGS = gim_msg gim_order gim_order_one_slot
 MUTANTS = gim_msg_free_at_release gim_order_count_at_enqueue gim_order_link_released gim_order_stale_last \
-          gim_order_one_slot_no_mask
+          gim_order_one_slot_no_mask gim_order_one_slot_follow_unknown
 
 .PHONY: all mutants clean
 .SECONDARY:
@@ -56,6 +56,13 @@
 	grep -q '^  NUM_TAG: 4;' $@
 	grep -q '^  SPARE_MASK: false;' $@
 
+$(BUILD)/gim_order_one_slot_follow_unknown.m: gim_order.m
+	mkdir -p $(BUILD)
+	sed -e 's/^  NUM_SLOT: 2;/  NUM_SLOT: 1;/' -e 's/^  NUM_TAG: 3;/  NUM_TAG: 4;/' \
+	    -e 's/^  MUTANT: 0;/  MUTANT: 4;/' $< > $@
+	grep -q '^  NUM_TAG: 4;' $@
+	grep -q '^  MUTANT: 4;' $@
+
 $(BUILD)/%.c: $(BUILD)/%.m
 	rumur $(RUMUR_FLAGS) --output $@ $<
 
--- a/model/gim_order.m
+++ b/model/gim_order.m
@@ -18,7 +18,9 @@
   -- 0 is the design; the others are known-bad variants that must fail:
   -- 1 counts a request into its slot at enqueue instead of at allocation,
   -- 2 links behind a predecessor that is released in the same hclk cycle,
-  -- 3 links behind the slot's last tag even when the slot was idle
+  -- 3 links behind the slot's last tag even when the slot was idle,
+  -- 4 leaves the successor of the follow slot unknown after a walk from a
+  --   lone pick or a lone follow tag, so that tag later leaves alone
   MUTANT: 0;
 
   -- false counts a matched slot that went idle as a spare, which must fail
@@ -65,11 +67,16 @@
     last: tag_t;
   end;
 
+  -- done counts a completion taken at the coming hclk edge, and settled only
+  -- one taken at an earlier edge, as the done flag of gim_ord does
   order_entry_t: record
     live: boolean;
     head: boolean;
     fresh: boolean;
+    known: boolean;
+    entered: boolean;
     done: boolean;
+    settled: boolean;
     has_succ: boolean;
     succ: tag_t;
   end;
@@ -155,7 +162,10 @@
   e.live := false;
   e.head := false;
   e.fresh := false;
+  e.known := false;
+  e.entered := false;
   e.done := false;
+  e.settled := false;
   e.has_succ := false;
   undefine e.succ;
 end;
@@ -226,6 +236,7 @@
 begin
   n := e.tag;
   s.ord[n].live := true;
+  s.ord[n].entered := true;
   if e.err then s.ord[n].done := true; endif;
   if MUTANT = 1 then s.slot[s.ghost[n].slot].count := s.slot[s.ghost[n].slot].count + 1; endif;
 
@@ -254,8 +265,9 @@
 
 -- the successor of the lane-0 tag is kept by the walker when it is done,
 -- every other successor that is not released becomes a fresh head, which
--- can fill a free lane at the next edge
-procedure follow(var s: state_t; old: state_t; t: tag_t; keep: boolean);
+-- can fill a free lane at the next edge. A fresh head is known when its
+-- follow slot holds its successor in flops.
+procedure follow(var s: state_t; old: state_t; t: tag_t; keep: boolean; known: boolean);
 var n: tag_t;
 begin
   if old.ord[t].has_succ then
@@ -268,6 +280,7 @@
     else
       s.ord[n].head := true;
       s.ord[n].fresh := true;
+      s.ord[n].known := known;
     endif;
   endif;
 end;
@@ -282,11 +295,27 @@
 function fresh_done(old: state_t): tag_or_none_t;
 begin
   for t: tag_t do
-    if old.ord[t].fresh & old.ord[t].done then return t; endif;
+    if old.ord[t].fresh & old.ord[t].settled then return t; endif;
   end;
   return NONE;
 end;
 
+-- A completion is free to leave at an hclk edge when it was taken at an
+-- earlier edge and every earlier request of its source was released before
+-- this edge or leaves in lane 0 at it. A tag enqueued at the last edge is
+-- not free yet, because it can only be picked at this one.
+function free_to_leave(old: state_t; t: tag_t; r0: tag_or_none_t): boolean;
+begin
+  if !old.ord[t].live | !old.ord[t].settled | t = r0 then return false; endif;
+  if old.ghost[t].rank = 0 & !old.ord[t].entered then return true; endif;
+  if r0 != NONE then
+    if old.ord[r0].has_succ then
+      if old.ord[r0].succ = t then return true; endif;
+    endif;
+  endif;
+  return false;
+end;
+
 procedure release(var s: state_t; t: tag_t);
 begin
   retire_rank(s, t);
@@ -294,7 +323,7 @@
   push(s.rel_queue, t);
 end;
 
-procedure step(pick_high: boolean; walk_follow: boolean);
+procedure step(pick_high: boolean);
 var old: state_t;
     k: slot_t;
     matched: boolean;
@@ -308,6 +337,7 @@
     r1: tag_or_none_t;
     f: tag_or_none_t;
     swap: boolean;
+    chained: boolean;
     keep0: pick_t;
     keep1: pick_t;
     u: tag_t;
@@ -460,6 +490,8 @@
     st.room := old.rel_queue.count <= ROOM_LIMIT;
     for t: tag_t do
       st.ord[t].fresh := false;
+      st.ord[t].known := false;
+      st.ord[t].entered := false;
     end;
     f := fresh_done(old);
     if old.room then
@@ -469,7 +501,7 @@
         r0 := old.walker.tag;
         if old.walker.has_next & old.ord[old.walker.next].done then
           r1 := old.walker.next;
-          follow(st, old, r1, true);
+          follow(st, old, r1, true, false);
         else
           if old.walker.has_next then
             st.ord[old.walker.next].head := true;
@@ -477,13 +509,13 @@
           endif;
           if old.pick0.valid then
             r1 := old.pick0.tag;
-            follow(st, old, r1, false);
+            follow(st, old, r1, false, true);
             keep0 := old.pick1;
             undefine keep1;
             keep1.valid := false;
           elsif f != NONE then
             r1 := f;
-            follow(st, old, r1, false);
+            follow(st, old, r1, false, old.ord[f].known);
           endif;
         endif;
       elsif old.pick0.valid then
@@ -492,43 +524,61 @@
         if swap then
           r0 := old.pick1.tag;
           r1 := old.pick0.tag;
-          follow(st, old, r0, true);
-          follow(st, old, r1, false);
+          follow(st, old, r0, true, false);
+          follow(st, old, r1, false, true);
         elsif old.pick1.valid then
           r0 := old.pick0.tag;
           r1 := old.pick1.tag;
-          follow(st, old, r0, true);
-          follow(st, old, r1, false);
+          follow(st, old, r0, true, false);
+          follow(st, old, r1, false, true);
         elsif f != NONE then
           r0 := old.pick0.tag;
           r1 := f;
-          follow(st, old, r0, true);
-          follow(st, old, r1, false);
+          follow(st, old, r0, true, false);
+          follow(st, old, r1, false, old.ord[f].known);
         elsif chain(old, old.pick0) then
-          -- a lone pick walks to its successor at once
+          -- a lone pick walks to its successor at once, and the follow slot
+          -- takes the next tag together with its successor
           r0 := old.pick0.tag;
           r1 := old.ord[r0].succ;
-          follow(st, old, r1, false);
+          follow(st, old, r1, false, MUTANT != 4);
         else
           r0 := old.pick0.tag;
-          follow(st, old, r0, true);
+          follow(st, old, r0, true, false);
         endif;
         undefine keep0;
         keep0.valid := false;
         undefine keep1;
         keep1.valid := false;
       elsif f != NONE then
-        -- A lone follow tag takes its done successor when the design holds
-        -- that successor in flops, which depends on where the tag came from.
-        -- The model leaves the choice open.
+        -- a lone follow tag takes its done successor from the slot's flops
         r0 := f;
-        if walk_follow & old.ord[f].has_succ & old.ord[old.ord[f].succ].done then
+        chained := false;
+        if old.ord[f].known & old.ord[f].has_succ then
+          chained := old.ord[old.ord[f].succ].done;
+        endif;
+        if chained then
           r1 := old.ord[f].succ;
-          follow(st, old, r1, false);
+          follow(st, old, r1, false, MUTANT != 4);
         else
-          follow(st, old, r0, false);
+          follow(st, old, r0, false, old.ord[f].known);
         endif;
       endif;
+
+      -- the design reads the successor of a follow tag only from its flops
+      if f != NONE & (r0 = f | r1 = f) & !old.ord[f].known & MUTANT != 4 then
+        error "follow tag released without its successor";
+      endif;
+
+      -- lane left empty
+      if r1 = NONE then
+        for t: tag_t do
+          if free_to_leave(old, t, r0) then
+            error "completion free to leave waits beside an empty lane";
+          endif;
+        end;
+      endif;
+
       if r0 != NONE then release(st, r0); endif;
       if r1 != NONE then release(st, r1); endif;
     endif;
@@ -565,6 +615,10 @@
     end;
     st.pick0 := keep0;
     st.pick1 := keep1;
+
+    for t: tag_t do
+      st.ord[t].settled := st.ord[t].live & st.ord[t].done;
+    end;
   endif;
 
   st.phase := 1 - old.phase;
@@ -600,7 +654,7 @@
 -- sees its completion register only at an hclk edge. It sets the done flag
 -- there, and at that edge the tag can be picked, walked to or kept by the
 -- walker. A successor left behind fills a free lane only when its done flag
--- was set before the edge, which is the same as a later arrival for that lane.
+-- was set at an earlier edge.
 
 ruleset src: src_t; err: boolean do
   rule "request at the check stage"
@@ -640,12 +694,12 @@
 -- credits) is the same as one that arrives later, so allocation never waits
 -- here by choice. The tracker read starts whenever a release waits and the
 -- packer has room, and the packer's own pace delays it.
-ruleset pick_high: boolean; walk_follow: boolean do
+ruleset pick_high: boolean do
   rule "lclk"
-    st.phase = 1 | (!pick_high & !walk_follow)
+    st.phase = 1 | !pick_high
   ==>
   begin
-    step(pick_high, walk_follow);
+    step(pick_high);
   end;
 end;
 
--- a/model/notes.rst
+++ b/model/notes.rst
@@ -11,7 +11,7 @@
 Results
 -------
 
-One verifier thread, C compiled with ``-O2 -mcx16``.
+Four verifier threads, C compiled with ``-O2 -mcx16``.
 
 .. list-table::
    :header-rows: 1
@@ -25,17 +25,17 @@
    * - ``gim_msg``
      - 2 sources, 2 read and 1 write tag, 1 credit per class and channel
      - 1,848,160
-     - 69
+     - 31
      - no error, drains from every state
    * - ``gim_order``
      - 2 sources, 2 slots, 3 tags in 3 of the 4 banks
-     - 574,362
-     - 31
+     - 877,362
+     - 26
      - no error, drains from every state
    * - ``gim_order``, one slot
      - 2 sources, 1 slot, 4 tags in 4 banks
-     - 1,183,642
-     - 82
+     - 2,417,642
+     - 97
      - no error, drains from every state
 
 The pipeline model runs with three tags when it has two slots. With four
@@ -67,6 +67,10 @@
    * - ``gim_order_one_slot_no_mask``
      - a matched slot that went idle counts as a spare
      - no free slot left for a reserved claim
+   * - ``gim_order_one_slot_follow_unknown``
+     - the follow register loaded by a walk from a lone pick or a lone
+       follow tag does not hold its successor (release 1.0)
+     - completion free to leave waits beside an empty lane
 
 Message model
 -------------
@@ -105,8 +109,8 @@
 every arrival, because ``gim_ord`` sees its completion register only at the
 closing hclk edge. There the done flag is set, and at that edge the tag can
 be picked, walked to or kept by the walker. A successor left behind fills a
-free lane only when its done flag was set before the edge, which is the same
-as a completion that arrives one edge later for that lane alone.
+free lane only when its done flag was set at an earlier edge, so the model
+keeps that flag apart from a completion of the current hclk cycle.
 The model holds every table of the design:
 
 .. list-table::
@@ -134,8 +138,9 @@
      - the gearbox pair of the last hclk edge, and the room flag
    * - per tag
      - ``gim_ord``
-     - live, head, fresh (left behind at the last edge), done, successor
-       valid, successor
+     - live, head, fresh (left behind at the last edge), known (its follow
+       register holds its successor), done, done at an earlier edge,
+       enqueued at the last edge, successor valid, successor
    * - release engine
      - ``gim_ord``
      - walker (tag and a copy of its successor), two picked heads
@@ -151,8 +156,14 @@
 equals the requests of its slot that have not been read back, that no two
 busy slots hold one source, that a link joins a tag to the next request of its
 own source, that a tag becomes a head only when every earlier request of its
-source has been released, that releases leave in order per source, and that
-idle can be reached from every state.
+source has been released, that releases leave in order per source, that a
+follow tag is released only with its successor known, that no completion
+free to leave waits at an hclk edge that leaves a release lane empty, and
+that idle can be reached from every state. A completion is free to leave
+when it was taken at an earlier edge and every earlier request of its source
+has been released before the edge or leaves in lane 0 at it. A tag enqueued
+at the last edge is not yet free, because it can only be picked at this
+edge.
 
 Left out: classes, credits, limits and the request channel (the message model
 has them), completion errors, the three-cycle tracker read (the read starts
@@ -165,7 +176,9 @@
 the highest tag, either way at every hclk edge), the choice among several
 successors left behind when one lane is free (the design takes the first of
 its three follow registers, the model the lowest tag), and the walk bound. Only the one-slot
-run reaches slot exhaustion. The release queue of the design has eight
+run reaches slot exhaustion and a chain of four tags from one source.
+Neither run reaches a follow tag that fills lane 1 beside the walker or a
+pick, which needs two sources and four tags. The release queue of the design has eight
 entries and room for four more pairs of releases, which three tags never
 fill, so the model runs it at ``REL_DEPTH`` 4, where room needs an empty
 queue and the release engine does stall.
@@ -234,9 +247,11 @@
 other successor left behind is held in a follow register for one edge, where
 it counts as a head and can be picked, and where it fills a lane that neither
 the walker nor a pick uses if it is done. After that edge it is a plain head.
-A follow tag released alone takes its successor into the other lane if that
-is done too, where the design holds the successor in registers. The model
-leaves that choice open at each edge.
+Every follow register that can hold a done tag holds that tag's successor
+in flops, and a follow tag released alone takes its successor into the other
+lane if that is done too. After a walk from a lone pick, or from a lone follow
+tag, the follow register takes the next tag of the chain with its successor,
+so the chain keeps leaving two tags at each edge.
 Picked heads are taken from the ready heads at each edge and lose their head
 flag while picked. A link written behind the walker's tag at an edge also
 updates the walker's copy.
@@ -401,6 +416,17 @@
   each at once. A's completion must carry A's data after the credits return,
   and B must not be issued before A's line has been read by the packer.
 
+``order_lone_chain``
+  (follow register without its successor). At an idle proxy, source X sends
+  requests that fail their segment check in consecutive request slots, four
+  and then eight of them. They take tags 0, 1, 2 and so on, and each is
+  enqueued as done. Tag 0 is picked alone and walks to tag 1, and every
+  later pair of the chain must leave at one hclk edge, so that ``gim_ord``
+  releases two tags at each of the edges that follow and the error
+  completions reach the packer in consecutive lclk cycles. Release 1.0
+  releases tag 2 alone while tag 3 is done, and one tag at each edge from
+  there, so the last of eight completions leaves five lclk cycles late.
+
 The models also reach these cases, which the testbench should cover:
 one source with in-order completions (two releases per hclk by the walk), two
 requests of one source in one gearbox pair, a release read of the only bank
