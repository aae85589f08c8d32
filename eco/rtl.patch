diff --git a/rtl/fcp_backlog.sv b/rtl/fcp_backlog.sv
index fbb539f..59062fa 100644
--- a/rtl/fcp_backlog.sv
+++ b/rtl/fcp_backlog.sv
@@ -13,6 +13,7 @@ module fcp_backlog #(
   input  logic                  half_rst_n,
   input  logic                  core_even,
   input  logic                  cfg_enable,
+  output logic                  enable_seen,
 
   input  logic                  return_valid,
   input  logic [6:0]            return_circuit,
@@ -40,7 +41,6 @@ module fcp_backlog #(
   } advertise_state_t;
 
   advertise_state_t    state;
-  logic                enable_seen;
   logic [8:0]          pending [CIRCUITS];
 
   // Re-advertise sequence
diff --git a/rtl/fcp_egress.sv b/rtl/fcp_egress.sv
index e333b55..c3f38ab 100644
--- a/rtl/fcp_egress.sv
+++ b/rtl/fcp_egress.sv
@@ -3,13 +3,16 @@
 // cycles while each half is corrected on its way to the flit register. Words in flight when
 // the tracker abandons a boundary are dropped flit by flit, and the rest of a packet cut that
 // way is discarded as it is read. If its start had already left, the circuit owes the MAC a
-// close, one flit with mac_eop and mac_error, which the scheduler sends in the next slot.
+// close, one flit with mac_eop and mac_error, which the scheduler sends in the next slot. When
+// the port is disabled, the reads already issued are finished as usual, and after the drain
+// every circuit left open owes a close as well.
 module fcp_egress #(
   parameter int CIRCUITS = 64
 ) (
   input  logic                clk,
   input  logic                rst_n,
   input  logic                cfg_enable,
+  input  logic                enable_seen,
 
   input  logic                read_issue,
   input  logic [6:0]          read_circuit,
@@ -18,6 +21,7 @@ module fcp_egress #(
   input  logic                close_issue,
   input  logic [CIRCUITS-1:0] issue_select,
   output logic [CIRCUITS-1:0] close_owed,
+  output logic                closes_pending,
 
   input  logic [511:0]        read_data,
   input  logic [63:0]         read_check,
@@ -241,12 +245,36 @@ module fcp_egress #(
   // update when both belong to one circuit.
   assign flit_ends_broken = flit_valid && !flit_close && (dropped || flit_discard);
   assign same_circuit = flit_circuit == word_circuit;
-  assign discard_next = word_valid && !word_close && cfg_enable
+  assign discard_next = word_valid && !word_close
                         && ((flit_ends_broken && same_circuit) ? !flit_eop : |(broken & word_select));
 
+  // Drain after a CTRL.enable fall
+  // A read issued at the fall edge F has its second flit in the flit register in cycle F+5, so
+  // the flags are final from F+6 and the drain acts on them at F+7. It runs to its end even if
+  // the port is enabled again.
+  localparam int DRAIN_CYCLES = 7;
+
+  logic       enable_fall;
+  logic [2:0] drain_count;
+  logic       drain_end;
+  logic       close_in_flight;
+
+  assign enable_fall = enable_seen && !cfg_enable;
+  assign drain_end = drain_count == 3'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain_count <= '0;
+    end else if (enable_fall) begin
+      drain_count <= 3'(DRAIN_CYCLES - 1);
+    end else if (drain_count != '0) begin
+      drain_count <= drain_count - 3'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int c = 0; c < CIRCUITS; c++) begin
-      if (!rst_n || !cfg_enable) begin
+      if (!rst_n) begin
         open[c] <= 1'b0;
         broken[c] <= 1'b0;
         close_owed[c] <= 1'b0;
@@ -255,8 +283,13 @@ module fcp_egress #(
           close_owed[c] <= 1'b1;
         end else if (close_issue && issue_select[c]) begin
           close_owed[c] <= 1'b0;
+        end else if (drain_end && open[c]) begin
+          close_owed[c] <= 1'b1;
         end
-        if (flit_valid && flit_select[c] && !flit_close) begin
+        if (drain_end) begin
+          open[c] <= 1'b0;
+          broken[c] <= 1'b0;
+        end else if (flit_valid && flit_select[c] && !flit_close) begin
           if (dropped) begin
             open[c] <= 1'b0;
             broken[c] <= !flit_eop;
@@ -270,6 +303,11 @@ module fcp_egress #(
     end
   end
 
+  // A close issued is still pending until its flit has left the flit register, because a lost
+  // boundary there makes it owed again.
+  assign close_in_flight = (|issue_close) || (word_valid && word_close) || (flit_valid && flit_close);
+  assign closes_pending = (|close_owed) || close_in_flight || enable_fall || (drain_count != '0);
+
   // Output registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -293,4 +331,9 @@ module fcp_egress #(
     end
   end
 
+  assert property (@(posedge clk) disable iff (!rst_n) !(read_issue && (enable_fall || drain_count != '0)));
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   !(drain_end && ((|issue_valid) || (word_valid && !word_close) || (flit_valid && !flit_close))));
+  assert property (@(posedge clk) disable iff (!rst_n) (close_owed & open) == '0);
+
 endmodule
diff --git a/rtl/fcp_pacing.sv b/rtl/fcp_pacing.sv
index 14ab169..36d04c4 100644
--- a/rtl/fcp_pacing.sv
+++ b/rtl/fcp_pacing.sv
@@ -5,7 +5,7 @@
 // B-3 on and the first flit reaches the mac_ pins at B+2. One circuit per core cycle is
 // refilled round robin, and the refill merges into the charge when both hit the same circuit.
 // A circuit that owes the MAC the close of a cut packet gets a close issue instead of its first
-// read, which takes no tokens and no entry.
+// read, which takes no tokens and no entry. Closes are issued whether the port is enabled or not.
 module fcp_pacing #(
   parameter int CIRCUITS = 64
 ) (
@@ -162,7 +162,7 @@ module fcp_pacing #(
 
   assign enough = two_flits ? (slot_tokens[7:1] != 7'd0) : (slot_tokens != 8'd0);
   assign read_issue = core_even && cfg_enable && !slot_lost && candidate && enough;
-  assign close_issue = core_even && cfg_enable && !slot_lost && close_candidate;
+  assign close_issue = core_even && !slot_lost && close_candidate;
   assign charge = read_issue ? (two_flits ? 2'd2 : 2'd1) : 2'd0;
 
   assign refill_capped = $signed({2'b00, refill_tokens}) > headroom;
diff --git a/rtl/fcp_regs.sv b/rtl/fcp_regs.sv
index 1bbc013..b99c193 100644
--- a/rtl/fcp_regs.sv
+++ b/rtl/fcp_regs.sv
@@ -33,6 +33,7 @@ module fcp_regs #(
 
   input  logic                  advertise_done,
   input  logic                  traffic_ready,
+  input  logic                  closes_pending,
 
   output logic                  cfg_enable,
   output logic [3:0]            cfg_slot_shift,
@@ -339,7 +340,8 @@ module fcp_regs #(
     case (global_register)
       REG_ID: global_value <= {16'h5ef0, 8'h00, 8'(CIRCUITS)};
       REG_CTRL: global_value <= {30'd0, swap_pending, cfg_enable};
-      REG_STATUS: global_value <= {27'd0, traffic_ready, phase_locked, tracker_locked, swap_pending, active_calendar};
+      REG_STATUS: global_value <= {26'd0, closes_pending, traffic_ready, phase_locked, tracker_locked, swap_pending,
+                                   active_calendar};
       REG_CONFIG: global_value <= {17'd0, cfg_max_packet, 4'd0, cfg_slot_shift};
       REG_SYNC_MISS: global_value <= {16'd0, sync_miss_count};
       REG_DROPS: global_value <= {16'd0, drop_count};
diff --git a/rtl/sesia_fcp.sv b/rtl/sesia_fcp.sv
index 5ed6208..3b84737 100644
--- a/rtl/sesia_fcp.sv
+++ b/rtl/sesia_fcp.sv
@@ -132,6 +132,8 @@ module sesia_fcp #(
   logic                  advertise_done;
   logic                  traffic_ready;
   logic                  cfg_enable;
+  logic                  enable_seen;
+  logic                  closes_pending;
   logic [3:0]            cfg_slot_shift;
   logic [6:0]            cfg_max_packet;
   logic [CIRCUITS*8-1:0] ring_base;
@@ -195,6 +197,7 @@ module sesia_fcp #(
     .axi_rresp            (axi_rresp),
     .advertise_done       (advertise_done),
     .traffic_ready        (traffic_ready),
+    .closes_pending       (closes_pending),
     .cfg_enable           (cfg_enable),
     .cfg_slot_shift       (cfg_slot_shift),
     .cfg_max_packet       (cfg_max_packet),
@@ -436,6 +439,7 @@ module sesia_fcp #(
     .half_rst_n        (half_rst_n_sync),
     .core_even         (core_even),
     .cfg_enable        (cfg_enable),
+    .enable_seen       (enable_seen),
     .return_valid      (return_valid),
     .return_circuit    (return_circuit),
     .return_count      (return_count),
@@ -459,6 +463,7 @@ module sesia_fcp #(
     .clk                  (clk_root),
     .rst_n                (core_rst_n_sync),
     .cfg_enable           (cfg_enable),
+    .enable_seen          (enable_seen),
     .read_issue           (read_issue),
     .read_circuit         (read_circuit),
     .read_single          (read_single),
@@ -466,6 +471,7 @@ module sesia_fcp #(
     .close_issue          (close_issue),
     .issue_select         (slot_select),
     .close_owed           (close_owed),
+    .closes_pending       (closes_pending),
     .read_data            (read_data),
     .read_check           (read_check),
     .read_tag             (read_tag),
