diff --git a/tb/fcp_reference_model.sv b/tb/fcp_reference_model.sv
index 34f51c0..cff871c 100644
--- a/tb/fcp_reference_model.sv
+++ b/tb/fcp_reference_model.sv
@@ -32,7 +32,10 @@ module fcp_reference_model;
   localparam int SLOT_LATENCY_LIMIT = 12;
   // Reads issued before a disable reaches the core leave within this many cycles of its response
   localparam int DISABLE_SLACK = 8;
+  // The drain after a CTRL.enable fall lasts D core cycles, fixed by the RTL at no more than this
+  localparam int DRAIN_LIMIT = 12;
   localparam int FIRST_FLIT_OFFSET = 2;
+  localparam int ISSUE_TO_PINS = 5;
 
   typedef struct {
     logic [511:0] data;
@@ -151,6 +154,20 @@ module fcp_reference_model;
   int lost_slack;
   bit last_flit_tag_bad;
 
+  // framing on the pins and owed closes
+  bit     pins_open [CIRCUIT_NUMBERS];
+  bit     pins_unknown [CIRCUIT_NUMBERS];
+  int     pins_packet [CIRCUIT_NUMBERS];
+  bit     close_owed [CIRCUIT_NUMBERS];
+  longint close_from [CIRCUIT_NUMBERS];
+  longint close_by [CIRCUIT_NUMBERS];
+  int     close_epoch [CIRCUIT_NUMBERS];
+  longint close_edge [CIRCUIT_NUMBERS];
+  bit     draining;
+  longint drain_from;
+  longint lost_edges [$];
+  int     disable_closes;
+
   // traffic totals
   longint flits_seen;
   longint words_accepted;
@@ -170,7 +187,9 @@ module fcp_reference_model;
     broken_packets = 0;
     cut_packets = 0;
     closed_packets = 0;
+    disable_closes = 0;
     last_flit_tag_bad = 0;
+    lost_edges.delete();
     for (int c = 0; c < CIRCUIT_NUMBERS; c++)
       broken_circuits[c] = 0;
     words_accepted = 0;
@@ -211,6 +230,19 @@ module fcp_reference_model;
     counters_exact = 1;
     lost_exact = 1;
     disable_edge = 0;
+    clear_closes();
+  endfunction
+
+  // A core or chip reset forgets every close still owed
+  function automatic void clear_closes();
+    for (int c = 0; c < CIRCUIT_NUMBERS; c++) begin
+      pins_open[c] = 0;
+      pins_unknown[c] = 0;
+      pins_packet[c] = 0;
+      close_owed[c] = 0;
+      close_edge[c] = -1;
+    end
+    draining = 0;
   endfunction
 
   function automatic void clear_counters();
@@ -283,6 +315,52 @@ module fcp_reference_model;
   function automatic void discard_rings();
     drop_everything();
     lost_exact = 0;
+    owe_closes();
+  endfunction
+
+  // The fall reaches the core between the CTRL write and its response
+  function automatic void disable_start(longint clock_edge);
+    draining = 1;
+    drain_from = clock_edge;
+  endfunction
+
+  // Every packet still open on the pins after the drain owes a close, which may become owed as
+  // late as DRAIN_LIMIT after the response. A close owed before the fall keeps its own window.
+  function automatic void owe_closes();
+    longint by = disable_edge + DRAIN_LIMIT;
+    foreach (lost_edges[i])
+      if (lost_edges[i] >= drain_from && lost_edges[i] + LOST_BOUNDARY_SLACK > by)
+        by = lost_edges[i] + LOST_BOUNDARY_SLACK;
+    for (int c = 0; c < circuits; c++)
+      if (pins_open[c] && !pins_unknown[c] && !close_owed[c]) begin
+        close_owed[c] = 1;
+        close_from[c] = drain_from;
+        close_by[c] = by;
+        close_epoch[c] = boundaries.size() > 0 ? boundaries[boundaries.size() - 1].epoch : 0;
+      end
+    draining = 0;
+  endfunction
+
+  function automatic int closes_outstanding();
+    int count = 0;
+    for (int c = 0; c < circuits; c++)
+      if (close_owed[c] || (draining && pins_open[c] && !pins_unknown[c]))
+        count++;
+    return count;
+  endfunction
+
+  function automatic bit lost_between(longint first, longint last);
+    foreach (lost_edges[i])
+      if (lost_edges[i] >= first && lost_edges[i] <= last)
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic bit swapped_between(int first_epoch, int last_epoch);
+    foreach (swap_epoch[i])
+      if (swap_epoch[i] > first_epoch && swap_epoch[i] <= last_epoch)
+        return 1;
+    return 0;
   endfunction
 
   function automatic int calendar_select(int epoch);
@@ -444,6 +522,7 @@ module fcp_reference_model;
         boundaries[i].eligible = 0;
     drop_everything();
     clear_counters();
+    clear_closes();
     for (int c = 0; c < circuits; c++)
       tokens_from[c] = clock_edge + 100000;
   endfunction
@@ -468,6 +547,14 @@ module fcp_reference_model;
       breakable[c] = 1;
       breakable_words[c] = LOST_WORD_WINDOW;
     end
+
+    // A close in flight toward the lost boundary is dropped and owed again
+    lost_edges.push_back(clock_edge);
+    if (lost_edges.size() > 16)
+      void'(lost_edges.pop_front());
+    for (int c = 0; c < circuits; c++)
+      if (close_owed[c] && close_by[c] < clock_edge + LOST_BOUNDARY_SLACK)
+        close_by[c] = clock_edge + LOST_BOUNDARY_SLACK;
   endfunction
 
   // credits
@@ -554,6 +641,7 @@ module fcp_reference_model;
     for (int i = 0; i + 1 < boundaries.size(); i++) begin
       if (!boundaries[i].judged && boundaries[i + 1].clock_edge + 1 < clock_edge) begin
         boundaries[i].judged = 1;
+        judge_close(i);
         if (report_short_slots && boundaries[i].owner >= 0 && boundaries[i].clock_edge >= report_from &&
             boundaries[i].clock_edge < report_until && boundaries[i].flits < 4 * (1 << slot_shift))
           $display("BENCH INFO slot %0d at edge %0d, circuit %0d: %0d flits, first at +%0d, %0d words queued",
@@ -579,6 +667,27 @@ module fcp_reference_model;
     end
   endfunction
 
+  // A close owed at least one issue edge before the slot's last one must have left in the slot
+  function automatic void judge_close(int i);
+    int c = boundaries[i].owner;
+    longint last_issue = boundaries[i + 1].clock_edge - ISSUE_TO_PINS;
+    if (c < 0 || boundaries[i].alternative != OWNER_UNKNOWN || boundaries[i].serve != SERVE_MUST || !close_owed[c])
+      return;
+    if (boundaries[i + 1].count != boundaries[i].count + (1 << slot_shift) ||
+        lost_between(boundaries[i].clock_edge - LOST_BOUNDARY_SLACK, boundaries[i + 1].clock_edge))
+      return;
+    if (close_by[c] + 2 <= last_issue)
+      fail($sformatf("circuit %0d owes a close from edge %0d at the latest, but its slot %0d (boundary edge %0d) passed without it",
+                     c, close_by[c], boundaries[i].slot, boundaries[i].clock_edge));
+  endfunction
+
+  function automatic int slot_at(longint clock_edge);
+    for (int i = boundaries.size() - 1; i >= 0; i--)
+      if (boundaries[i].clock_edge + FIRST_FLIT_OFFSET <= clock_edge)
+        return i;
+    return -1;
+  endfunction
+
   function automatic void check_owner(longint clock_edge, int c);
     int index = -1;
     for (int i = boundaries.size() - 1; i >= 0; i--)
@@ -688,6 +797,60 @@ module fcp_reference_model;
     return !(head_ends && flit_matches(head, flit_position[c], flit));
   endfunction
 
+  function automatic bit ends_head(int c, logic [255:0] flit);
+    word_t head;
+    if (pending[c].size() == 0)
+      return 0;
+    head = pending[c][0];
+    return head.eop && flit_position[c] + 1 == word_flits(head) && flit_matches(head, flit_position[c], flit);
+  endfunction
+
+  // After a CTRL.enable fall the next flit of a circuit that owes a close is the close, and so is
+  // an end with mac_error on a packet still open on the pins while the drain runs
+  function automatic bit takes_close(int c, logic [255:0] flit, bit sop, bit eop, bit error);
+    if (sop || !eop || !error)
+      return 0;
+    if (close_owed[c])
+      return 1;
+    return draining && pins_open[c] && !pins_unknown[c] && !ends_head(c, flit);
+  endfunction
+
+  // The close leaves at the first issue edge of a served slot of its circuit after it became owed,
+  // so it is the slot's first flit when it was owed before the slot began
+  function automatic void close_out(longint clock_edge, int c, logic [255:0] flit, int bytes);
+    int index = slot_at(clock_edge);
+    if (flit !== '0 || bytes != 0)
+      fail($sformatf("circuit %0d close flit at edge %0d: mac_flit or mac_bytes (%0d) is not 0", c, clock_edge, bytes));
+    if (close_owed[c]) begin
+      if (clock_edge - ISSUE_TO_PINS < close_from[c])
+        fail($sformatf("circuit %0d close at edge %0d was issued before the CTRL.enable fall at edge %0d or later",
+                       c, clock_edge, close_from[c]));
+      // The first slot after a lock may hand its circuit over late
+      if (index >= 0 && boundaries[index].owner == c && boundaries[index].serve == SERVE_MUST) begin
+        if (boundaries[index].clock_edge - 3 >= close_by[c] + 2) begin
+          if (clock_edge != boundaries[index].clock_edge + FIRST_FLIT_OFFSET)
+            fail($sformatf("circuit %0d close at edge %0d is not the first flit of its slot (boundary edge %0d), though owed from edge %0d",
+                           c, clock_edge, boundaries[index].clock_edge, close_by[c]));
+        end else if (clock_edge - ISSUE_TO_PINS > close_by[c] + 2)
+          fail($sformatf("circuit %0d close at edge %0d comes after the first issue edge of its running slot (boundary edge %0d) since edge %0d",
+                         c, clock_edge, boundaries[index].clock_edge, close_by[c]));
+      end
+      if (index >= 0 && !lost_between(close_from[c], clock_edge) && !swapped_between(close_epoch[c], boundaries[index].epoch) &&
+          clock_edge > close_by[c] + 256 * 4 * (1 << slot_shift) + FIRST_FLIT_OFFSET)
+        fail($sformatf("circuit %0d close at edge %0d, more than an epoch after it was owed at edge %0d",
+                       c, clock_edge, close_by[c]));
+    end
+    if (packets.exists(pins_packet[c])) begin
+      packets[pins_packet[c]].closed = 1;
+      packets[pins_packet[c]].sent_flits++;
+    end
+    disable_closes++;
+    close_edge[c] = clock_edge;
+    pins_open[c] = 0;
+    pins_unknown[c] = 0;
+    close_owed[c] = 0;
+  endfunction
+
   // Searches the lost-boundary window for the word that the flit continues with
   function automatic int find_after_gap(int c, logic [255:0] flit, output int position);
     int flits_skipped = 0;
@@ -729,12 +892,23 @@ module fcp_reference_model;
       fail($sformatf("flit for circuit %0d at edge %0d", c, clock_edge));
       return;
     end
-    if (!enabled && clock_edge > disable_edge + DISABLE_SLACK)
-      fail($sformatf("circuit %0d flit at edge %0d, after the port was disabled at edge %0d", c, clock_edge, disable_edge));
     check_owner(clock_edge, c);
     last_flit_edge[c] = clock_edge;
 
     skip_dropped(c);
+    if (takes_close(c, flit, sop, eop, error)) begin
+      close_out(clock_edge, c, flit, bytes);
+      return;
+    end
+    if (close_owed[c])
+      fail($sformatf("circuit %0d flit at edge %0d comes before the close that the circuit owes", c, clock_edge));
+    if (!enabled && clock_edge > disable_edge + DISABLE_SLACK)
+      fail($sformatf("circuit %0d flit at edge %0d, after the port was disabled at edge %0d", c, clock_edge, disable_edge));
+    if (!sop && eop && error && flit === '0 && bytes == 0 && !ends_head(c, flit) &&
+        !(breakable[c] && closes_cut_packet(c, flit, sop, eop, error))) begin
+      fail($sformatf("circuit %0d close flit at edge %0d, but the circuit owes no close", c, clock_edge));
+      return;
+    end
     while (pending[c].size() > 0 && packets[pending[c][0].packet].state == PACKET_MAYBE &&
            !packets[pending[c][0].packet].started && flit_position[c] == 0 &&
            !flit_matches(pending[c][0], 0, flit)) begin
@@ -764,6 +938,8 @@ module fcp_reference_model;
       packets[cut_id].sent_flits++;
       cut_packets++;
       closed_packets++;
+      pins_open[c] = 0;
+      pins_unknown[c] = 0;
       broken_packets++;
       broken_circuits[c] = 1;
       return;
@@ -856,6 +1032,9 @@ module fcp_reference_model;
     packets[id].started = 1;
     packets[id].sent_flits++;
     last_flit_tag_bad = word.ecc == ECC_BAD_TAG;
+    pins_open[c] = !eop;
+    pins_unknown[c] = last_flit_tag_bad;
+    pins_packet[c] = id;
     advance(c);
   endfunction
 
@@ -907,6 +1086,9 @@ module fcp_reference_model;
 
   function automatic void final_check();
     judge_slots(64'h7fff_ffff_ffff_ffff);
+    for (int c = 0; c < circuits; c++)
+      if (close_owed[c])
+        fail($sformatf("circuit %0d still owes the close that became owed by edge %0d", c, close_by[c]));
     for (int c = 0; c < circuits; c++) begin
       skip_dropped(c);
       foreach (pending[c][i]) begin
diff --git a/tb/sesia_fcp_tb.sv b/tb/sesia_fcp_tb.sv
index 461c8d1..2203e74 100644
--- a/tb/sesia_fcp_tb.sv
+++ b/tb/sesia_fcp_tb.sv
@@ -279,7 +279,8 @@ module sesia_fcp_tb;
       if (count_circuit_flits)
         circuit_flits[mac_circuit]++;
       model.flit_out(core_edge, int'(mac_circuit), mac_flit, mac_sop, mac_eop, int'(mac_bytes), mac_error);
-      mac_framing(int'(mac_circuit), mac_sop, mac_eop, mac_error, model.last_flit_tag_bad);
+      mac_framing(int'(mac_circuit), mac_sop, mac_eop, mac_error, model.last_flit_tag_bad,
+                  mac_flit === '0 && mac_bytes == 5'd0);
     end else if (mac_check_on && mac_valid !== 1'b0)
       fail("mac_valid is unknown");
     if (quiet_check_on)
@@ -625,16 +626,26 @@ module sesia_fcp_tb;
   // Every packet on the mac_ pins starts with mac_sop and ends with mac_eop, and one that lost
   // words ends with mac_error (the model judges which packets lost words). A word whose tag
   // had a double error has no defined framing, so it leaves its packet open to the next start.
+  // A packet left open by a lost boundary or a CTRL.enable fall ends with exactly one close
+  // flit, which the model places in the circuit's slots.
   bit mac_open [128];
   bit mac_tainted [128];
-  int mac_cut_by_disable;
+  int mac_closes;
 
-  function automatic void mac_framing(int c, bit sop, bit eop, bit error, bit tag_bad);
+  function automatic void mac_framing(int c, bit sop, bit eop, bit error, bit tag_bad, bit empty);
     if (tag_bad) begin
       mac_open[c] = 1;
       mac_tainted[c] = 1;
       return;
     end
+    if (!sop && eop && error && empty) begin
+      if (!mac_open[c])
+        fail($sformatf("circuit %0d: close flit with no packet open on the pins", c));
+      mac_closes++;
+      mac_open[c] = 0;
+      mac_tainted[c] = 0;
+      return;
+    end
     if (sop) begin
       if (mac_open[c] && !mac_tainted[c])
         fail($sformatf("circuit %0d: mac_sop while the packet before it never had mac_eop", c));
@@ -657,6 +668,20 @@ module sesia_fcp_tb;
     end
   endfunction
 
+  function automatic int mac_packets_open();
+    int count = 0;
+    for (int c = 0; c < 128; c++)
+      if (mac_open[c] && !mac_tainted[c])
+        count++;
+    return count;
+  endfunction
+
+  function automatic void mac_framing_final();
+    for (int c = 0; c < 128; c++)
+      if (mac_open[c] && !mac_tainted[c])
+        fail($sformatf("circuit %0d: a packet began on the mac_ pins and never ended", c));
+  endfunction
+
   //--------------------------------------------------------------------------
   // Ports that must stay closed
   //--------------------------------------------------------------------------
@@ -1378,22 +1403,48 @@ module sesia_fcp_tb;
       model.set_enable(1, core_edge);
       write_register(ADDR_CTRL, 32'h1, RESP_OKAY);
     end else begin
+      model.disable_start(core_edge);
       write_register(ADDR_CTRL, 32'h0, RESP_OKAY);
       model.set_enable(0, core_edge);
       noc_ready_barred = 1;
       noc_ready_barred_after = core_edge;
 
-      // Reads already issued still leave, then every ring is empty. The specification gives the
-      // MAC no end for a packet cut this way, so the bench only counts them.
+      // Reads already issued still leave, then every ring is empty and each packet left open on
+      // the pins owes a close
       wait_core(model.DISABLE_SLACK + 2);
       model.discard_rings();
-      for (int c = 0; c < 128; c++)
-        if (mac_open[c] && !mac_tainted[c])
-          mac_cut_by_disable++;
-      mac_framing_reset();
     end
   endtask
 
+  task automatic expect_closes_pending(bit value);
+    logic [31:0] status;
+    read_register(ADDR_STATUS, status);
+    if (status[5] !== value)
+      fail($sformatf("STATUS.closes_pending reads %0d, expected %0d (model owes %0d closes)",
+                     status[5], value, model.closes_outstanding()));
+    if (value != (model.closes_outstanding() > 0))
+      fail($sformatf("the model owes %0d closes where the test expects closes_pending %0d", model.closes_outstanding(), value));
+  endtask
+
+  // Software waits for closes_pending to fall before it changes the rings or the calendar. The
+  // last close is on the pins a few cycles after the issue that clears the bit.
+  task automatic wait_closes_sent(int timeout_cycles);
+    logic [31:0] status;
+    longint deadline;
+    deadline = core_edge + timeout_cycles;
+    do begin
+      read_register(ADDR_STATUS, status);
+      if (status[5] !== 1'b0)
+        wait_half(8);
+    end while (status[5] !== 1'b0 && core_edge < deadline);
+    if (status[5] !== 1'b0)
+      fail($sformatf("STATUS.closes_pending still 1 after %0d core cycles", timeout_cycles));
+    wait_core(8);
+    if (model.closes_outstanding() > 0 || mac_packets_open() > 0)
+      fail($sformatf("STATUS.closes_pending read 0 while %0d closes were owed and %0d packets open on the pins",
+                     model.closes_outstanding(), mac_packets_open()));
+  endtask
+
   int configured_shift;
   int configured_packet_limit;
   int configured_ring_words;
@@ -1473,6 +1524,8 @@ module sesia_fcp_tb;
     model.settle_lost();
     if (model.must_words() > 0)
       fail($sformatf("%0d words of accepted packets have not left by the drain deadline", model.must_words()));
+    while ((model.closes_outstanding() > 0 || mac_packets_open() > 0) && core_edge < deadline)
+      @(core_tick);
     do begin
       credits_home = 1;
       for (int c = 0; c < model.circuits; c++)
@@ -1518,13 +1571,14 @@ module sesia_fcp_tb;
 
   task automatic finish_run();
     model.final_check();
+    mac_framing_final();
     $display("BENCH INFO test %s: %0d words sent, %0d flits seen, %0d packets completed, %0d slots judged, worst slot latency %0d",
              test_name, words_sent, mac_flits_total, model.packets_completed, model.judged_slots, model.worst_latency);
     $display("BENCH INFO expected counts since the last clear: %0d drops, %0d over-long, %0d corrected, %0d uncorrectable, %0d lost flits; %0d credit clears",
              model.drops, model.overlong, model.ecc_corrected, model.ecc_uncorrected, model.lost_flits, clears_seen);
-    if (mac_cut_by_disable > 0)
-      $display("BENCH INFO %0d packets were partly on the mac_ pins when the port was disabled, and never ended there",
-               mac_cut_by_disable);
+    if (mac_closes > 0)
+      $display("BENCH INFO %0d close flits, %0d of them for packets left open by a CTRL.enable fall",
+               mac_closes, model.disable_closes);
     $display("BENCH INFO test %s ends with %0d bench errors and %0d model errors so far",
              test_name, bench_errors, earlier_model_errors + model.errors);
   endtask
@@ -2432,11 +2486,12 @@ module sesia_fcp_tb;
     if (model.broken_packets < span / 2)
       fail($sformatf("only %0d packets were broken by %0d jumps", model.broken_packets, span));
 
-    // a disable clears the broken-packet flags with the rings
+    // a disable ends every broken or open packet with a close in the circuit's slot
     traffic(1);
     wait_core(300);
     jump_burst(0, span, length, 1);
     enable_port(0);
+    wait_closes_sent(2000);
 
     // the same on the highest circuits
     timejump_rings(top, span);
@@ -2636,7 +2691,7 @@ module sesia_fcp_tb;
   // takes away the boundary of its next slot, two slots later, so reads issued toward it for the
   // second packet are lost, and the circuit is served again from resume_slot. Outcomes: 0 nothing
   // more of the second packet leaves, 1 it is closed, 2 it is closed or left whole, 3 the port is
-  // disabled before the close.
+  // disabled and enabled again before the close, which still leaves first in the next slot.
   task automatic cut_case(int c, int fill_slot, int resume_slot, int first_words, int second_words, int qtr_before,
                           int expected);
     int length;
@@ -2691,8 +2746,8 @@ module sesia_fcp_tb;
           fail($sformatf("the jump cut %0d packets, expected 1", model.cut_packets - cuts_before));
       end
       3: begin
-        if (model.packets[second_id].closed || model.packets[second_id].sent_flits != 16 - 2 * first_words)
-          fail($sformatf("packet %0d was cut before a disable, but %0d of its flits left (closed %0d)",
+        if (!model.packets[second_id].closed || model.packets[second_id].sent_flits != 16 - 2 * first_words + 1)
+          fail($sformatf("packet %0d was cut before a disable and not closed with one flit after it (%0d flits, closed %0d)",
                          second_id, model.packets[second_id].sent_flits, model.packets[second_id].closed));
         read_register(ADDR_LOST_FLITS, lost);
         model.rebase_lost(int'(lost[15:0]));
@@ -2727,7 +2782,7 @@ module sesia_fcp_tb;
     cut_case(5, 100, 150, 6, 3, 0, 1);
     // the jump seen one clk_qtr cycle earlier
     cut_case(5, 100, 150, 6, 6, 1, 2);
-    // the close and the discard are forgotten when the port is disabled
+    // a disable empties the ring, and the close still owed leaves after it
     cut_case(5, 100, 150, 6, 6, 0, 3);
     cut_case(36, 110, 200, 6, 6, 0, 1);
     cut_case(36, 110, 200, 6, 6, 0, 3);
@@ -2749,6 +2804,149 @@ module sesia_fcp_tb;
     finish_run();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Packets left open by a CTRL.enable fall
+  //--------------------------------------------------------------------------
+  // The close of circuit c must be the first flit of its slot at count, at edge b+2
+  task automatic expect_close_at(int c, longint count, string when);
+    longint expected;
+    expected = edge_of_count(count) + model.FIRST_FLIT_OFFSET;
+    if (model.close_edge[c] != expected)
+      fail($sformatf("circuit %0d: close at edge %0d %s, expected edge %0d", c, model.close_edge[c], when, expected));
+  endtask
+
+  // Slots of 32 core cycles carry 16 words, so a packet of 20 words stays open on the pins after
+  // its circuit's slot. Calendar 1 serves only the circuit that will have no slot at the fall,
+  // calendar 2 the others, calendar 3 (swapped in while disabled) takes the slot of one more, and
+  // calendar 4 gives both their slots back.
+  task automatic run_disable_close();
+    int running;
+    int during;
+    int after;
+    int unslotted;
+    int swapped;
+    int cut;
+    int length;
+    longint slot_edge;
+    int later_slots [10];
+    running = 5;
+    during = 9;
+    after = 13;
+    unslotted = 20;
+    swapped = 24;
+    cut = 30;
+    select_circuits(running, 4, 3);
+    active_circuits.push_back(unslotted);
+    active_circuits.push_back(swapped);
+    active_circuits.push_back(cut);
+    for (int s = 0; s < 256; s++)
+      calendar_custom[s] = -1;
+    calendar_custom[40] = unslotted;
+    bring_up(3, 24, 24, 32, 64, 256, 0);
+    length = slot_length();
+    expect_closes_pending(0);
+    foreach (active_circuits[i])
+      queue_packet(active_circuits[i], 20, 63);
+
+    for (int s = 0; s < 256; s++)
+      calendar_custom[s] = -1;
+    calendar_custom[8] = during;
+    calendar_custom[10] = swapped;
+    calendar_custom[12] = cut;
+    calendar_custom[14] = cut;
+    calendar_custom[18] = after;
+    calendar_custom[24] = running;
+    calendar_custom[32] = during;
+    calendar_custom[40] = cut;
+    calendar_custom[44] = cut;
+    calendar_custom[50] = running;
+    calendar_custom[60] = after;
+    write_calendar_range(0, 255, 0);
+    request_swap(1);
+    wait_slot_edge(1, 41, 0);
+    if (!mac_open[unslotted])
+      fail($sformatf("circuit %0d: its packet is not open on the pins after its slot", unslotted));
+    jump_time((longint'(256) + 250) * length + 2);
+
+    // packets open on four circuits, and one cut by a jump over its next slot
+    wait_slot_edge(2, 12, 0);
+    jump_before_boundary((longint'(512) + 14) * length, 0, (longint'(512) + 16) * length + 2);
+
+    // the fall in the middle of the running circuit's slot
+    wait_before_count((longint'(512) + 24) * length, 2);
+    slot_edge = edge_of_count((longint'(512) + 24) * length);
+    enable_port(0);
+    $display("BENCH INFO CTRL.enable cleared: address at %0d, response at %0d core cycles after boundary edge %0d",
+             last_aw_edge - slot_edge, last_bresp_edge - slot_edge, slot_edge);
+    expect_closes_pending(1);
+
+    // calendar 3 has no slot for the swapped circuit
+    later_slots = '{8, 12, 14, 18, 24, 32, 40, 44, 50, 60};
+    calendar_custom[10] = -1;
+    foreach (later_slots[i])
+      write_calendar_range(later_slots[i], later_slots[i], 0);
+    request_swap(0);
+
+    // closes while disabled, one dropped with its boundary and sent again
+    wait_slot_edge(2, 33, 0);
+    expect_close_at(during, (longint'(512) + 32) * length, "while disabled");
+    jump_before_boundary((longint'(512) + 40) * length, 0, (longint'(512) + 42) * length + 2);
+    wait_slot_edge(2, 45, 0);
+    expect_close_at(cut, (longint'(512) + 44) * length, "after its close was dropped at a lost boundary");
+    $display("BENCH INFO circuit %0d closed %0d core cycles after its boundary edge %0d at the fall",
+             running, model.close_edge[running] - slot_edge, slot_edge);
+
+    // enabled again ahead of a slot: the close first, the circuit's own words from b+4
+    enable_port(1);
+    watched_circuit = after;
+    watched_edges.delete();
+    queue_packet(after, 3, 63);
+    queue_packet(during, 2, 63);
+    queue_packet(running, 2, 63);
+    wait_slot_edge(2, 61, 0);
+    slot_edge = edge_of_count((longint'(512) + 60) * length);
+    if (watched_edges.size() < 2 || watched_edges[0] != slot_edge + 2 || watched_edges[1] != slot_edge + 4)
+      fail($sformatf("circuit %0d: first flits at %0d and %0d after boundary edge %0d, expected the close at +2 and a word at +4",
+                     after, watched_edges.size() > 0 ? watched_edges[0] - slot_edge : -1,
+                     watched_edges.size() > 1 ? watched_edges[1] - slot_edge : -1, slot_edge));
+    watched_circuit = -1;
+    expect_closes_pending(1);
+
+    // no slot in calendar 3, so the closes wait for calendar 4
+    jump_time((longint'(512) + 250) * length + 2);
+    wait_slot_edge(3, 2, 0);
+    expect_active(3, 0);
+    expect_closes_pending(1);
+    calendar_custom[4] = unslotted;
+    write_calendar_range(4, 4, 0);
+    request_swap(1);
+    wait_slot_edge(3, 9, 0);
+    jump_time((longint'(768) + 250) * length + 2);
+    wait_slot_edge(4, 11, 0);
+    expect_active(4, 0);
+    expect_close_at(unslotted, (longint'(1024) + 4) * length, "once calendar 4 gave it a slot");
+    expect_close_at(swapped, (longint'(1024) + 10) * length, "once calendar 4 gave its slot back");
+    wait_closes_sent(1000);
+
+    // a core reset forgets a close still owed
+    queue_packet(during, 20, 63);
+    wait_slot_edge(4, 33, 0);
+    enable_port(0);
+    expect_closes_pending(1);
+    @(core_tick);
+    assert_resets(1, 0, 0);
+    wait_core(CORE_RESET_CYCLES);
+    release_resets();
+    @(half_tick);
+    wait_clear(800);
+    expect_closes_pending(0);
+    jump_time((longint'(1024) + 250) * length + 2);
+    wait_slot_edge(5, 10, 0);
+    enable_port(1);
+    drain(4000);
+    finish_run();
+  endtask
+
   //--------------------------------------------------------------------------
   // A word held at the ingress across a credit clear
   //--------------------------------------------------------------------------
@@ -3173,7 +3371,7 @@ module sesia_fcp_tb;
     ring_override.delete();
     active_circuits.delete();
     calendar_custom.delete();
-    mac_cut_by_disable = 0;
+    mac_closes = 0;
     pending_chip_edge = 0;
     pending_core_edge = 0;
     pending_half_edge = 0;
@@ -3264,6 +3462,11 @@ module sesia_fcp_tb;
         watchdog_deadline = core_edge + watchdog_cycles;
         run_cut_packet();
       end
+      "disable_close": begin
+        watchdog_cycles = 40000;
+        watchdog_deadline = core_edge + watchdog_cycles;
+        run_disable_close();
+      end
       "clear_waiting": begin
         watchdog_cycles = 30000;
         watchdog_deadline = core_edge + watchdog_cycles;
