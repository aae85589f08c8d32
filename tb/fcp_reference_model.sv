// Reference model and scoreboard of the Sesia-FCP port behaviour
module fcp_reference_model;

  // Arrays cover every 7-bit circuit number, and circuits holds the port's own count from ID
  localparam int CIRCUIT_NUMBERS = 128;

  localparam int PACKET_OPEN = 0;
  localparam int PACKET_COMMITTED = 1;
  localparam int PACKET_MAYBE = 2;
  localparam int PACKET_DROPPED = 3;
  localparam int PACKET_TRUNCATED = 4;
  localparam int PACKET_DONE = 5;

  localparam int ECC_CLEAN = 0;
  localparam int ECC_FIXED = 1;
  localparam int ECC_BAD_DATA = 2;
  localparam int ECC_BAD_TAG = 3;

  localparam int SERVE_NEVER = 0;
  localparam int SERVE_MAY = 1;
  localparam int SERVE_MUST = 2;

  localparam int OWNER_IDLE = -1;
  localparam int OWNER_UNKNOWN = -2;

  // Flits of the running slot may still leave this long after a lost boundary
  localparam int LOST_BOUNDARY_SLACK = 12;
  // Words in flight toward a lost boundary that may be dropped at the egress
  localparam int LOST_WORD_WINDOW = 8;
  // A packet whose end arrived this close before a half reset may or may not survive it
  localparam int HALF_RESET_WINDOW = 4;
  localparam int SLOT_LATENCY_LIMIT = 12;
  // Reads issued before a disable reaches the core leave within this many cycles of its response
  localparam int DISABLE_SLACK = 8;
  // The drain after a CTRL.enable fall has ended this many cycles after the write response
  localparam int DRAIN_LIMIT = 12;
  localparam int FIRST_FLIT_OFFSET = 2;
  // A read or close issued at edge x is on the pins at x + ISSUE_TO_PINS
  localparam int ISSUE_TO_PINS = 5;

  typedef struct {
    logic [511:0] data;
    int           bytes;
    bit           sop;
    bit           eop;
    int           packet;
    int           ecc;
    longint       clock_edge;
  } word_t;

  typedef struct {
    int     state;
    int     circuit;
    int     words;
    longint eop_edge;
    bit     started;
    bit     broken;
    int     sent_flits;
    bit     closed;
  } packet_t;

  typedef struct {
    longint clock_edge;
    longint count;
    int     slot;
    int     epoch;
    int     owner;
    int     alternative;
    int     serve;
    bit     eligible;
    longint first_flit;
    int     flits;
    bit     judged;
  } boundary_t;

  // Loops over circuits run to this variable, which also keeps the simulator from unrolling them
  int circuits;

  // error count and log
  int errors;
  int error_limit;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL %t model: %s", $realtime, message);
  endfunction

  // configuration as software set it
  int     ring_base [CIRCUIT_NUMBERS];
  int     ring_size [CIRCUIT_NUMBERS];
  int     pace_rate [CIRCUIT_NUMBERS];
  int     pace_burst [CIRCUIT_NUMBERS];
  int     max_packet;
  int     slot_shift;
  bit     enabled;
  longint disable_edge;
  bit     lost_exact;
  int     calendar [2][256];
  longint tokens_from [CIRCUIT_NUMBERS];

  // calendar swaps, each taking effect at first_epoch
  int swap_epoch [$];
  bit swap_ambiguous [$];
  int swap_resolved [$];

  // ingress state
  bit      open_packet [CIRCUIT_NUMBERS];
  int      open_id [CIRCUIT_NUMBERS];
  int      open_words [CIRCUIT_NUMBERS];
  int      next_packet_id;
  packet_t packets [int];
  word_t   pending [CIRCUIT_NUMBERS][$];
  int      flit_position [CIRCUIT_NUMBERS];
  int      armed_ecc;
  bit      half_in_reset;
  bit      core_in_reset;
  longint  core_reset_edge;
  longint  last_flit_edge [CIRCUIT_NUMBERS];

  // lost boundaries
  bit     breakable [CIRCUIT_NUMBERS];
  int     breakable_words [CIRCUIT_NUMBERS];
  bit     tag_discard [CIRCUIT_NUMBERS];
  longint lost_edge;
  int     lost_owner;
  bit     lost_active;

  // expected counters since their last clear
  int drops;
  int overlong;
  int ecc_corrected;
  int ecc_uncorrected;
  int lost_flits;
  int broken_packets;
  bit broken_circuits [CIRCUIT_NUMBERS];
  bit counters_exact;

  // credits as the sender sees them
  int credits_held [CIRCUIT_NUMBERS];
  int advertised_size [CIRCUIT_NUMBERS];
  int credits_returned_total;

  // slots
  boundary_t boundaries [$];
  int        worst_latency;
  bit        calendar_checked;
  bit        report_short_slots;
  longint    report_from;
  longint    report_until;
  int        judged_slots;

  // packets cut at a lost boundary
  int cut_packets;
  int closed_packets;
  int lost_slack;
  bit last_flit_tag_bad;

  // packets open on the pins and closes owed after a CTRL.enable fall
  bit     pins_open [CIRCUIT_NUMBERS];
  int     pins_packet [CIRCUIT_NUMBERS];
  bit     close_owed [CIRCUIT_NUMBERS];
  longint close_from [CIRCUIT_NUMBERS];
  longint close_by [CIRCUIT_NUMBERS];
  int     close_epoch [CIRCUIT_NUMBERS];
  longint close_edge [CIRCUIT_NUMBERS];
  bit     draining;
  longint drain_from;
  longint lost_edges [$];
  int     disable_closes;

  // traffic totals
  longint flits_seen;
  longint words_accepted;
  longint packets_completed;

  function automatic void initialise();
    circuits = 64;
    errors = 0;
    error_limit = 30;
    worst_latency = -1;
    calendar_checked = 0;
    report_short_slots = 0;
    report_from = 0;
    report_until = 0;
    judged_slots = 0;
    flits_seen = 0;
    broken_packets = 0;
    cut_packets = 0;
    closed_packets = 0;
    disable_closes = 0;
    last_flit_tag_bad = 0;
    lost_edges.delete();
    for (int c = 0; c < CIRCUIT_NUMBERS; c++)
      broken_circuits[c] = 0;
    words_accepted = 0;
    packets_completed = 0;
    next_packet_id = 1;
    for (int s = 0; s < 256; s++) begin
      calendar[0][s] = OWNER_UNKNOWN;
      calendar[1][s] = OWNER_UNKNOWN;
    end
    boundaries.delete();
    chip_reset(0);
  endfunction

  // chip reset
  function automatic void chip_reset(longint clock_edge);
    for (int c = 0; c < circuits; c++) begin
      ring_base[c] = 0;
      ring_size[c] = 0;
      pace_rate[c] = 0;
      pace_burst[c] = 0;
      tokens_from[c] = clock_edge + 2 * circuits;
      credits_held[c] = 0;
      advertised_size[c] = 0;
    end
    max_packet = 8;
    slot_shift = 4;
    enabled = 0;
    swap_epoch.delete();
    swap_ambiguous.delete();
    swap_resolved.delete();
    drop_everything();
    clear_counters();
    lost_flits = 0;
    lost_active = 0;
    half_in_reset = 1;
    core_in_reset = 1;
    core_reset_edge = clock_edge;
    counters_exact = 1;
    lost_exact = 1;
    disable_edge = 0;
    clear_closes();
  endfunction

  // A core or chip reset forgets every close still owed
  function automatic void clear_closes();
    for (int c = 0; c < CIRCUIT_NUMBERS; c++) begin
      pins_open[c] = 0;
      pins_packet[c] = 0;
      close_owed[c] = 0;
      close_edge[c] = -1;
    end
    draining = 0;
  endfunction

  function automatic void clear_counters();
    drops = 0;
    overlong = 0;
    ecc_corrected = 0;
    ecc_uncorrected = 0;
    lost_flits = 0;
    lost_slack = 0;
  endfunction

  function automatic void drop_everything();
    for (int c = 0; c < circuits; c++) begin
      while (pending[c].size() > 0) begin
        int id = pending[c][0].packet;
        if (packets[id].started && packets[id].state != PACKET_DROPPED)
          packets[id].state = PACKET_TRUNCATED;
        else
          packets[id].state = PACKET_DROPPED;
        void'(pending[c].pop_front());
      end
      open_packet[c] = 0;
      open_words[c] = 0;
      flit_position[c] = 0;
      breakable[c] = 0;
      breakable_words[c] = 0;
      tag_discard[c] = 0;
      last_flit_edge[c] = -100000;
    end
    armed_ecc = ECC_CLEAN;
  endfunction

  // configuration
  function automatic void set_ring(int c, int base, int size);
    ring_base[c] = base;
    ring_size[c] = size;
  endfunction

  function automatic void set_pace(int c, int rate, int burst, longint clock_edge);
    pace_rate[c] = rate;
    pace_burst[c] = burst;
    tokens_from[c] = clock_edge + 2 * circuits;
  endfunction

  function automatic void set_config(int shift, int packet_limit);
    slot_shift = shift;
    max_packet = packet_limit;
  endfunction

  function automatic void set_enable(bit value, longint clock_edge);
    if (value && !enabled)
      for (int c = 0; c < circuits; c++)
        tokens_from[c] = clock_edge + 2 * circuits;
    if (!value && enabled) begin
      disable_edge = clock_edge;
      for (int i = 0; i < boundaries.size(); i++)
        if (i + 1 >= boundaries.size() || boundaries[i + 1].clock_edge + 1 >= clock_edge - 16)
          boundaries[i].eligible = 0;
    end
    enabled = value;
  endfunction

  // A disabled port holds every ring empty, without counting the words it discards
  // Takes the dut's LOST_FLITS as the new base once the port is idle again
  function automatic void rebase_lost(int value);
    lost_flits = value;
    lost_slack = 0;
    lost_exact = 1;
  endfunction

  function automatic void discard_rings();
    drop_everything();
    lost_exact = 0;
    owe_closes();
  endfunction

  // Called before the CTRL write that clears the enable, so the fall comes later
  function automatic void disable_start(longint clock_edge);
    draining = 1;
    drain_from = clock_edge;
  endfunction

  // After the drain every circuit whose last flit on the pins did not end its packet owes one
  // close, whether the reason is the fall or an earlier lost boundary. A lost boundary during the
  // drain may drop a close and make it owed again later.
  function automatic void owe_closes();
    longint by = disable_edge + DRAIN_LIMIT;
    foreach (lost_edges[i])
      if (lost_edges[i] >= drain_from && lost_edges[i] + LOST_BOUNDARY_SLACK > by)
        by = lost_edges[i] + LOST_BOUNDARY_SLACK;
    for (int c = 0; c < circuits; c++)
      if (pins_open[c] && !close_owed[c]) begin
        close_owed[c] = 1;
        close_from[c] = drain_from;
        close_by[c] = by;
        close_epoch[c] = boundaries.size() > 0 ? boundaries[boundaries.size() - 1].epoch : 0;
      end
    draining = 0;
  endfunction

  function automatic int closes_outstanding();
    int count = 0;
    for (int c = 0; c < circuits; c++)
      if (close_owed[c] || (draining && pins_open[c]))
        count++;
    return count;
  endfunction

  function automatic bit lost_between(longint first, longint last);
    foreach (lost_edges[i])
      if (lost_edges[i] >= first && lost_edges[i] <= last)
        return 1;
    return 0;
  endfunction

  function automatic bit swapped_between(int first_epoch, int last_epoch);
    foreach (swap_epoch[i])
      if (swap_epoch[i] > first_epoch && swap_epoch[i] <= last_epoch)
        return 1;
    return 0;
  endfunction

  function automatic int calendar_select(int epoch);
    int select = 0;
    for (int i = 0; i < swap_epoch.size(); i++) begin
      if (epoch >= swap_epoch[i])
        select ^= 1;
      else if (swap_ambiguous[i] && epoch == swap_epoch[i] - 1) begin
        if (swap_resolved[i] == 1)
          select ^= 1;
        else if (swap_resolved[i] < 0)
          return 2 + select;
      end
    end
    return select;
  endfunction

  // Calendar writes land in the shadow of the epoch running at the write
  function automatic void calendar_write(int epoch, int slot, int entry);
    int select = calendar_select(epoch);
    int owner;
    if (select >= 2)
      fail($sformatf("calendar write to slot %0d while the active calendar is undecided", slot));
    if (entry[7] == 1'b0)
      owner = OWNER_IDLE;
    else if (entry[6:0] >= circuits)
      owner = OWNER_IDLE;
    else
      owner = entry[6:0];
    calendar[(select & 1) ^ 1][slot] = owner;
  endfunction

  function automatic void swap_at(int first_epoch, bit ambiguous);
    swap_epoch.push_back(first_epoch);
    swap_ambiguous.push_back(ambiguous);
    swap_resolved.push_back(ambiguous ? -1 : 0);
  endfunction

  // Settles an undecided swap from the active calendar that STATUS reported in epoch
  function automatic void swap_resolve(int epoch, int active);
    for (int i = 0; i < swap_epoch.size(); i++) begin
      if (swap_ambiguous[i] && swap_resolved[i] < 0 && epoch == swap_epoch[i] - 1) begin
        int without = 0;
        for (int j = 0; j < i; j++)
          if (epoch >= swap_epoch[j])
            without ^= 1;
        swap_resolved[i] = (active != without);
      end
    end
  endfunction

  function automatic int slot_owner(int epoch, int slot, output int alternative);
    int select = calendar_select(epoch);
    alternative = OWNER_UNKNOWN;
    if (select >= 2) begin
      alternative = calendar[(select & 1) ^ 1][slot];
      return calendar[select & 1][slot];
    end
    return calendar[select][slot];
  endfunction

  // ingress
  function automatic int packet_limit(int c);
    return ring_size[c] < max_packet ? ring_size[c] : max_packet;
  endfunction

  function automatic void arm_injection(int outcome);
    armed_ecc = outcome;
  endfunction

  function automatic bit word_in(longint clock_edge, int c, bit sop, bit eop, int bytes, logic [511:0] data);
    word_t word;
    if (c >= circuits || ring_size[c] == 0) begin
      if (!half_in_reset && !core_in_reset)
        drops++;
      return 0;
    end
    if (half_in_reset || core_in_reset)
      return 1;

    if (sop) begin
      if (open_packet[c]) begin
        drops += open_words[c];
        packets[open_id[c]].state = PACKET_DROPPED;
      end
      open_packet[c] = 1;
      open_id[c] = next_packet_id;
      open_words[c] = 0;
      packets[next_packet_id] = '{state: PACKET_OPEN, circuit: c, words: 0, eop_edge: 0,
                                  started: 0, broken: 0, sent_flits: 0, closed: 0};
      next_packet_id++;
    end else if (!open_packet[c]) begin
      drops++;
      return 1;
    end

    // A packet that fills its ring without an end can never be read, so it goes as over-long too
    open_words[c]++;
    if (open_words[c] > packet_limit(c) || (open_words[c] == ring_size[c] && !eop)) begin
      overlong++;
      packets[open_id[c]].state = PACKET_DROPPED;
      open_packet[c] = 0;
      open_words[c] = 0;
      return 1;
    end

    word.data = data;
    word.bytes = eop ? bytes : 63;
    word.sop = sop;
    word.eop = eop;
    word.packet = open_id[c];
    word.ecc = armed_ecc;
    word.clock_edge = clock_edge;
    if (armed_ecc == ECC_FIXED)
      ecc_corrected++;
    else if (armed_ecc != ECC_CLEAN)
      ecc_uncorrected++;
    armed_ecc = ECC_CLEAN;
    pending[c].push_back(word);
    packets[open_id[c]].words++;
    words_accepted++;

    if (eop) begin
      packets[open_id[c]].state = PACKET_COMMITTED;
      packets[open_id[c]].eop_edge = clock_edge;
      open_packet[c] = 0;
      open_words[c] = 0;
      discard_after_tag(c);
    end
    return 1;
  endfunction

  // resets of one domain
  function automatic void half_reset(longint clock_edge);
    half_in_reset = 1;
    for (int c = 0; c < circuits; c++) begin
      if (open_packet[c])
        packets[open_id[c]].state = PACKET_DROPPED;
      open_packet[c] = 0;
      open_words[c] = 0;
      foreach (pending[c][i]) begin
        int id = pending[c][i].packet;
        if (packets[id].state == PACKET_COMMITTED && !packets[id].started &&
            packets[id].eop_edge >= clock_edge - HALF_RESET_WINDOW)
          packets[id].state = PACKET_MAYBE;
      end
    end
    counters_exact = 0;
  endfunction

  function automatic void half_release();
    half_in_reset = 0;
  endfunction

  function automatic void core_reset(longint clock_edge);
    core_in_reset = 1;
    core_reset_edge = clock_edge;
    for (int i = 0; i < boundaries.size(); i++)
      if (i + 1 >= boundaries.size() || boundaries[i + 1].clock_edge + 1 >= clock_edge)
        boundaries[i].eligible = 0;
    drop_everything();
    clear_counters();
    clear_closes();
    for (int c = 0; c < circuits; c++)
      tokens_from[c] = clock_edge + 100000;
  endfunction

  function automatic void core_release(longint clock_edge);
    core_in_reset = 0;
    for (int c = 0; c < circuits; c++)
      tokens_from[c] = clock_edge + 2 * circuits;
  endfunction

  // A lost boundary lets the egress drop words already issued, on any circuit
  function automatic void lost_boundary(longint clock_edge);
    lost_edge = clock_edge;
    lost_active = 1;
    lost_owner = OWNER_IDLE;
    for (int i = boundaries.size() - 1; i >= 0; i--)
      if (boundaries[i].clock_edge <= clock_edge) begin
        lost_owner = boundaries[i].owner;
        break;
      end
    for (int c = 0; c < circuits; c++) begin
      breakable[c] = 1;
      breakable_words[c] = LOST_WORD_WINDOW;
    end

    // A close in flight toward the lost boundary is dropped and owed again
    lost_edges.push_back(clock_edge);
    if (lost_edges.size() > 16)
      void'(lost_edges.pop_front());
    for (int c = 0; c < circuits; c++)
      if (close_owed[c] && close_by[c] < clock_edge + LOST_BOUNDARY_SLACK)
        close_by[c] = clock_edge + LOST_BOUNDARY_SLACK;
  endfunction

  // credits
  // The sender's credits are measured against the ring sizes in force at the last clear
  function automatic void credit_clear();
    for (int c = 0; c < circuits; c++) begin
      credits_held[c] = 0;
      advertised_size[c] = ring_size[c];
    end
  endfunction

  function automatic void credit_return(int c, int count);
    if (c >= circuits) begin
      fail($sformatf("credit return for circuit %0d, beyond the port's circuits", c));
      return;
    end
    if (count < 1 || count > 15)
      fail($sformatf("credit return of %0d for circuit %0d, outside 1..15", count, c));
    if (ring_size[c] == 0)
      fail($sformatf("credit return for circuit %0d, which has no ring", c));
    credits_held[c] += count;
    credits_returned_total += count;
  endfunction

  function automatic void credit_spent(int c);
    if (c < circuits)
      credits_held[c]--;
  endfunction

  function automatic void credit_check(longint clock_edge);
    for (int c = 0; c < circuits; c++)
      if (credits_held[c] > advertised_size[c])
        fail($sformatf("circuit %0d: sender holds %0d credits at edge %0d, ring size %0d",
                       c, credits_held[c], clock_edge, advertised_size[c]));
  endfunction

  // slots
  function automatic bit tokens_ready(int c, longint clock_edge);
    if (pace_rate[c] < 16 || pace_burst[c] < 32)
      return 0;
    if (tokens_from[c] > clock_edge)
      return 0;
    return last_flit_edge[c] < clock_edge - 64;
  endfunction

  function automatic bit data_ready(int c, longint clock_edge);
    foreach (pending[c][i]) begin
      int id = pending[c][i].packet;
      if (packets[id].state == PACKET_COMMITTED && packets[id].eop_edge <= clock_edge)
        return 1;
    end
    return 0;
  endfunction

  function automatic void boundary(longint clock_edge, longint count, int serve);
    boundary_t record;
    int alternative;
    record.clock_edge = clock_edge;
    record.count = count;
    record.slot = (count >> slot_shift) & 255;
    record.epoch = count >> (slot_shift + 8);
    record.owner = slot_owner(record.epoch, record.slot, alternative);
    record.alternative = alternative;
    record.serve = serve;
    record.first_flit = -1;
    record.flits = 0;
    record.judged = 0;
    record.eligible = 0;
    // A circuit that may still be reading and discarding the rest of a cut packet is not judged
    if (serve == SERVE_MUST && enabled && !core_in_reset && record.owner >= 0 && alternative == OWNER_UNKNOWN)
      record.eligible = data_ready(record.owner, clock_edge - 40) && tokens_ready(record.owner, clock_edge - 40)
                        && last_flit_edge[record.owner] < clock_edge - 40 && !breakable[record.owner];
    if (calendar_checked && enabled && record.owner == OWNER_UNKNOWN && serve != SERVE_NEVER)
      fail($sformatf("slot %0d of epoch %0d was reached, but the bench never wrote its calendar entry",
                     record.slot, record.epoch));
    boundaries.push_back(record);
    judge_slots(clock_edge - 8);
    while (boundaries.size() > 64 && boundaries[0].judged)
      void'(boundaries.pop_front());
  endfunction

  // Judges every slot whose flit window has closed by edge
  function automatic void judge_slots(longint clock_edge);
    for (int i = 0; i + 1 < boundaries.size(); i++) begin
      if (!boundaries[i].judged && boundaries[i + 1].clock_edge + 1 < clock_edge) begin
        boundaries[i].judged = 1;
        judge_close(i);
        if (report_short_slots && boundaries[i].owner >= 0 && boundaries[i].clock_edge >= report_from &&
            boundaries[i].clock_edge < report_until && boundaries[i].flits < 4 * (1 << slot_shift))
          $display("BENCH INFO slot %0d at edge %0d, circuit %0d: %0d flits, first at +%0d, %0d words queued",
                   boundaries[i].slot, boundaries[i].clock_edge, boundaries[i].owner, boundaries[i].flits,
                   boundaries[i].first_flit - boundaries[i].clock_edge, queued_words(boundaries[i].owner));
        if (boundaries[i].eligible && !(lost_active && lost_edge >= boundaries[i].clock_edge &&
                                         lost_edge <= boundaries[i + 1].clock_edge)) begin
          judged_slots++;
          if (boundaries[i].first_flit < 0) begin
            fail($sformatf("slot %0d (boundary edge %0d, circuit %0d) had data and tokens but sent nothing",
                           boundaries[i].slot, boundaries[i].clock_edge, boundaries[i].owner));
            worst_latency = 1000;
          end else begin
            int latency = boundaries[i].first_flit - boundaries[i].clock_edge;
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency > SLOT_LATENCY_LIMIT || latency != FIRST_FLIT_OFFSET)
              fail($sformatf("slot %0d (boundary edge %0d, circuit %0d): first flit after %0d core cycles, expected %0d",
                             boundaries[i].slot, boundaries[i].clock_edge, boundaries[i].owner, latency, FIRST_FLIT_OFFSET));
          end
        end
      end
    end
  endfunction

  // A close owed two cycles before the slot's last issue edge must have left in the slot
  function automatic void judge_close(int i);
    int c = boundaries[i].owner;
    longint last_issue = boundaries[i + 1].clock_edge - ISSUE_TO_PINS;
    if (c < 0 || boundaries[i].alternative != OWNER_UNKNOWN || boundaries[i].serve != SERVE_MUST || !close_owed[c])
      return;
    if (boundaries[i + 1].count != boundaries[i].count + (1 << slot_shift) ||
        lost_between(boundaries[i].clock_edge - LOST_BOUNDARY_SLACK, boundaries[i + 1].clock_edge))
      return;
    if (close_by[c] + 2 <= last_issue)
      fail($sformatf("circuit %0d owes a close from edge %0d at the latest, but its slot %0d (boundary edge %0d) passed without it",
                     c, close_by[c], boundaries[i].slot, boundaries[i].clock_edge));
  endfunction

  function automatic int slot_at(longint clock_edge);
    for (int i = boundaries.size() - 1; i >= 0; i--)
      if (boundaries[i].clock_edge + FIRST_FLIT_OFFSET <= clock_edge)
        return i;
    return -1;
  endfunction

  function automatic void check_owner(longint clock_edge, int c);
    int index = -1;
    for (int i = boundaries.size() - 1; i >= 0; i--)
      if (boundaries[i].clock_edge + FIRST_FLIT_OFFSET <= clock_edge) begin
        index = i;
        break;
      end

    if (lost_active && clock_edge >= lost_edge && (index < 0 || lost_edge >= boundaries[index].clock_edge)) begin
      if (clock_edge > lost_edge + LOST_BOUNDARY_SLACK || c != lost_owner)
        fail($sformatf("circuit %0d flit at edge %0d after the boundary was lost at edge %0d (running slot's circuit %0d)",
                       c, clock_edge, lost_edge, lost_owner));
      return;
    end
    if (index < 0) begin
      fail($sformatf("circuit %0d flit at edge %0d before any slot", c, clock_edge));
      return;
    end
    if (boundaries[index].serve == SERVE_NEVER) begin
      fail($sformatf("circuit %0d flit at edge %0d in slot %0d (boundary edge %0d), which the lock rule leaves idle",
                     c, clock_edge, boundaries[index].slot, boundaries[index].clock_edge));
      return;
    end
    if (boundaries[index].alternative != OWNER_UNKNOWN) begin
      if (c != boundaries[index].owner && c != boundaries[index].alternative)
        fail($sformatf("circuit %0d flit at edge %0d in slot %0d owned by %0d or %0d",
                       c, clock_edge, boundaries[index].slot, boundaries[index].owner, boundaries[index].alternative));
      else if (boundaries[index].owner != boundaries[index].alternative) begin
        int select = calendar_select(boundaries[index].epoch);
        swap_resolve(boundaries[index].epoch,
                     (c == boundaries[index].owner) ? (select & 1) : ((select & 1) ^ 1));
        for (int i = index; i < boundaries.size(); i++)
          if (boundaries[i].epoch == boundaries[index].epoch) begin
            int other;
            boundaries[i].owner = slot_owner(boundaries[i].epoch, boundaries[i].slot, other);
            boundaries[i].alternative = other;
          end
      end
      return;
    end
    if (boundaries[index].owner == OWNER_UNKNOWN)
      fail($sformatf("circuit %0d flit at edge %0d in slot %0d, whose calendar entry the bench never wrote",
                     c, clock_edge, boundaries[index].slot));
    else if (boundaries[index].owner != c)
      fail($sformatf("circuit %0d flit at edge %0d in slot %0d (boundary edge %0d) owned by %0d",
                     c, clock_edge, boundaries[index].slot, boundaries[index].clock_edge, boundaries[index].owner));
    else begin
      boundaries[index].flits++;
      if (boundaries[index].first_flit < 0)
        boundaries[index].first_flit = clock_edge;
    end
  endfunction

  // egress
  function automatic int word_flits(word_t word);
    return (word.eop && word.bytes <= 31) ? 1 : 2;
  endfunction

  // Bytes past the valid count are carried as received, so the whole flit is compared
  function automatic bit flit_matches(word_t word, int position, logic [255:0] flit);
    logic [255:0] expected;
    expected = position == 0 ? word.data[255:0] : word.data[511:256];
    return flit === expected;
  endfunction

  // Drops whole packets that the dut may have lost, from the head of the circuit's queue
  function automatic void skip_dropped(int c);
    while (pending[c].size() > 0) begin
      int id = pending[c][0].packet;
      if (packets[id].state != PACKET_DROPPED && packets[id].state != PACKET_TRUNCATED)
        break;
      void'(pending[c].pop_front());
      flit_position[c] = 0;
    end
  endfunction

  function automatic void advance(int c);
    if (flit_position[c] + 1 < word_flits(pending[c][0]))
      flit_position[c]++;
    else begin
      int id = pending[c][0].packet;
      void'(pending[c].pop_front());
      flit_position[c] = 0;
      if (breakable[c]) begin
        breakable_words[c]--;
        if (breakable_words[c] <= 0)
          breakable[c] = 0;
      end
      if (pending[c].size() == 0 || pending[c][0].packet != id) begin
        packets[id].state = PACKET_DONE;
        packets_completed++;
      end
    end
  endfunction

  // A packet that lost words after its start is closed by one flit with mac_eop and mac_error.
  // Its data and byte count are not defined, so only the flags tell it from the packet's own flits.
  // The last flit of a word with an uncorrectable tag carries the same flags and ends its packet.
  function automatic bit closes_cut_packet(int c, logic [255:0] flit, bit sop, bit eop, bit error);
    word_t head;
    bit    head_ends;
    if (pending[c].size() == 0 || sop || !eop || !error)
      return 0;
    head = pending[c][0];
    if (!packets[head.packet].started || packets[head.packet].broken)
      return 0;
    head_ends = (head.eop || head.ecc == ECC_BAD_TAG) && flit_position[c] + 1 == word_flits(head);
    return !(head_ends && flit_matches(head, flit_position[c], flit));
  endfunction

  // The flit is the head word's own last flit, which ends its packet at the MAC
  function automatic bit ends_head(int c, logic [255:0] flit);
    word_t head;
    if (pending[c].size() == 0)
      return 0;
    head = pending[c][0];
    return (head.eop || head.ecc == ECC_BAD_TAG) && flit_position[c] + 1 == word_flits(head) &&
           flit_matches(head, flit_position[c], flit);
  endfunction

  // Once a CTRL.enable fall has reached the core, the next flit of a circuit left open on the pins
  // may be its close. A close of a lost boundary with the rest still queued takes the usual path.
  function automatic bit takes_close(int c, logic [255:0] flit, bit sop, bit eop, bit error);
    if (sop || !eop || !error)
      return 0;
    if (close_owed[c])
      return 1;
    if (!draining || !pins_open[c] || ends_head(c, flit))
      return 0;
    return !(breakable[c] && closes_cut_packet(c, flit, sop, eop, error));
  endfunction

  // The close goes at the first issue edge of a slot of its circuit at least two cycles after it
  // became owed, so it is the slot's first flit when it was owed before the slot began
  function automatic void close_out(longint clock_edge, int c, logic [255:0] flit, int bytes);
    int index = slot_at(clock_edge);
    if (flit !== '0 || bytes != 0)
      fail($sformatf("circuit %0d close flit at edge %0d: mac_flit or mac_bytes (%0d) is not 0", c, clock_edge, bytes));
    if (close_owed[c]) begin
      if (clock_edge - ISSUE_TO_PINS < close_from[c])
        fail($sformatf("circuit %0d close at edge %0d was issued before the CTRL write at edge %0d that cleared the enable",
                       c, clock_edge, close_from[c]));
      // The first slot after a lock may hand its circuit over late
      if (index >= 0 && boundaries[index].owner == c && boundaries[index].serve == SERVE_MUST) begin
        if (boundaries[index].clock_edge - 3 >= close_by[c] + 2) begin
          if (clock_edge != boundaries[index].clock_edge + FIRST_FLIT_OFFSET)
            fail($sformatf("circuit %0d close at edge %0d is not the first flit of its slot (boundary edge %0d), though owed from edge %0d",
                           c, clock_edge, boundaries[index].clock_edge, close_by[c]));
        end else if (clock_edge - ISSUE_TO_PINS > close_by[c] + 3)
          fail($sformatf("circuit %0d close at edge %0d comes after the first issue edge of its running slot (boundary edge %0d) since edge %0d",
                         c, clock_edge, boundaries[index].clock_edge, close_by[c]));
      end
      if (index >= 0 && !lost_between(close_from[c], clock_edge) && !swapped_between(close_epoch[c], boundaries[index].epoch) &&
          clock_edge > close_by[c] + 256 * 4 * (1 << slot_shift) + FIRST_FLIT_OFFSET)
        fail($sformatf("circuit %0d close at edge %0d, more than an epoch after it was owed at edge %0d",
                       c, clock_edge, close_by[c]));
    end
    if (packets.exists(pins_packet[c])) begin
      packets[pins_packet[c]].closed = 1;
      packets[pins_packet[c]].sent_flits++;
    end
    disable_closes++;
    close_edge[c] = clock_edge;
    pins_open[c] = 0;
    close_owed[c] = 0;
  endfunction

  // Searches the lost-boundary window for the word that the flit continues with
  function automatic int find_after_gap(int c, logic [255:0] flit, output int position);
    int flits_skipped = 0;
    int words_seen = 0;
    int start = flit_position[c];
    position = 0;
    // The rest of a cut packet, up to max_packet words, is discarded as well
    for (int i = 0; i < pending[c].size() && words_seen < breakable_words[c] + max_packet + 1; i++) begin
      int id = pending[c][i].packet;
      if (packets[id].state == PACKET_DROPPED)
        continue;
      for (int f = (i == 0 ? start : 0); f < word_flits(pending[c][i]); f++) begin
        if (flits_skipped > 0 && flit_matches(pending[c][i], f, flit)) begin
          position = f;
          return i;
        end
        flits_skipped++;
      end
      words_seen++;
    end
    return -1;
  endfunction

  function automatic void flit_out(longint clock_edge, int c, logic [255:0] flit, bit sop, bit eop, int bytes, bit error);
    word_t word;
    int expected_bytes;
    bit expected_eop;
    bit expected_sop;
    bit need_error;
    int id;

    flits_seen++;
    last_flit_tag_bad = 0;
    if (core_in_reset && clock_edge > core_reset_edge + 1) begin
      fail($sformatf("flit at edge %0d during core reset", clock_edge));
      return;
    end
    if (c >= circuits) begin
      fail($sformatf("flit for circuit %0d at edge %0d", c, clock_edge));
      return;
    end
    check_owner(clock_edge, c);
    last_flit_edge[c] = clock_edge;

    skip_dropped(c);
    if (takes_close(c, flit, sop, eop, error)) begin
      close_out(clock_edge, c, flit, bytes);
      return;
    end
    if (close_owed[c])
      fail($sformatf("circuit %0d flit at edge %0d comes before the close that the circuit owes", c, clock_edge));
    if (!enabled && clock_edge > disable_edge + DISABLE_SLACK)
      fail($sformatf("circuit %0d flit at edge %0d, after the port was disabled at edge %0d", c, clock_edge, disable_edge));
    if (!sop && eop && error && flit === '0 && bytes == 0 && !ends_head(c, flit) &&
        !(breakable[c] && closes_cut_packet(c, flit, sop, eop, error))) begin
      fail($sformatf("circuit %0d close flit at edge %0d, but the circuit owes no close", c, clock_edge));
      return;
    end
    while (pending[c].size() > 0 && packets[pending[c][0].packet].state == PACKET_MAYBE &&
           !packets[pending[c][0].packet].started && flit_position[c] == 0 &&
           !flit_matches(pending[c][0], 0, flit)) begin
      int maybe_id = pending[c][0].packet;
      packets[maybe_id].state = PACKET_DROPPED;
      skip_dropped(c);
    end
    if (pending[c].size() == 0) begin
      fail($sformatf("circuit %0d flit at edge %0d with nothing queued", c, clock_edge));
      return;
    end

    if (breakable[c] && closes_cut_packet(c, flit, sop, eop, error)) begin
      int cut_id = pending[c][0].packet;
      int skipped = 0;
      while (pending[c].size() > 0 && pending[c][0].packet == cut_id) begin
        skipped += word_flits(pending[c][0]) - flit_position[c];
        void'(pending[c].pop_front());
        flit_position[c] = 0;
      end
      if (flit !== '0 || bytes != 0)
        fail($sformatf("circuit %0d close flit at edge %0d: mac_flit or mac_bytes (%0d) is not 0", c, clock_edge, bytes));
      lost_flits += skipped;
      lost_slack += skipped - 1;
      packets[cut_id].state = PACKET_DONE;
      packets[cut_id].closed = 1;
      packets[cut_id].sent_flits++;
      cut_packets++;
      closed_packets++;
      broken_packets++;
      broken_circuits[c] = 1;
      pins_open[c] = 0;
      return;
    end

    if (breakable[c] && !flit_matches(pending[c][0], flit_position[c], flit)) begin
      int position;
      int cut_id = pending[c][0].packet;
      bit cut_started = packets[cut_id].started;
      int index = find_after_gap(c, flit, position);
      if (index >= 0) begin
        int target_id = -1;
        int skipped = 0;
        bit same_packet_lost = 0;
        int found = 0;
        for (int i = 0; i <= index; i++)
          if (packets[pending[c][i].packet].state != PACKET_DROPPED) found++;
        target_id = pending[c][index].packet;
        while (!(pending[c].size() > 0 && pending[c][0].packet == target_id &&
                 flit_position[c] == position && flit_matches(pending[c][0], flit_position[c], flit))) begin
          if (packets[pending[c][0].packet].state == PACKET_DROPPED) begin
            void'(pending[c].pop_front());
            flit_position[c] = 0;
            continue;
          end
          if (pending[c][0].packet == target_id)
            same_packet_lost = 1;
          skipped++;
          if (flit_position[c] + 1 < word_flits(pending[c][0]))
            flit_position[c]++;
          else begin
            void'(pending[c].pop_front());
            flit_position[c] = 0;
          end
        end
        lost_flits += skipped;
        if (same_packet_lost) begin
          fail($sformatf("circuit %0d flit at edge %0d: packet %0d goes on after words of it were dropped at a lost boundary",
                         c, clock_edge, target_id));
          packets[target_id].broken = 1;
          broken_packets++;
          broken_circuits[c] = 1;
        end else begin
          lost_slack += skipped - 1;
          if (cut_started) begin
            fail($sformatf("circuit %0d flit at edge %0d: packet %0d lost words at a lost boundary and never ended with mac_eop and mac_error",
                           c, clock_edge, cut_id));
            cut_packets++;
          end
        end
      end
    end

    word = pending[c][0];
    id = word.packet;
    if (packets[id].state == PACKET_OPEN) begin
      fail($sformatf("circuit %0d flit at edge %0d belongs to a packet whose end has not been accepted", c, clock_edge));
      return;
    end
    if (!flit_matches(word, flit_position[c], flit)) begin
      if (word.ecc != ECC_BAD_DATA)
        fail($sformatf("circuit %0d flit at edge %0d: data %h, expected %h (packet %0d, word from edge %0d, flit %0d)",
                       c, clock_edge, flit, flit_position[c] == 0 ? word.data[255:0] : word.data[511:256],
                       id, word.clock_edge, flit_position[c]));
    end

    expected_sop = word.sop && flit_position[c] == 0 && !packets[id].broken;
    expected_eop = word.eop && flit_position[c] + 1 == word_flits(word);
    if (!word.eop)
      expected_bytes = 31;
    else if (word_flits(word) == 1)
      expected_bytes = word.bytes;
    else
      expected_bytes = flit_position[c] == 0 ? 31 : word.bytes - 32;
    need_error = word.ecc == ECC_BAD_DATA || word.ecc == ECC_BAD_TAG || packets[id].broken;

    if (word.ecc != ECC_BAD_TAG) begin
      if (sop !== expected_sop)
        fail($sformatf("circuit %0d flit at edge %0d: mac_sop %0d, expected %0d", c, clock_edge, sop, expected_sop));
      if (eop !== expected_eop)
        fail($sformatf("circuit %0d flit at edge %0d: mac_eop %0d, expected %0d", c, clock_edge, eop, expected_eop));
      if (bytes != expected_bytes)
        fail($sformatf("circuit %0d flit at edge %0d: mac_bytes %0d, expected %0d", c, clock_edge, bytes, expected_bytes));
    end else if (flit_position[c] + 1 == word_flits(word) && eop !== 1'b1)
      fail($sformatf("circuit %0d flit at edge %0d: last flit of a word with an uncorrectable tag has mac_eop %0d",
                     c, clock_edge, eop));
    if (error !== need_error)
      fail($sformatf("circuit %0d flit at edge %0d: mac_error %0d, expected %0d", c, clock_edge, error, need_error));

    if (packets[id].state == PACKET_MAYBE)
      packets[id].state = PACKET_COMMITTED;
    packets[id].started = 1;
    packets[id].sent_flits++;
    last_flit_tag_bad = word.ecc == ECC_BAD_TAG;
    pins_open[c] = last_flit_tag_bad ? flit_position[c] + 1 != word_flits(word) : !eop;
    pins_packet[c] = id;

    if (word.ecc == ECC_BAD_TAG && flit_position[c] + 1 == word_flits(word)) begin
      advance(c);
      tag_discard[c] = 1;
      discard_after_tag(c);
    end else
      advance(c);
  endfunction

  // The last flit of a word with an uncorrectable tag ends its packet at the MAC. The egress then
  // discards words up to and including the first one whose tag marks an end, or up to a word
  // whose tag marks a start, which is sent. A tag with an uncorrectable error marks neither.
  function automatic void discard_after_tag(int c);
    while (tag_discard[c] && pending[c].size() > 0) begin
      word_t word = pending[c][0];
      bit trusted = word.ecc != ECC_BAD_TAG;
      if (packets[word.packet].state == PACKET_DROPPED || packets[word.packet].state == PACKET_TRUNCATED) begin
        void'(pending[c].pop_front());
        continue;
      end
      if (word.sop && trusted) begin
        tag_discard[c] = 0;
        break;
      end
      // the egress sees only committed words
      if (packets[word.packet].state == PACKET_OPEN)
        break;
      void'(pending[c].pop_front());
      flit_position[c] = 0;
      if (word.eop && trusted)
        tag_discard[c] = 0;
      if (pending[c].size() == 0 || pending[c][0].packet != word.packet)
        packets[word.packet].state = PACKET_DONE;
    end
  endfunction

  // Words of committed packets that must still leave
  function automatic int must_words();
    int count = 0;
    for (int c = 0; c < circuits; c++)
      foreach (pending[c][i]) begin
        int state = packets[pending[c][i].packet].state;
        if (state == PACKET_COMMITTED)
          count++;
      end
    return count;
  endfunction

  function automatic int queued_words(int c);
    int count = 0;
    foreach (pending[c][i])
      if (packets[pending[c][i].packet].state != PACKET_DROPPED)
        count++;
    return count;
  endfunction

  // Words still queued after the drain count as lost when a lost boundary may have taken them
  function automatic void settle_lost();
    for (int c = 0; c < circuits; c++) begin
      skip_dropped(c);
      if (breakable[c]) begin
        int words = 0;
        int last_id = -1;
        while (pending[c].size() > 0 && (words < breakable_words[c] || pending[c][0].packet == last_id)) begin
          int id = pending[c][0].packet;
          if (id != last_id && packets[id].started && packets[id].state != PACKET_DROPPED)
            fail($sformatf("circuit %0d: packet %0d lost its last words at a lost boundary and was never closed", c, id));
          last_id = id;
          if (packets[id].state != PACKET_DROPPED) begin
            lost_flits += word_flits(pending[c][0]) - flit_position[c];
            if (words > 0)
              lost_slack += word_flits(pending[c][0]) - flit_position[c];
            words++;
          end
          void'(pending[c].pop_front());
          flit_position[c] = 0;
        end
        breakable[c] = 0;
      end
    end
  endfunction

  function automatic void final_check();
    judge_slots(64'h7fff_ffff_ffff_ffff);
    for (int c = 0; c < circuits; c++)
      if (close_owed[c])
        fail($sformatf("circuit %0d still owes the close that became owed by edge %0d", c, close_by[c]));
    for (int c = 0; c < circuits; c++) begin
      skip_dropped(c);
      foreach (pending[c][i]) begin
        int id = pending[c][i].packet;
        if (packets[id].state == PACKET_COMMITTED) begin
          fail($sformatf("circuit %0d: packet %0d (end accepted at edge %0d) never left completely",
                         c, id, packets[id].eop_edge));
          break;
        end
      end
    end
  endfunction

endmodule
