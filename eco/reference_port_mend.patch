Reference port mend of the window control, with the bench runs and the
interface monitor rule that fail without it (interface document, sections
4.1 and 4.3). make applies it to a copy of the frozen sources.

diff --git a/rtl/top/window_ctrl.sv b/rtl/top/window_ctrl.sv
index f6751d2..15da9d5 100644
--- a/rtl/top/window_ctrl.sv
+++ b/rtl/top/window_ctrl.sv
@@ -165,7 +165,6 @@ module window_ctrl
   logic start_read;
   logic issue;
   logic last_row;
-  logic release_oldest;
 
   assign start = slot_even & ~batch_active & (timer == 2'd0) & plan_valid & ~flush_armed
                & (plan_empty | (context_ready & strips_full));
@@ -194,9 +193,6 @@ module window_ctrl
   assign read_rotate1 = start_read ? plan_group1[1:0] : batch_rotate1;
   assign last_row     = issue & ({1'b0, row} == (start_read ? plan_rows : batch_rows) - 6'd1);
 
-  assign release_oldest = (start & plan_empty & plan_release)
-                        | (last_row & (start_read ? plan_release : batch_release));
-
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       batch_active <= 1'b0;
@@ -233,7 +229,6 @@ module window_ctrl
   logic [1:0]   write_pointer;
   logic [6:0]   beat_index;
   logic         dropping;
-  logic         write_slot;
   logic         strip_open;
 
   logic [1:0]   write_pointer_next;
@@ -242,65 +237,132 @@ module window_ctrl
   strip_state_t strip_state_next [4];
   logic [1:0]   oldest_next;
 
-  assign write_slot = ~issue & ~(batch_active & slot_even) & ~flush_armed;
   assign strip_open = (strip_state[write_pointer] != STRIP_FULL);
 
-  always_comb begin
-    write_pointer_next = write_pointer;
-    beat_index_next    = beat_index;
-    dropping_next      = dropping;
-    strip_state_next   = strip_state;
-    oldest_next        = oldest;
-    head_pop           = 1'b0;
-    write_valid        = 1'b0;
-    framing_error      = 1'b0;
-
-    if ((fifo_count != 2'd0) & ~flush_armed) begin
-      if (head_first) begin
-        if (strip_open & write_slot) begin
-          head_pop                        = 1'b1;
-          write_valid                     = 1'b1;
-          framing_error                   = (beat_index != 7'd0);
-          dropping_next                   = 1'b0;
-          beat_index_next                 = 7'd1;
-          strip_state_next[write_pointer] = STRIP_FILLING;
+  // The plan's strip check makes start late, so the scoreboard's next state
+  // and the port's ready are formed for both values of start and chosen by
+  // it last.
+  for (genvar started = 0; started < 2; started++) begin : g_start
+    logic         start_read;
+    logic         issue;
+    logic [4:0]   row;
+    logic         last_row;
+    logic         release_oldest;
+    logic         write_slot;
+    logic         head_pop;
+    logic         write_valid;
+    logic         framing_error;
+    logic [1:0]   write_pointer_next;
+    logic [6:0]   beat_index_next;
+    logic         dropping_next;
+    strip_state_t strip_state_next [4];
+    logic [1:0]   oldest_next;
+
+    assign start_read     = 1'(started) & ~plan_empty;
+    assign issue          = start_read | (batch_active & (timer == 2'd0));
+    assign row            = start_read ? 5'd0 : batch_row;
+    assign last_row       = issue & ({1'b0, row} == (start_read ? plan_rows : batch_rows) - 6'd1);
+    assign release_oldest = (1'(started) & plan_empty & plan_release)
+                          | (last_row & (start_read ? plan_release : batch_release));
+    assign write_slot     = ~issue & ~(batch_active & slot_even) & ~flush_armed;
+
+    always_comb begin
+      write_pointer_next = write_pointer;
+      beat_index_next    = beat_index;
+      dropping_next      = dropping;
+      strip_state_next   = strip_state;
+      oldest_next        = oldest;
+      head_pop           = 1'b0;
+      write_valid        = 1'b0;
+      framing_error      = 1'b0;
+
+      if ((fifo_count != 2'd0) & ~flush_armed) begin
+        if (head_first) begin
+          if (strip_open & write_slot) begin
+            head_pop                        = 1'b1;
+            write_valid                     = 1'b1;
+            framing_error                   = (beat_index != 7'd0);
+            dropping_next                   = 1'b0;
+            beat_index_next                 = 7'd1;
+            strip_state_next[write_pointer] = STRIP_FILLING;
+          end
+        end else if (dropping) begin
+          head_pop = 1'b1;
+        end else if (beat_index == 7'd0) begin
+          head_pop      = 1'b1;
+          framing_error = 1'b1;
+          dropping_next = 1'b1;
+        end else if (strip_open & write_slot) begin
+          head_pop        = 1'b1;
+          write_valid     = 1'b1;
+          beat_index_next = beat_index + 7'd1;
+          if (beat_index == 7'd127) begin
+            strip_state_next[write_pointer] = STRIP_FULL;
+            write_pointer_next              = write_pointer + 2'd1;
+          end
         end
-      end else if (dropping) begin
-        head_pop = 1'b1;
-      end else if (beat_index == 7'd0) begin
-        head_pop      = 1'b1;
-        framing_error = 1'b1;
-        dropping_next = 1'b1;
-      end else if (strip_open & write_slot) begin
-        head_pop        = 1'b1;
-        write_valid     = 1'b1;
-        beat_index_next = beat_index + 7'd1;
-        if (beat_index == 7'd127) begin
-          strip_state_next[write_pointer] = STRIP_FULL;
-          write_pointer_next              = write_pointer + 2'd1;
+      end
+
+      if (release_oldest) begin
+        strip_state_next[oldest] = STRIP_FREE;
+        oldest_next              = oldest + 2'd1;
+      end
+
+      // Every strip is freed and a part-written strip is lost
+      if (flush_armed) begin
+        for (int strip = 0; strip < 4; strip++) begin
+          strip_state_next[strip] = STRIP_FREE;
         end
+        write_pointer_next = 2'd0;
+        oldest_next        = 2'd0;
+        beat_index_next    = 7'd0;
+        dropping_next      = 1'b1;
       end
     end
 
-    if (release_oldest) begin
-      strip_state_next[oldest] = STRIP_FREE;
-      oldest_next              = oldest + 2'd1;
-    end
+    // Ready is formed for both outcomes of this cycle's handshake, so that
+    // ref_valid meets a single gate before the flop. A beat left in the
+    // buffer that is beat 127 of its strip fills that strip when it is
+    // written. If the strip after it is full, ready must already be 0, or
+    // the port takes a beat that no strip can hold.
+    logic [1:0] count_if_idle;
+    logic [1:0] count_if_accepted;
+    logic       ready_common;
+    logic       last_beat_waits;
+    (* keep *) logic ready_if_idle;
+    (* keep *) logic ready_if_accepted;
+
+    assign count_if_idle     = head_pop ? fifo_count - 2'd1 : fifo_count;
+    assign count_if_accepted = head_pop ? fifo_count : fifo_count + 2'd1;
+    assign ready_common      = (strip_state_next[write_pointer_next] != STRIP_FULL) & ~flush_request;
+    assign last_beat_waits   = (beat_index_next == 7'd127)
+                             & (strip_state_next[write_pointer_next + 2'd1] == STRIP_FULL);
+    assign ready_if_idle     = ready_common & (count_if_idle != 2'd2)
+                             & ~((count_if_idle == 2'd1) & last_beat_waits);
+    assign ready_if_accepted = ready_common & (count_if_accepted != 2'd2)
+                             & ~((count_if_accepted == 2'd1) & last_beat_waits);
+  end
 
-    // Every strip is freed and a part-written strip is lost
-    if (flush_armed) begin
-      for (int strip = 0; strip < 4; strip++) begin
-        strip_state_next[strip] = STRIP_FREE;
-      end
-      write_pointer_next = 2'd0;
-      oldest_next        = 2'd0;
-      beat_index_next    = 7'd0;
-      dropping_next      = 1'b1;
+  always_comb begin
+    head_pop           = start ? g_start[1].head_pop : g_start[0].head_pop;
+    write_valid        = start ? g_start[1].write_valid : g_start[0].write_valid;
+    framing_error      = start ? g_start[1].framing_error : g_start[0].framing_error;
+    write_pointer_next = start ? g_start[1].write_pointer_next : g_start[0].write_pointer_next;
+    beat_index_next    = start ? g_start[1].beat_index_next : g_start[0].beat_index_next;
+    dropping_next      = start ? g_start[1].dropping_next : g_start[0].dropping_next;
+    oldest_next        = start ? g_start[1].oldest_next : g_start[0].oldest_next;
+    for (int strip = 0; strip < 4; strip++) begin
+      strip_state_next[strip] = start ? g_start[1].strip_state_next[strip]
+                                      : g_start[0].strip_state_next[strip];
     end
   end
 
-  assign write_window  = beat_index[6];
-  assign write_address = {beat_index[5:0], write_pointer};
+  // A restart beat is beat 0 of its strip, whatever the count was
+  logic [6:0] write_beat;
+
+  assign write_beat    = head_first ? 7'd0 : beat_index;
+  assign write_window  = write_beat[6];
+  assign write_address = {write_beat[5:0], write_pointer};
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -332,21 +394,12 @@ module window_ctrl
     end
   end
 
-  // Ready is formed for both outcomes of this cycle's handshake and chosen
-  // by it last, so that ref_valid meets a single gate before the flop. The
-  // two candidates are kept as nets, or synthesis folds ref_valid back into
-  // the count compare (r11: seven gates from the port).
-  logic [1:0] count_if_idle;
-  logic [1:0] count_if_accepted;
-  logic       ready_common;
+  // Ready for this cycle's start, chosen by the handshake last
   (* keep *) logic ready_if_idle;
   (* keep *) logic ready_if_accepted;
 
-  assign count_if_idle     = head_pop ? fifo_count - 2'd1 : fifo_count;
-  assign count_if_accepted = head_pop ? fifo_count : fifo_count + 2'd1;
-  assign ready_common      = (strip_state_next[write_pointer_next] != STRIP_FULL) & ~flush_request;
-  assign ready_if_idle     = ready_common & (count_if_idle != 2'd2);
-  assign ready_if_accepted = ready_common & (count_if_accepted != 2'd2);
+  assign ready_if_idle     = start ? g_start[1].ready_if_idle : g_start[0].ready_if_idle;
+  assign ready_if_accepted = start ? g_start[1].ready_if_accepted : g_start[0].ready_if_accepted;
 
   always_ff @(posedge clk) begin
     if (!port_reset_n) begin
diff --git a/tb/coburg_me_tb.f b/tb/coburg_me_tb.f
index 9db5e7e..0d5de1d 100644
--- a/tb/coburg_me_tb.f
+++ b/tb/coburg_me_tb.f
@@ -12,6 +12,8 @@
 //   +test=reset_apb +seed=7
 //   +test=reset_both +seed=8
 //   +test=framing +seed=9
+//   +test=full_flush +seed=12
+//   +test=strip_restart +seed=13
 
 tb/models/fakeram_256x64.sv
 tb/interface_monitor.sv
diff --git a/tb/coburg_me_tb.sv b/tb/coburg_me_tb.sv
index 6eaf6a9..add5a1a 100644
--- a/tb/coburg_me_tb.sv
+++ b/tb/coburg_me_tb.sv
@@ -57,6 +57,7 @@ module coburg_me_tb;
   localparam int      HOLD_EXTENSION  = SETTLE_CYCLES + 200;
   localparam int      QUEUE_JOBS      = 5;
   localparam int      MAX_APB_OFFSETS = 32;
+  localparam int      FULL_OFFERS     = 2;
 
   localparam int RANDOM_JOB  = 0;
   localparam int RANDOM_REF  = 1;
@@ -138,6 +139,8 @@ module coburg_me_tb;
   int     held_jobs_judged;
   int     exact_returns_judged;
   logic   judging_full_queue;
+  int     full_windows_judged;
+  int     full_offers_judged;
   int     monitor_violations;
   string  monitor_first_violation;
   longint monitor_first_violation_ps;
@@ -173,6 +176,8 @@ module coburg_me_tb;
     .held_jobs_judged     (held_jobs_judged),
     .exact_returns_judged (exact_returns_judged),
     .judging_full_queue   (judging_full_queue),
+    .full_windows_judged  (full_windows_judged),
+    .full_offers_judged   (full_offers_judged),
     .violations           (monitor_violations),
     .first_violation      (monitor_first_violation),
     .first_violation_ps   (monitor_first_violation_ps)
@@ -188,6 +193,7 @@ module coburg_me_tb;
   real         pclk_phase_ns = 0.0;
   bit          workload      = 1'b0;
   bit          offset_sweep  = 1'b0;
+  bit          full_offers   = 1'b0;
   int          gap_percent   = 0;
   int          ready_percent = 100;
 
@@ -569,15 +575,15 @@ module coburg_me_tb;
     ref_first = 1'b0;
   endtask
 
-  task automatic send_ref_beat(input logic first, input logic [255:0] data, input int handled,
-                               output bit accepted);
+  task automatic send_ref_beat(input logic first, input bit prompt, input logic [255:0] data,
+                               input int handled, output bit accepted);
     int gap;
     accepted = 1'b0;
 
     if (ref_edge_time != $realtime)
       @(posedge clk);
     #(CLK_DRIVE_NS);
-    gap = beat_gap(RANDOM_REF);
+    gap = prompt ? 0 : beat_gap(RANDOM_REF);
     if (gap > 0) begin
       ref_valid = 1'b0;
       ref_first = 1'b0;
@@ -636,7 +642,7 @@ module coburg_me_tb;
       case (op)
 
         OP_BEAT: begin
-          send_ref_beat(arg[0], ref_records[ref_index][255:0], handled, accepted);
+          send_ref_beat(arg[0], arg[1], ref_records[ref_index][255:0], handled, accepted);
           if (accepted)
             ref_index = ref_index + 1;
         end
@@ -1187,6 +1193,7 @@ module coburg_me_tb;
 
     workload      = test_name == "workload";
     offset_sweep  = test_name == "reset_both";
+    full_offers   = test_name == "full_flush";
     gap_percent   = workload ? 0 : 5 + random_below(RANDOM_MISC, 56);
     ready_percent = workload ? 100 : 25 + random_below(RANDOM_MISC, 71);
     pclk_phase_ns = real'(random_below(RANDOM_MISC, 10000)) / 1000.0;
@@ -1300,6 +1307,9 @@ module coburg_me_tb;
           fail_check($sformatf("reset_both: no reset landed in cycle %0d of the %0d-cycle APB transfer",
                                offset, apb_transfer_length));
     end
+    if (full_offers && full_offers_judged < FULL_OFFERS)
+      fail_check($sformatf("full_flush: a beat was offered right after the last free strip filled %0d times, expected %0d",
+                           full_offers_judged, FULL_OFFERS));
     if (results_total == 0)
       fail_check("no result arrived");
 
@@ -1315,6 +1325,8 @@ module coburg_me_tb;
 
     $display("bench: job port behind a full queue: %0d times %0d jobs outstanding, %0d held jobs returned, %0d of them judged to the cycle",
              full_queues_judged, QUEUE_JOBS, held_jobs_judged, exact_returns_judged);
+    $display("bench: reference port: every strip full %0d times, %0d of them with a beat offered in the next cycle",
+             full_windows_judged, full_offers_judged);
 
     end_run($sformatf("%s: %0d results, %0d resets, %0d clk domain resets judged, %0d first-cycle accesses, %0d accesses in clk reset, %0d results cut, %0d of them held at %0d resets",
                       test_name, results_total, resets_asserted, clk_resets_judged,
diff --git a/tb/interface_monitor.sv b/tb/interface_monitor.sv
index 4e5001f..66e6e24 100644
--- a/tb/interface_monitor.sv
+++ b/tb/interface_monitor.sv
@@ -38,6 +38,8 @@ module interface_monitor #(
   output int           held_jobs_judged,
   output int           exact_returns_judged,
   output logic         judging_full_queue,
+  output int           full_windows_judged,
+  output int           full_offers_judged,
   output int           violations,
   output string        first_violation,
   output longint       first_violation_ps
@@ -220,6 +222,8 @@ module interface_monitor #(
   longint       first_take       = -1;
   int           takes_behind     = 0;
   bit           write_in_hold    = 1'b0;
+  bit           release_flag     = 1'b0;
+  int           release_jobs     = 0;
   int           write_cycles     = 0;
   int           quiet_cycles     = 0;
   bit           stall_reported   = 1'b0;
@@ -352,18 +356,152 @@ module interface_monitor #(
 
     // Whole jobs as the intake frames them
     if (job_take) begin
-      if (job_first)
-        source_left = 4;
+      if (job_first) begin
+        source_left  = 4;
+        release_flag = job_data[68];
+      end
       else if (source_left > 0) begin
         source_left = source_left - 1;
-        if (source_left == 0)
+        if (source_left == 0) begin
           jobs_outstanding = jobs_outstanding + 1;
+          release_jobs     = release_jobs + release_flag;
+        end
       end
     end
     if (res_take)
       jobs_outstanding = jobs_outstanding - 1;
   end
 
+  // ==========================================================================
+  // Reference port with every strip full
+  // ==========================================================================
+
+  // Strips are counted from the beats accepted, framed as the window buffer
+  // frames them. Every whole job with the release flag counts as one freed
+  // strip as soon as it is accepted, which bounds the full strips from
+  // below. While a FLUSH is on APB, the FLUSH may land in any cycle with
+  // ref_ready at 0. The count restarted at the latest such cycle is the
+  // lowest of those cases, and the count without the FLUSH is kept beside it
+  // until PREADY shows that the FLUSH has landed. A FLUSH that presetn
+  // cancels may or may not have landed, so nothing is judged after it until
+  // the next reset of the clk domain.
+  localparam int STRIPS      = 4;
+  localparam int STRIP_BEATS = 128;
+
+  typedef struct {
+    int completed;
+    int beats;
+    bit dropping;
+    int release_base;
+  } strip_count_t;
+
+  strip_count_t strips_kept;
+  strip_count_t strips_flushed;
+  bit           flush_open   = 1'b0;
+  bit           flush_seen   = 1'b0;
+  bit           strips_known = 1'b1;
+  bit           window_full  = 1'b0;
+  longint       full_cycle   = 0;
+  longint       port_cycle   = 0;
+
+  initial begin
+    full_windows_judged = 0;
+    full_offers_judged  = 0;
+  end
+
+  function automatic strip_count_t cleared_count();
+    strip_count_t count;
+    count.completed    = 0;
+    count.beats        = 0;
+    count.dropping     = 1'b1;
+    count.release_base = release_jobs;
+    return count;
+  endfunction
+
+  // Framing of interface document section 4.3
+  function automatic strip_count_t count_beat(input strip_count_t count, input logic first);
+    if (first) begin
+      count.beats    = 1;
+      count.dropping = 1'b0;
+    end
+    else if (!count.dropping && count.beats == 0)
+      count.dropping = 1'b1;
+    else if (!count.dropping) begin
+      count.beats = count.beats + 1;
+      if (count.beats == STRIP_BEATS) begin
+        count.completed = count.completed + 1;
+        count.beats     = 0;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic bit all_full(input strip_count_t count);
+    return count.completed - (release_jobs - count.release_base) >= STRIPS;
+  endfunction
+
+  function automatic bit flush_write(input logic [11:0] address, input logic [31:0] data);
+    return (address & 12'hFFC) == 12'h000 && data[0];
+  endfunction
+
+  always @(posedge clk) begin
+    bit full;
+    int window_releases;
+
+    port_cycle = port_cycle + 1;
+    if (!armed || clk_in_reset) begin
+      strips_kept  = cleared_count();
+      flush_open   = 1'b0;
+      flush_seen   = 1'b0;
+      strips_known = 1'b1;
+      window_full  = 1'b0;
+    end
+    else begin
+
+      // Judged on the beats before this sample
+      full = strips_known && all_full(strips_kept) && (!flush_open || all_full(strips_flushed));
+      if (full && !window_full) begin
+        full_cycle          = port_cycle;
+        full_windows_judged = full_windows_judged + 1;
+        if (ref_valid)
+          full_offers_judged = full_offers_judged + 1;
+      end
+      if (full && ref_ready)
+        violation($sformatf("ref_ready is 1 in cycle t + %0d, where cycle t accepted beat 127 of the last free strip, with no release job accepted since",
+                            port_cycle - full_cycle + 1));
+      window_full = full;
+
+      if (ref_valid && ref_ready) begin
+        strips_kept = count_beat(strips_kept, ref_first);
+        if (flush_open)
+          strips_flushed = count_beat(strips_flushed, ref_first);
+      end
+
+      // FLUSH on APB
+      if (!flush_open && !flush_seen && psel && pwrite && flush_write(paddr, pwdata)) begin
+        flush_open     = 1'b1;
+        flush_seen     = 1'b1;
+        strips_flushed = cleared_count();
+      end
+      else if (flush_open && psel && pready) begin
+        if (!pslverr)
+          strips_kept = strips_flushed;
+        flush_open = 1'b0;
+      end
+      else if (flush_open && !psel) begin
+        flush_open   = 1'b0;
+        strips_known = 1'b0;
+      end
+      else if (flush_open && !ref_ready) begin
+        window_releases = strips_flushed.release_base;
+        strips_flushed  = cleared_count();
+        strips_flushed.release_base = window_releases;
+      end
+      if (!psel)
+        flush_seen = 1'b0;
+    end
+  end
+
   // ==========================================================================
   // APB outputs while the pclk domain is in reset
   // ==========================================================================
