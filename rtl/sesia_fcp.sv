// Sesia-FCP flow-control port
module sesia_fcp #(
  parameter int CIRCUITS = 39
) (
  input  logic         clk_core,
  input  logic         spine_sync,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         half_rst_n,
  input  logic         qtr_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         noc_valid,
  output logic         noc_ready,
  input  logic [511:0] noc_data,
  input  logic [6:0]   noc_circuit,
  input  logic         noc_sop,
  input  logic         noc_eop,
  input  logic [5:0]   noc_bytes,
  output logic         noc_credit_valid,
  output logic [6:0]   noc_credit_circuit,
  output logic [3:0]   noc_credit_count,
  output logic         noc_credit_clear,

  output logic         mac_valid,
  output logic [255:0] mac_flit,
  output logic [6:0]   mac_circuit,
  output logic         mac_sop,
  output logic         mac_eop,
  output logic [4:0]   mac_bytes,
  output logic         mac_error,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         time_valid,
  input  logic [31:0]  time_count
);

  // Scan insertion connects the chains later
  assign scan_out = '0;

  // Clocks
  logic clk_root;
  logic clk_half;
  logic clk_qtr;
  logic core_even;
  logic core_qtr_first;
  logic phase_locked;
  logic sync_miss;
  logic core_rst_n_sync;
  logic half_rst_n_sync;
  logic qtr_rst_n_sync;
  logic chip_rst_n_sync;
  logic reset_hold;

  fcp_clock_gen u_clock_gen (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .spine_sync    (spine_sync),
    .chip_rst_n    (chip_rst_n_sync),
    .clk_root      (clk_root),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .core_even     (core_even),
    .core_qtr_first(core_qtr_first),
    .phase_locked  (phase_locked),
    .sync_miss     (sync_miss),
    .reset_hold    (reset_hold)
  );

  // Resets
  // After a chip reset the clock generator holds every domain in reset until the divided
  // clocks are in phase, so no port opens on a misaligned clk_half.
  logic core_reset_input_n;
  logic half_reset_input_n;
  logic qtr_reset_input_n;

  assign core_reset_input_n = core_rst_n && !reset_hold;
  assign half_reset_input_n = half_rst_n && !reset_hold;
  assign qtr_reset_input_n = qtr_rst_n && !reset_hold;

  fcp_reset_sync u_core_reset_sync (
    .clk        (clk_root),
    .rst_n_async(core_reset_input_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  fcp_reset_sync u_half_reset_sync (
    .clk        (clk_half),
    .rst_n_async(half_reset_input_n),
    .test_mode  (test_mode),
    .rst_n_sync (half_rst_n_sync)
  );

  fcp_reset_sync u_qtr_reset_sync (
    .clk        (clk_qtr),
    .rst_n_async(qtr_reset_input_n),
    .test_mode  (test_mode),
    .rst_n_sync (qtr_rst_n_sync)
  );

  // The chip reset is asserted only while all three port resets are low
  fcp_reset_sync u_chip_reset_sync (
    .clk        (clk_root),
    .rst_n_async(core_rst_n | half_rst_n | qtr_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (chip_rst_n_sync)
  );

  // Core reset steps
  // A core register that clk_half registers read may only change at the end of an even cycle,
  // where no clk_half edge falls, and so may the port gate. The gate therefore steps on even
  // cycles and the logic reset follows at the next clk_half edge, so that registers clear at
  // the edge after it. The ports are closed by then, and no transfer completes into a core
  // that is already in reset.
  logic core_ports_step;
  logic core_logic_step;
  logic core_ports_rst_n;
  logic core_logic_rst_n;

  // The chip reset also clears both steps, but only once its synchronized form has been low for
  // three edges. The divider, and with it core_even, is known only from the first sync pulse,
  // and the chip reset may be released before that pulse; the core domain reset is held low
  // over that time, so the steps keep a known low value from the chip reset until core_even is
  // known. core_rst_n is low in every chip reset and its synchronizer is no slower, so by the
  // third edge after chip_rst_n_sync falls both steps have fallen in their own order, and the
  // clear never moves a step to another edge or parity.
  logic [2:0] chip_reset_age;
  logic       core_step_clear;

  always_ff @(posedge clk_root) begin
    chip_reset_age <= {chip_reset_age[1:0], !chip_rst_n_sync};
  end

  assign core_step_clear = !chip_rst_n_sync && (&chip_reset_age);

  always_ff @(posedge clk_root) begin
    if (core_step_clear) begin
      core_ports_step <= 1'b0;
    end else if (core_even) begin
      core_ports_step <= core_rst_n_sync;
    end
  end

  always_ff @(posedge clk_root) begin
    if (core_step_clear) begin
      core_logic_step <= 1'b0;
    end else if (!core_even) begin
      core_logic_step <= core_ports_step;
    end
  end

  assign core_ports_rst_n = test_mode ? core_rst_n_sync : core_ports_step;
  assign core_logic_rst_n = test_mode ? core_rst_n_sync : core_logic_step;

  // Configuration and status
  logic                  advertise_done;
  logic                  traffic_ready;
  logic                  cfg_enable;
  logic                  enable_seen;
  logic                  closes_pending;
  logic [3:0]            cfg_slot_shift;
  logic [6:0]            cfg_max_packet;
  logic [CIRCUITS*8-1:0] ring_base;
  logic [CIRCUITS*9-1:0] ring_size;
  logic [CIRCUITS*8-1:0] token_rate;
  logic [CIRCUITS*8-1:0] token_burst;
  logic                  inject_armed;
  logic [1:0]            inject_target;
  logic [9:0]            inject_first;
  logic [9:0]            inject_second;
  logic                  inject_second_on;
  logic                  inject_taken;
  logic [CIRCUITS*9-1:0] occupancy;
  logic [CIRCUITS*8-1:0] tokens;
  logic [6:0]            event_drop_words;
  logic                  event_overlong;
  logic                  event_ecc_corrected;
  logic                  event_ecc_uncorrected;
  logic                  event_lost_flit;
  logic                  tracker_locked;
  logic                  active_calendar;
  logic                  swap_pending;
  logic                  lookup;
  logic [7:0]            lookup_slot;
  logic                  lookup_swap;
  logic                  entry_valid;
  logic [6:0]            entry_circuit;
  logic                  cal_request;
  logic                  cal_write;
  logic [7:0]            cal_slot;
  logic [7:0]            cal_entry;
  logic                  cal_done;
  logic [7:0]            cal_read_entry;

  // Every AXI write writes all 32 bits, so axi_wstrb is left unread
  fcp_regs #(
    .CIRCUITS(CIRCUITS)
  ) u_regs (
    .clk_core             (clk_root),
    .clk_half             (clk_half),
    .test_mode            (test_mode),
    .core_even            (core_even),
    .core_rst_n           (core_logic_rst_n),
    .core_ports_rst_n     (core_ports_rst_n),
    .half_rst_n           (half_rst_n_sync),
    .chip_rst_n           (chip_rst_n_sync),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .advertise_done       (advertise_done),
    .traffic_ready        (traffic_ready),
    .closes_pending       (closes_pending),
    .cfg_enable           (cfg_enable),
    .cfg_slot_shift       (cfg_slot_shift),
    .cfg_max_packet       (cfg_max_packet),
    .ring_base            (ring_base),
    .ring_size            (ring_size),
    .token_rate           (token_rate),
    .token_burst          (token_burst),
    .inject_armed         (inject_armed),
    .inject_target        (inject_target),
    .inject_first         (inject_first),
    .inject_second        (inject_second),
    .inject_second_on     (inject_second_on),
    .inject_taken         (inject_taken),
    .occupancy            (occupancy),
    .tokens               (tokens),
    .event_drop_words     (event_drop_words),
    .event_overlong       (event_overlong),
    .event_ecc_corrected  (event_ecc_corrected),
    .event_ecc_uncorrected(event_ecc_uncorrected),
    .event_lost_flit      (event_lost_flit),
    .sync_miss            (sync_miss),
    .phase_locked         (phase_locked),
    .tracker_locked       (tracker_locked),
    .active_calendar      (active_calendar),
    .swap_pending         (swap_pending),
    .swap_taken           (lookup_swap),
    .cal_request          (cal_request),
    .cal_write            (cal_write),
    .cal_slot             (cal_slot),
    .cal_entry            (cal_entry),
    .cal_done             (cal_done),
    .cal_read_entry       (cal_read_entry)
  );

  // Slots
  logic       slot_strobe;
  logic       slot_next_valid;
  logic [6:0] slot_next_circuit;
  logic       slot_lost;

  fcp_slot_tracker u_slot_tracker (
    .clk_core         (clk_root),
    .clk_qtr          (clk_qtr),
    .qtr_rst_n        (qtr_rst_n_sync),
    .core_qtr_first   (core_qtr_first),
    .time_valid       (time_valid),
    .time_count       (time_count),
    .cfg_slot_shift   (cfg_slot_shift),
    .swap_pending     (swap_pending),
    .lookup           (lookup),
    .lookup_slot      (lookup_slot),
    .lookup_swap      (lookup_swap),
    .entry_valid      (entry_valid),
    .entry_circuit    (entry_circuit),
    .slot_strobe      (slot_strobe),
    .slot_next_valid  (slot_next_valid),
    .slot_next_circuit(slot_next_circuit),
    .slot_lost        (slot_lost),
    .tracker_locked   (tracker_locked)
  );

  fcp_calendar #(
    .CIRCUITS(CIRCUITS)
  ) u_calendar (
    .clk_core       (clk_root),
    .chip_rst_n     (chip_rst_n_sync),
    .lookup         (lookup),
    .lookup_slot    (lookup_slot),
    .lookup_swap    (lookup_swap),
    .entry_valid    (entry_valid),
    .entry_circuit  (entry_circuit),
    .cal_request    (cal_request),
    .cal_write      (cal_write),
    .cal_slot       (cal_slot),
    .cal_entry      (cal_entry),
    .cal_done       (cal_done),
    .cal_read_entry (cal_read_entry),
    .active_calendar(active_calendar)
  );

  // Ingress and queues
  logic                word_valid;
  logic [CIRCUITS-1:0] word_select;
  logic [6:0]          word_circuit;
  logic                word_sop;
  logic                word_eop;
  logic                word_single;
  logic [6:0]          word_limit;
  logic                word_limit_on;
  logic                write_enable;
  logic [7:0]          write_address;
  logic [511:0]        write_data;
  logic [63:0]         write_check;
  logic [20:0]         write_tag;
  logic                return_valid;
  logic [6:0]          return_circuit;
  logic [6:0]          return_count;
  logic [CIRCUITS-1:0] slot_select;
  logic [7:0]          slot_head;
  logic                slot_has_word;
  logic                slot_single;
  logic                read_issue;
  logic [7:0]          read_address;
  logic [6:0]          read_circuit;
  logic                read_single;
  logic                close_issue;
  logic [CIRCUITS-1:0] close_owed;
  logic                walk_valid;
  logic [CIRCUITS-1:0] walk_select;
  logic [8:0]          walk_pending;

  fcp_ingress #(
    .CIRCUITS(CIRCUITS)
  ) u_ingress (
    .clk_half        (clk_half),
    .clk_core        (clk_root),
    .half_rst_n      (half_rst_n_sync),
    .core_rst_n      (core_logic_rst_n),
    .core_ports_rst_n(core_ports_rst_n),
    .core_even       (core_even),
    .noc_valid       (noc_valid),
    .noc_ready       (noc_ready),
    .noc_data        (noc_data),
    .noc_circuit     (noc_circuit),
    .noc_sop         (noc_sop),
    .noc_eop         (noc_eop),
    .noc_bytes       (noc_bytes),
    .traffic_ready   (traffic_ready),
    .ring_size       (ring_size),
    .cfg_max_packet  (cfg_max_packet),
    .word_valid      (word_valid),
    .word_select     (word_select),
    .word_circuit    (word_circuit),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_single     (word_single),
    .word_limit      (word_limit),
    .word_limit_on   (word_limit_on),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .write_check     (write_check),
    .write_tag       (write_tag),
    .inject_armed    (inject_armed),
    .inject_target   (inject_target),
    .inject_first    (inject_first),
    .inject_second   (inject_second),
    .inject_second_on(inject_second_on),
    .inject_taken    (inject_taken)
  );

  fcp_queue_manager #(
    .CIRCUITS(CIRCUITS)
  ) u_queue_manager (
    .clk             (clk_root),
    .rst_n           (core_logic_rst_n),
    .core_even       (core_even),
    .cfg_enable      (cfg_enable),
    .ring_base       (ring_base),
    .ring_size       (ring_size),
    .word_valid      (word_valid),
    .word_select     (word_select),
    .word_circuit    (word_circuit),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_single     (word_single),
    .word_limit      (word_limit),
    .word_limit_on   (word_limit_on),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .return_valid    (return_valid),
    .return_circuit  (return_circuit),
    .return_count    (return_count),
    .slot_select     (slot_select),
    .slot_head       (slot_head),
    .slot_has_word   (slot_has_word),
    .slot_single     (slot_single),
    .read_issue      (read_issue),
    .walk_valid      (walk_valid),
    .walk_select     (walk_select),
    .walk_pending    (walk_pending),
    .event_drop_words(event_drop_words),
    .event_overlong  (event_overlong),
    .occupancy       (occupancy)
  );

  // Buffer
  logic [511:0] read_data;
  logic [63:0]  read_check;
  logic [20:0]  read_tag;

  fcp_packet_buffer u_packet_buffer (
    .clk          (clk_root),
    .rst_n        (core_logic_rst_n),
    .core_even    (core_even),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_check  (write_check),
    .write_tag    (write_tag),
    .read_enable  (read_issue),
    .read_address (read_address),
    .read_data    (read_data),
    .read_check   (read_check),
    .read_tag     (read_tag)
  );

  // Scheduling and credits
  fcp_pacing #(
    .CIRCUITS(CIRCUITS)
  ) u_pacing (
    .clk              (clk_root),
    .rst_n            (core_logic_rst_n),
    .core_even        (core_even),
    .cfg_enable       (cfg_enable),
    .token_rate       (token_rate),
    .token_burst      (token_burst),
    .slot_strobe      (slot_strobe),
    .slot_next_valid  (slot_next_valid),
    .slot_next_circuit(slot_next_circuit),
    .slot_lost        (slot_lost),
    .slot_select      (slot_select),
    .slot_head        (slot_head),
    .slot_has_word    (slot_has_word),
    .slot_single      (slot_single),
    .close_owed       (close_owed),
    .read_issue       (read_issue),
    .read_address     (read_address),
    .read_circuit     (read_circuit),
    .read_single      (read_single),
    .close_issue      (close_issue),
    .tokens           (tokens)
  );

  fcp_backlog #(
    .CIRCUITS(CIRCUITS)
  ) u_backlog (
    .clk_core          (clk_root),
    .clk_half          (clk_half),
    .core_rst_n        (core_logic_rst_n),
    .core_ports_rst_n  (core_ports_rst_n),
    .half_rst_n        (half_rst_n_sync),
    .core_even         (core_even),
    .cfg_enable        (cfg_enable),
    .enable_seen       (enable_seen),
    .return_valid      (return_valid),
    .return_circuit    (return_circuit),
    .return_count      (return_count),
    .read_issue        (read_issue),
    .slot_select       (slot_select),
    .walk_valid        (walk_valid),
    .walk_select       (walk_select),
    .walk_pending      (walk_pending),
    .advertise_done    (advertise_done),
    .traffic_ready     (traffic_ready),
    .noc_credit_valid  (noc_credit_valid),
    .noc_credit_circuit(noc_credit_circuit),
    .noc_credit_count  (noc_credit_count),
    .noc_credit_clear  (noc_credit_clear)
  );

  // Egress
  fcp_egress #(
    .CIRCUITS(CIRCUITS)
  ) u_egress (
    .clk                  (clk_root),
    .rst_n                (core_logic_rst_n),
    .cfg_enable           (cfg_enable),
    .enable_seen          (enable_seen),
    .read_issue           (read_issue),
    .read_circuit         (read_circuit),
    .read_single          (read_single),
    .slot_lost            (slot_lost),
    .close_issue          (close_issue),
    .issue_select         (slot_select),
    .close_owed           (close_owed),
    .closes_pending       (closes_pending),
    .read_data            (read_data),
    .read_check           (read_check),
    .read_tag             (read_tag),
    .mac_valid            (mac_valid),
    .mac_flit             (mac_flit),
    .mac_circuit          (mac_circuit),
    .mac_sop              (mac_sop),
    .mac_eop              (mac_eop),
    .mac_bytes            (mac_bytes),
    .mac_error            (mac_error),
    .event_ecc_corrected  (event_ecc_corrected),
    .event_ecc_uncorrected(event_ecc_uncorrected),
    .event_lost_flit      (event_lost_flit)
  );

endmodule
