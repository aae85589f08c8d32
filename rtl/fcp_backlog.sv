// Pending credits per circuit and their return to the senders.
// Freed entries add one credit on odd edges and dropped words add theirs on even edges. One
// return of up to 15 credits leaves per clk_half cycle. Circuits holding at least eight go
// first, round robin, then any circuit with credits. After a reset release, and when the port
// is enabled, we send the clear, then set every circuit's count to its ring size less its held
// entries one circuit per two core cycles, and only then let noc_ready rise.
module fcp_backlog #(
  parameter int CIRCUITS = 64
) (
  input  logic                  clk_core,
  input  logic                  clk_half,
  input  logic                  core_rst_n,
  input  logic                  core_ports_rst_n,
  input  logic                  half_rst_n,
  input  logic                  core_even,
  input  logic                  cfg_enable,
  output logic                  enable_seen,

  input  logic                  return_valid,
  input  logic [6:0]            return_circuit,
  input  logic [6:0]            return_count,
  input  logic                  read_issue,
  input  logic [CIRCUITS-1:0]   slot_select,

  output logic                  walk_valid,
  output logic [CIRCUITS-1:0]   walk_select,
  input  logic [8:0]            walk_pending,

  output logic                  advertise_done,
  output logic                  traffic_ready,

  output logic                  noc_credit_valid,
  output logic [6:0]            noc_credit_circuit,
  output logic [3:0]            noc_credit_count,
  output logic                  noc_credit_clear
);

  typedef enum logic [1:0] {
    ADVERTISE_NEEDED,
    ADVERTISE_WALK,
    ADVERTISE_DONE
  } advertise_state_t;

  advertise_state_t    state;
  logic [8:0]          pending [CIRCUITS];

  // Re-advertise sequence
  always_ff @(posedge clk_core) begin
    enable_seen <= cfg_enable;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !half_rst_n || (cfg_enable && !enable_seen)) begin
      state <= ADVERTISE_NEEDED;
      walk_select <= CIRCUITS'(1);
    end else begin
      case (state)
        ADVERTISE_NEEDED: begin
          if (core_even) begin
            state <= ADVERTISE_WALK;
          end
        end
        ADVERTISE_WALK: begin
          if (!core_even) begin
            walk_select <= {walk_select[CIRCUITS-2:0], walk_select[CIRCUITS-1]};
            if (walk_select[CIRCUITS-1]) begin
              state <= ADVERTISE_DONE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // walk_valid is registered from the even cycle before, because it selects the queue
  // manager's CIRCUITS-to-1 state read and a late phase flag there costs the whole cycle.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !half_rst_n || (cfg_enable && !enable_seen)) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= core_even && (state == ADVERTISE_NEEDED || state == ADVERTISE_WALK);
    end
  end
  assign advertise_done = state == ADVERTISE_DONE;

  // traffic_ready feeds a clk_half register, so it only changes on odd edges, where no
  // clk_half edge falls.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      traffic_ready <= 1'b0;
    end else if (core_even) begin
      traffic_ready <= (state == ADVERTISE_DONE) && cfg_enable && enable_seen;
    end
  end

  // Choice of the next return
  logic [CIRCUITS-1:0] has_credit;
  logic [CIRCUITS-1:0] urgent;
  logic [CIRCUITS-1:0] turn;
  logic [CIRCUITS-1:0] pick;
  logic [6:0]          pick_index;
  logic [CIRCUITS-1:0] choice;
  logic [6:0]          choice_index;
  logic                choice_valid;

  logic [8:0]          choice_pending_odd;

  function automatic logic [CIRCUITS-1:0] first_from(
    input logic [CIRCUITS-1:0] request,
    input logic [CIRCUITS-1:0] start
  );
    logic [CIRCUITS-1:0] upper;
    logic [CIRCUITS-1:0] masked;
    upper = ~(start - CIRCUITS'(1));
    masked = request & upper;
    if (masked != '0) begin
      return masked & (~masked + CIRCUITS'(1));
    end
    return request & (~request + CIRCUITS'(1));
  endfunction

  // The flags follow the counts in the same cycle, and the circuit being sent takes its count
  // after the send (what is left above 15), so that the next choice never goes to a circuit
  // that this send empties. read_issue's credit is left out of that count because it comes late
  // from the charge loop, and that circuit is then seen at the next choice.
  logic sending;

  assign sending = traffic_ready && choice_valid;

  always_comb begin
    for (int c = 0; c < CIRCUITS; c++) begin
      if (sending && choice[c]) begin
        has_credit[c] = choice_pending_odd[8:4] != 5'd0;
        urgent[c] = (choice_pending_odd[8:5] != 4'd0) || (choice_pending_odd[4:0] >= 5'd23);
      end else begin
        has_credit[c] = pending[c] != 9'd0;
        urgent[c] = pending[c][8:3] != 6'd0;
      end
    end
  end

  assign pick = (urgent != '0) ? first_from(urgent, turn) : first_from(has_credit, turn);

  always_comb begin
    pick_index = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      pick_index |= 7'(c) & {7{pick[c]}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      turn <= CIRCUITS'(1);
      choice_valid <= 1'b0;
    end else if (core_even) begin
      choice_valid <= pick != '0;
      if (pick != '0) begin
        turn <= {pick[CIRCUITS-2:0], pick[CIRCUITS-1]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_even) begin
      choice <= pick;
      choice_index <= pick_index;
    end
  end

  // Pending credits
  logic [8:0]          issue_pending;
  logic [8:0]          choice_pending;
  logic [3:0]          send_count;
  logic                send;
  logic [8:0]          send_pending;
  logic [CIRCUITS-1:0] return_select;

  always_comb begin
    issue_pending = '0;
    choice_pending = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      return_select[c] = return_circuit == 7'(c);
      issue_pending |= pending[c] & {9{slot_select[c]}};
      choice_pending |= pending[c] & {9{choice[c]}};
    end
  end

  // The chosen circuit's count is registered in the odd cycle, with that cycle's return
  // folded in, because the CIRCUITS-to-1 read and the send arithmetic do not fit in the even
  // cycle together. Only returns change a count in odd cycles, and a walk never overlaps a send.
  always_ff @(posedge clk_core) begin
    if (!core_even) begin
      choice_pending_odd <= choice_pending + ((return_valid && return_circuit == choice_index) ? {2'd0, return_count} : 9'd0);
    end
  end

  assign send_count = (choice_pending_odd > 9'd15) ? 4'd15 : choice_pending_odd[3:0];
  assign send = core_even && traffic_ready && choice_valid && (send_count != 4'd0);
  // read_issue comes late from the charge loop, so both sums are formed ahead and it only selects
  logic [8:0] send_left;
  logic [8:0] send_left_plus;

  assign send_left = choice_pending_odd - {5'd0, send_count};
  assign send_left_plus = send_left + 9'd1;
  assign send_pending = (read_issue && (|(choice & slot_select))) ? send_left_plus : send_left;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      if (!core_rst_n) begin
        pending[c] <= '0;
      end else if (walk_valid && walk_select[c]) begin
        pending[c] <= walk_pending;
      end else if (send && choice[c]) begin
        pending[c] <= send_pending;
      end else if (read_issue && slot_select[c]) begin
        pending[c] <= issue_pending + 9'd1;
      end else if (return_valid && !core_even && return_select[c]) begin
        pending[c] <= pending[c] + {2'd0, return_count};
      end
    end
  end

  // Staging register, loaded on odd edges and read by clk_half on the even edge between
  logic       staging_valid;
  logic       staging_clear;
  logic [6:0] staging_circuit;
  logic [3:0] staging_count;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !half_rst_n) begin
      staging_valid <= 1'b0;
      staging_clear <= 1'b0;
    end else if (core_even) begin
      staging_valid <= send;
      staging_clear <= state == ADVERTISE_NEEDED;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_even) begin
      staging_circuit <= choice_index;
      staging_count <= send_count;
    end
  end

  // Credit output registers
  // The core reset gates them directly because it does not reset these registers. It gates the
  // circuit and count too, which must be 0 whenever noc_credit_valid is.
  logic staging_send;

  assign staging_send = staging_valid && core_ports_rst_n;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      noc_credit_valid <= 1'b0;
      noc_credit_clear <= 1'b0;
      noc_credit_circuit <= '0;
      noc_credit_count <= '0;
    end else begin
      noc_credit_valid <= staging_send;
      noc_credit_clear <= staging_clear && core_ports_rst_n;
      noc_credit_circuit <= staging_send ? staging_circuit : 7'd0;
      noc_credit_count <= staging_send ? staging_count : 4'd0;
    end
  end

  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(walk_valid && return_valid && !core_even));
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(send && walk_valid));

endmodule
