--- a/model/coe_messages.m
+++ b/model/coe_messages.m
@@ -1,6 +1,7 @@
 -- Counter and wake protocol at message level. Two event streams and the side
 -- queues feed two banks, and one lane with two contexts fetches, arms, probes,
--- wakes and issues. Every "clock" rule is one cycle of the whole array.
+-- wakes and issues, and CANCEL can drop one of its contexts. Every "clock"
+-- rule is one cycle of the whole array.
 -- Counter A is index 0 and B is index 4 (one word of bank 0), C is index 1 (bank 1).
 
 const
@@ -10,6 +11,8 @@
   QUEUE_DEPTH : 2;
   DRAIN_RULE : true;          -- false leaves out the drain of an aged bank (known bad)
   ARM_BEFORE_PROBE : true;    -- false lets the probe overtake the arming (known bad)
+  DISARM_ON_CANCEL : true;    -- false leaves the matcher armed after a cancel (known bad)
+  CANCEL_CONTEXT : 1;         -- the context that CANCEL is sent to
   LAST_ADDRESS : 4;
   A : 0;                      -- counters
   B : 1;
@@ -43,6 +46,7 @@
   Task : record
     context : Context;
     address : Address;
+    closes : boolean;         -- last work request of a cancelled run
   end;
 
   TaskQueue : record
@@ -53,7 +57,13 @@
   ContextReg : record
     state : State;
     address : Address;        -- next task to fetch, or the WAIT being waited on
-    last_issued : Address;
+    last_issued : Address;    -- undefined when the next request starts a run
+  end;
+
+  Matcher : record
+    armed : boolean;
+    wake : boolean;           -- registered match, applied at the next edge
+    address : Address;        -- the WAIT whose counter and threshold it holds
   end;
 
 var
@@ -62,6 +72,7 @@
   counter : array [Counter] of Value;
   ghost : array [Counter] of Value;     -- sum of the increments accepted
   context : array [Context] of ContextReg;
+  matcher : array [Context] of Matcher;
   fetched : TaskQueue;                  -- fetched, not yet decoded
   issue : TaskQueue;                    -- two-entry issue queue
   probe : Event;                        -- the lane's probe, held until its queue has room
@@ -177,11 +188,26 @@
 
 -- LANE HELPERS
 
--- A fetch takes a credit, which the issue queue returns when it pops.
+-- A fetch takes a credit, which the issue queue returns when it pops. A
+-- context whose wake is registered fetches in the cycle the wake is applied.
 function can_fetch(x : Context) : boolean;
 begin
-  return context[x].state = RUN & context[x].address <= last_address(x)
-       & fetched.count + issue.count < 2;
+  if fetched.count + issue.count = 2 then
+    return false;
+  elsif context[x].state = WAITING & matcher[x].wake then
+    return context[x].address != last_address(x);
+  else
+    return context[x].state = RUN & context[x].address <= last_address(x);
+  end;
+end;
+
+-- A RUN context, or a waiting one whose wake is registered for this edge,
+-- refuses the cancel and keeps running. A cancel of a DONE context only
+-- renames its state, because START takes IDLE and DONE alike.
+function can_cancel(x : Context) : boolean;
+begin
+  return (context[x].state = WAITING | context[x].state = ARMING)
+       & !matcher[x].wake;
 end;
 
 procedure push(var q : TaskQueue; c : Context; a : Address);
@@ -191,6 +217,7 @@
   end;
   q.entry[q.count].context := c;
   q.entry[q.count].address := a;
+  q.entry[q.count].closes := false;
   q.count := q.count + 1;
 end;
 
@@ -221,28 +248,37 @@
   queue[b].count := queue[b].count + 1;
 end;
 
--- Every update is broadcast on its bank's slot, and every waiting context
--- compares it in the same cycle.
+-- Every update is broadcast on its bank's slot, and every armed matcher
+-- compares it in the same cycle. A match is registered and wakes its context
+-- at the next edge.
 procedure broadcast(c : Counter);
 var
   a : Address;
 begin
   for x : Context do
-    if context[x].state = WAITING then
-      a := context[x].address;
+    if matcher[x].armed then
+      a := matcher[x].address;
       if wait_counter(a) = c & satisfied(counter[c], threshold(a)) then
-        if a = last_address(x) then
-          context[x].state := DONE;
-          undefine context[x].address;
-        else
-          context[x].state := RUN;
-          context[x].address := a + 1;
-        end;
+        matcher[x].armed := false;
+        matcher[x].wake := true;
       end;
     end;
   end;
 end;
 
+-- Requests decoded before a cancel still leave, and the youngest of them
+-- ends the old run for the order check.
+procedure close_run(x : Context);
+begin
+  if issue.count = 2 & issue.entry[1].context = x then
+    issue.entry[1].closes := true;
+  elsif issue.count > 0 & issue.entry[0].context = x then
+    issue.entry[0].closes := true;
+  else
+    undefine context[x].last_issued;
+  end;
+end;
+
 startstate
 begin
   for s : Stream do
@@ -261,6 +297,9 @@
   for x : Context do
     undefine context[x];
     context[x].state := IDLE;
+    undefine matcher[x];
+    matcher[x].armed := false;
+    matcher[x].wake := false;
   end;
   undefine probe;
   probe.valid := false;
@@ -274,10 +313,15 @@
 
 -- Offer 0 is no event, offer k an event of increment 1 on counter k-1. The
 -- fetch choice is the context the scheduler picks (2 for none), which covers
--- every scheduling order, and wr_ready is free.
-ruleset offer0 : 0..3; offer1 : 0..3; pick : 0..2; wr_ready : boolean do
+-- every scheduling order. wr_ready is free while a request is queued and held
+-- low otherwise, because both values then give the same cycle. A cancel is
+-- applied at the edge that ends the cycle.
+ruleset offer0 : 0..3; offer1 : 0..3; pick : 0..2; wr_ready : boolean;
+        cancel : boolean do
   rule "clock"
-    (pick = 2 | can_fetch(pick))
+    (!wr_ready | issue.count > 0)
+    & (!cancel | can_cancel(CANCEL_CONTEXT))
+    & (pick = 2 | can_fetch(pick))
     & (offer0 = 0 | !port[0].valid | ready(0))
     & (offer1 = 0 | !port[1].valid | ready(1))
   ==>
@@ -290,6 +334,7 @@
     x : Context;
     a : Address;
     armed : array [Context] of boolean;
+    closes : boolean;
   begin
     for b : Bank do
       take[b] := taker(b);
@@ -302,7 +347,35 @@
       armed[y] := false;
     end;
 
-    -- bank operations and wake
+    -- cancel, with its probe left to run
+    if cancel then
+      x := CANCEL_CONTEXT;
+      context[x].state := IDLE;
+      undefine context[x].address;
+      if DISARM_ON_CANCEL then
+        matcher[x].armed := false;
+        undefine matcher[x].address;
+      end;
+      close_run(x);
+    end;
+
+    -- wakes registered last cycle
+    for y : Context do
+      if matcher[y].wake then
+        matcher[y].wake := false;
+        undefine matcher[y].address;
+        a := context[y].address;
+        if a = last_address(y) then
+          context[y].state := DONE;
+          undefine context[y].address;
+        else
+          context[y].state := RUN;
+          context[y].address := a + 1;
+        end;
+      end;
+    end;
+
+    -- bank operations and broadcasts
     for b : Bank do
       switch take[b]
       case STREAM0, STREAM1:
@@ -346,6 +419,8 @@
           armed[x] := true;
           if ARM_BEFORE_PROBE then
             context[x].state := WAITING;
+            matcher[x].armed := true;
+            matcher[x].address := a;
           else
             context[x].state := ARMING;
           end;
@@ -372,15 +447,22 @@
     if wr_ready & issue.count > 0 then
       x := issue.entry[0].context;
       a := issue.entry[0].address;
+      closes := issue.entry[0].closes;
       pop(issue);
       if !isundefined(context[x].last_issued) then
         if a != next_transfer(x, context[x].last_issued) then
           error "work request out of order within its context";
         end;
       elsif a != next_transfer(x, last_address(x)) then
-        error "first work request of a context is not its first transfer";
+        error "first work request of a run is not its first transfer";
+      end;
+      -- After the final transfer of a run the next request starts a run
+      -- anyway, so the ghost is cleared to keep the state count down.
+      if closes | next_transfer(x, a) = next_transfer(x, last_address(x)) then
+        undefine context[x].last_issued;
+      else
+        context[x].last_issued := a;
       end;
-      context[x].last_issued := a;
     end;
 
     -- stream port registers
@@ -421,6 +503,8 @@
   ==>
   begin
     context[x].state := WAITING;
+    matcher[x].armed := true;
+    matcher[x].address := context[x].address;
   end;
 end;
 
@@ -451,10 +535,23 @@
   forall c : Counter do (counter[c] + in_flight(c)) % VALUES = ghost[c] end;
 
 -- Once its probe has run, a waiting context never sees its threshold met.
+-- This holds as well for a wait armed again after a cancel and a START.
 invariant "no lost wake"
   forall x : Context do
-    context[x].state = WAITING
+    context[x].state = WAITING & !matcher[x].wake
     & !probe_queued(wait_counter(context[x].address))
     -> !satisfied(counter[wait_counter(context[x].address)],
                   threshold(context[x].address))
   end;
+
+invariant "no idle context wakes"
+  forall x : Context do
+    matcher[x].wake -> context[x].state != IDLE
+  end;
+
+-- A wake must come from the matcher entry of the WAIT its context is in.
+invariant "no wake from a stale entry"
+  forall x : Context do
+    matcher[x].wake
+    -> context[x].state = WAITING & matcher[x].address = context[x].address
+  end;
