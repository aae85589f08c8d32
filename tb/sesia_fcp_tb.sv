// Self-checking top-level testbench of sesia_fcp
`timescale 1ns/1ps

module sesia_fcp_tb;

  localparam int SENDER_CIRCUITS = 128;

  // Both divided clocks rise SYNC_TO_RISE core edges after the edge that samples spine_sync
  localparam int SYNC_TO_RISE = 2;
  // Shortest resets, in core cycles
  localparam int CORE_RESET_CYCLES = 34;
  localparam int HALF_RESET_CYCLES = 36;
  localparam int QTR_RESET_CYCLES = 40;
  localparam int CHIP_RESET_CYCLES = 40;
  // After a chip reset the core domain leaves reset after this edge, counted from the one that samples the first pulse
  localparam int SYNC_TO_RELEASE = 43;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam int RESP_LOST = -1;

  localparam int SERVE_NEVER = 0;
  localparam int SERVE_MAY = 1;
  localparam int SERVE_MUST = 2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG = 16'h000C;
  localparam logic [15:0] ADDR_SYNC_MISS = 16'h0010;
  localparam logic [15:0] ADDR_DROPS = 16'h0014;
  localparam logic [15:0] ADDR_OVERLONG = 16'h0018;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h001C;
  localparam logic [15:0] ADDR_ECC_UNCORRECTED = 16'h0020;
  localparam logic [15:0] ADDR_LOST_FLITS = 16'h0024;
  localparam logic [15:0] ADDR_INJECT = 16'h0028;

  function automatic logic [15:0] addr_ring(int c);
    return 16'h1000 + 16'(16 * c);
  endfunction

  function automatic logic [15:0] addr_pace(int c);
    return 16'h1004 + 16'(16 * c);
  endfunction

  function automatic logic [15:0] addr_stat(int c);
    return 16'h1008 + 16'(16 * c);
  endfunction

  function automatic logic [15:0] addr_calendar(int s);
    return 16'h2000 + 16'(4 * s);
  endfunction

  // run selection
  string  test_name;
  real    period_ns;
  real    drive_delay;
  longint watchdog_cycles;

  // dut ports
  logic         clk_core;
  logic         spine_sync;
  logic         scan_clk;
  logic         core_rst_n;
  logic         half_rst_n;
  logic         qtr_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         noc_valid;
  wire          noc_ready;
  logic [511:0] noc_data;
  logic [6:0]   noc_circuit;
  logic         noc_sop;
  logic         noc_eop;
  logic [5:0]   noc_bytes;
  wire          noc_credit_valid;
  wire  [6:0]   noc_credit_circuit;
  wire  [3:0]   noc_credit_count;
  wire          noc_credit_clear;
  wire          mac_valid;
  wire  [255:0] mac_flit;
  wire  [6:0]   mac_circuit;
  wire          mac_sop;
  wire          mac_eop;
  wire  [4:0]   mac_bytes;
  wire          mac_error;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [15:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         time_valid;
  logic [31:0]  time_count;

  sesia_fcp dut (
    .clk_core           (clk_core),
    .spine_sync         (spine_sync),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .half_rst_n         (half_rst_n),
    .qtr_rst_n          (qtr_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .noc_valid          (noc_valid),
    .noc_ready          (noc_ready),
    .noc_data           (noc_data),
    .noc_circuit        (noc_circuit),
    .noc_sop            (noc_sop),
    .noc_eop            (noc_eop),
    .noc_bytes          (noc_bytes),
    .noc_credit_valid   (noc_credit_valid),
    .noc_credit_circuit (noc_credit_circuit),
    .noc_credit_count   (noc_credit_count),
    .noc_credit_clear   (noc_credit_clear),
    .mac_valid          (mac_valid),
    .mac_flit           (mac_flit),
    .mac_circuit        (mac_circuit),
    .mac_sop            (mac_sop),
    .mac_eop            (mac_eop),
    .mac_bytes          (mac_bytes),
    .mac_error          (mac_error),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .time_valid         (time_valid),
    .time_count         (time_count)
  );

  fcp_reference_model model ();

  // bench errors
  int bench_errors;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("BENCH FAIL %t edge %0d: %s", $realtime, core_edge, message);
  endfunction

  // random numbers of the bench's own, so a run repeats whatever the simulator's seed
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 8; i++)
      word[64 * i +: 64] = random64();
    return word;
  endfunction

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    drive_delay = period_ns / 4.0;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // core edges and the neighbours' divided clocks
  longint core_edge;
  int     bench_phase;
  bit     phase_locked;
  logic   clk_half_bench;
  logic   clk_qtr_bench;

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (spine_sync === 1'b1 && !phase_locked) begin
      bench_phase = (4 - SYNC_TO_RISE) % 4;
      phase_locked = 1;
      phase_check_from = core_edge + SYNC_TO_RISE + 2;
    end else
      bench_phase = (bench_phase + 1) % 4;
    clk_half_bench = (bench_phase % 2) == 0;
    clk_qtr_bench = bench_phase == 0;
  end

  // samples taken half a core cycle before each edge
  logic         sample_noc_ready;
  logic         sample_credit_valid;
  logic [6:0]   sample_credit_circuit;
  logic [3:0]   sample_credit_count;
  logic         sample_credit_clear;
  logic         sample_awready;
  logic         sample_wready;
  logic         sample_bvalid;
  logic [1:0]   sample_bresp;
  logic         sample_arready;
  logic         sample_rvalid;
  logic [31:0]  sample_rdata;
  logic [1:0]   sample_rresp;
  logic [54:0]  half_outputs_previous;
  longint       phase_check_from;
  bit           phase_check_on;
  longint       mac_flits_total;

  function automatic logic [54:0] half_outputs();
    return {noc_ready, noc_credit_valid, noc_credit_circuit, noc_credit_count, noc_credit_clear,
            axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  always @(negedge clk_core) begin
    logic [54:0] outputs;
    outputs = half_outputs();
    if (phase_check_on && phase_locked && core_edge >= phase_check_from && !clk_half_bench &&
        outputs !== half_outputs_previous)
      fail($sformatf("clk_half outputs changed after core edge %0d, which is not a clk_half edge (%h to %h)",
                     core_edge, half_outputs_previous, outputs));
    half_outputs_previous = outputs;

    sample_noc_ready = noc_ready;
    sample_credit_valid = noc_credit_valid;
    sample_credit_circuit = noc_credit_circuit;
    sample_credit_count = noc_credit_count;
    sample_credit_clear = noc_credit_clear;
    sample_awready = axi_awready;
    sample_wready = axi_wready;
    sample_bvalid = axi_bvalid;
    sample_bresp = axi_bresp;
    sample_arready = axi_arready;
    sample_rvalid = axi_rvalid;
    sample_rdata = axi_rdata;
    sample_rresp = axi_rresp;

    if (mac_check_on && mac_valid === 1'b0 &&
        {mac_flit, mac_circuit, mac_sop, mac_eop, mac_bytes, mac_error} !== '0)
      fail("mac_ outputs are not 0 while mac_valid is 0");
    if (mac_check_on && noc_credit_valid === 1'b0 && {noc_credit_circuit, noc_credit_count} !== '0)
      fail("noc_credit_circuit or noc_credit_count is not 0 while noc_credit_valid is 0");
    if (mac_check_on && mac_valid === 1'b1) begin
      mac_flits_total++;
      last_mac_edge = core_edge;
      if (int'(mac_circuit) == watched_circuit) begin
        watched_edges.push_back(core_edge);
        watched_kinds.push_back(mac_sop ? "sop" : (mac_eop && mac_error && mac_flit === '0 && mac_bytes == 5'd0) ? "close" : "flit");
      end
      if (measure_on && core_edge >= egress_window_first && core_edge <= egress_window_last)
        egress_flits++;
      if (count_circuit_flits)
        circuit_flits[mac_circuit]++;
      model.flit_out(core_edge, int'(mac_circuit), mac_flit, mac_sop, mac_eop, int'(mac_bytes), mac_error);
      mac_framing(int'(mac_circuit), mac_sop, mac_eop, mac_error, model.last_flit_tag_bad,
                  mac_flit === '0 && mac_bytes == 5'd0);
    end else if (mac_check_on && mac_valid !== 1'b0)
      fail("mac_valid is unknown");
    if (quiet_check_on)
      quiet_check();
  end

  // ticks at the drive point, a quarter cycle after each edge
  event core_tick;
  event half_tick;
  event qtr_tick;

  initial begin
    forever begin
      @(posedge clk_core);
      #(drive_delay);
      apply_internal_resets();
      if (clk_half_bench) begin
        half_edge_checks();
        sender_step();
      end
      if (clk_qtr_bench)
        time_base_step();
      ->core_tick;
      if (clk_half_bench)
        ->half_tick;
      if (clk_qtr_bench)
        ->qtr_tick;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_half(int cycles);
    repeat (cycles) @(half_tick);
  endtask

  task automatic wait_qtr(int cycles);
    repeat (cycles) @(qtr_tick);
  endtask

  //--------------------------------------------------------------------------
  // Readiness rules around resets, the clear and the enable
  //--------------------------------------------------------------------------
  bit     core_reset_on;
  bit     half_reset_on;
  bit     qtr_reset_on;
  bit     ready_blocked;
  longint ready_blocked_after;
  bit     clear_expected;
  longint clear_deadline;
  bit     noc_ready_barred;
  longint noc_ready_barred_after;
  longint last_clear_edge;
  int     clears_seen;
  bit     awaiting_ready;
  bit     ready_expected;
  bit     axi_held;
  bit     clear_allowed;
  bit     reset_since_clear;
  longint ready_deadline;
  longint half_quiet_after;
  int     returns_in_reset;
  bit     bus_probe_refused;
  bit     clear_follow_check;
  bit     return_watch_on;
  longint return_edges [$];
  int     return_circuits [$];
  int     return_counts [$];

  task automatic half_edge_checks();
    bit transfer;

    // Nothing is judged before the first chip reset has acted, since the port may start in any state
    if (!model_checks_on)
      return;

    if (clear_follow_check && sample_noc_ready === 1'b1)
      fail("noc_ready is 1 in the clk_half cycle after the clear");
    clear_follow_check = sample_credit_clear === 1'b1;

    if (sample_credit_clear === 1'b1) begin
      clears_seen++;
      if (sample_credit_valid === 1'b1)
        fail("noc_credit_valid is 1 in the clear cycle");
      if (sample_noc_ready === 1'b1)
        fail("noc_ready is 1 in the clear cycle");
      if (last_clear_edge == core_edge - 2)
        fail("noc_credit_clear is high for more than one clk_half cycle");
      else if (!clear_allowed && model_checks_on)
        fail("noc_credit_clear with no reset release or enable since the last one");
      clear_allowed = 0;
      last_clear_edge = core_edge;
      if (half_reset_on && core_edge > half_quiet_after)
        fail("noc_credit_clear during half_rst_n");
      if (!core_reset_on && !half_reset_on) begin
        ready_blocked = 0;
        clear_expected = 0;
        bus_probe_refused = 0;
        if (model.enabled) begin
          noc_ready_barred = 0;
          awaiting_ready = 1;
          axi_held = reset_since_clear;
          ready_deadline = core_edge + 2 * (model.circuits + 8);
        end
        reset_since_clear = 0;
      end
    end

    // between the clear and noc_ready nothing is returned
    if (awaiting_ready && sample_credit_clear !== 1'b1) begin
      if (sample_credit_valid === 1'b1)
        fail("credit returned between the clear and noc_ready");
      if (axi_held && sample_noc_ready !== 1'b1 &&
          (sample_awready === 1'b1 || sample_wready === 1'b1 || sample_arready === 1'b1))
        fail("an AXI ready is 1 before the re-advertise after a reset has finished");
      if (sample_noc_ready === 1'b1) begin
        awaiting_ready = 0;
        axi_held = 0;
        ready_expected = 1;
      end else if (core_edge > ready_deadline) begin
        fail("noc_ready still 0 CIRCUITS + 8 clk_half cycles after the clear");
        awaiting_ready = 0;
      end
    end
    if (ready_expected && sample_noc_ready !== 1'b1)
      fail("noc_ready fell while the port is enabled and out of reset");
    if (half_reset_on && core_edge > half_quiet_after && sample_credit_valid === 1'b1)
      fail("noc_credit_valid during half_rst_n");
    if (ready_blocked && core_edge >= ready_blocked_after && sample_credit_valid === 1'b1 && sample_credit_clear !== 1'b1) begin
      returns_in_reset++;
      if (returns_in_reset > 1)
        fail("more than one credit return between a reset and its clear");
    end

    if (clear_expected && core_edge > clear_deadline) begin
      fail("no noc_credit_clear after a reset was released");
      clear_expected = 0;
    end

    if (ready_blocked && core_edge > ready_blocked_after) begin
      if (sample_noc_ready !== 1'b0)
        fail("noc_ready is 1 before the re-advertise has finished");
      if (sample_awready !== 1'b0 || sample_wready !== 1'b0 || sample_arready !== 1'b0)
        fail("an AXI ready is 1 during a reset or before the re-advertise has finished");
    end
    if (noc_ready_barred && core_edge > noc_ready_barred_after && sample_noc_ready !== 1'b0)
      fail("noc_ready is 1 while the port is disabled or before the clear that follows the enable");

    if (sample_bvalid === 1'b1 && !write_outstanding)
      fail("axi_bvalid with no write outstanding");
    if (sample_rvalid === 1'b1 && !read_outstanding)
      fail("axi_rvalid with no read outstanding");

    // transfers and credits
    transfer = bus_valid && sample_noc_ready === 1'b1;
    if (transfer)
      accept_bus_word();
    if (sample_credit_clear === 1'b1) begin
      for (int c = 0; c < SENDER_CIRCUITS; c++)
        sender_credits[c] = 0;
      model.credit_clear();
    end else if (sample_credit_valid === 1'b1) begin
      if (noc_ready_barred && core_edge > noc_ready_barred_after + 8 && !model.enabled)
        fail("credit returned while the port is disabled");
      sender_credits[sample_credit_circuit] += int'(sample_credit_count);
      if (!ready_blocked)
        model.credit_return(int'(sample_credit_circuit), int'(sample_credit_count));
      if (return_watch_on) begin
        return_edges.push_back(core_edge);
        return_circuits.push_back(int'(sample_credit_circuit));
        return_counts.push_back(int'(sample_credit_count));
      end
    end
    if (model_checks_on && !ready_blocked)
      model.credit_check(core_edge);
  endtask

  //--------------------------------------------------------------------------
  // Sender with credits per circuit, one word per clk_half cycle
  //--------------------------------------------------------------------------
  typedef struct {
    logic [511:0] data;
    int           circuit;
    bit           sop;
    bit           eop;
    int           bytes;
    bit           forced;
    bit           probe;
  } send_word_t;

  send_word_t send_queue [SENDER_CIRCUITS][$];
  int         sender_credits [SENDER_CIRCUITS];
  bit         sender_hold [SENDER_CIRCUITS];
  bit         bus_valid;
  send_word_t bus_word;
  int         sender_pointer;
  bit         generator_on [SENDER_CIRCUITS];
  int         generator_min_words;
  int         generator_max_words;
  int         generator_bytes [SENDER_CIRCUITS];
  longint     words_sent;
  longint     last_word_edge;
  bit         measure_on;
  longint     ingress_window_first;
  longint     ingress_window_last;
  longint     ingress_words;
  longint     egress_window_first;
  longint     egress_window_last;
  longint     egress_flits;
  bit         count_circuit_flits;
  longint     circuit_flits [128];
  bit         mac_check_on;
  longint     last_mac_edge;
  int         watched_circuit;
  longint     watched_edges [$];
  string      watched_kinds [$];
  bit         model_checks_on;

  function automatic void watch_circuit(int c);
    watched_circuit = c;
    watched_edges.delete();
    watched_kinds.delete();
  endfunction

  function automatic void queue_packet(int c, int words, int last_bytes);
    for (int i = 0; i < words; i++) begin
      send_word_t word;
      word.data = random_word();
      word.circuit = c;
      word.sop = i == 0;
      word.eop = i == words - 1;
      word.bytes = (i == words - 1) ? last_bytes : 63;
      word.forced = 0;
      word.probe = 0;
      send_queue[c].push_back(word);
    end
  endfunction

  function automatic void queue_word(int c, bit sop, bit eop, int bytes, bit forced);
    send_word_t word;
    word.data = random_word();
    word.circuit = c;
    word.sop = sop;
    word.eop = eop;
    word.bytes = eop ? bytes : 63;
    word.forced = forced;
    word.probe = 0;
    send_queue[c].push_back(word);
  endfunction

  function automatic void generate_traffic();
    for (int c = 0; c < SENDER_CIRCUITS; c++)
      if (generator_on[c] && send_queue[c].size() < 2 * generator_max_words) begin
        int words = random_range(generator_min_words, generator_max_words);
        int bytes = generator_bytes[c] < 0 ? random_range(0, 63) : generator_bytes[c];
        queue_packet(c, words, bytes);
      end
  endfunction

  function automatic void drive_bus();
    noc_valid = bus_valid;
    noc_data = bus_word.data;
    noc_circuit = 7'(bus_word.circuit);
    noc_sop = bus_word.sop;
    noc_eop = bus_word.eop;
    noc_bytes = 6'(bus_word.eop ? bus_word.bytes : 63);
  endfunction

  task automatic accept_bus_word();
    void'(model.word_in(core_edge, bus_word.circuit, bus_word.sop, bus_word.eop,
                        bus_word.bytes, bus_word.data));
    if (!bus_word.forced) begin
      sender_credits[bus_word.circuit]--;
      model.credit_spent(bus_word.circuit);
    end
    if (bus_word.probe && bus_probe_refused)
      fail("the word sent in the first cycle after the reset was accepted before the re-advertise");
    if (!bus_word.probe)
      void'(send_queue[bus_word.circuit].pop_front());
    words_sent++;
    last_word_edge = core_edge;
    if (measure_on && core_edge > ingress_window_first && core_edge <= ingress_window_last)
      ingress_words++;
    bus_valid = 0;
  endtask

  task automatic sender_step();
    // The clear cancels the word on the bus. It stays first in its queue and is offered again
    // only against a credit returned after the clear.
    if (bus_valid && sample_credit_clear === 1'b1)
      bus_valid = 0;
    if (bus_valid && !bus_word.forced && sender_credits[bus_word.circuit] <= 0)
      bus_valid = 0;

    generate_traffic();

    // finish the packet in progress before moving to the next circuit
    if (!bus_valid && send_queue[sender_pointer].size() > 0 && !sender_hold[sender_pointer] &&
        !send_queue[sender_pointer][0].sop && !send_queue[sender_pointer][0].forced &&
        sender_credits[sender_pointer] > 0) begin
      bus_word = send_queue[sender_pointer][0];
      bus_valid = 1;
    end
    if (!bus_valid) begin
      for (int i = 1; i <= SENDER_CIRCUITS; i++) begin
        int c = (sender_pointer + i) % SENDER_CIRCUITS;
        if (send_queue[c].size() > 0 && !sender_hold[c] && (send_queue[c][0].forced || sender_credits[c] > 0)) begin
          bus_word = send_queue[c][0];
          bus_valid = 1;
          sender_pointer = c;
          break;
        end
      end
    end
    drive_bus();
  endtask

  // Puts a word on the bus for the next clk_half edge whatever the credits say
  task automatic send_probe(int c);
    bus_word.data = random_word();
    bus_word.circuit = c;
    bus_word.sop = 1;
    bus_word.eop = 1;
    bus_word.bytes = 63;
    bus_word.forced = 1;
    bus_word.probe = 1;
    bus_valid = 1;
    drive_bus();
  endtask

  function automatic bit sender_idle();
    if (bus_valid)
      return 0;
    for (int c = 0; c < SENDER_CIRCUITS; c++)
      if (send_queue[c].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void traffic(bit on);
    for (int c = 0; c < model.circuits; c++)
      generator_on[c] = on && model.ring_size[c] > 0 && traffic_circuit[c];
  endfunction

  bit traffic_circuit [SENDER_CIRCUITS];

  //--------------------------------------------------------------------------
  // The MAC's view of packet framing
  //--------------------------------------------------------------------------
  // Every packet on the mac_ pins starts with mac_sop and ends with mac_eop, and one that lost
  // words ends with mac_error (the model judges which packets lost words). A word whose tag
  // had a double error has no defined start, and the last flit of it ends its packet. A packet
  // left open by a lost boundary or a CTRL.enable fall ends with one close flit.
  bit mac_open [128];
  bit mac_tainted [128];
  int mac_closes;

  function automatic void mac_framing(int c, bit sop, bit eop, bit error, bit tag_bad, bit empty);
    if (tag_bad) begin
      mac_open[c] = !eop;
      mac_tainted[c] = !eop;
      return;
    end
    if (!sop && eop && error && empty) begin
      if (!mac_open[c])
        fail($sformatf("circuit %0d: close flit with no packet open on the pins", c));
      mac_closes++;
      mac_open[c] = 0;
      mac_tainted[c] = 0;
      return;
    end
    if (sop) begin
      if (mac_open[c] && !mac_tainted[c])
        fail($sformatf("circuit %0d: mac_sop while the packet before it never had mac_eop", c));
      mac_open[c] = 1;
      mac_tainted[c] = 0;
    end else if (!mac_open[c]) begin
      fail($sformatf("circuit %0d: flit without a mac_sop before it (mac_error %0d)", c, error));
      mac_open[c] = 1;
      mac_tainted[c] = 1;
    end
    if (eop)
      mac_open[c] = 0;
  endfunction

  // A core reset ends every packet in flight at the pins
  function automatic void mac_framing_reset();
    for (int c = 0; c < 128; c++) begin
      mac_open[c] = 0;
      mac_tainted[c] = 0;
    end
  endfunction

  function automatic int mac_packets_open();
    int count = 0;
    for (int c = 0; c < 128; c++)
      if (mac_open[c] && !mac_tainted[c])
        count++;
    return count;
  endfunction

  function automatic void mac_framing_final();
    for (int c = 0; c < 128; c++)
      if (mac_open[c] && !mac_tainted[c])
        fail($sformatf("circuit %0d: a packet began on the mac_ pins and never ended", c));
  endfunction

  //--------------------------------------------------------------------------
  // Ports that must stay closed
  //--------------------------------------------------------------------------
  bit     quiet_check_on;
  bit     quiet_failed;
  string  quiet_reason;

  function automatic void quiet_check();
    string open_ports;
    open_ports = "";
    if (noc_ready !== 1'b0)
      open_ports = {open_ports, " noc_ready"};
    if (axi_awready !== 1'b0)
      open_ports = {open_ports, " axi_awready"};
    if (axi_wready !== 1'b0)
      open_ports = {open_ports, " axi_wready"};
    if (axi_arready !== 1'b0)
      open_ports = {open_ports, " axi_arready"};
    if (axi_bvalid !== 1'b0)
      open_ports = {open_ports, " axi_bvalid"};
    if (axi_rvalid !== 1'b0)
      open_ports = {open_ports, " axi_rvalid"};
    if (noc_credit_valid !== 1'b0)
      open_ports = {open_ports, " noc_credit_valid"};
    if (noc_credit_clear !== 1'b0)
      open_ports = {open_ports, " noc_credit_clear"};
    if (mac_valid !== 1'b0)
      open_ports = {open_ports, " mac_valid"};
    if (open_ports != "" && !quiet_failed) begin
      fail($sformatf("%s after core edge %0d, %s", open_ports, core_edge, quiet_reason));
      quiet_failed = 1;
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master
  //--------------------------------------------------------------------------
  bit write_outstanding;
  bit read_outstanding;
  bit axi_abort;
  int axi_timeout_half_cycles;
  longint last_bresp_edge;
  longint last_aw_edge;
  longint last_ar_edge;
  longint last_core_reset_edge;

  // One process per direction serves requests, so the transaction code is built once
  bit          write_request;
  logic [15:0] write_request_address;
  logic [31:0] write_request_data;
  int          write_request_lead;
  int          write_request_bready_delay;
  int          write_request_response;
  bit          read_request;
  logic [15:0] read_request_address;
  logic [31:0] read_request_data;
  int          read_request_response;
  int          read_request_rready_delay;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    axi_write_timed(address, data, 0, 0, response);
  endtask

  // wvalid leads awvalid by data_lead clk_half cycles, and bready stays low for bready_delay cycles of bvalid
  task automatic axi_write_timed(input logic [15:0] address, input logic [31:0] data, input int data_lead,
                                 input int bready_delay, output int response);
    write_request_address = address;
    write_request_data = data;
    write_request_lead = data_lead;
    write_request_bready_delay = bready_delay;
    write_request = 1;
    wait (write_request == 0);
    response = write_request_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    axi_read_timed(address, 0, data, response);
  endtask

  // rready stays low for rready_delay cycles of rvalid
  task automatic axi_read_timed(input logic [15:0] address, input int rready_delay, output logic [31:0] data,
                                output int response);
    read_request_rready_delay = rready_delay;
    read_request_address = address;
    read_request = 1;
    wait (read_request == 0);
    data = read_request_data;
    response = read_request_response;
  endtask

  task automatic serve_write();
    logic [15:0] address;
    logic [31:0] data;
    int data_lead;
    int bready_delay;
    bit address_done;
    bit data_done;
    bit response_seen;
    bit late_response_reported;
    logic [1:0] first_response;
    int waited;
    int held;
    address = write_request_address;
    data = write_request_data;
    data_lead = write_request_lead;
    bready_delay = write_request_bready_delay;
    address_done = 0;
    data_done = 0;
    response_seen = 0;
    late_response_reported = 0;
    first_response = 2'b00;
    waited = 0;
    held = 0;
    axi_awaddr = address;
    axi_awvalid = data_lead == 0;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = bready_delay == 0;
    write_outstanding = 1;
    forever begin
      @(half_tick);
      if (axi_abort) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        write_outstanding = 0;
        write_request_response = RESP_LOST;
        return;
      end
      if (!address_done && sample_awready !== sample_wready)
        fail($sformatf("awready %b and wready %b differ on the write to %h", sample_awready, sample_wready, address));
      if (!axi_awvalid && sample_wready === 1'b1 && !data_done)
        fail($sformatf("wready before awvalid on the write to %h", address));
      if (axi_awvalid && sample_awready === 1'b1) begin
        address_done = 1;
        last_aw_edge = core_edge;
        axi_awvalid = 0;
      end
      if (address_done && data_done && sample_bvalid !== 1'b1 && !response_seen &&
          core_edge > last_aw_edge + 16 && last_core_reset_edge < last_aw_edge)
        if (!late_response_reported) begin
          fail($sformatf("no write response to %h within 8 clk_half cycles of the address", address));
          late_response_reported = 1;
        end
      if (axi_wvalid && sample_wready === 1'b1) begin
        data_done = 1;
        axi_wvalid = 0;
      end
      if (response_seen && sample_bvalid !== 1'b1)
        fail($sformatf("axi_bvalid fell before bready on the write to %h", address));
      if (response_seen && sample_bresp !== first_response)
        fail($sformatf("axi_bresp changed while waiting for bready on the write to %h", address));
      if (sample_bvalid === 1'b1) begin
        if (!address_done || !data_done)
          fail($sformatf("axi_bvalid before the write to %h was accepted", address));
        if (axi_bready) begin
          write_request_response = int'(sample_bresp);
          last_bresp_edge = core_edge;
          write_outstanding = 0;
          axi_bready = 0;
          return;
        end
        if (!response_seen)
          first_response = sample_bresp;
        response_seen = 1;
        held++;
        if (held >= bready_delay)
          axi_bready = 1;
      end
      waited++;
      if (waited == data_lead)
        axi_awvalid = !address_done;
      if (waited > axi_timeout_half_cycles) begin
        fail($sformatf("AXI write to %h timed out", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        write_outstanding = 0;
        write_request_response = RESP_LOST;
        return;
      end
    end
  endtask

  task automatic serve_read();
    logic [15:0] address;
    bit address_done;
    longint address_edge;
    int waited;
    int held;
    bit data_seen;
    logic [31:0] first_data;
    logic [1:0] first_response;
    address = read_request_address;
    address_done = 0;
    address_edge = 0;
    waited = 0;
    held = 0;
    data_seen = 0;
    first_data = '0;
    first_response = '0;
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = read_request_rready_delay == 0;
    read_outstanding = 1;
    read_request_data = 32'h0;
    forever begin
      @(half_tick);
      if (axi_abort) begin
        axi_arvalid = 0;
        read_outstanding = 0;
        read_request_response = RESP_LOST;
        return;
      end
      if (axi_arvalid && sample_arready === 1'b1) begin
        address_done = 1;
        address_edge = core_edge;
        last_ar_edge = core_edge;
        axi_arvalid = 0;
      end
      if (address_done && sample_rvalid !== 1'b1 && core_edge == address_edge + 18 &&
          last_core_reset_edge < address_edge)
        fail($sformatf("no read data for %h within 8 clk_half cycles of the address", address));
      if (data_seen && sample_rvalid !== 1'b1)
        fail($sformatf("axi_rvalid fell before rready on the read of %h", address));
      if (data_seen && (sample_rdata !== first_data || sample_rresp !== first_response))
        fail($sformatf("axi_rdata or axi_rresp changed while waiting for rready on the read of %h", address));
      if (sample_rvalid === 1'b1 && !axi_rready) begin
        if (!address_done)
          fail($sformatf("axi_rvalid before the read of %h was accepted", address));
        if (!data_seen) begin
          first_data = sample_rdata;
          first_response = sample_rresp;
        end
        data_seen = 1;
        held++;
        if (held >= read_request_rready_delay)
          axi_rready = 1;
      end else if (sample_rvalid === 1'b1) begin
        if (!address_done)
          fail($sformatf("axi_rvalid before the read of %h was accepted", address));
        read_request_data = sample_rdata;
        read_request_response = int'(sample_rresp);
        read_outstanding = 0;
        axi_rready = 0;
        return;
      end
      waited++;
      if (waited > axi_timeout_half_cycles) begin
        fail($sformatf("AXI read of %h timed out", address));
        axi_arvalid = 0;
        read_outstanding = 0;
        read_request_response = RESP_LOST;
        return;
      end
    end
  endtask

  initial begin
    #1;
    forever begin
      wait (write_request == 1);
      serve_write();
      write_request = 0;
    end
  end

  initial begin
    #1;
    forever begin
      wait (read_request == 1);
      serve_read();
      read_request = 0;
    end
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input int expected);
    int response;
    axi_write(address, data, response);
    if (response != expected)
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of %h: response %0d", address, response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // The pins show which flits of a cut packet never left, but not how many of them the egress
  // dropped and how many were discarded from the ring, so a cut packet widens the range.
  task automatic expect_lost_flits();
    logic [31:0] data;
    int low;
    read_register(ADDR_LOST_FLITS, data);
    low = model.lost_flits - model.lost_slack;
    if (int'(data[15:0]) < low || int'(data[15:0]) > model.lost_flits)
      fail($sformatf("LOST_FLITS reads %0d, expected %0d to %0d", data[15:0], low, model.lost_flits));
  endtask

  task automatic expect_counter(input logic [15:0] address, input int value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (int'(data[15:0]) != value)
      fail($sformatf("%s reads %0d, expected %0d", name, data[15:0], value));
  endtask

  //--------------------------------------------------------------------------
  // Time base and the bench's view of the slot tracker
  //--------------------------------------------------------------------------
  bit     time_running;
  longint chip_time;
  int     time_gap;
  bit     jump_pending;
  longint jump_value;
  bit     tracker_locked;
  longint tracker_count;
  longint tracker_lock_count;
  bit     tracker_lock_uncertain;
  bit     tracker_served_once;
  longint tracker_release_edge;
  longint core_settle_edge;
  longint time_sample_edge;
  longint time_sample_count;

  function automatic int reset_cycles(bit core, bit half, bit qtr);
    int cycles;
    if (core && half && qtr)
      return CHIP_RESET_CYCLES;
    cycles = 0;
    if (core && CORE_RESET_CYCLES > cycles)
      cycles = CORE_RESET_CYCLES;
    if (half && HALF_RESET_CYCLES > cycles)
      cycles = HALF_RESET_CYCLES;
    if (qtr && QTR_RESET_CYCLES > cycles)
      cycles = QTR_RESET_CYCLES;
    return cycles;
  endfunction

  function automatic int slot_length();
    return 1 << model.slot_shift;
  endfunction

  task automatic time_base_step();
    longint count;
    bit valid;
    longint sample_edge;
    if (!time_running) begin
      time_valid = 0;
      time_count = 32'h0;
      return;
    end
    valid = 1;
    count = chip_time;
    if (time_gap > 0) begin
      valid = 0;
      time_gap--;
    end else if (jump_pending) begin
      count = jump_value;
      jump_pending = 0;
      $display("BENCH INFO edge %0d: time base jumps from %0d to %0d", core_edge + 4, chip_time, count);
    end
    time_valid = valid;
    time_count = count[31:0];
    chip_time = count + 1;
    sample_edge = core_edge + 4;
    time_sample_edge = sample_edge;
    time_sample_count = count;
    tracker_step(sample_edge, valid, count);
  endtask

  task automatic tracker_step(longint sample_edge, bit valid, longint count);
    int serve;
    longint distance;
    if (qtr_reset_on)
      return;
    if (!tracker_locked) begin
      if (!valid || sample_edge <= tracker_release_edge)
        return;
      tracker_locked = 1;
      tracker_count = count;
      tracker_lock_count = count;
      tracker_served_once = 0;
    end else if (valid && count != tracker_count + 1) begin
      model.lost_boundary(sample_edge);
      tracker_count = count;
      tracker_lock_count = count;
      tracker_lock_uncertain = 0;
      tracker_served_once = 0;
    end else
      tracker_count = tracker_count + 1;

    if (tracker_count % slot_length() != 0)
      return;
    distance = tracker_count - tracker_lock_count;
    if (distance < 4)
      serve = SERVE_NEVER;
    else if (tracker_lock_uncertain && distance < 8)
      serve = SERVE_MAY;
    else if (!tracker_served_once) begin
      serve = SERVE_MAY;
      tracker_served_once = 1;
    end else
      serve = SERVE_MUST;
    if (core_reset_on || sample_edge < core_settle_edge)
      serve = (serve == SERVE_NEVER) ? SERVE_NEVER : SERVE_MAY;
    model.boundary(sample_edge, tracker_count, serve);
  endtask

  function automatic int epoch_now();
    return int'(tracker_count >> (model.slot_shift + 8));
  endfunction

  function automatic int slot_now();
    return int'((tracker_count >> model.slot_shift) & 255);
  endfunction

  // Epoch whose calendar select the AXI side sees, one slot ahead of the tracker
  function automatic int epoch_for_write();
    return int'((tracker_count + slot_length()) >> (model.slot_shift + 8));
  endfunction

  // Core edge at which the dut samples count, while time runs without a jump
  function automatic longint edge_of_count(longint count);
    return time_sample_edge + 4 * (count - time_sample_count);
  endfunction

  function automatic longint count_at_edge(longint clock_edge);
    return time_sample_count + (clock_edge - time_sample_edge) / 4;
  endfunction

  task automatic wait_for_count(longint count);
    while (time_sample_count < count)
      @(qtr_tick);
  endtask

  // Waits until the drive point offset core cycles after the boundary of slot in epoch
  task automatic wait_slot_edge(int epoch, int slot, int offset);
    longint count;
    count = (longint'(epoch) * 256 + slot) << model.slot_shift;
    wait_for_count(count);
    while (core_edge < edge_of_count(count) + offset)
      @(core_tick);
  endtask

  task automatic jump_time(longint count);
    jump_value = count;
    jump_pending = 1;
    @(qtr_tick);
    while (jump_pending)
      @(qtr_tick);
  endtask

  //--------------------------------------------------------------------------
  // Resets and the sync pulse
  //--------------------------------------------------------------------------
  // Resets are asserted half a cycle after the drive point, once the flit of this cycle has been checked
  task automatic assert_resets(bit core, bit half, bit qtr);
    assert_resets_after(core, half, qtr, period_ns / 2.0);
  endtask

  // The delay must end before the next core edge. With core_lead, core_rst_n falls that many core
  // cycles ahead of the other pins, and the core edges below count from its fall.
  task automatic assert_resets_after(bit core, bit half, bit qtr, real delay, int core_lead = 0);
    longint core_block_edge;
    longint half_block_edge;
    #(delay);

    // Last clk_half edge at which a ready may still complete a transfer: clk_half edge 3 for the
    // half reset. The core reset closes the ports at the first clk_half edge after clk_core edge 3,
    // which is edge 4 when edge 2 is a clk_half edge and edge 5 otherwise, and the core logic
    // clears its registers one core edge later.
    core_block_edge = core_edge + ((bench_phase % 2 == 0) ? 4 : 5);
    if (core && core_lead > 0) begin
      $display("BENCH INFO edge %0d: core_rst_n asserted %0d core cycles ahead of the others", core_edge, core_lead);
      core_rst_n = 0;
      #(core_lead * period_ns);
    end
    $display("BENCH INFO edge %0d: reset asserted (core %0d, half %0d, qtr %0d)", core_edge, core, half, qtr);
    if (core)
      core_rst_n = 0;
    if (half)
      half_rst_n = 0;
    if (qtr)
      qtr_rst_n = 0;
    half_block_edge = core_edge + ((bench_phase % 2 == 0) ? 6 : 5);
    if (core && half && qtr) begin
      pending_chip_edge = core_block_edge + 1;
      phase_locked = 0;
      phase_check_on = 0;
      tracker_locked = 0;
      noc_ready_barred = 1;
      noc_ready_barred_after = core_block_edge;
    end else begin
      if (qtr)
        pending_qtr_edge = core_edge + (4 - bench_phase) + 4;
      if (half)
        pending_half_edge = half_block_edge;
      if (core)
        pending_core_edge = core_block_edge + 1;
    end
    if (half)
      pending_abort_edge = half_block_edge;
    if (core || half) begin
      ready_expected = 0;
      reset_since_clear = 1;
      ready_blocked = 1;
      ready_blocked_after = core ? core_block_edge : half_block_edge;
      clear_expected = 0;
      awaiting_ready = 0;
      returns_in_reset = 0;
    end
    if (half)
      half_quiet_after = half_block_edge;
    if (core)
      last_core_reset_edge = core_block_edge;
    core_reset_on |= core;
    half_reset_on |= half;
    if (core && half && qtr)
      qtr_reset_on = 1;
  endtask

  // Each internal reset acts two edges of its own clock after the pin, and the core logic at the
  // edge after the ports close. The model follows at that point, so flits and words of the cycles
  // between still count.
  longint pending_chip_edge;
  longint pending_core_edge;
  longint pending_half_edge;
  longint pending_qtr_edge;
  longint pending_abort_edge;

  task automatic apply_internal_resets();
    if (pending_chip_edge > 0 && core_edge >= pending_chip_edge) begin
      model.chip_reset(pending_chip_edge - 1);
      model.calendar_checked = calendar_both_written;
      mac_framing_reset();
      pending_chip_edge = 0;
    end
    if (pending_core_edge > 0 && core_edge >= pending_core_edge) begin
      model.core_reset(pending_core_edge - 1);
      mac_framing_reset();
      pending_core_edge = 0;
    end
    if (pending_half_edge > 0 && core_edge >= pending_half_edge) begin
      model.half_reset(core_edge);
      pending_half_edge = 0;
    end
    if (pending_abort_edge > 0 && core_edge >= pending_abort_edge) begin
      axi_abort = 1;
      pending_abort_edge = 0;
    end
    if (pending_qtr_edge > 0 && core_edge >= pending_qtr_edge) begin
      qtr_reset_on = 1;
      tracker_locked = 0;
      model.lost_boundary(core_edge + 4);
      pending_qtr_edge = 0;
    end
  endtask

  // The release keeps the half-cycle offset of assert_resets, so a reset lasts whole core cycles
  task automatic release_resets();
    bit chip;
    #(period_ns / 2.0);
    chip = core_reset_on && half_reset_on && qtr_reset_on;
    $display("BENCH INFO edge %0d: resets released", core_edge);
    core_rst_n = 1;
    half_rst_n = 1;
    qtr_rst_n = 1;
    if (qtr_reset_on || chip) begin
      tracker_release_edge = core_edge;
      tracker_lock_uncertain = 1;
      tracker_locked = 0;
    end
    if (core_reset_on) begin
      model.core_release(core_edge);
      core_settle_edge = core_edge + 8 * slot_length() + 64;
    end
    if (half_reset_on)
      model.half_release();
    if (core_reset_on || half_reset_on) begin
      clear_allowed = 1;
      clear_expected = 1;
      clear_deadline = core_edge + 2 * (model.circuits + 8);
    end
    core_reset_on = 0;
    half_reset_on = 0;
    qtr_reset_on = 0;
    axi_abort = 0;
  endtask

  // Pulse spine_sync so that core edge n samples it, offset core cycles away from the running phase
  task automatic send_sync(int offset);
    int wanted;
    wanted = ((4 - SYNC_TO_RISE) + offset) % 4;
    while ((bench_phase + 1) % 4 != wanted)
      @(core_tick);
    spine_sync = 1;
    $display("BENCH INFO edge %0d: sync pulse sampled at edge %0d, offset %0d", core_edge, core_edge + 1, offset);
    @(core_tick);
    spine_sync = 0;
  endtask

  //--------------------------------------------------------------------------
  // Bring-up
  //--------------------------------------------------------------------------
  int active_circuits [$];

  task automatic chip_reset(int cycles);
    @(core_tick);
    assert_resets(1, 1, 1);
    wait_core(cycles);
    model_checks_on = 1;
    release_resets();
    wait_core(8);
    send_sync(0);
    clear_deadline = core_edge + SYNC_TO_RELEASE + 2 * (model.circuits + 8);
    wait_core(8);
    phase_check_on = 1;
    mac_check_on = 1;
    @(half_tick);
    read_identity();
  endtask

  // The bench adapts to the port's size, 32 to 96 circuits, as ID reports it
  task automatic read_identity();
    logic [31:0] identity;
    read_register(ADDR_ID, identity);
    if (identity[31:8] !== 24'h5EF000 || identity[7:0] < 8'd32 || identity[7:0] > 8'd96)
      fail($sformatf("ID reads %h", identity));
    else if (int'(identity[7:0]) != model.circuits) begin
      $display("BENCH INFO the port has %0d circuits", identity[7:0]);
      model.circuits = int'(identity[7:0]);
    end
  endtask

  int ring_override [int];

  task automatic configure_port(int shift, int packet_limit, int ring_words, int rate, int burst);
    int base;
    configured_shift = shift;
    configured_packet_limit = packet_limit;
    configured_ring_words = ring_words;
    configured_rate = rate;
    configured_burst = burst;
    write_register(ADDR_CONFIG, {17'h0, 7'(packet_limit), 4'h0, 4'(shift)}, RESP_OKAY);
    model.set_config(shift, packet_limit);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, {17'h0, 7'(packet_limit), 4'h0, 4'(shift)});
    base = 0;
    foreach (active_circuits[i]) begin
      int c = active_circuits[i];
      int words = ring_override.exists(c) ? ring_override[c] : ring_words;
      int first = words == 0 ? 0 : base;
      write_register(addr_ring(c), {15'h0, 9'(words), 8'(first)}, RESP_OKAY);
      model.set_ring(c, first, words);
      write_register(addr_pace(c), {16'h0, 8'(burst), 8'(rate)}, RESP_OKAY);
      model.set_pace(c, rate, burst, core_edge);
      expect_register(addr_ring(c), 32'hFFFF_FFFF, {15'h0, 9'(words), 8'(first)});
      expect_register(addr_pace(c), 32'hFFFF_FFFF, {16'h0, 8'(burst), 8'(rate)});
      base += words;
    end
  endtask

  function automatic int calendar_pattern(int slot, int rotation);
    return active_circuits[(slot + rotation) % active_circuits.size()];
  endfunction

  // Slots below calendar_idle_below are written idle
  int calendar_idle_below;
  bit calendar_both_written;

  // Entries that a test lays out itself, a circuit or -1 for an idle slot
  int calendar_custom [int];

  task automatic write_calendar_range(int first, int last, int rotation);
    for (int s = first; s <= last; s++) begin
      logic [31:0] entry;
      entry = {24'h0, 1'b1, 7'(calendar_pattern(s, rotation))};
      if (s < calendar_idle_below)
        entry = 32'h0;
      if (calendar_custom.exists(s))
        entry = calendar_custom[s] < 0 ? 32'h0 : {24'h0, 1'b1, 7'(calendar_custom[s])};
      write_register(addr_calendar(s), entry, RESP_OKAY);
      model.calendar_write(epoch_for_write(), s, entry);
    end
  endtask

  // The swap takes effect at the epoch after the first boundary 255 whose lookahead sees it
  function automatic void expect_swap(longint response_edge);
    longint length = slot_length();
    longint count;
    longint boundary_count;
    longint next_edge;
    longint previous_edge;
    int epoch;
    count = count_at_edge(response_edge + 8);
    epoch = int'(count >> (model.slot_shift + 8));
    boundary_count = (longint'(epoch) * 256 + 255) * length;
    if (edge_of_count(boundary_count) < response_edge + 8) begin
      epoch++;
      boundary_count += 256 * length;
    end
    next_edge = edge_of_count(boundary_count);
    previous_edge = next_edge - 4 * 256 * length;
    if (response_edge < previous_edge + 16)
      model.swap_at(epoch + 1, 1);
    else
      model.swap_at(epoch + 1, 0);
  endfunction

  task automatic request_swap(bit enable);
    write_register(ADDR_CTRL, {30'h0, 1'b1, enable}, RESP_OKAY);
    expect_swap(last_bresp_edge);
  endtask

  task automatic enable_port(bit value);
    if (value) begin
      $display("BENCH INFO edge %0d: CTRL.enable written 1", core_edge);
      ready_expected = 0;
      clear_allowed = 1;
      noc_ready_barred = 1;
      noc_ready_barred_after = core_edge;
      model.set_enable(1, core_edge);
      write_register(ADDR_CTRL, 32'h1, RESP_OKAY);
    end else begin
      clear_enable();
      settle_disable();
    end
  endtask

  task automatic clear_enable();
    $display("BENCH INFO edge %0d: CTRL.enable written 0", core_edge);
    ready_expected = 0;
    if (model.enabled)
      model.disable_start(core_edge);
    write_register(ADDR_CTRL, 32'h0, RESP_OKAY);
    model.set_enable(0, core_edge);
    noc_ready_barred = 1;
    noc_ready_barred_after = core_edge;
  endtask

  // Reads already issued still leave, then every ring is empty and each packet left open on the
  // pins owes a close
  task automatic settle_disable();
    wait_core(model.DISABLE_SLACK + 2);
    model.discard_rings();
  endtask

  task automatic expect_closes_pending(bit value);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[5] !== value)
      fail($sformatf("STATUS.closes_pending reads %0d, expected %0d (the model owes %0d closes)",
                     status[5], value, model.closes_outstanding()));
    if (value != (model.closes_outstanding() > 0))
      fail($sformatf("the model owes %0d closes where the test expects closes_pending %0d", model.closes_outstanding(), value));
  endtask

  // Software waits for closes_pending to fall before it changes the rings, the configuration or
  // the calendar. The last close is on the pins a cycle after the bit falls.
  task automatic wait_closes_sent(int timeout_cycles);
    logic [31:0] status;
    longint deadline;
    deadline = core_edge + timeout_cycles;
    do begin
      read_register(ADDR_STATUS, status);
      if (status[5] !== 1'b0)
        wait_half(8);
    end while (status[5] !== 1'b0 && core_edge < deadline);
    if (status[5] !== 1'b0)
      fail($sformatf("STATUS.closes_pending still 1 after %0d core cycles", timeout_cycles));
    wait_core(8);
    if (model.closes_outstanding() > 0 || mac_packets_open() > 0)
      fail($sformatf("STATUS.closes_pending read 0 while %0d closes were owed and %0d packets open on the pins",
                     model.closes_outstanding(), mac_packets_open()));
  endtask

  int configured_shift;
  int configured_packet_limit;
  int configured_ring_words;
  int configured_rate;
  int configured_burst;

  // Configure, fill the shadow calendar and swap it in at the first epoch boundary
  task automatic set_up(int shift, int packet_limit, int ring_words, int rate, int burst, int low_slots, int high_slots);
    logic [31:0] status;
    int waited;
    configure_port(shift, packet_limit, ring_words, rate, burst);
    write_calendar_range(0, low_slots - 1, 0);
    if (high_slots > 0)
      write_calendar_range(256 - high_slots, 255, 0);

    chip_time = (longint'(256 - 6)) << shift;
    time_running = 1;
    wait_qtr(3);
    @(half_tick);
    noc_ready_barred = 1;
    noc_ready_barred_after = core_edge;
    ready_expected = 0;
    clear_allowed = 1;
    model.set_enable(1, core_edge);
    write_register(ADDR_CTRL, 32'h3, RESP_OKAY);
    expect_swap(last_bresp_edge);
    waited = 0;
    do begin
      wait_half(8);
      read_register(ADDR_STATUS, status);
      waited++;
    end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && waited < 200);
    if (status[0] !== 1'b1)
      fail($sformatf("calendar B never became active after the bring-up swap (STATUS %h)", status));
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS.phase_locked is 0 after the sync pulse (STATUS %h)", status));
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS.tracker_locked is 0 with the time base running (STATUS %h)", status));
    model.calendar_checked = 1;
    waited = 0;
    while (!ready_expected && waited < 1000) begin
      @(half_tick);
      waited++;
    end
    expect_register(ADDR_STATUS, 32'h10, 32'h10);
  endtask

  task automatic bring_up(int shift, int packet_limit, int ring_words, int rate, int burst, int low_slots, int high_slots);
    chip_reset(40);
    set_up(shift, packet_limit, ring_words, rate, burst, low_slots, high_slots);
  endtask

  //--------------------------------------------------------------------------
  // Drain and end of run
  //--------------------------------------------------------------------------
  task automatic drain(int timeout_cycles);
    longint deadline;
    int refills;
    bit credits_home;
    for (int c = 0; c < SENDER_CIRCUITS; c++)
      generator_on[c] = 0;
    deadline = core_edge + timeout_cycles;
    while (!sender_idle() && core_edge < deadline)
      @(core_tick);
    if (!sender_idle()) begin
      fail("the sender could not send its queued words before the drain deadline");
      for (int c = 0; c < SENDER_CIRCUITS; c++)
        if (send_queue[c].size() > 0)
          $display("BENCH INFO circuit %0d: %0d words queued, %0d credits, ring size %0d",
                   c, send_queue[c].size(), sender_credits[c], model.ring_size[c]);
    end
    while (model.must_words() > 0 && core_edge < deadline) begin
      @(core_tick);
      if (model.lost_active && core_edge > last_mac_edge + 600)
        model.settle_lost();
    end
    model.settle_lost();
    if (model.must_words() > 0)
      fail($sformatf("%0d words of accepted packets have not left by the drain deadline", model.must_words()));
    while ((model.closes_outstanding() > 0 || mac_packets_open() > 0) && core_edge < deadline)
      @(core_tick);
    do begin
      credits_home = 1;
      for (int c = 0; c < model.circuits; c++)
        if (model.ring_size[c] > 0 && sender_credits[c] != model.ring_size[c])
          credits_home = 0;
      if (!credits_home)
        @(core_tick);
    end while (!credits_home && core_edge < deadline);
    for (int c = 0; c < model.circuits; c++)
      if (model.ring_size[c] > 0 && sender_credits[c] != model.ring_size[c])
        fail($sformatf("circuit %0d: sender holds %0d credits after the drain, ring size %0d",
                       c, sender_credits[c], model.ring_size[c]));
    // idle long enough for every bucket to refill to its burst
    refills = 1;
    foreach (active_circuits[i]) begin
      int c = active_circuits[i];
      if (model.pace_rate[c] > 0 && (model.pace_burst[c] + model.pace_rate[c] - 1) / model.pace_rate[c] > refills)
        refills = (model.pace_burst[c] + model.pace_rate[c] - 1) / model.pace_rate[c];
    end
    wait_core((refills + 1) * model.circuits + 64);
    @(half_tick);
    foreach (active_circuits[i])
      if (model.ring_size[active_circuits[i]] > 0) begin
        logic [31:0] stat;
        int c = active_circuits[i];
        read_register(addr_stat(c), stat);
        if (stat !== {8'h0, 8'(model.pace_rate[c] > 0 ? model.pace_burst[c] : 0), 16'h0})
          fail($sformatf("STAT[%0d] reads %h after the drain, expected no occupied entry and a full bucket of %0d",
                         c, stat, model.pace_burst[c]));
      end
    model.settle_lost();
    expect_counter(ADDR_OVERLONG, model.overlong, "OVERLONG");
    expect_counter(ADDR_ECC_CORRECTED, model.ecc_corrected, "ECC_CORRECTED");
    expect_counter(ADDR_ECC_UNCORRECTED, model.ecc_uncorrected, "ECC_UNCORRECTED");
    if (model.lost_exact)
      expect_lost_flits();
    if (model.counters_exact)
      expect_counter(ADDR_DROPS, model.drops, "DROPS");
  endtask

  // Errors of the tests that ran before this one in the same run
  int earlier_model_errors;

  task automatic finish_run();
    model.final_check();
    mac_framing_final();
    $display("BENCH INFO test %s: %0d words sent, %0d flits seen, %0d packets completed, %0d slots judged, worst slot latency %0d",
             test_name, words_sent, mac_flits_total, model.packets_completed, model.judged_slots, model.worst_latency);
    $display("BENCH INFO expected counts since the last clear: %0d drops, %0d over-long, %0d corrected, %0d uncorrectable, %0d lost flits; %0d credit clears",
             model.drops, model.overlong, model.ecc_corrected, model.ecc_uncorrected, model.lost_flits, clears_seen);
    if (mac_closes > 0)
      $display("BENCH INFO %0d close flits, %0d of them for packets left open by a CTRL.enable fall",
               mac_closes, model.disable_closes);
    $display("BENCH INFO test %s ends with %0d bench errors and %0d model errors so far",
             test_name, bench_errors, earlier_model_errors + model.errors);
  endtask

  // watchdog, restarted for every test of the run
  longint watchdog_deadline;

  initial begin
    #1;
    wait (watchdog_deadline > 0);
    while (core_edge < watchdog_deadline)
      @(posedge clk_core);
    fail($sformatf("watchdog: test %s did not finish in %0d core cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
    forever
      @(posedge clk_core);
  end

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------
  task automatic select_circuits(int first, int step, int count);
    active_circuits.delete();
    for (int c = 0; c < SENDER_CIRCUITS; c++)
      traffic_circuit[c] = 0;
    for (int i = 0; i < count; i++) begin
      active_circuits.push_back(first + step * i);
      traffic_circuit[first + step * i] = 1;
    end
  endtask

  task automatic set_packets(int min_words, int max_words, int bytes);
    generator_min_words = min_words;
    generator_max_words = max_words;
    for (int c = 0; c < SENDER_CIRCUITS; c++)
      generator_bytes[c] = bytes;
  endtask

  task automatic wait_delivered(int timeout_cycles);
    longint deadline;
    deadline = core_edge + timeout_cycles;
    while ((!sender_idle() || model.must_words() > 0) && core_edge < deadline)
      @(core_tick);
    if (!sender_idle() || model.must_words() > 0)
      fail($sformatf("%0d accepted words and %0d queued words not delivered in %0d cycles",
                     model.must_words(), sender_idle() ? 0 : 1, timeout_cycles));
  endtask

  task automatic wait_clear(int timeout_cycles);
    longint deadline;
    deadline = core_edge + timeout_cycles;
    while (ready_blocked && core_edge < deadline)
      @(core_tick);
    if (ready_blocked)
      fail("the re-advertise did not finish after the reset");
  endtask

  task automatic wait_tracker_lock();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      wait_half(4);
      read_register(ADDR_STATUS, status);
      tries++;
    end while (status[2] !== 1'b1 && tries < 50);
    if (status[2] !== 1'b1)
      fail("STATUS.tracker_locked stays 0 after the qtr reset");
  endtask

  task automatic check_lost_flits();
    model.settle_lost();
    expect_lost_flits();
  endtask

  // Sustained workload of 16 circuits with 16-word rings, slots in turn, 16-cycle slots
  task automatic run_workload();
    longint first_count;
    longint first_edge;
    real    ingress_gbps;
    real    egress_gbps;
    // Idle slots at the start of the epoch let the sender fill every ring before the first is served
    select_circuits(0, 2, 16);
    calendar_idle_below = 36;
    bring_up(2, 8, 16, 32, 64, 256, 0);
    set_packets(1, 8, 63);
    traffic(1);
    wait_slot_edge(1, 68, 0);

    first_count = ((time_sample_count >> 2) + 3) << 2;
    first_edge = edge_of_count(first_count);
    ingress_window_first = first_edge;
    ingress_window_last = first_edge + 2048;
    egress_window_first = first_edge + 2;
    egress_window_last = first_edge + 2048 + 1;
    ingress_words = 0;
    egress_flits = 0;
    measure_on = 1;
    model.report_short_slots = 1;
    model.report_from = first_edge;
    model.report_until = first_edge + 2048;
    while (core_edge <= egress_window_last + 2)
      @(core_tick);
    measure_on = 0;
    ingress_gbps = real'(ingress_words) * 512.0 / (2048.0 * period_ns);
    egress_gbps = real'(egress_flits) * 256.0 / (2048.0 * period_ns);

    drain(4000);
    model.judge_slots(core_edge);
    if (model.judged_slots == 0)
      fail("no slot met the conditions for the latency measurement");
    $display("FIGURE ingress_gbps %0.2f", ingress_gbps);
    $display("FIGURE egress_gbps %0.2f", egress_gbps);
    $display("FIGURE slot_latency_cycles %0d", model.worst_latency);
    if (ingress_gbps < 204.8)
      fail($sformatf("ingress carried %0d words in 1024 clk_half cycles", ingress_words));
    if (egress_gbps < 204.8)
      fail($sformatf("egress carried %0d flits in 2048 core cycles", egress_flits));
    finish_run();
  endtask

  // One domain's reset in mid-traffic, then an access in the first cycle after it ends
  task automatic run_reset_alone(int kind);
    logic [31:0] data;
    int response;
    int probe_circuit;
    longint asserted_edge;
    select_circuits(3, 4, 8);
    bring_up(3, 8, 16, 32, 64, 256, 0);
    set_packets(1, 8, -1);
    traffic(1);
    wait_core(600);

    if (kind == 1)
      fork
        begin
          logic [31:0] lost_data;
          int lost_response;
          axi_read(addr_stat(active_circuits[2]), lost_data, lost_response);
        end
      join_none
    wait_half(1);
    asserted_edge = core_edge;
    assert_resets(kind == 0, kind == 1, kind == 2);
    if (kind == 2) begin
      wait_core(16);
      @(half_tick);
      expect_register(ADDR_STATUS, 32'h4, 32'h0);
    end
    while (core_edge < asserted_edge + reset_cycles(kind == 0, kind == 1, kind == 2) + 8)
      @(core_tick);
    @(half_tick);
    release_resets();
    probe_circuit = active_circuits[0];
    if (kind != 2) begin
      bus_probe_refused = 1;
      send_probe(probe_circuit);
    end
    axi_read(addr_ring(active_circuits[1]), data, response);
    if (response != RESP_OKAY || data[16:0] !== {9'(model.ring_size[active_circuits[1]]), 8'(model.ring_base[active_circuits[1]])})
      fail($sformatf("read of RING[%0d] right after the reset: response %0d, data %h", active_circuits[1], response, data));

    if (kind == 2)
      wait_tracker_lock();
    else
      wait_clear(600);
    expect_register(ADDR_CTRL, 32'h1, 32'h1);
    expect_register(ADDR_STATUS, 32'h9, 32'h9);
    wait_core(800);
    drain(4000);
    if (kind == 0)
      expect_counter(ADDR_DROPS, model.drops, "DROPS");
    if (kind == 2)
      check_lost_flits();
    expect_counter(ADDR_ECC_CORRECTED, 0, "ECC_CORRECTED");
    expect_counter(ADDR_ECC_UNCORRECTED, 0, "ECC_UNCORRECTED");
    finish_run();
  endtask

  // Core resets that fall with an AXI read and a word on the bus, once with clk_core edge 2 after
  // the fall a clk_half edge and once not. The ports close at the first clk_half edge after core
  // edge 3, the close edge, which is edge 4 or 5. A ready that is 1 before it still completes a
  // transfer at it, and no transfer completes after it until the re-advertise has finished. A
  // write put on the bus two core edges before the close edge is taken at it in the second case
  // and refused until the re-advertise in the first.
  task automatic run_reset_edges();
    int sink;
    longint fall_edge;
    longint close_edge;
    longint release_edge;
    longint clear_edge;
    longint words_at_close;
    logic [31:0] identity;
    int read_response;
    int write_response;
    bit read_done;
    bit write_done;
    int waited;
    chip_reset(40);
    select_circuits(3, 1, 1);
    configure_port(2, 8, 16, 32, 64);
    enable_port(1);
    sink = 20;

    for (int parity = 0; parity < 2; parity++) begin
      // words to a circuit without a ring need no credit, so noc_valid stays 1
      while (!ready_expected)
        @(half_tick);
      for (int i = 0; i < 300; i++)
        queue_word(sink, 1, 1, 63, 1);
      wait_half(4);
      if (parity == 1)
        @(core_tick);
      fall_edge = core_edge;
      close_edge = fall_edge + (parity == 0 ? 4 : 5);

      read_done = 0;
      fork
        begin
          axi_read(ADDR_ID, identity, read_response);
          read_done = 1;
        end
      join_none
      assert_resets(1, 0, 0);
      while (core_edge < close_edge - (parity == 0 ? 2 : 4))
        @(core_tick);
      write_done = 0;
      fork
        begin
          axi_write(addr_pace(30), 32'h0000_0905, write_response);
          write_done = 1;
        end
      join_none

      while (core_edge < close_edge)
        @(core_tick);
      if (last_word_edge != close_edge)
        fail($sformatf("core reset falling after edge %0d: last word taken at edge %0d, expected one at the close edge %0d",
                       fall_edge, last_word_edge, close_edge));
      words_at_close = words_sent;

      wait_core(CORE_RESET_CYCLES - (close_edge - fall_edge));
      if (read_done || write_done)
        fail($sformatf("an AXI response during the core reset that fell after edge %0d", fall_edge));
      release_resets();
      release_edge = core_edge;
      waited = 0;
      while (!ready_expected && waited < 200) begin
        @(half_tick);
        waited++;
        if (!ready_expected && words_sent != words_at_close)
          fail($sformatf("core reset falling after edge %0d: a word taken at edge %0d, after the close edge %0d",
                         fall_edge, core_edge, close_edge));
        words_at_close = words_sent;
      end
      clear_edge = last_clear_edge;
      wait (read_done);
      wait (write_done);

      // The core logic leaves reset at the clk_half edge after the port gate, and the clear is on
      // the pins from the second clk_half edge after that, counting the release edge itself
      $display("BENCH INFO core reset falling after edge %0d: read taken at %0d, write at %0d, clear at %0d after the release at %0d",
               fall_edge, last_ar_edge, last_aw_edge, clear_edge, release_edge);
      if (clear_edge != release_edge + (parity == 0 ? 8 : 9))
        fail($sformatf("noc_credit_clear at edge %0d after the core reset pin rose after edge %0d, expected edge %0d",
                       clear_edge, release_edge, release_edge + (parity == 0 ? 8 : 9)));
      if (read_response != RESP_OKAY || identity !== {16'h5EF0, 8'h00, 8'(model.circuits)})
        fail($sformatf("ID read across the core reset: response %0d, data %h", read_response, identity));
      if (last_ar_edge != (parity == 0 ? close_edge : close_edge - 2))
        fail($sformatf("ID read taken at edge %0d, expected edge %0d", last_ar_edge,
                       parity == 0 ? close_edge : close_edge - 2));
      if (write_response != RESP_OKAY)
        fail($sformatf("PACE write across the core reset: response %0d", write_response));
      if (parity == 0 ? last_aw_edge <= clear_edge : last_aw_edge != close_edge)
        fail($sformatf("PACE write taken at edge %0d, expected %s", last_aw_edge,
                       parity == 0 ? "after the re-advertise" : $sformatf("at the close edge %0d", close_edge)));
      expect_register(addr_pace(30), 32'hFFFF, 32'h0905);
      send_queue[sink].delete();
    end
    drain(3000);
    finish_run();
  endtask

  // Port outputs after each of the last 32 core edges
  typedef struct packed {
    logic       noc_ready;
    logic       credit_valid;
    logic       credit_clear;
    logic       awready;
    logic       wready;
    logic       arready;
    logic       mac_valid;
    logic [6:0] mac_circuit;
    logic       mac_eop;
    logic       mac_error;
  } port_edge_t;

  port_edge_t port_history [32];

  always @(negedge clk_core)
    port_history[int'(core_edge % 32)] = '{noc_ready, noc_credit_valid, noc_credit_clear, axi_awready, axi_wready,
                                           axi_arready, mac_valid, mac_circuit, mac_eop, mac_error};

  function automatic port_edge_t port_after(longint clock_edge);
    return port_history[int'(clock_edge % 32)];
  endfunction

  // One chip reset while a packet of the egress circuit leaves at line rate, with forced words to
  // the sink on the bus and an ID read offered two core edges before the ports close. Edges count
  // from the core pin, edge 1 being the first that samples it low. The ports close at edge 4 when
  // edge 2 is a clk_half edge and at edge 5 otherwise, and the core logic clears one edge later,
  // whether the other pins fall with core_rst_n or a cycle after it.
  task automatic chip_reset_case(int egress, int sink, bit core_first, bit edge2_half);
    string name;
    longint fall;
    int close;
    int flits_before;
    int cut_index;
    longint flits_at_cut;
    int ready_low;
    int last_flit;
    int mac_low;
    logic [31:0] identity;
    int response;
    bit read_done;

    if (core_first)
      name = "chip reset with core_rst_n a cycle ahead";
    else
      name = "chip reset with the pins together";
    if (edge2_half)
      name = {name, ", edge 2 a clk_half edge"};
    else
      name = {name, ", edge 2 not a clk_half edge"};
    while (!ready_expected)
      @(half_tick);
    if (slot_now() > 100)
      wait_slot_edge(epoch_now() + 1, 0, 0);

    // packet leaving, forced words behind it
    flits_before = watched_edges.size();
    queue_packet(egress, 24, 63);
    while (watched_edges.size() == flits_before)
      @(core_tick);
    for (int i = 0; i < 64; i++)
      queue_word(sink, 1, 1, 63, 1);
    wait_core(12);
    while (clk_half_bench != edge2_half)
      @(core_tick);

    // pins fall
    fall = core_edge;
    close = edge2_half ? 4 : 5;
    read_done = 0;
    fork
      begin
        if (!edge2_half)
          @(half_tick);
        axi_read(ADDR_ID, identity, response);
        read_done = 1;
      end
    join_none
    assert_resets_after(1, 1, 1, period_ns / 2.0, core_first ? 1 : 0);
    while (core_edge < fall + 16)
      @(core_tick);

    // edges at the pins
    for (int k = -6; k <= 0; k++)
      if (port_after(fall + k).mac_valid !== 1'b1 || port_after(fall + k).mac_circuit != 7'(egress)) begin
        fail($sformatf("%s: no flit of circuit %0d at edge %0d, so the packet was not leaving at line rate",
                       name, egress, k));
        break;
      end
    ready_low = 16;
    mac_low = 16;
    for (int k = 15; k >= 1; k--) begin
      if (port_after(fall + k).noc_ready !== 1'b1)
        ready_low = k;
      if (port_after(fall + k).mac_valid !== 1'b1)
        mac_low = k;
    end
    last_flit = 0;
    for (int k = 1; k < 16; k++)
      if (port_after(fall + k).mac_valid === 1'b1)
        last_flit = k;
    $display("BENCH INFO %s: noc_ready 0 from edge %0d, last word taken at edge %0d, flits up to edge %0d, mac_valid 0 from edge %0d",
             name, ready_low, last_word_edge - fall, mac_low - 1, mac_low);
    if (ready_low != close)
      fail($sformatf("%s: noc_ready is 0 from edge %0d, expected 1 up to edge %0d and 0 from edge %0d",
                     name, ready_low, close - 1, close));
    if (last_word_edge != fall + close)
      fail($sformatf("%s: last word taken at edge %0d, expected one at edge %0d and none later",
                     name, last_word_edge - fall, close));
    if (mac_low != close + 1)
      fail($sformatf("%s: flits leave up to edge %0d and mac_valid is 0 from edge %0d, expected flits up to edge %0d and mac_valid 0 from edge %0d",
                     name, mac_low - 1, mac_low, close, close + 1));
    if (last_flit > mac_low)
      fail($sformatf("%s: a flit at edge %0d, after mac_valid fell at edge %0d", name, last_flit, mac_low));
    if (port_after(fall + close).mac_eop !== 1'b0 || port_after(fall + close).mac_error !== 1'b0)
      fail($sformatf("%s: the cut packet's last flit carries mac_eop or mac_error", name));
    if (port_after(fall + close - 2).arready !== 1'b1)
      fail($sformatf("%s: no axi_arready for the read seen at edge %0d, expected one there and its transfer at edge %0d",
                     name, close - 2, close));
    if (port_after(fall + close - 2).credit_valid !== 1'b1)
      fail($sformatf("%s: no credit return at edge %0d, the last clk_half edge before the ports close", name, close - 2));
    for (int k = close; k < 16; k++) begin
      port_edge_t port = port_after(fall + k);
      if ({port.noc_ready, port.credit_valid, port.credit_clear, port.awready, port.wready, port.arready} !== '0) begin
        fail($sformatf("%s: a ready or credit output is 1 at edge %0d, after the ports closed at edge %0d (%b)",
                       name, k, close, {port.noc_ready, port.credit_valid, port.credit_clear, port.awready, port.wready,
                                        port.arready}));
        break;
      end
    end
    send_queue[sink].delete();
    bus_valid = 0;
    drive_bus();
    flits_at_cut = mac_flits_total;
    cut_index = watched_edges.size();

    // bring-up
    while (core_edge < fall + (core_first ? 1 : 0) + CHIP_RESET_CYCLES)
      @(core_tick);
    release_resets();
    wait (read_done);
    recover_chip(0);
    if (mac_flits_total != flits_at_cut)
      fail($sformatf("%s: %0d flits left between the cut and the enable", name, mac_flits_total - flits_at_cut));

    // traffic again
    queue_packet(egress, 12, 40);
    queue_packet(egress, 5, 20);
    wait_delivered(3000);
    if (watched_kinds.size() <= cut_index || watched_kinds[cut_index] != "sop")
      fail($sformatf("%s: the first flit of circuit %0d after the reset does not carry mac_sop", name, egress));
    for (int i = cut_index; i < watched_kinds.size(); i++)
      if (watched_kinds[i] == "close")
        fail($sformatf("%s: a close flit of circuit %0d at edge %0d, after a cut that no close may end",
                       name, egress, watched_edges[i]));
  endtask

  task automatic run_chip_reset_edges();
    int egress;
    int sink;
    egress = 3;
    sink = 20;
    select_circuits(egress, 1, 1);
    bring_up(4, 32, 64, 255, 255, 128, 0);
    write_calendar_range(0, 127, 0);
    calendar_both_written = 1;
    watch_circuit(egress);

    // the test sends the egress circuit's packets itself
    traffic_circuit[egress] = 0;
    for (int core_first = 0; core_first < 2; core_first++)
      for (int edge2_half = 0; edge2_half < 2; edge2_half++)
        chip_reset_case(egress, sink, core_first == 1, edge2_half == 1);
    drain(4000);
    finish_run();
  endtask

  // Chip reset leaves the configuration cleared and the phase unlocked
  task automatic recover_chip(int phase_offset);
    traffic(0);
    wait_core(8);
    send_sync(phase_offset);
    clear_deadline = core_edge + SYNC_TO_RELEASE + 2 * (model.circuits + 8);
    wait_core(8);
    phase_check_on = 1;
    @(half_tick);
    configure_port(configured_shift, configured_packet_limit, configured_ring_words, configured_rate, configured_burst);
    enable_port(1);
    traffic(1);
  endtask

  // Resets of 32 core cycles at each core-cycle offset of a clk_qtr period, alone and together
  task automatic run_reset_min();
    int kinds [$];
    select_circuits(5, 3, 8);
    bring_up(5, 8, 16, 32, 64, 128, 0);
    write_calendar_range(0, 127, 0);
    calendar_both_written = 1;
    set_packets(1, 6, -1);
    traffic(1);
    wait_core(300);
    for (int offset = 0; offset < 4; offset++) begin
      kinds = {0, 1, 2, 3};
      if (offset == 2)
        kinds.push_back(4);
      foreach (kinds[k]) begin
        int kind = kinds[k];
        bit core = kind == 0 || kind == 3 || kind == 4;
        bit half = kind == 1 || kind == 3 || kind == 4;
        bit qtr = kind == 2 || kind == 3;
        @(qtr_tick);
        wait_core(offset);
        assert_resets(core, half, qtr);
        wait_core(reset_cycles(core, half, qtr));
        release_resets();
        if (kind == 3)
          recover_chip(offset == 1 ? 1 : 0);
        if (kind == 2)
          wait_tracker_lock();
        else begin
          @(half_tick);
          wait_clear(800);
        end
        wait_core(200);
      end
    end

    // a half reset while the clear of a core reset is staged
    for (int offset = 0; offset < 12; offset++) begin
      @(qtr_tick);
      assert_resets(1, 0, 0);
      wait_core(CORE_RESET_CYCLES);
      release_resets();
      wait_core(offset);
      assert_resets(0, 1, 0);
      wait_core(HALF_RESET_CYCLES);
      release_resets();
      @(half_tick);
      wait_clear(800);
      wait_core(200);
    end
    drain(6000);
    finish_run();
  endtask

  // Sync pulses under traffic. The bench keeps its own divided clocks from the first pulse after
  // the chip reset, so a phase that moved would show as a clk_half output changing between
  // clk_half edges, or as a judged slot whose first flit is not at b+2 of the bench's clk_qtr edge.
  int resync_misses;

  task automatic resync_pulse(int offset);
    longint flits_before;
    longint words_before;
    int judged_before;
    flits_before = mac_flits_total;
    words_before = words_sent;
    send_sync(offset);
    if (offset != 0)
      resync_misses++;
    wait_core(64);
    if (mac_flits_total == flits_before || words_sent == words_before)
      fail($sformatf("no traffic in the 64 core cycles after the sync pulse of offset %0d (%0d flits, %0d words)",
                     offset, mac_flits_total - flits_before, words_sent - words_before));
    wait_core(64);
    judged_before = model.judged_slots;
    wait_core(192);
    if (model.judged_slots < judged_before + 2)
      fail($sformatf("only %0d slots judged for latency after the sync pulse of offset %0d",
                     model.judged_slots - judged_before, offset));
    @(half_tick);
    expect_counter(ADDR_SYNC_MISS, resync_misses, "SYNC_MISS");
    expect_register(ADDR_STATUS, 32'h8, 32'h8);
  endtask

  task automatic run_resync();
    int offsets [$];
    select_circuits(1, 4, 7);
    bring_up(4, 8, 16, 32, 64, 256, 0);
    set_packets(1, 8, -1);
    traffic(1);
    wait_core(400);
    resync_misses = 0;

    // agreeing and disagreeing pulses, each disagreeing offset twice
    offsets = {0, 1, 2, 3, 0, 3, 2, 1, 0};
    foreach (offsets[i])
      resync_pulse(offsets[i]);
    if (model.drops != 0 || model.lost_flits != 0)
      fail($sformatf("the model expects %0d drops and %0d lost flits from pulses alone", model.drops, model.lost_flits));
    expect_counter(ADDR_DROPS, 0, "DROPS");
    expect_counter(ADDR_LOST_FLITS, 0, "LOST_FLITS");

    // pulses during a core reset alone are checked as usual
    @(core_tick);
    assert_resets(1, 0, 0);
    wait_core(8);
    send_sync(0);
    wait_core(8);
    send_sync(1);
    resync_misses++;
    wait_core(CORE_RESET_CYCLES - 8);
    release_resets();
    @(half_tick);
    wait_clear(600);
    wait_core(200);
    resync_pulse(0);
    resync_pulse(2);

    // half and qtr resets alone keep the phase, the lock and SYNC_MISS
    @(core_tick);
    assert_resets(0, 1, 0);
    wait_core(HALF_RESET_CYCLES + 8);
    release_resets();
    @(half_tick);
    wait_clear(600);
    wait_core(200);
    resync_pulse(3);
    resync_pulse(0);
    @(core_tick);
    assert_resets(0, 0, 1);
    wait_core(QTR_RESET_CYCLES + 8);
    release_resets();
    wait_tracker_lock();
    wait_core(400);
    resync_pulse(1);
    resync_pulse(0);

    wait_core(300);
    drain(4000);
    check_lost_flits();
    finish_run();
  endtask

  // One armed injection and the packet that takes it
  task automatic inject_case(int target, int first, bit second_on, int second, int outcome, int c, int words, int last_bytes);
    logic [31:0] value;
    wait_delivered(3000);
    value = {1'b1, 7'h0, 2'(target), 1'b0, second_on, 10'(second), 10'(first)};
    write_register(ADDR_INJECT, value, RESP_OKAY);
    expect_register(ADDR_INJECT, 32'h80DF_FFFF, value);
    model.arm_injection(outcome);
    queue_packet(c, words, last_bytes);
    wait_delivered(3000);
    expect_register(ADDR_INJECT, 32'h8000_0000, 32'h0);
  endtask

  // An injection into a one-word packet of two flits, without the register checks
  task automatic inject_quick(int target, int first, bit second_on, int second, int outcome, int c);
    wait_delivered(3000);
    write_register(ADDR_INJECT, {1'b1, 7'h0, 2'(target), 1'b0, second_on, 10'(second), 10'(first)}, RESP_OKAY);
    model.arm_injection(outcome);
    queue_packet(c, 1, 63);
  endtask

  task automatic run_ecc();
    int a;
    int b;
    select_circuits(6, 21, 2);
    a = active_circuits[0];
    b = active_circuits[1];
    bring_up(2, 8, 16, 32, 64, 256, 0);

    inject_case(0, 5, 0, 0, model.ECC_FIXED, a, 3, 63);
    inject_case(0, 300, 0, 0, model.ECC_FIXED, b, 2, 40);
    inject_case(0, 511, 0, 0, model.ECC_FIXED, a, 2, 63);
    inject_case(0, 70, 1, 100, model.ECC_BAD_DATA, a, 3, 63);
    inject_case(0, 10, 1, 200, model.ECC_FIXED, b, 2, 63);
    inject_case(1, 17, 0, 0, model.ECC_FIXED, a, 2, 63);
    inject_case(1, 16, 1, 23, model.ECC_BAD_DATA, b, 3, 63);
    inject_case(2, 3, 0, 0, model.ECC_FIXED, a, 2, 63);
    inject_case(2, 8, 0, 0, model.ECC_FIXED, b, 1, 63);
    inject_case(2, 0, 1, 9, model.ECC_BAD_TAG, a, 3, 63);
    inject_case(0, 1, 1, 2, model.ECC_BAD_DATA, b, 1, 19);
    inject_case(2, 12, 0, 0, model.ECC_FIXED, a, 1, 10);
    inject_case(2, 30, 0, 0, model.ECC_CLEAN, b, 2, 63);

    // every tag and check bit, alone and as the second of a pair in its lane. The egress discards
    // the words behind a word with an uncorrectable tag up to the next start, so a clean packet
    // follows each one.
    for (int bit_number = 0; bit_number < 21; bit_number++) begin
      inject_quick(2, bit_number, 0, 0, model.ECC_FIXED, a);
      inject_quick(2, (bit_number + 1) % 21, 1, bit_number, model.ECC_BAD_TAG, b);
      queue_packet(b, 1, 63);
    end
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      inject_quick(1, bit_number, 0, 0, model.ECC_FIXED, a);
      inject_quick(1, bit_number ^ 1, 1, bit_number, model.ECC_BAD_DATA, b);
    end

    // data bits in every 32-bit group, first and second
    for (int group = 0; group < 16; group++) begin
      int bit_number = 32 * group + random_range(0, 31);
      inject_quick(0, bit_number, 0, 0, model.ECC_FIXED, a);
      inject_quick(0, bit_number ^ 7, 1, bit_number, model.ECC_BAD_DATA, b);
    end

    wait_delivered(3000);
    expect_counter(ADDR_ECC_CORRECTED, model.ecc_corrected, "ECC_CORRECTED");
    expect_counter(ADDR_ECC_UNCORRECTED, model.ecc_uncorrected, "ECC_UNCORRECTED");
    set_packets(1, 4, -1);
    traffic(1);
    wait_core(300);
    drain(3000);
    expect_counter(ADDR_ECC_CORRECTED, model.ecc_corrected, "ECC_CORRECTED");
    finish_run();
  endtask

  // A calendar write timed to the cycle in which the tracker reads entry 0 of the next epoch
  int change_slot;
  bit change_written;
  int change_value;

  task automatic shadow_write_in_change(int slot, int circuit);
    int response;
    $display("BENCH INFO calendar write issued %0d core cycles after boundary 255",
             core_edge - edge_of_count((longint'(epoch_now()) * 256 + 255) << model.slot_shift));
    change_slot = slot;
    change_value = {1'b1, 7'(circuit)};
    axi_write(addr_calendar(slot), 32'(change_value), response);
    if (response == RESP_OKAY) begin
      change_written = 1;
      model.calendar_write(epoch_for_write(), slot, change_value);
    end else if (response == RESP_SLVERR)
      change_written = 0;
    else
      fail($sformatf("calendar write in the change cycle: response %0d", response));
    $display("BENCH INFO calendar write answered %0d core cycles after boundary 255, %s", core_edge -
             edge_of_count((longint'(epoch_for_write() - 1) * 256 + 255) << model.slot_shift),
             change_written ? "accepted" : "refused");
  endtask

  task automatic check_shadow_after_change(int old_value);
    logic [31:0] data;
    read_register(addr_calendar(change_slot), data);
    if (change_written && data[7:0] !== 8'(change_value))
      fail($sformatf("shadow slot %0d reads %h after an accepted write of %h", change_slot, data, change_value));
    if (!change_written && data[7:0] !== 8'(old_value))
      fail($sformatf("shadow slot %0d reads %h after a refused write, expected %h", change_slot, data, old_value));
  endtask

  task automatic expect_active(int epoch, bit pending);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (model.calendar_select(epoch) >= 2)
      model.swap_resolve(epoch, status[0]);
    if (status[0] !== 1'(model.calendar_select(epoch)))
      fail($sformatf("STATUS.active %0d in epoch %0d, expected %0d", status[0], epoch, model.calendar_select(epoch)));
    if (status[1] !== pending)
      fail($sformatf("STATUS.swap_pending %0d in epoch %0d, expected %0d", status[1], epoch, pending));
  endtask

  task automatic run_swap();
    int length;
    select_circuits(2, 3, 4);
    bring_up(3, 8, 16, 32, 64, 64, 16);
    length = slot_length();
    write_calendar_range(0, 63, 1);
    write_calendar_range(240, 255, 1);
    set_packets(1, 8, -1);
    traffic(1);

    // request in slot 254, answered before boundary 255
    wait_slot_edge(1, 8, 0);
    jump_time((longint'(256) + 244) * length);
    wait_slot_edge(1, 254, 2);
    request_swap(1);
    if (model.swap_epoch[model.swap_epoch.size() - 1] != 2 || model.swap_ambiguous[model.swap_ambiguous.size() - 1])
      $display("BENCH INFO the slot 254 request was answered late (edge %0d)", last_bresp_edge);
    wait_slot_edge(1, 254, 4 * length - 10);
    shadow_write_in_change(3, active_circuits[1]);
    wait_slot_edge(2, 1, 0);
    expect_active(2, 0);
    check_shadow_after_change({1'b1, 7'(calendar_pattern(3, 0))});

    // core reset alone keeps the calendar that software chose
    wait_slot_edge(2, 4, 0);
    assert_resets(1, 0, 0);
    wait_core(CORE_RESET_CYCLES + 8);
    release_resets();
    @(half_tick);
    wait_clear(600);
    expect_active(2, 0);

    // request in slot 255, answered 16 or more cycles after boundary 255
    wait_slot_edge(2, 14, 0);
    jump_time((longint'(512) + 244) * length);
    wait_slot_edge(2, 255, 17);
    request_swap(1);
    wait_slot_edge(3, 1, 0);
    expect_active(3, 1);
    write_register(addr_calendar(5), {24'h0, 1'b1, 7'(active_circuits[0])}, RESP_SLVERR);
    expect_register(ADDR_CTRL, 32'h2, 32'h2);
    wait_slot_edge(3, 10, 0);
    jump_time((longint'(768) + 244) * length);
    wait_slot_edge(3, 255, 1);
    shadow_write_in_change(6, active_circuits[2]);
    wait_slot_edge(4, 1, 0);
    expect_active(4, 0);
    check_shadow_after_change({1'b1, 7'(calendar_pattern(6, 1))});

    // request whose response falls where either epoch is allowed
    wait_slot_edge(4, 10, 0);
    jump_time((longint'(1024) + 244) * length);
    wait_slot_edge(4, 254, 4 * length - 6);
    request_swap(1);
    wait_slot_edge(5, 2, 0);
    expect_active(5, model.calendar_select(5) != model.calendar_select(6));
    wait_slot_edge(5, 8, 0);
    drain(4000);
    check_lost_flits();
    finish_run();
  endtask

  // A CTRL write of enable and swap whose address handshake comes 10 core cycles before boundary
  // 255, with a core reset falling offset core edges after the handshake. The write must take
  // effect exactly once, so the active calendar has changed once when the next epoch has begun.
  task automatic run_reset_write();
    int length;
    logic [31:0] status;
    logic active_before;
    longint launch_edge;
    int response;
    bit write_done;
    select_circuits(2, 3, 4);
    bring_up(2, 8, 16, 32, 64, 32, 16);
    length = slot_length();

    // The other calendar is filled in two parts from slot 0, so the tracker stays in written slots
    jump_time((longint'(epoch_now() + 1) * 256) * length);
    write_calendar_range(0, 15, 0);
    jump_time((longint'(epoch_now() + 1) * 256) * length);
    write_calendar_range(240, 255, 0);
    calendar_both_written = 1;

    for (int offset = 0; offset < 8; offset++) begin
      jump_time((longint'(epoch_now() + 1) * 256 + 248) * length);
      @(half_tick);
      read_register(ADDR_STATUS, status);
      active_before = status[0];

      // awvalid goes up at a clk_half edge 14 core edges before boundary 255, and the slave takes
      // the address four edges later
      wait_slot_edge(epoch_now(), 254, 4 * length - 14);
      launch_edge = core_edge;
      write_done = 0;
      fork
        begin
          axi_write(ADDR_CTRL, 32'h3, response);
          write_done = 1;
        end
      join_none
      wait_core(4 + offset);
      assert_resets(1, 0, 0);
      wait_core(CORE_RESET_CYCLES);
      release_resets();
      wait (write_done);
      if (response != RESP_OKAY)
        fail($sformatf("CTRL write across a core reset %0d edges after its address: response %0d", offset, response));
      @(half_tick);
      wait_clear(600);

      // A swap applied before the reset has happened at this boundary 255, and one applied after
      // it happens at the next
      jump_time((longint'(epoch_now()) * 256 + 248) * length);
      wait_slot_edge(epoch_now() + 1, 2, 0);
      read_register(ADDR_STATUS, status);
      $display("BENCH INFO CTRL.swap address taken %0d core edges before boundary 255, core reset %0d edges later: STATUS.active %0d before, %0d after",
               launch_edge + 14 - last_aw_edge, offset, active_before, status[0]);
      if (status[0] === active_before || status[1] !== 1'b0)
        fail($sformatf("one CTRL.swap write with a core reset %0d edges after its address: STATUS.active %0d before and %0d after, swap_pending %0d",
                       offset, active_before, status[0], status[1]));
    end
    finish_run();
  endtask

  // Token buckets against short packets of one and two flits
  task automatic check_rate(int c, longint flits, int window, int rate, int burst);
    longint expected;
    longint slack;
    expected = longint'(rate) * window / model.circuits;
    slack = burst + rate + 2;
    $display("BENCH INFO circuit %0d sent %0d flits in %0d core cycles at rate %0d, expected %0d", c, flits, window, rate, expected);
    if (flits < expected - slack || flits > expected + slack)
      fail($sformatf("circuit %0d sent %0d flits in %0d cycles, rate %0d burst %0d allows %0d to %0d",
                     c, flits, window, rate, burst, expected - slack, expected + slack));
  endtask

  task automatic set_pace(int c, int rate, int burst);
    write_register(addr_pace(c), {16'h0, 8'(burst), 8'(rate)}, RESP_OKAY);
    model.set_pace(c, rate, burst, core_edge);
  endtask

  task automatic run_pacing();
    int single;
    int double;
    int edge_case;
    longint start [3];
    int most;
    logic [31:0] data;
    select_circuits(2, 3, 3);
    single = active_circuits[0];
    double = active_circuits[1];
    edge_case = active_circuits[2];
    bring_up(3, 8, 16, 32, 64, 256, 0);
    set_pace(single, 4, 8);
    set_pace(double, 5, 12);
    set_pace(edge_case, 3, 6);
    set_packets(1, 1, 63);
    generator_bytes[single] = 19;
    generator_bytes[double] = 63;
    generator_bytes[edge_case] = 31;
    count_circuit_flits = 1;
    traffic(1);
    wait_core(512);

    start[0] = circuit_flits[single];
    start[1] = circuit_flits[double];
    start[2] = circuit_flits[edge_case];
    wait_core(2048);
    check_rate(single, circuit_flits[single] - start[0], 2048, 4, 8);
    check_rate(double, circuit_flits[double] - start[1], 2048, 5, 12);
    check_rate(edge_case, circuit_flits[edge_case] - start[2], 2048, 3, 6);

    @(half_tick);
    write_register(addr_pace(single), {16'h0, 8'd1, 8'd4}, RESP_SLVERR);
    expect_register(addr_pace(single), 32'hFFFF, {16'h0, 8'd8, 8'd4});
    read_register(addr_stat(double), data);
    if (data[23:16] > 8'd12 || data[8:0] > 9'd16)
      fail($sformatf("STAT[%0d] reads %h: tokens above burst or occupancy above the ring", double, data));

    // burst after an idle spell
    generator_on[single] = 0;
    wait_core(700);
    watch_circuit(single);
    for (int i = 0; i < 20; i++)
      queue_packet(single, 1, 19);
    wait_core(600);
    most = 0;
    foreach (watched_edges[i]) begin
      int count = 0;
      foreach (watched_edges[j])
        if (watched_edges[j] >= watched_edges[i] && watched_edges[j] < watched_edges[i] + 32)
          count++;
      if (count > most)
        most = count;
    end
    $display("BENCH INFO circuit %0d sent at most %0d flits in one slot after idling, burst 8 rate 4", single, most);
    if (most < 8 || most > 12)
      fail($sformatf("circuit %0d sent %0d flits in one slot from a full bucket of 8", single, most));
    watched_circuit = -1;

    // a new rate takes effect at the next refill
    set_pace(single, 2, 8);
    generator_on[single] = 1;
    wait_core(256);
    start[0] = circuit_flits[single];
    wait_core(2048);
    check_rate(single, circuit_flits[single] - start[0], 2048, 2, 8);
    drain(6000);
    finish_run();
  endtask

  // Tokens of circuit 0 after a core reset, read as soon as noc_ready is back. Circuit 1 has a
  // higher rate, so a refill of circuit 0 that took circuit 1's settings would show.
  task automatic run_reset_pacing();
    chip_reset(40);
    enable_port(1);
    for (int kind = 0; kind < 2; kind++) begin
      int rate;
      int refills;
      int waited;
      longint release_edge;
      logic [31:0] stat;
      rate = kind == 0 ? 1 : 0;
      set_pace(0, rate, kind == 0 ? 60 : 50);
      set_pace(1, kind == 0 ? 200 : 7, kind == 0 ? 255 : 50);
      wait_core(4 * model.circuits);
      @(core_tick);
      assert_resets(1, 0, 0);
      wait_core(CORE_RESET_CYCLES);
      release_resets();
      release_edge = core_edge;
      waited = 0;
      while (!ready_expected && waited < 1000) begin
        @(half_tick);
        waited++;
      end
      read_register(addr_stat(0), stat);

      // circuit 0 is refilled at most once in every CIRCUITS core cycles
      refills = int'((core_edge - release_edge) / model.circuits) + 1;
      $display("BENCH INFO STAT[0] reads %0d tokens %0d core cycles after the core reset, rate %0d",
               stat[23:16], core_edge - release_edge, rate);
      if (int'(stat[23:16]) > rate * refills)
        fail($sformatf("STAT[0] reads %0d tokens %0d core cycles after a core reset, at most %0d refills of rate %0d",
                       stat[23:16], core_edge - release_edge, refills, rate));
    end
    finish_run();
  endtask

  // Every circuit that fits the buffer with one-word packets and rings of 7 words
  function automatic int wide_circuits();
    return model.circuits < 36 ? model.circuits : 36;
  endfunction

  // Credit conservation with illegal words, over-long packets and refused ring sizes
  task automatic run_credits();
    int a;
    int b;
    int wide;
    a = 2;
    b = 3;
    chip_reset(40);
    wide = wide_circuits();
    select_circuits(0, 1, wide);
    for (int c = 0; c < wide; c++)
      ring_override[c] = 0;
    ring_override[a] = 16;
    ring_override[b] = 14;
    write_register(addr_ring(4), {15'h0, 9'd13, 8'd100}, RESP_OKAY);
    write_register(addr_ring(4), {15'h0, 9'd14, 8'd250}, RESP_SLVERR);
    expect_register(addr_ring(4), 32'h1_FFFF, {15'h0, 9'd13, 8'd100});
    set_up(2, 8, 16, 32, 64, 256, 0);
    set_packets(1, 8, -1);
    traffic(1);
    wait_core(500);

    traffic(0);
    wait_delivered(3000);
    queue_word(a, 0, 0, 63, 0);
    queue_word(a, 0, 0, 63, 0);
    queue_word(a, 0, 1, 10, 0);
    for (int i = 0; i < 12; i++)
      queue_word(b, i == 0, i == 11, 20, 0);
    queue_word(a, 1, 0, 63, 0);
    queue_word(a, 0, 0, 63, 0);
    queue_word(a, 0, 0, 63, 0);
    queue_packet(a, 2, 30);
    queue_word(7, 1, 1, 63, 1);
    queue_word(model.circuits, 1, 1, 63, 1);
    queue_word(127, 1, 1, 63, 1);
    queue_packet(b, 8, 63);
    queue_packet(a, 4, 5);
    wait_delivered(3000);
    wait_core(100);
    expect_counter(ADDR_DROPS, model.drops, "DROPS");
    expect_counter(ADDR_OVERLONG, model.overlong, "OVERLONG");

    // A disable in the middle of a packet discards the words taken before noc_ready falls
    // without a count, and the enable gives back whole rings
    traffic(1);
    wait_core(400);
    traffic(0);
    for (int lead = 0; lead < 4; lead++) begin
      longint sent_before;
      wait_delivered(3000);
      sent_before = words_sent;
      queue_packet(a, 6, 63);
      queue_packet(a, 3, 40);
      while (words_sent < sent_before + 1 + lead)
        @(half_tick);
      enable_port(0);
      if (lead < 3) begin
        enable_port(1);
        wait_core(300);
      end
    end

    // every circuit gets a ring, a word without a start and one-word packets
    ring_override.delete();
    configure_port(2, 1, 7, 32, 64);
    wait_core(100);
    enable_port(1);
    for (int c = 0; c < wide; c++)
      queue_word(c, 0, 1, 20, 0);
    set_packets(1, 1, -1);
    traffic(1);
    wait_core(1200);

    // disables at each core-cycle offset of a clk_qtr period, with the sender streaming
    for (int offset = 0; offset < 4; offset++) begin
      @(qtr_tick);
      wait_core(offset);
      enable_port(0);
      wait_core(60);
      enable_port(1);
      wait_core(300);
    end
    wait_core(500);
    drain(6000);
    finish_run();
  endtask

  // AXI collisions, refusals and decode errors
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_pace;
    int response;
    int write_response;
    int read_response;
    logic [31:0] read_data;
    logic [15:0] unmapped [11];
    select_circuits(5, 10, 3);
    chip_reset(40);

    expect_register(ADDR_ID, 32'hFFFF_FFFF, {16'h5EF0, 8'h0, 8'(model.circuits)});
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0804);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h08);
    expect_register(addr_pace(0), 32'hFFFF, 32'h0);
    expect_register(addr_ring(0), 32'h1_FFFF, 32'h0);
    expect_counter(ADDR_SYNC_MISS, 0, "SYNC_MISS");
    expect_counter(ADDR_DROPS, 0, "DROPS");

    unmapped[0] = 16'h002C;
    unmapped[1] = 16'h0FFC;
    unmapped[2] = addr_ring(model.circuits);
    unmapped[3] = addr_pace(model.circuits);
    unmapped[4] = addr_stat(model.circuits);
    unmapped[5] = 16'h100C;
    unmapped[6] = 16'h2400;
    unmapped[7] = 16'h3000;
    unmapped[8] = 16'hFFFC;
    unmapped[9] = 16'h0006;
    unmapped[10] = 16'h1001;
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response != RESP_DECERR)
        fail($sformatf("read of unmapped %h: response %0d", unmapped[i], response));
      write_register(unmapped[i], 32'h1234_5678, RESP_DECERR);
    end

    write_register(ADDR_CONFIG, 32'h0000_0801, RESP_SLVERR);
    write_register(ADDR_CONFIG, 32'h0000_0010, RESP_SLVERR);
    write_register(ADDR_CONFIG, 32'h0000_0004, RESP_SLVERR);
    write_register(ADDR_CONFIG, 32'h0000_4104, RESP_SLVERR);
    expect_register(ADDR_CONFIG, 32'h7F0F, 32'h0804);
    write_register(addr_pace(active_circuits[0]), 32'h0000_0110, RESP_SLVERR);
    expect_register(addr_pace(active_circuits[0]), 32'hFFFF, 32'h0);

    // every circuit's configuration holds both values of every bit
    for (int c = 0; c < model.circuits; c++) begin
      logic [7:0] pattern;
      pattern = 8'h5A ^ 8'(c);
      write_register(addr_pace(c), {16'h0, pattern | 8'h02, pattern}, RESP_OKAY);
      expect_register(addr_pace(c), 32'hFFFF_FFFF, {16'h0, pattern | 8'h02, pattern});
      write_register(addr_pace(c), {16'h0, ~pattern | 8'h02, ~pattern}, RESP_OKAY);
      expect_register(addr_pace(c), 32'hFFFF_FFFF, {16'h0, ~pattern | 8'h02, ~pattern});
      write_register(addr_ring(c), {15'h0, 9'h0EA, 8'h15}, RESP_OKAY);
      expect_register(addr_ring(c), 32'hFFFF_FFFF, {15'h0, 9'h0EA, 8'h15});
      write_register(addr_ring(c), {15'h0, 9'h095, 8'h6A}, RESP_OKAY);
      expect_register(addr_ring(c), 32'hFFFF_FFFF, {15'h0, 9'h095, 8'h6A});
      write_register(addr_ring(c), {15'h0, 9'h100, 8'h00}, RESP_OKAY);
      expect_register(addr_ring(c), 32'hFFFF_FFFF, {15'h0, 9'h100, 8'h00});
      write_register(addr_ring(c), {15'h0, 9'h080, 8'h80}, RESP_OKAY);
      expect_register(addr_ring(c), 32'hFFFF_FFFF, {15'h0, 9'h080, 8'h80});
      write_register(addr_ring(c), 32'h0, RESP_OKAY);
      write_register(addr_pace(c), 32'h0000_0200, RESP_OKAY);
    end

    // read-only registers and impossible injections
    write_register(ADDR_ID, 32'h0, RESP_SLVERR);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    write_register(ADDR_DROPS, 32'h5, RESP_SLVERR);
    write_register(addr_stat(3), 32'h5, RESP_SLVERR);
    expect_counter(ADDR_DROPS, 0, "DROPS");
    write_register(ADDR_INJECT, 32'h0050_0007, RESP_OKAY);
    expect_register(ADDR_INJECT, 32'h80DF_FFFF, 32'h0050_0007);
    write_register(ADDR_INJECT, {1'b1, 7'h0, 2'd3, 22'h5}, RESP_SLVERR);
    write_register(ADDR_INJECT, {1'b1, 7'h0, 2'd1, 12'h0, 10'd64}, RESP_SLVERR);
    write_register(ADDR_INJECT, {1'b1, 7'h0, 2'd2, 12'h0, 10'd34}, RESP_SLVERR);
    write_register(ADDR_INJECT, {1'b1, 7'h0, 2'd0, 12'h0, 10'd512}, RESP_SLVERR);
    expect_register(ADDR_INJECT, 32'h80DF_FFFF, 32'h0050_0007);
    write_register(ADDR_INJECT, 32'h0, RESP_OKAY);

    // unused bits read as 0
    write_register(ADDR_CONFIG, 32'hFFFF_88F4, RESP_OKAY);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0804);
    write_register(addr_pace(active_circuits[0]), 32'hFFFF_4020, RESP_OKAY);
    expect_register(addr_pace(active_circuits[0]), 32'hFFFF_FFFF, 32'h4020);
    write_register(addr_ring(active_circuits[0]), 32'hFFFE_1000, RESP_OKAY);
    expect_register(addr_ring(active_circuits[0]), 32'hFFFF_FFFF, 32'h1000);
    write_register(ADDR_INJECT, 32'h7F20_0000, RESP_OKAY);
    expect_register(ADDR_INJECT, 32'hFFFF_FFFF, 32'h0);
    write_register(ADDR_CTRL, 32'hFFFF_FFF0, RESP_OKAY);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    expect_counter(ADDR_DROPS, 0, "DROPS");
    expect_register(ADDR_SYNC_MISS, 32'hFFFF_FFFF, 32'h0);

    set_up(4, 8, 16, 32, 64, 96, 0);
    set_packets(1, 8, -1);
    traffic(1);
    wait_core(200);

    // refused while enabled
    write_register(ADDR_CONFIG, 32'h0000_0805, RESP_SLVERR);
    expect_register(ADDR_CONFIG, 32'h7F0F, 32'h0804);
    write_register(addr_ring(active_circuits[0]), {15'h0, 9'd20, 8'd0}, RESP_SLVERR);
    expect_register(addr_ring(active_circuits[0]), 32'h1_FFFF, {15'h0, 9'd16, 8'd0});

    // read and write of one register together
    read_register(addr_pace(active_circuits[1]), old_pace);
    fork
      axi_write(addr_pace(active_circuits[1]), 32'h0000_3028, write_response);
      axi_read(addr_pace(active_circuits[1]), read_data, read_response);
    join
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("PACE write and read together: responses %0d and %0d", write_response, read_response));
    if (read_data[15:0] !== old_pace[15:0] && read_data[15:0] !== 16'h3028)
      fail($sformatf("PACE read beside a write returned %h, neither the old %h nor the new value", read_data, old_pace));
    model.set_pace(active_circuits[1], 8'h28, 8'h30, core_edge);
    expect_register(addr_pace(active_circuits[1]), 32'hFFFF, 32'h3028);

    // write and read of different registers together
    fork
      axi_write(addr_pace(active_circuits[2]), 32'h0000_4020, write_response);
      axi_read(addr_stat(active_circuits[0]), read_data, read_response);
    join
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("PACE write beside a STAT read: responses %0d and %0d", write_response, read_response));
    model.set_pace(active_circuits[2], 8'h20, 8'h40, core_edge);

    // data before address, and a slow bready
    axi_write_timed(addr_pace(active_circuits[0]), 32'h0000_3820, 3, 0, response);
    if (response != RESP_OKAY)
      fail($sformatf("write with data ahead of the address: response %0d", response));
    model.set_pace(active_circuits[0], 8'h20, 8'h38, core_edge);
    axi_write_timed(addr_pace(active_circuits[0]), 32'h0000_4020, 0, 6, response);
    if (response != RESP_OKAY)
      fail($sformatf("write with a slow bready: response %0d", response));
    model.set_pace(active_circuits[0], 8'h20, 8'h40, core_edge);
    expect_register(addr_pace(active_circuits[0]), 32'hFFFF, 32'h4020);
    axi_read_timed(addr_pace(active_circuits[0]), 5, data, response);
    if (response != RESP_OKAY || data[15:0] !== 16'h4020)
      fail($sformatf("read with a slow rready: response %0d, data %h", response, data));

    // calendar writes while a swap is pending
    write_calendar_range(0, 15, 1);
    request_swap(1);
    expect_register(ADDR_CTRL, 32'h3, 32'h3);
    expect_register(ADDR_STATUS, 32'h2, 32'h2);
    write_register(addr_calendar(9), {24'h0, 1'b1, 7'(active_circuits[1])}, RESP_SLVERR);
    expect_register(addr_calendar(9), 32'hFF, {24'h0, 1'b1, 7'(calendar_pattern(9, 1))});
    expect_register(ADDR_STATUS, 32'h3, 32'h3);

    wait_core(300);
    drain(4000);
    finish_run();
  endtask

  // Jumps that land just ahead of a slot of each circuit in turn, so that every circuit loses words.
  // The calendar gives slot s to circuit s mod CIRCUITS.
  task automatic jump_burst(int first, int span, int length, int phase);
    for (int k = 0; k < span; k++) begin
      int target_slot;
      target_slot = (k % 2) * model.circuits + (first + k - 2 + model.circuits) % model.circuits;
      jump_time((longint'(256) + target_slot) * length + ((k + phase) % 4));
      wait_core(40 + 8 * ((k + phase) % 3));
    end
  endtask

  // Rings of 8 words for span circuits from first, every other circuit off
  task automatic timejump_rings(int first, int span);
    for (int c = 0; c < model.circuits; c++)
      ring_override[c] = (c >= first && c < first + span) ? 8 : 0;
    for (int c = 0; c < SENDER_CIRCUITS; c++) begin
      traffic_circuit[c] = c >= first && c < first + span;
      if (!traffic_circuit[c]) begin
        generator_on[c] = 0;
        send_queue[c].delete();
      end
    end
    if (bus_valid && !traffic_circuit[bus_word.circuit])
      bus_valid = 0;
  endtask

  // Time base jumps under traffic
  task automatic run_timejump();
    int length;
    int span;
    int top;
    logic [31:0] lost;
    chip_reset(40);
    span = 32;
    top = model.circuits - span;
    select_circuits(0, 1, model.circuits);
    timejump_rings(0, span);
    set_up(2, 2, 8, 32, 64, 256, 0);
    length = slot_length();
    set_packets(2, 2, 63);
    traffic(1);
    wait_slot_edge(1, 4, 0);
    jump_burst(0, span, length, 0);
    jump_burst(0, span, length, 2);

    // a gap bridged by the own count, then a gap that ends in a jump
    time_gap = 3;
    wait_core(200);
    time_gap = 2;
    jump_time((longint'(256) + 10) * length + 3);
    wait_core(300);
    drain(6000);
    $display("BENCH INFO %0d packets broken by lost boundaries", model.broken_packets);
    if (model.broken_packets < span / 2)
      fail($sformatf("only %0d packets were broken by %0d jumps", model.broken_packets, span));

    // a disable ends every broken or open packet with a close in its circuit's slot
    traffic(1);
    wait_core(300);
    jump_burst(0, span, length, 1);
    enable_port(0);
    wait_closes_sent(2000);

    // the same on the highest circuits
    timejump_rings(top, span);
    configure_port(2, 2, 8, 32, 64);
    enable_port(1);
    wait_core(200);
    read_register(ADDR_LOST_FLITS, lost);
    model.rebase_lost(int'(lost[15:0]));
    traffic(1);
    wait_core(300);
    jump_burst(top, span, length, 0);
    jump_burst(top, span, length, 2);
    jump_burst(top, span, length, 3);
    wait_core(300);
    drain(6000);
    begin
      int count;
      count = 0;
      for (int c = 0; c < model.circuits; c++)
        count += model.broken_circuits[c];
      $display("BENCH INFO packets were broken on %0d of %0d circuits", count, model.circuits);
    end
    for (int phase = 1; phase < 4; phase += 2) begin
      traffic(1);
      wait_core(300);
      jump_burst(top, span, length, phase);
      enable_port(0);
      wait_core(100);
      enable_port(1);
      wait_core(600);
    end
    drain(6000);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Rings below the packet limit
  //--------------------------------------------------------------------------
  // A word without an end that fills its ring makes the packet over-long, since it can never be
  // read. The rest of the packet then arrives without a start and is dropped word by word.
  task automatic queue_long_packet(int c, int words);
    for (int i = 0; i < words; i++)
      queue_word(c, i == 0, i == words - 1, 20, 0);
  endtask

  // Every circuit takes an equal share of the buffer, well below the packet limit plus the round trip
  task automatic run_ring_share();
    int share;
    int a;
    int b;
    int tiny;
    chip_reset(40);
    share = 256 / model.circuits;
    a = 5;
    b = 6;
    tiny = 7;
    select_circuits(0, 1, model.circuits);
    $display("BENCH INFO %0d circuits with rings of %0d words, packet limit 8", model.circuits, share);

    // only a ring that runs past the buffer is refused
    write_register(addr_ring(a), {15'h0, 9'd7, 8'd250}, RESP_SLVERR);
    write_register(addr_ring(a), {15'h0, 9'd1, 8'd255}, RESP_OKAY);
    expect_register(addr_ring(a), 32'h1_FFFF, {15'h0, 9'd1, 8'd255});
    write_register(addr_ring(a), {15'h0, 9'd256, 8'd0}, RESP_OKAY);
    expect_register(addr_ring(a), 32'h1_FFFF, {15'h0, 9'd256, 8'd0});

    set_up(2, 8, share, 32, 64, 256, 0);
    set_packets(1, share, -1);
    traffic(1);
    wait_core(3000);
    traffic(0);
    wait_delivered(4000);

    // longer than the ring, and as long as the global limit
    queue_long_packet(a, share + 1);
    queue_packet(a, share, 63);
    queue_long_packet(b, 8);
    queue_packet(b, 2, 40);
    wait_delivered(4000);
    expect_counter(ADDR_OVERLONG, model.overlong, "OVERLONG");
    expect_counter(ADDR_DROPS, model.drops, "DROPS");

    // the global limit below the ring, and a ring of one word
    enable_port(0);
    ring_override[tiny] = 1;
    configure_port(2, 4, share, 32, 64);
    enable_port(1);
    traffic_circuit[tiny] = 0;
    queue_long_packet(a, 5);
    queue_packet(a, 4, 63);
    for (int i = 0; i < 4; i++)
      queue_packet(tiny, 1, 10 * i);
    queue_long_packet(tiny, 2);
    queue_packet(tiny, 1, 63);
    set_packets(1, 4, -1);
    traffic(1);
    wait_core(2000);
    drain(8000);
    finish_run();
  endtask

  // Returns after a re-advertise walk, judged from the pending counts that the walk set. Circuits
  // with 8 or more pending credits are served first, and within each class the turn goes to the
  // next circuit after the one served last, round robin by circuit number. Each return carries
  // all pending credits of its circuit or 15, and returns follow in consecutive clk_half cycles
  // while any credit is pending, since nothing else holds them back after a walk.
  task automatic check_walk_returns(string walk, int pending [128]);
    int previous;
    for (int i = 0; i < return_circuits.size(); i++) begin
      int c = return_circuits[i];
      int urgent_circuit = -1;
      int expected = -1;
      for (int x = 0; x < model.circuits; x++)
        if (pending[x] >= 8 && urgent_circuit < 0)
          urgent_circuit = x;
      if (c >= model.circuits || pending[c] == 0) begin
        fail($sformatf("%s: return %0d is for circuit %0d, which has nothing pending", walk, i, c));
        return;
      end
      if (urgent_circuit >= 0 && pending[c] < 8) begin
        fail($sformatf("%s: return %0d is for circuit %0d with %0d pending while circuit %0d has %0d",
                       walk, i, c, pending[c], urgent_circuit, pending[urgent_circuit]));
        return;
      end
      if (i > 0) begin
        for (int step = 1; step <= model.circuits && expected < 0; step++) begin
          int x = (previous + step) % model.circuits;
          if (urgent_circuit >= 0 ? pending[x] >= 8 : pending[x] > 0)
            expected = x;
        end
        if (c != expected) begin
          fail($sformatf("%s: return %0d is for circuit %0d, round robin after circuit %0d gives circuit %0d",
                         walk, i, c, previous, expected));
          return;
        end
        if (return_edges[i] != return_edges[i - 1] + 2)
          fail($sformatf("%s: %0d idle clk_half cycles between the returns of circuits %0d and %0d while credits were pending",
                         walk, (return_edges[i] - return_edges[i - 1]) / 2 - 1, previous, c));
      end
      if (return_counts[i] != (pending[c] > 15 ? 15 : pending[c]))
        fail($sformatf("%s: circuit %0d got %0d credits in one return with %0d pending", walk, c, return_counts[i], pending[c]));
      pending[c] -= return_counts[i];
      previous = c;
    end
    for (int c = 0; c < model.circuits; c++)
      if (pending[c] > 0) begin
        fail($sformatf("%s: circuit %0d still has %0d credits pending after %0d returns", walk, c, pending[c],
                       return_circuits.size()));
        return;
      end
  endtask

  // Records the returns that follow a walk until the ring sizes are back with the sender
  task automatic watch_walk_returns(int kind);
    int expected;
    int returned;
    longint deadline;
    expected = 0;
    foreach (active_circuits[i])
      expected += model.ring_size[active_circuits[i]];
    return_edges.delete();
    return_circuits.delete();
    return_counts.delete();
    return_watch_on = 1;
    case (kind)
      0: enable_port(1);
      1: begin
        @(core_tick);
        assert_resets(1, 0, 0);
        wait_core(CORE_RESET_CYCLES);
        release_resets();
      end
      default: begin
        @(core_tick);
        assert_resets(0, 1, 0);
        wait_core(HALF_RESET_CYCLES);
        release_resets();
      end
    endcase
    deadline = core_edge + 4 * (model.circuits + 8) + 400;
    do begin
      @(half_tick);
      returned = 0;
      foreach (return_counts[i])
        returned += return_counts[i];
    end while (returned < expected && core_edge < deadline);
    wait_half(8);
    return_watch_on = 0;
  endtask

  function automatic string walk_name(int layout, int kind);
    string walk;
    if (kind == 0)
      walk = "enable";
    else if (kind == 1)
      walk = "core reset";
    else
      walk = "half reset";
    return $sformatf("layout %0d, %s", layout, walk);
  endfunction

  // Return order after an enable, with every ring below 8 words so that no circuit is urgent.
  // Each ring circuit must get its whole ring back in one return, in round-robin order and in
  // consecutive clk_half cycles, since a turn given to a circuit with nothing pending wastes a
  // cycle of the credit output. Each circuit is left without a ring in two of the three layouts.
  task automatic run_credit_order();
    chip_reset(40);
    select_circuits(0, 1, model.circuits);
    for (int layout = 0; layout < 3; layout++) begin
      ring_override.delete();
      for (int c = 0; c < model.circuits; c++)
        ring_override[c] = (c % 3 == layout) ? 1 + (c / 3) % 7 : 0;
      if (layout > 0)
        enable_port(0);
      configure_port(2, 8, 0, 32, 64);
      watch_walk_returns(0);
      check_walk_returns(walk_name(layout, 0), model.ring_size);
    end
    drain(4000);
    finish_run();
  endtask

  // Return order after each kind of walk with urgent circuits. The last circuit is written last by
  // the walk, so its count must already steer the first choice after the clear. Rings of more than
  // 22 words stay urgent after their first return, so the turn must move on between them.
  task automatic run_credit_walk();
    int last;
    int layouts [3][int];
    chip_reset(40);
    last = model.circuits - 1;
    layouts[0][last] = 8;
    layouts[0][3] = 1;
    layouts[1][last] = 26;
    layouts[1][10] = 24;
    layouts[1][20] = 4;
    for (int c = 1; c < model.circuits; c += 3)
      layouts[2][c] = (c % 2 == 1) ? 8 + (c * 5) % 13 : 1 + (c / 3) % 7;
    layouts[2][last] = 17;

    for (int layout = 0; layout < 3; layout++) begin
      active_circuits.delete();
      ring_override.delete();
      for (int c = 0; c < model.circuits; c++)
        if (layouts[layout].exists(c) || model.ring_size[c] > 0) begin
          active_circuits.push_back(c);
          ring_override[c] = layouts[layout].exists(c) ? layouts[layout][c] : 0;
        end
      if (layout > 0)
        enable_port(0);
      configure_port(2, 8, 0, 32, 64);
      watch_walk_returns(0);
      check_walk_returns(walk_name(layout, 0), model.ring_size);
      for (int kind = 1; kind < 3; kind++) begin
        wait_core(100);
        watch_walk_returns(kind);
        check_walk_returns(walk_name(layout, kind), model.ring_size);
      end
    end
    drain(4000);
    finish_run();
  endtask

  // Returns after a half reset while the walked circuit's held words are read. One circuit owns a
  // 256-word ring and every slot, and a rate of 0 holds its words until PACE is raised. The half
  // reset falls while the ring drains, so the walk leaves well over 128 credits pending and each
  // return of 15 meets a read of the same circuit in its core cycle. Two passes leave different
  // numbers of words held when noc_ready rises.
  task automatic run_walk_reads();
    int c;
    int reads_in_reset;
    int held_at_ready [2];
    int target;
    longint deadline;
    chip_reset(40);
    c = model.circuits - 1;
    select_circuits(c, 1, 1);
    set_up(2, 8, 256, 0, 2, 256, 0);

    // one read per clk_half cycle from the assertion until noc_ready rises
    reads_in_reset = (HALF_RESET_CYCLES + 2 * model.circuits + 16) / 2;
    held_at_ready = '{32, 80};
    for (int pass = 0; pass < 2; pass++) begin
      deadline = core_edge + 6000;

      // fill the ring
      set_pace(c, 0, 2);
      wait_core(2 * model.circuits);
      for (int i = 0; i < 240; i++)
        queue_packet(c, 1, 63);
      while (!sender_idle() && core_edge < deadline)
        @(core_tick);
      wait_core(16);

      // drain it across a half reset
      set_pace(c, 255, 255);
      target = reads_in_reset + held_at_ready[pass];
      while (model.queued_words(c) > target && core_edge < deadline)
        @(core_tick);
      if (model.queued_words(c) > target) begin
        fail($sformatf("circuit %0d: %0d words still held after PACE was raised", c, model.queued_words(c)));
        break;
      end
      assert_resets(0, 1, 0);
      wait_core(HALF_RESET_CYCLES);
      release_resets();
      while (!ready_expected && core_edge < deadline)
        @(half_tick);
      $display("BENCH INFO circuit %0d: %0d words held when noc_ready rose after the half reset",
               c, model.queued_words(c));

      wait_delivered(3000);
      while (sender_credits[c] != model.ring_size[c] && core_edge < deadline)
        @(core_tick);
      wait_half(8);
      if (sender_credits[c] != model.ring_size[c]) begin
        fail($sformatf("circuit %0d: sender holds %0d credits once its ring has drained after the half reset, ring size %0d",
                       c, sender_credits[c], model.ring_size[c]));
        break;
      end
    end
    drain(4000);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // A packet cut at a lost boundary
  //--------------------------------------------------------------------------
  // Waits for the drive point the given number of core cycles before the boundary at count
  task automatic wait_before_count(longint count, int cycles);
    wait_for_count(count - 3);
    while (core_edge < edge_of_count(count) - cycles)
      @(core_tick);
  endtask

  // The jump is driven so that the clk_qtr edge qtr_before edges ahead of the boundary samples it
  task automatic jump_before_boundary(longint boundary_count, int qtr_before, longint target);
    wait_before_count(boundary_count, 4 * qtr_before + 6);
    jump_value = target;
    jump_pending = 1;
    while (jump_pending)
      @(qtr_tick);
  endtask

  // The first packet and the start of the second fill the circuit's slot at fill_slot. The jump
  // takes away the boundary of its next slot, two slots later, so reads issued toward it for the
  // second packet are lost, and the circuit is served again from resume_slot. Outcomes: 0 nothing
  // more of the second packet leaves, 1 it is closed, 2 it is closed or left whole, 3 the port is
  // disabled and enabled again before the close, which still leaves first in the next slot.
  task automatic cut_case(int c, int fill_slot, int resume_slot, int first_words, int second_words, int qtr_before,
                          int expected);
    int length;
    int epoch;
    int first_id;
    int second_id;
    int follow_id;
    int cuts_before;
    logic [31:0] lost;
    length = slot_length();
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + fill_slot - 12) * length);
    queue_packet(c, first_words, 63);
    queue_packet(c, second_words, 63);
    while (!sender_idle())
      @(half_tick);
    second_id = model.next_packet_id - 1;
    first_id = second_id - 1;
    queue_packet(9, 2, 63);
    cuts_before = model.cut_packets;

    jump_before_boundary((longint'(epoch) * 256 + fill_slot + 2) * length, qtr_before,
                         (longint'(epoch) * 256 + resume_slot - (expected == 3 ? 10 : 0)) * length + 2);
    wait_qtr(2);
    if (expected == 3) begin
      enable_port(0);
      enable_port(1);
    end
    queue_packet(c, 2, 63);
    while (!sender_idle())
      @(half_tick);
    follow_id = model.next_packet_id - 1;
    wait_slot_edge(epoch, resume_slot + 20, 0);

    $display("BENCH INFO circuit %0d, cut case %0d+%0d words, jump %0d clk_qtr edges before the boundary: first packet %0d flits, second %0d flits%s, next %0d flits",
             c, first_words, second_words, qtr_before, model.packets[first_id].sent_flits, model.packets[second_id].sent_flits,
             model.packets[second_id].closed ? " and closed" : "", model.packets[follow_id].sent_flits);
    if (model.packets[first_id].sent_flits != 2 * first_words)
      fail($sformatf("packet %0d of %0d words left %0d flits before the jump", first_id, first_words, model.packets[first_id].sent_flits));
    if (model.packets[follow_id].sent_flits != 4 || model.packets[follow_id].state != model.PACKET_DONE)
      fail($sformatf("packet %0d after the cut left %0d of its 4 flits", follow_id, model.packets[follow_id].sent_flits));
    case (expected)
      0: begin
        if (model.packets[second_id].sent_flits != 0)
          fail($sformatf("packet %0d lost its start at the jump, but %0d of its flits left", second_id, model.packets[second_id].sent_flits));
      end
      1: begin
        if (!model.packets[second_id].closed || model.packets[second_id].sent_flits != 16 - 2 * first_words + 1)
          fail($sformatf("packet %0d was not closed with one flit after the cut (%0d flits, closed %0d)",
                         second_id, model.packets[second_id].sent_flits, model.packets[second_id].closed));
        if (model.cut_packets != cuts_before + 1)
          fail($sformatf("the jump cut %0d packets, expected 1", model.cut_packets - cuts_before));
      end
      3: begin
        if (!model.packets[second_id].closed || model.packets[second_id].sent_flits != 16 - 2 * first_words + 1)
          fail($sformatf("packet %0d was cut before a disable and not closed with one flit after it (%0d flits, closed %0d)",
                         second_id, model.packets[second_id].sent_flits, model.packets[second_id].closed));
        read_register(ADDR_LOST_FLITS, lost);
        model.rebase_lost(int'(lost[15:0]));
      end
      default: begin
        if (!model.packets[second_id].closed && model.packets[second_id].sent_flits != 2 * second_words)
          fail($sformatf("packet %0d neither left whole nor was closed (%0d flits)", second_id, model.packets[second_id].sent_flits));
      end
    endcase
  endtask

  task automatic run_cut_packet();
    select_circuits(5, 4, 2);
    active_circuits.push_back(36);
    for (int s = 0; s < 256; s++)
      calendar_custom[s] = -1;
    calendar_custom[100] = 5;
    calendar_custom[101] = 9;
    calendar_custom[102] = 5;
    calendar_custom[110] = 36;
    calendar_custom[111] = 9;
    calendar_custom[112] = 36;
    for (int s = 150; s < 256; s++)
      calendar_custom[s] = (s % 2 == 1) ? 9 : (s < 200) ? 5 : 36;
    bring_up(2, 8, 16, 32, 64, 256, 0);

    // words 0 and 1 left, later words read ahead for the lost boundary
    cut_case(5, 100, 150, 6, 6, 0, 1);
    // the start itself read ahead
    cut_case(5, 100, 150, 8, 6, 0, 0);
    // the end word read ahead
    cut_case(5, 100, 150, 6, 3, 0, 1);
    // the jump seen one clk_qtr cycle earlier
    cut_case(5, 100, 150, 6, 6, 1, 2);
    // a disable empties the ring, and the close still owed leaves after it
    cut_case(5, 100, 150, 6, 6, 0, 3);
    cut_case(36, 110, 200, 6, 6, 0, 1);
    cut_case(36, 110, 200, 6, 6, 0, 3);
    $display("BENCH INFO %0d packets cut, %0d of them closed with mac_eop and mac_error", model.cut_packets, model.closed_packets);

    // the same jumps under random traffic on both circuits
    set_packets(1, 8, -1);
    traffic(1);
    for (int k = 0; k < 6; k++) begin
      int epoch = epoch_now() + 1;
      jump_time((longint'(epoch) * 256 + 148) * slot_length() + k % 4);
      wait_slot_edge(epoch, 160 + 2 * (k % 3), 0);
      jump_before_boundary((longint'(epoch) * 256 + 170 + k) * slot_length(), k % 2,
                           (longint'(epoch) * 256 + 150) * slot_length() + 1);
      wait_core(400);
    end
    drain(8000);
    $display("BENCH INFO %0d packets cut, %0d of them closed with mac_eop and mac_error", model.cut_packets, model.closed_packets);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Packets left open by a CTRL.enable fall
  //--------------------------------------------------------------------------
  // A write requested at a clk_half drive point has its address handshake four core edges later
  task automatic wait_write_slot(longint address_edge);
    while (core_edge < address_edge - 4)
      @(core_tick);
    if (core_edge != address_edge - 4 || !clk_half_bench)
      fail($sformatf("a write handshake at edge %0d cannot be placed from edge %0d", address_edge, core_edge));
    if (write_request)
      fail($sformatf("the write channel is still busy when the write for edge %0d is due", address_edge));
  endtask

  function automatic void check_address_edge(longint address_edge, string what);
    if (last_aw_edge != address_edge)
      fail($sformatf("%s: address handshake at edge %0d, wanted %0d", what, last_aw_edge, address_edge));
  endfunction

  // The watched circuit's flits, as edges after the reference edge
  function automatic string watched_text(longint reference, string name);
    string text = "";
    foreach (watched_edges[i])
      text = {text, $sformatf(" %s@%s%s%0d", watched_kinds[i], name, watched_edges[i] >= reference ? "+" : "",
                              watched_edges[i] - reference)};
    return text == "" ? " none" : text;
  endfunction

  // From edge b on, the watched circuit sends one close at b+2 and then, when words are expected,
  // the first flit of its next packet at b+4. Earlier flits are not judged.
  function automatic void expect_close_first(longint b, bit words, string when);
    int first = -1;
    foreach (watched_edges[i])
      if (first < 0 && watched_edges[i] >= b)
        first = i;
    if (first < 0 || watched_edges[first] != b + 2 || watched_kinds[first] != "close")
      fail($sformatf("circuit %0d %s: no close flit at b+2 (boundary edge %0d), flits seen:%s",
                     watched_circuit, when, b, watched_text(b, "b")));
    else if (words && (first + 1 >= watched_edges.size() || watched_edges[first + 1] != b + 4 ||
                       watched_kinds[first + 1] != "sop"))
      fail($sformatf("circuit %0d %s: the close is not followed by a mac_sop flit at b+4, flits seen:%s",
                     watched_circuit, when, watched_text(b, "b")));
    else if (!words && first + 1 < watched_edges.size())
      fail($sformatf("circuit %0d %s: flits after the close with no words queued, flits seen:%s",
                     watched_circuit, when, watched_text(b, "b")));
  endfunction

  // STATUS reads with the edges of their address handshake and of their data
  longint status_address_edges [$];
  longint status_data_edges [$];
  bit     status_pending [$];

  task automatic poll_closes_pending(longint until_edge);
    logic [31:0] status;
    status_address_edges.delete();
    status_data_edges.delete();
    status_pending.delete();
    while (core_edge < until_edge) begin
      read_register(ADDR_STATUS, status);
      status_address_edges.push_back(last_ar_edge);
      status_data_edges.push_back(core_edge);
      status_pending.push_back(status[5]);
    end
  endtask

  // The bit is 1 from the fall until about the cycle in which the close reaches the pins at
  // close_pins. A read returns the value of one cycle between its handshake and its data, so
  // only reads wholly inside either span, two cycles clear of the close, are judged, and each
  // span needs one.
  function automatic void check_pending_reads(longint fall_by, longint close_pins);
    int high = 0;
    int low = 0;
    string text = "";
    foreach (status_pending[i]) begin
      text = {text, $sformatf(" %0d@%0d..%0d", status_pending[i], status_address_edges[i] - close_pins,
                              status_data_edges[i] - close_pins)};
      if (status_address_edges[i] >= fall_by && status_data_edges[i] <= close_pins - 2) begin
        high++;
        if (status_pending[i] !== 1'b1)
          fail($sformatf("STATUS.closes_pending read 0 between the fall (by edge %0d) and the close at edge %0d (read from edge %0d to %0d)",
                         fall_by, close_pins, status_address_edges[i], status_data_edges[i]));
      end else if (status_address_edges[i] >= close_pins + 2) begin
        low++;
        if (status_pending[i] !== 1'b0)
          fail($sformatf("STATUS.closes_pending read 1 after the close at edge %0d (read from edge %0d to %0d)",
                         close_pins, status_address_edges[i], status_data_edges[i]));
      end
    end
    $display("BENCH INFO STATUS.closes_pending reads, value@handshake..data relative to the close:%s", text);
    if (high == 0 || low == 0)
      fail($sformatf("STATUS was read %0d times while the close was owed and %0d times after it, one of each is needed",
                     high, low));
  endfunction

  // Slots of 16 core cycles. Circuit a owns slots 40 and 43, so the boundary of its next slot is
  // 32 cycles after the last word of slot 40. Circuit b owns slot 80 alone. Circuits c and d fill a
  // slot, lose the next one to a jump and resume later; d owns two slots there so the rest of its
  // cut packet is read across the fall. Late in the run calendar A takes B's layout without slot
  // 80, for a swap during a disable.
  task automatic run_disable_close();
    int a;
    int b;
    int c;
    int d;
    int length;
    int epoch;
    int packet_id;
    int flits_at_fall;
    longint fill;
    longint start;
    longint boundary;
    longint fall_address;
    longint fall_response;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    chip_reset(40);
    a = model.circuits > 32 ? 32 : model.circuits - 1;
    b = 20;
    c = 24;
    d = 28;
    select_circuits(b, 4, 3);
    active_circuits.push_back(a);
    ring_override[d] = 24;
    for (int s = 0; s < 256; s++)
      calendar_custom[s] = -1;
    calendar_custom[40] = a;
    calendar_custom[43] = a;
    calendar_custom[80] = b;
    calendar_custom[120] = c;
    calendar_custom[122] = c;
    calendar_custom[160] = c;
    calendar_custom[200] = d;
    calendar_custom[202] = d;
    calendar_custom[230] = d;
    calendar_custom[231] = d;
    set_up(2, 16, 16, 32, 64, 256, 0);
    length = slot_length();
    expect_closes_pending(0);

    // The packet's first word is the last one of slot 40. CTRL.enable is cleared 8 cycles after its
    // first flit and set again 22 cycles after it, so the close must be the first flit of slot 43.
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 28) * length);
    queue_packet(a, 7, 63);
    queue_packet(a, 4, 63);
    while (!sender_idle())
      @(half_tick);
    packet_id = model.next_packet_id - 1;
    watch_circuit(a);
    fill = edge_of_count((longint'(epoch) * 256 + 40) * length);
    start = fill + 16;
    boundary = edge_of_count((longint'(epoch) * 256 + 43) * length);
    wait_write_slot(start + 8);
    clear_enable();
    check_address_edge(start + 8, "CTRL = 0");
    fall_address = last_aw_edge;
    fall_response = last_bresp_edge;
    fork
      settle_disable();
      poll_closes_pending(boundary + 24);
      begin
        wait_write_slot(start + 22);
        enable_port(1);
        check_address_edge(start + 22, "CTRL = 1");
      end
    join
    $display("BENCH INFO circuit %0d, fall in mid-packet: CTRL = 0 handshake at t+%0d, response at t+%0d, boundary at t+%0d, flits:%s",
             a, fall_address - start, fall_response - start, boundary - start, watched_text(start, "t"));
    if (model.packets[packet_id].sent_flits != 3 || !model.packets[packet_id].closed ||
        watched_edges.size() != 17 || watched_edges[14] != start || watched_kinds[14] != "sop")
      fail($sformatf("circuit %0d: packet %0d did not start at edge t = %0d and end with its close (%0d flits, closed %0d), flits seen:%s",
                     a, packet_id, start, model.packets[packet_id].sent_flits, model.packets[packet_id].closed,
                     watched_text(start, "t")));
    expect_close_first(boundary, 0, "after a disable of 14 cycles in mid-packet");
    check_pending_reads(fall_response, boundary + 2);
    expect_closes_pending(0);

    // Left disabled until the circuit's slot in the next epoch
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 68) * length);
    queue_packet(b, 12, 63);
    while (!sender_idle())
      @(half_tick);
    watch_circuit(b);
    fill = edge_of_count((longint'(epoch) * 256 + 80) * length);
    wait_write_slot(fill + 24);
    enable_port(0);
    expect_closes_pending(1);
    wait_slot_edge(epoch + 1, 70, 0);
    expect_closes_pending(1);
    wait_slot_edge(epoch + 1, 82, 0);
    boundary = edge_of_count((longint'(epoch + 1) * 256 + 80) * length);
    expect_close_first(boundary, 0, "with the port left disabled");
    expect_closes_pending(0);
    enable_port(1);

    // A close owed at a lost boundary is kept through the fall, and goes ahead of the next packet
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 108) * length);
    queue_packet(c, 6, 63);
    queue_packet(c, 6, 63);
    while (!sender_idle())
      @(half_tick);
    watch_circuit(c);
    jump_before_boundary((longint'(epoch) * 256 + 122) * length, 0, (longint'(epoch) * 256 + 130) * length + 2);
    wait_qtr(2);
    enable_port(0);
    expect_closes_pending(1);
    enable_port(1);
    queue_packet(c, 2, 63);
    wait_slot_edge(epoch, 162, 0);
    boundary = edge_of_count((longint'(epoch) * 256 + 160) * length);
    expect_close_first(boundary, 1, "after a close owed at a lost boundary met a fall");
    expect_closes_pending(0);

    // The fall comes while the rest of a packet cut at a lost boundary is read and discarded,
    // after its close
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 188) * length);
    queue_packet(d, 6, 63);
    queue_packet(d, 16, 63);
    while (!sender_idle())
      @(half_tick);
    packet_id = model.next_packet_id - 1;
    watch_circuit(d);
    jump_before_boundary((longint'(epoch) * 256 + 202) * length, 0, (longint'(epoch) * 256 + 218) * length + 2);
    boundary = edge_of_count((longint'(epoch) * 256 + 230) * length);
    wait_write_slot(boundary);
    enable_port(0);
    check_address_edge(boundary, "CTRL = 0");
    $display("BENCH INFO circuit %0d, fall while the rest of a cut packet is discarded: CTRL = 0 handshake at b+%0d, response at b+%0d, packet %0d left %0d flits, flits:%s",
             d, last_aw_edge - boundary, last_bresp_edge - boundary, packet_id, model.packets[packet_id].sent_flits,
             watched_text(boundary, "b"));
    wait_slot_edge(epoch, 234, 0);
    expect_close_first(boundary, 0, "when the port is disabled during the discard");
    expect_closes_pending(0);
    enable_port(1);
    queue_packet(d, 2, 63);
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 188) * length);
    wait_slot_edge(epoch, 202, 0);
    boundary = edge_of_count((longint'(epoch) * 256 + 200) * length);
    if (watched_edges.size() < 4 || watched_edges[watched_edges.size() - 4] != boundary + 2 ||
        watched_kinds[watched_edges.size() - 4] != "sop")
      fail($sformatf("circuit %0d: the packet after the disable did not leave whole from b+2, flits seen:%s",
                     d, watched_text(boundary, "b")));

    // A close in flight at a lost boundary is owed again and leaves in the first slot served after
    // the relock, without a count in LOST_FLITS
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 68) * length);
    queue_packet(b, 12, 63);
    while (!sender_idle())
      @(half_tick);
    watch_circuit(b);
    fill = edge_of_count((longint'(epoch) * 256 + 80) * length);
    wait_write_slot(fill + 24);
    enable_port(0);
    read_register(ADDR_LOST_FLITS, lost_before);
    jump_time((longint'(epoch + 1) * 256 + 60) * length);
    jump_before_boundary((longint'(epoch + 1) * 256 + 80) * length, 0, (longint'(epoch + 1) * 256 + 60) * length + 2);
    expect_closes_pending(1);
    wait_slot_edge(epoch + 1, 81, 0);
    boundary = edge_of_count((longint'(epoch + 1) * 256 + 80) * length);
    expect_close_first(boundary, 0, "after its close was dropped at a lost boundary");
    read_register(ADDR_LOST_FLITS, lost_after);
    if (lost_after[15:0] !== lost_before[15:0])
      fail($sformatf("LOST_FLITS went from %0d to %0d when only a close was dropped", lost_before[15:0], lost_after[15:0]));
    expect_closes_pending(0);

    // A swap during the disable to a calendar with no slot for the circuit
    calendar_custom[80] = -1;
    write_calendar_range(0, 255, 0);
    calendar_custom[80] = b;
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 68) * length);
    enable_port(1);
    queue_packet(b, 12, 63);
    while (!sender_idle())
      @(half_tick);
    watch_circuit(b);
    fill = edge_of_count((longint'(epoch) * 256 + 80) * length);
    wait_write_slot(fill + 24);
    enable_port(0);
    request_swap(0);
    expect_closes_pending(1);
    flits_at_fall = watched_edges.size();
    if (!mac_open[b])
      fail($sformatf("circuit %0d: no packet open on the pins after the fall, flits seen:%s", b, watched_text(fill, "b")));

    // Time runs without a jump, so slot 80 of the next epoch passes with calendar A active
    wait_slot_edge(epoch + 1, 1, 0);
    expect_active(epoch + 1, 0);
    expect_closes_pending(1);
    wait_slot_edge(epoch + 1, 84, 0);
    expect_closes_pending(1);
    request_swap(0);
    wait_slot_edge(epoch + 2, 1, 0);
    expect_active(epoch + 2, 0);
    expect_closes_pending(1);

    // Calendar B again, and the close is the first flit of slot 80
    boundary = edge_of_count((longint'(epoch + 2) * 256 + 80) * length);
    wait_slot_edge(epoch + 2, 77, 0);
    start = core_edge;
    poll_closes_pending(boundary + 24);
    $display("BENCH INFO circuit %0d, swaps during a disable: %0d flits up to the fall, then:%s", b, flits_at_fall,
             watched_text(boundary, "b"));
    if (watched_edges.size() != flits_at_fall + 1)
      fail($sformatf("circuit %0d sent %0d flits after the fall, expected exactly one close, flits seen:%s",
                     b, watched_edges.size() - flits_at_fall, watched_text(boundary, "b")));
    expect_close_first(boundary, 0, "after a swap to a calendar without its slot and a swap back");
    check_pending_reads(start, boundary + 2);
    expect_closes_pending(0);

    // A core reset clears a close still owed
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 68) * length);
    enable_port(1);
    queue_packet(b, 12, 63);
    while (!sender_idle())
      @(half_tick);
    watch_circuit(b);
    fill = edge_of_count((longint'(epoch) * 256 + 80) * length);
    wait_write_slot(fill + 24);
    enable_port(0);
    expect_closes_pending(1);
    @(core_tick);
    assert_resets(1, 0, 0);
    wait_core(CORE_RESET_CYCLES);
    release_resets();
    @(half_tick);
    wait_clear(800);
    expect_closes_pending(0);
    epoch = epoch_now() + 1;
    jump_time((longint'(epoch) * 256 + 68) * length);
    wait_slot_edge(epoch, 82, 0);
    if (watched_edges.size() != 16)
      fail($sformatf("circuit %0d sent a flit after a core reset cleared its close, flits seen:%s",
                     b, watched_text(fill, "b")));
    enable_port(1);
    watch_circuit(-1);
    drain(4000);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Words whose tag has an uncorrectable error
  //--------------------------------------------------------------------------
  // Two tag bits flipped: the end bit with a valid-bytes bit, and two valid-bytes bits
  localparam logic [31:0] INJECT_TAG_END = 32'h8090_2408;
  localparam logic [31:0] INJECT_TAG_BYTES = 32'h8090_2809;

  // Word bad_word of a packet of the given length takes the injection, and a 2-word packet follows.
  // With jump set, the boundary after the packet's first flit is lost, so the word is among the
  // rest of a cut packet that the egress discards. Its end bit cannot be trusted, so the discard
  // runs on to the packet's last word and stops ahead of the next start. Without the jump the
  // word is sent, its last flit ends the packet and the words behind it are discarded.
  task automatic tag_case(int c, int words, int bad_word, logic [31:0] inject, bit jump);
    int length;
    int packet_id;
    int follow_id;
    longint deadline;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    length = slot_length();
    jump_time((longint'(epoch_now() + 1) * 256 + 2) * length);
    read_register(ADDR_LOST_FLITS, lost_before);

    // the INJECT write goes while the ingress is quiet, so the injected word is the next one written
    for (int i = 1; i <= words; i++) begin
      if (i == bad_word) begin
        while (!sender_idle())
          @(half_tick);
        write_register(ADDR_INJECT, inject, RESP_OKAY);
        model.arm_injection(model.ECC_BAD_TAG);
      end
      queue_word(c, i == 1, i == words, 63, 0);
    end
    queue_packet(c, 2, 63);
    while (!sender_idle())
      @(half_tick);
    follow_id = model.next_packet_id - 1;
    packet_id = follow_id - 1;

    // Once the first flit has left, the count jumps by 9 one clk_qtr cycle before the next boundary
    if (jump) begin
      longint boundary;
      deadline = core_edge + 2000;
      while (model.packets[packet_id].sent_flits == 0 && core_edge < deadline)
        @(core_tick);
      boundary = ((time_sample_count >> model.slot_shift) + 1) << model.slot_shift;
      if (edge_of_count(boundary) - 10 <= core_edge)
        boundary += length;
      jump_before_boundary(boundary, 1, boundary + 8);
    end
    wait_delivered(3000);
    read_register(ADDR_LOST_FLITS, lost_after);

    $display("BENCH INFO circuit %0d, %0d-word packet with an uncorrectable tag on word %0d (INJECT %h), jump %0d: %0d flits, closed %0d, next %0d flits, %0d lost flits",
             c, words, bad_word, inject, jump, model.packets[packet_id].sent_flits, model.packets[packet_id].closed,
             model.packets[follow_id].sent_flits, lost_after[15:0] - lost_before[15:0]);
    if (jump) begin
      if (!model.packets[packet_id].closed)
        fail($sformatf("packet %0d was cut after its first flit had left, but was not closed (%0d flits)",
                       packet_id, model.packets[packet_id].sent_flits));
      // Only flits of reads in flight toward the lost boundary count, and the discarded rest does not
      if (lost_after[15:0] == lost_before[15:0] || int'(lost_after[15:0] - lost_before[15:0]) > 2 * model.LOST_WORD_WINDOW)
        fail($sformatf("LOST_FLITS went from %0d to %0d at one lost boundary", lost_before[15:0], lost_after[15:0]));
    end else begin
      if (model.packets[packet_id].sent_flits != 2 * bad_word)
        fail($sformatf("packet %0d left %0d flits, expected the %0d of its words up to the one with the uncorrectable tag",
                       packet_id, model.packets[packet_id].sent_flits, bad_word));
      if (lost_after[15:0] != lost_before[15:0])
        fail($sformatf("LOST_FLITS went from %0d to %0d without a lost boundary", lost_before[15:0], lost_after[15:0]));
    end
    if (model.packets[follow_id].sent_flits != 4 || model.packets[follow_id].state != model.PACKET_DONE)
      fail($sformatf("packet %0d after the word with the uncorrectable tag left %0d of its 4 flits",
                     follow_id, model.packets[follow_id].sent_flits));
  endtask

  task automatic run_tag_discard();
    int c;
    select_circuits(5, 1, 1);
    c = active_circuits[0];
    bring_up(2, 32, 40, 64, 255, 64, 0);
    tag_case(c, 32, 20, INJECT_TAG_END, 1);
    tag_case(c, 32, 32, INJECT_TAG_END, 1);
    tag_case(c, 12, 6, INJECT_TAG_END, 0);
    tag_case(c, 12, 6, INJECT_TAG_BYTES, 0);
    expect_counter(ADDR_ECC_UNCORRECTED, model.ecc_uncorrected, "ECC_UNCORRECTED");
    jump_time((longint'(epoch_now() + 1) * 256 + 2) * slot_length());
    drain(4000);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // A word held at the ingress across a credit clear
  //--------------------------------------------------------------------------
  // The sender puts a word of the middle of a packet on the bus while noc_ready is low, and the
  // clear that ends the reset or the disable must take it back. Kinds: 0 core reset, 1 half reset,
  // 2 CTRL.enable off and on.
  task automatic hold_across_clear(int c, int kind);
    longint sent_before;
    int clears_before;
    int waited;
    sender_hold[c] = 1;
    queue_packet(c, 4, 63);
    sent_before = words_sent;
    sender_hold[c] = 0;
    while (words_sent < sent_before + 2)
      @(half_tick);
    sender_hold[c] = 1;
    if (bus_valid && bus_word.circuit == c)
      bus_valid = 0;
    drive_bus();

    if (kind == 2)
      enable_port(0);
    else
      assert_resets(kind == 0, kind == 1, 0);
    waited = 0;
    while (sample_noc_ready !== 1'b0 && waited < 100) begin
      @(half_tick);
      waited++;
    end
    @(half_tick);
    sender_hold[c] = 0;
    wait_half(4);
    if (!(bus_valid && bus_word.circuit == c && !bus_word.sop && !bus_word.eop))
      fail($sformatf("circuit %0d: the sender is not holding the middle word of its packet", c));

    clears_before = clears_seen;
    if (kind == 2)
      enable_port(1);
    else begin
      wait_core(reset_cycles(kind == 0, kind == 1, 0));
      release_resets();
    end
    waited = 0;
    while (clears_seen == clears_before && waited < 4 * model.circuits + 100) begin
      @(half_tick);
      waited++;
    end
    sender_hold[c] = 1;
    if (clears_seen == clears_before)
      fail("no credit clear after the held word");
    if (bus_valid && bus_word.circuit == c)
      fail($sformatf("circuit %0d: the held word is still offered after the clear", c));

    // every credit is home before the held word may go
    waited = 0;
    while (!ready_expected && waited < 4 * model.circuits + 100) begin
      @(half_tick);
      waited++;
    end
    wait_half(2 * model.circuits + 40);
    foreach (active_circuits[i]) begin
      int x = active_circuits[i];
      if (sender_credits[x] != model.ring_size[x])
        fail($sformatf("circuit %0d: %0d credits after the clear with an empty ring of %0d words",
                       x, sender_credits[x], model.ring_size[x]));
    end
    sender_hold[c] = 0;
    wait_delivered(3000);
  endtask

  task automatic run_clear_waiting();
    select_circuits(5, 4, 3);
    bring_up(3, 8, 16, 32, 64, 256, 0);
    set_packets(1, 6, -1);
    traffic(1);
    wait_core(400);
    traffic(0);
    wait_delivered(3000);
    hold_across_clear(5, 0);
    expect_counter(ADDR_DROPS, model.drops, "DROPS");
    hold_across_clear(9, 1);
    hold_across_clear(13, 2);
    traffic(1);
    wait_core(400);
    drain(4000);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Ports closed until the first sync pulse
  //--------------------------------------------------------------------------
  // Keeps every ready and valid output at 0 from now until the domains have had their minimum
  // reset on aligned clocks after the pulse, then lets the bench judge the port again.
  task automatic pulse_after_quiet(int quiet_cycles, int offset, string reason);
    longint sample_edge;
    model_checks_on = 0;
    quiet_failed = 0;
    quiet_reason = reason;
    quiet_check_on = 1;
    wait_core(quiet_cycles);
    send_sync(offset);
    sample_edge = core_edge;
    if (bus_valid && bus_word.probe) begin
      bus_valid = 0;
      drive_bus();
    end
    quiet_reason = $sformatf("within %0d core cycles of the first sync pulse, sampled at edge %0d", SYNC_TO_RELEASE, sample_edge);
    while (core_edge <= sample_edge + SYNC_TO_RELEASE)
      @(core_tick);
    quiet_check_on = 0;
    model_checks_on = 1;
    clear_allowed = 1;
    clear_expected = 1;
    clear_deadline = core_edge + 2 * (model.circuits + 8);
    tracker_release_edge = core_edge;
    tracker_lock_uncertain = 1;
    tracker_locked = 0;
    wait_core(8);
    phase_check_on = 1;
    mac_check_on = 1;
  endtask

  task automatic run_sync_first();
    logic [31:0] identity;
    int response;
    bit read_done;
    select_circuits(2, 5, 6);

    // chip reset released long before the first pulse, with requests waiting on every port
    @(core_tick);
    assert_resets(1, 1, 1);
    wait_core(CHIP_RESET_CYCLES);
    release_resets();
    send_probe(active_circuits[0]);
    read_done = 0;
    fork
      begin
        axi_read(ADDR_ID, identity, response);
        read_done = 1;
      end
    join_none
    pulse_after_quiet(400, 0, "after a chip reset and before the first sync pulse");
    wait (read_done);
    if (response != RESP_OKAY || identity[31:16] !== 16'h5EF0)
      fail($sformatf("ID read waiting since before the pulse: response %0d, data %h", response, identity));
    read_identity();
    set_up(4, 8, 16, 32, 64, 256, 0);
    write_calendar_range(0, 255, 0);
    calendar_both_written = 1;
    set_packets(1, 8, -1);
    traffic(1);
    wait_core(600);

    // a reset of one domain alone does not wait for a pulse
    @(core_tick);
    assert_resets(1, 0, 0);
    wait_core(CORE_RESET_CYCLES);
    release_resets();
    @(half_tick);
    wait_clear(800);
    wait_core(300);
    @(core_tick);
    assert_resets(0, 1, 0);
    wait_core(HALF_RESET_CYCLES);
    release_resets();
    @(half_tick);
    wait_clear(800);
    wait_core(300);

    // a pulse during the chip reset does not open the ports
    traffic(0);
    wait_delivered(3000);
    @(core_tick);
    assert_resets(1, 1, 1);
    wait_core(12);
    send_sync(1);
    phase_locked = 0;
    phase_check_on = 0;
    wait_core(CHIP_RESET_CYCLES);
    release_resets();
    read_done = 0;
    fork
      begin
        axi_read(ADDR_CONFIG, identity, response);
        read_done = 1;
      end
    join_none
    pulse_after_quiet(300, 2, "after a chip reset whose only sync pulse came during the reset");
    wait (read_done);
    if (response != RESP_OKAY || identity !== 32'h0804)
      fail($sformatf("CONFIG read waiting since before the pulse: response %0d, data %h", response, identity));
    configure_port(configured_shift, configured_packet_limit, configured_ring_words, configured_rate, configured_burst);
    enable_port(1);
    traffic(1);
    wait_core(1200);
    drain(4000);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Resets asserted against a ring write
  //--------------------------------------------------------------------------
  logic [16:0] ring_expected [128];

  task automatic check_layout(int target, logic [16:0] written, string after);
    logic [31:0] data;
    for (int c = 0; c < model.circuits; c++) begin
      read_register(addr_ring(c), data);
      if (c == target && data[16:0] === written && written !== ring_expected[c]) begin
        ring_expected[c] = written;
        model.set_ring(c, int'(written[7:0]), int'(written[16:8]));
      end else if (data[16:0] !== ring_expected[c])
        fail($sformatf("RING[%0d] reads %h after %s, expected %h", c, data[16:0], after, ring_expected[c]));
    end
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0104);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    expect_register(addr_pace(0), 32'hFFFF_FFFF, 32'h0000_0A03);
  endtask

  // The reset falls delay_steps tenths of a core cycle after the drive point, offset core
  // cycles after the write was put on the bus
  task automatic reset_against_write(int kind, int offset, int delay_steps);
    logic [16:0] written;
    int target;
    int response;
    bit write_done;
    longint asserted_edge;
    string after;
    target = 5;
    written = ring_expected[target] ^ {9'd1, 8'h11};
    after = $sformatf("a %s reset %0d.%0d core cycles into a write of RING[%0d]",
                      kind == 0 ? "core" : kind == 1 ? "half" : "qtr", offset, delay_steps, target);
    // A core reset holds the response back until it ends, so the write is not waited for here
    write_done = 0;
    fork
      begin
        axi_write(addr_ring(target), {15'h0, written}, response);
        write_done = 1;
      end
    join_none
    wait_core(offset);
    asserted_edge = core_edge;
    assert_resets_after(kind == 0, kind == 1, kind == 2, period_ns * delay_steps / 10.0);
    while (core_edge < asserted_edge + reset_cycles(kind == 0, kind == 1, kind == 2) + 1)
      @(core_tick);
    release_resets();
    wait (write_done);
    if (kind == 2)
      wait_core(40);
    else begin
      @(half_tick);
      wait_clear(800);
    end
    if (response == RESP_OKAY) begin
      ring_expected[target] = written;
      model.set_ring(target, int'(written[7:0]), int'(written[16:8]));
    end else if (response != RESP_LOST)
      fail($sformatf("write of RING[%0d] around the reset: response %0d", target, response));
    check_layout(target, written, after);
  endtask

  task automatic run_reset_assert();
    chip_reset(40);
    write_register(ADDR_CONFIG, 32'h0000_0104, RESP_OKAY);
    model.set_config(4, 1);
    write_register(addr_pace(0), 32'h0000_0A03, RESP_OKAY);
    for (int c = 0; c < model.circuits; c++) begin
      int base = (c * 37) % 200;
      int size = 7 + (c * 5) % 40;
      ring_expected[c] = {9'(size), 8'(base)};
      write_register(addr_ring(c), {15'h0, ring_expected[c]}, RESP_OKAY);
      model.set_ring(c, base, size);
    end
    check_layout(-1, '0, "the layout was written");

    for (int offset = 0; offset < 12; offset++)
      reset_against_write(1, offset, (offset % 3) * 3 + 1);
    for (int offset = 1; offset < 12; offset += 3)
      reset_against_write(0, offset, offset % 7 + 1);
    reset_against_write(2, 2, 5);
    reset_against_write(2, 5, 9);
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Start-up
  //--------------------------------------------------------------------------
  // Bench state that every test starts from. The clocks, the edge count and the error count
  // carry on from one test of a run to the next.
  task automatic clear_bench_state();
    phase_check_from = 0;
    phase_check_on = 0;
    half_outputs_previous = '0;
    mac_flits_total = 0;
    last_mac_edge = 0;
    watch_circuit(-1);
    noc_valid = 0;
    noc_data = '0;
    noc_circuit = '0;
    noc_sop = 0;
    noc_eop = 0;
    noc_bytes = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    time_valid = 0;
    time_count = '0;
    sample_noc_ready = 0;
    sample_credit_valid = 0;
    sample_credit_circuit = '0;
    sample_credit_count = '0;
    sample_credit_clear = 0;
    sample_awready = 0;
    sample_wready = 0;
    sample_bvalid = 0;
    sample_bresp = '0;
    sample_arready = 0;
    sample_rvalid = 0;
    sample_rdata = '0;
    sample_rresp = '0;
    core_reset_on = 0;
    half_reset_on = 0;
    qtr_reset_on = 0;
    ready_blocked = 0;
    ready_blocked_after = 0;
    clear_expected = 0;
    clear_deadline = 0;
    noc_ready_barred = 1;
    noc_ready_barred_after = 0;
    last_clear_edge = -10;
    awaiting_ready = 0;
    ready_expected = 0;
    axi_held = 0;
    clear_allowed = 1;
    reset_since_clear = 0;
    ready_deadline = 0;
    half_quiet_after = 0;
    returns_in_reset = 0;
    clears_seen = 0;
    bus_probe_refused = 0;
    for (int c = 0; c < SENDER_CIRCUITS; c++) begin
      sender_credits[c] = 0;
      generator_on[c] = 0;
      generator_bytes[c] = -1;
      send_queue[c].delete();
    end
    for (int c = 0; c < 128; c++)
      circuit_flits[c] = 0;
    for (int c = 0; c < SENDER_CIRCUITS; c++)
      traffic_circuit[c] = 0;
    bus_valid = 0;
    bus_word = '{data: '0, circuit: 0, sop: 0, eop: 0, bytes: 0, forced: 0, probe: 0};
    sender_pointer = 0;
    generator_min_words = 1;
    generator_max_words = 8;
    words_sent = 0;
    last_word_edge = 0;
    measure_on = 0;
    ingress_window_first = 0;
    ingress_window_last = 0;
    ingress_words = 0;
    egress_window_first = 0;
    egress_window_last = 0;
    egress_flits = 0;
    count_circuit_flits = 0;
    mac_check_on = 0;
    model_checks_on = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    axi_abort = 0;
    axi_timeout_half_cycles = 400;
    last_bresp_edge = 0;
    last_aw_edge = 0;
    last_ar_edge = 0;
    write_request = 0;
    write_request_address = '0;
    write_request_data = '0;
    write_request_lead = 0;
    write_request_bready_delay = 0;
    write_request_response = 0;
    read_request = 0;
    read_request_address = '0;
    read_request_data = '0;
    read_request_response = 0;
    read_request_rready_delay = 0;
    last_core_reset_edge = -1000;
    time_running = 0;
    chip_time = 0;
    time_gap = 0;
    jump_pending = 0;
    jump_value = 0;
    tracker_locked = 0;
    tracker_count = 0;
    tracker_lock_count = 0;
    tracker_lock_uncertain = 0;
    tracker_served_once = 0;
    tracker_release_edge = 0;
    core_settle_edge = 0;
    time_sample_edge = 0;
    time_sample_count = 0;
    configured_shift = 4;
    configured_packet_limit = 8;
    configured_ring_words = 16;
    configured_rate = 32;
    configured_burst = 64;
    change_slot = 0;
    calendar_idle_below = 0;
    calendar_both_written = 0;
    change_written = 0;
    change_value = 0;
    watchdog_cycles = 0;
    for (int c = 0; c < 128; c++) begin
      mac_open[c] = 0;
      mac_tainted[c] = 0;
      sender_hold[c] = 0;
    end
    ring_override.delete();
    active_circuits.delete();
    calendar_custom.delete();
    mac_closes = 0;
    pending_chip_edge = 0;
    pending_core_edge = 0;
    pending_half_edge = 0;
    pending_qtr_edge = 0;
    pending_abort_edge = 0;
    quiet_check_on = 0;
    quiet_failed = 0;
    quiet_reason = "";
    clear_follow_check = 0;
    return_watch_on = 0;
    return_edges.delete();
    return_circuits.delete();
    return_counts.delete();
    drive_bus();
  endtask

  task automatic run_test(string name);
    test_name = name;
    $display("BENCH INFO test %s, clk_core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_workload();
      end
      "reset_core": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_alone(0);
      end
      "reset_half": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_alone(1);
      end
      "reset_qtr": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_alone(2);
      end
      "reset_min": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_min();
      end
      "resync": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_resync();
      end
      "ecc": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_ecc();
      end
      "swap": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_swap();
      end
      "pacing": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_pacing();
      end
      "credits": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_credits();
      end
      "axi": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_axi();
      end
      "timejump": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_timejump();
      end
      "ring_share": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_ring_share();
      end
      "cut_packet": begin
        watchdog_cycles = 60000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_cut_packet();
      end
      "disable_close": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_disable_close();
      end
      "clear_waiting": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_clear_waiting();
      end
      "sync_first": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_sync_first();
      end
      "credit_order": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_credit_order();
      end
      "reset_write": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_write();
      end
      "reset_pacing": begin
        watchdog_cycles = 10000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_pacing();
      end
      "credit_walk": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_credit_walk();
      end
      "walk_reads": begin
        watchdog_cycles = 30000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_walk_reads();
      end
      "tag_discard": begin
        watchdog_cycles = 20000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_tag_discard();
      end
      "reset_edges": begin
        watchdog_cycles = 10000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_edges();
      end
      "chip_reset_edges": begin
        watchdog_cycles = 40000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_chip_reset_edges();
      end
      "reset_assert": begin
        watchdog_cycles = 60000;
        watchdog_deadline = core_edge + watchdog_cycles;
        run_reset_assert();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // A run may name several tests, separated by commas, which follow one another in one simulation
  initial begin
    string list;
    string names [$];
    int first;

    model.initialise();
    earlier_model_errors = 0;
    core_edge = 0;
    bench_phase = 0;
    phase_locked = 0;
    clk_half_bench = 0;
    clk_qtr_bench = 0;
    bench_errors = 0;
    random_state = 64'h5E5A_F0C9_1D3B_7A21;
    spine_sync = 0;
    scan_clk = 0;
    core_rst_n = 0;
    half_rst_n = 0;
    qtr_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    watchdog_deadline = 0;
    clear_bench_state();

    if (!$value$plusargs("test=%s", list))
      list = "workload";
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end

    foreach (names[i]) begin
      if (i > 0) begin
        int port_circuits;
        port_circuits = model.circuits;
        earlier_model_errors += model.errors;
        model.initialise();
        model.circuits = port_circuits;
        clear_bench_state();
      end
      run_test(names[i]);
    end

    if (bench_errors + earlier_model_errors + model.errors > 0)
      $display("BENCH FAIL %0d bench errors, %0d model errors", bench_errors, earlier_model_errors + model.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
