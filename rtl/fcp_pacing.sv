// Token bucket pacing and read scheduler.
// The slot tracker names each slot's circuit eight core cycles before its boundary B. We load it
// into the slot select at B-5, precompute the head word (address, flit count, committed or not)
// in the odd cycle, and charge tokens in the even cycle, so the read issues on odd edges from
// B-3 on and the first flit reaches the mac_ pins at B+2. One circuit per core cycle is
// refilled round robin, and the refill merges into the charge when both hit the same circuit.
// A circuit that owes the MAC the close of a cut packet gets a close issue instead of its first
// read, which takes no tokens and no entry. Closes are issued whether the port is enabled or not.
module fcp_pacing #(
  parameter int CIRCUITS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_even,
  input  logic                  cfg_enable,
  input  logic [CIRCUITS*8-1:0] token_rate,
  input  logic [CIRCUITS*8-1:0] token_burst,

  input  logic                  slot_strobe,
  input  logic                  slot_next_valid,
  input  logic [6:0]            slot_next_circuit,
  input  logic                  slot_lost,

  output logic [CIRCUITS-1:0]   slot_select,
  input  logic [7:0]            slot_head,
  input  logic                  slot_has_word,
  input  logic                  slot_single,
  input  logic [CIRCUITS-1:0]   close_owed,

  output logic                  read_issue,
  output logic [7:0]            read_address,
  output logic [6:0]            read_circuit,
  output logic                  read_single,
  output logic                  close_issue,

  output logic [CIRCUITS*8-1:0] tokens
);

  logic [7:0] token_count [CIRCUITS];

  // Slot announcement
  logic                announce_valid;
  logic                switch_due;
  logic [CIRCUITS-1:0] next_select;
  logic [6:0]          next_circuit;
  logic [CIRCUITS-1:0] slot_select_d;
  logic [6:0]          slot_circuit;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_lost) begin
      announce_valid <= 1'b0;
      switch_due <= 1'b0;
    end else begin
      announce_valid <= slot_strobe;
      switch_due <= announce_valid;
    end
  end

  // The tracker holds the announced slot until its next strobe
  always_ff @(posedge clk) begin
    if (announce_valid) begin
      for (int c = 0; c < CIRCUITS; c++) begin
        next_select[c] <= slot_next_valid && (slot_next_circuit == 7'(c));
      end
      next_circuit <= slot_next_circuit;
    end
  end

  always_comb begin
    slot_select_d = slot_select;
    if (!rst_n || slot_lost) begin
      slot_select_d = '0;
    end else if (switch_due) begin
      slot_select_d = next_select;
    end
  end

  always_ff @(posedge clk) begin
    slot_select <= slot_select_d;
    if (switch_due) begin
      slot_circuit <= next_circuit;
    end
  end

  // Head word, registered at the end of the odd cycle
  logic       candidate;
  logic       close_candidate;
  logic       close_due;
  logic       two_flits;
  logic [7:0] head_address;
  logic       head_single;

  assign close_due = |(close_owed & slot_select);

  always_ff @(posedge clk) begin
    candidate <= rst_n && slot_has_word && !close_due;
    close_candidate <= rst_n && close_due;
    two_flits <= !slot_single;
    head_single <= slot_single;
    head_address <= slot_head;
  end

  // Refill of the next circuit in turn, prepared a cycle ahead
  // The reset holds the refill at circuit 0, so its operands are prepared during the reset too.
  logic [CIRCUITS-1:0] refill_select;
  logic [CIRCUITS-1:0] refill_select_d;
  logic [7:0]          next_rate;
  logic [7:0]          next_burst;
  logic signed [9:0]   rate_less [3];
  logic [7:0]          burst_less [3];
  logic signed [9:0]   headroom;
  logic                refill_match;

  assign refill_select_d = rst_n ? {refill_select[CIRCUITS-2:0], refill_select[CIRCUITS-1]} : CIRCUITS'(1);

  always_comb begin
    next_rate = '0;
    next_burst = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      next_rate |= token_rate[c*8 +: 8] & {8{refill_select_d[c]}};
      next_burst |= token_burst[c*8 +: 8] & {8{refill_select_d[c]}};
    end
  end

  always_ff @(posedge clk) begin
    refill_select <= refill_select_d;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      rate_less[k] <= $signed({2'b00, next_rate}) - 10'(k);
      burst_less[k] <= next_burst - 8'(k);
    end
    headroom <= $signed({2'b00, next_burst}) - $signed({2'b00, next_rate});
    refill_match <= |(refill_select_d & slot_select_d);
  end

  // Charge loop
  // The one-hot selects keep both token reads to an AND-OR tree. Every candidate result is
  // formed in parallel and the charge picks one at the end, because the charge is the latest
  // signal in the loop.
  logic [7:0]  slot_tokens;
  logic [7:0]  refill_tokens;
  logic        enough;
  logic [1:0]  charge;
  logic [7:0]  slot_less [3];
  logic [7:0]  refill_less [3];
  logic        refill_capped;
  logic [7:0]  slot_value;

  always_comb begin
    slot_tokens = '0;
    refill_tokens = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      slot_tokens |= token_count[c] & {8{slot_select[c]}};
      refill_tokens |= token_count[c] & {8{refill_select[c]}};
    end
  end

  assign enough = two_flits ? (slot_tokens[7:1] != 7'd0) : (slot_tokens != 8'd0);
  assign read_issue = core_even && cfg_enable && !slot_lost && candidate && enough;
  assign close_issue = core_even && !slot_lost && close_candidate;
  assign charge = read_issue ? (two_flits ? 2'd2 : 2'd1) : 2'd0;

  assign refill_capped = $signed({2'b00, refill_tokens}) > headroom;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_less[k] = slot_tokens - 8'(k);
      refill_less[k] = refill_capped ? burst_less[k] : 8'($signed({2'b00, refill_tokens}) + rate_less[k]);
    end
  end

  always_comb begin
    case (charge)
      2'd1: slot_value = refill_match ? refill_less[1] : slot_less[1];
      2'd2: slot_value = refill_match ? refill_less[2] : slot_less[2];
      default: slot_value = refill_match ? refill_less[0] : slot_less[0];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      if (!rst_n) begin
        token_count[c] <= '0;
      end else if (core_even && slot_select[c]) begin
        token_count[c] <= slot_value;
      end else if (refill_select[c]) begin
        token_count[c] <= refill_less[0];
      end
    end
  end

  assign read_address = head_address;
  assign read_circuit = slot_circuit;
  assign read_single = head_single;

  always_comb begin
    for (int c = 0; c < CIRCUITS; c++) begin
      tokens[c*8 +: 8] = token_count[c];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (slot_select & (slot_select - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (refill_select != '0) && ((refill_select & (refill_select - 1'b1)) == '0));

endmodule
