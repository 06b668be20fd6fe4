--- a/model/murphi/frame_loop.m
+++ b/model/murphi/frame_loop.m
@@ -12,10 +12,11 @@
 -- VARIANT 0 is the design. The others are rules known to be wrong, kept
 -- so that make model sees each check fail: 1 the release time takes the
 -- highest start accepted at the gate bus, 2 lanes compare against the
--- release register without the delay stage, 3 a busy bit clears when the
+-- release register without the delay stages, 3 a busy bit clears when the
 -- write-back leaves the lane, a cycle before the write lands, 4 a frame
 -- load enters ahead of gates accepted before its request, 5 the release
--- time is the start of the last gate issued.
+-- time is the start of the last gate issued, 6 the candidate leaves out
+-- the entry that issues but the delay keeps a single stage.
 
 const
   VARIANT     : 0;
@@ -85,6 +86,7 @@
   credits     : array [lane_t] of count_t;
   returned    : array [lane_t] of boolean;
   release     : stamp_t;
+  delayed     : stamp_t;
   presented   : stamp_t;
   entered_max : stamp_t;
   last_issue  : stamp_t;
@@ -260,14 +262,15 @@
   end;
 end;
 
--- Oldest held start, capped by the highest start that entered the ordering unit
-function candidate() : stamp_t;
+-- Oldest held start but the entry that issues this cycle, capped by the
+-- highest start that entered the ordering unit
+function candidate(issued : 0..HOLD_DEPTH) : stamp_t;
 var c : stamp_t;
 begin
   if VARIANT = 5 then return last_issue; end;
   if VARIANT = 1 then c := bus_max; else c := entered_max; end;
   for i : hold_t do
-    if i < held then
+    if i < held & i != issued then
       if timed(hold[i]) then lower(c, hold[i].start); end;
     end;
   end;
@@ -433,6 +436,7 @@
   if !bus_max.valid then return; end;
   low := bus_max.value;
   low_stamp(low, release);
+  low_stamp(low, delayed);
   low_stamp(low, presented);
   low_stamp(low, entered_max);
   low_stamp(low, last_issue);
@@ -452,6 +456,7 @@
 
   shift_stamp(bus_max, low);
   shift_stamp(release, low);
+  shift_stamp(delayed, low);
   shift_stamp(presented, low);
   shift_stamp(entered_max, low);
   shift_stamp(last_issue, low);
@@ -545,6 +550,7 @@
   load := false;
   undefine partner;
   empty_stamp(release);
+  empty_stamp(delayed);
   empty_stamp(presented);
   empty_stamp(entered_max);
   empty_stamp(last_issue);
@@ -590,16 +596,6 @@
     n         : count_t;
     s         : stamp_t;
   begin
-    -- Release time formed from this cycle's state; with starts in order the
-    -- candidate alone never falls, so the maximum is checked, not taken
-    next_rel := candidate();
-    if release.valid then
-      if next_rel.valid & next_rel.value < release.value then
-        error "release time decreased";
-      end;
-      if !next_rel.valid then next_rel := release; end;
-    end;
-
     -- A load request marks the gates past the bus; it enters a cycle later at the earliest
     pending := load;
     if load_in = 1 then
@@ -709,17 +705,35 @@
       empty_stage(next_read[l]);
     end;
 
-    -- Issue: the oldest eligible held entry, else the new gate, which is held if it cannot go
-    if second.op != NONE then
-      next_read[second.lane] := second;
-      empty_stage(second);
-    else
-      chosen := HOLD_DEPTH;
+    -- Oldest eligible held entry
+    chosen := HOLD_DEPTH;
+    if second.op = NONE then
       for i : hold_t do
         if chosen = HOLD_DEPTH & i < held then
           if eligible(hold[i], i, view) then chosen := i; end;
         end;
       end;
+    end;
+
+    -- Release time from the entries that stay past this cycle; with starts
+    -- in order the candidate alone never falls, so the maximum is checked.
+    -- A bound from the bus falls when a gate that it passed is held, so
+    -- VARIANT 1 takes the maximum, as the RTL does, and fails on the pulse
+    -- that the release time passes.
+    next_rel := candidate(chosen);
+    if release.valid then
+      if next_rel.valid & next_rel.value < release.value then
+        if VARIANT != 1 then error "release time decreased"; end;
+        next_rel := release;
+      end;
+      if !next_rel.valid then next_rel := release; end;
+    end;
+
+    -- Issue: the chosen entry, else the new gate, which is held if it cannot go
+    if second.op != NONE then
+      next_read[second.lane] := second;
+      empty_stage(second);
+    else
       if chosen < HOLD_DEPTH then
         start_gate(hold[chosen], next_read);
         drop_held(chosen);
@@ -739,8 +753,18 @@
       read[l] := next_read[l];
     end;
 
-    -- Release register and its delay stage
-    if VARIANT = 2 then presented := next_rel; else presented := release; end;
+    -- Release register and its delay stages. The second stage is needed
+    -- because the candidate leaves out the gate that issues in its cycle,
+    -- which reaches its queue only as the lanes first see the value. This
+    -- is the least delay that works, and the RTL keeps two cycles beyond it.
+    if VARIANT = 2 then
+      presented := next_rel;
+    elsif VARIANT = 6 then
+      presented := release;
+    else
+      presented := delayed;
+      delayed := release;
+    end;
     release := next_rel;
 
     -- Entry: a frame load first, once no gate accepted before it is still behind
--- a/model/murphi/run_models.py
+++ b/model/murphi/run_models.py
@@ -37,6 +37,8 @@
      "frame load overtook a gate accepted before it"),
     ("frame_loop_last_issued", "frame_loop", {"CONFIG": 1, "VARIANT": 5},
      "release time decreased"),
+    ("frame_loop_leave_out_issued", "frame_loop", {"CONFIG": 1, "VARIANT": 6},
+     "release time never passes a pulse still to come"),
 ]
 
 
