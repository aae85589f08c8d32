// Egress: check-bit decode, single-error correction and the gearbox to 256-bit flits.
// The syndromes of all eight lanes are registered with the word, which is then held for two
// cycles while each half is corrected on its way to the flit register. Words in flight when
// the tracker abandons a boundary are dropped flit by flit, and the rest of a packet cut that
// way is discarded as it is read. If its start had already left, the circuit owes the MAC a
// close, one flit with mac_eop and mac_error, which the scheduler sends in the next slot. When
// the port is disabled, the reads already issued are finished as usual, and after the drain
// every circuit left open owes a close as well.
module fcp_egress #(
  parameter int CIRCUITS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_enable,
  input  logic                enable_seen,

  input  logic                read_issue,
  input  logic [6:0]          read_circuit,
  input  logic                read_single,
  input  logic                slot_lost,
  input  logic                close_issue,
  input  logic [CIRCUITS-1:0] issue_select,
  output logic [CIRCUITS-1:0] close_owed,
  output logic                closes_pending,

  input  logic [511:0]        read_data,
  input  logic [63:0]         read_check,
  input  logic [20:0]         read_tag,

  output logic                mac_valid,
  output logic [255:0]        mac_flit,
  output logic [6:0]          mac_circuit,
  output logic                mac_sop,
  output logic                mac_eop,
  output logic [4:0]          mac_bytes,
  output logic                mac_error,

  output logic                event_ecc_corrected,
  output logic                event_ecc_uncorrected,
  output logic                event_lost_flit
);

  import fcp_ecc_pkg::*;

  // Read in flight, up to the read data registers
  logic [2:0] issue_valid;
  logic [2:0] issue_close;
  logic [2:0] issue_lost;
  logic [6:0] issue_circuit [3];
  logic [2:0] issue_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_close <= '0;
    end else begin
      issue_valid <= {issue_valid[1:0], read_issue};
      issue_close <= {issue_close[1:0], close_issue};
    end
  end

  always_ff @(posedge clk) begin
    issue_lost <= {issue_lost[1:0], 1'b0} | {3{slot_lost}};
    issue_circuit[0] <= read_circuit;
    issue_circuit[1] <= issue_circuit[0];
    issue_circuit[2] <= issue_circuit[1];
    issue_single <= {issue_single[1:0], read_single};
  end

  // Syndromes and tag correction
  // The tag's circuit is not corrected because the scheduler's own circuit number travels
  // with the read.
  logic [63:0] syndrome;
  logic [5:0]  tag_syndrome;
  logic [13:7] tag_flip;
  logic [13:7] tag_fixed;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      syndrome[lane*8 +: 8] = read_check[lane*8 +: 8] ^ lane_check(read_data[lane*64 +: 64]);
    end
    tag_syndrome = read_tag[20:15] ^ tag_check(read_tag[14:0]);
    for (int i = 7; i < 14; i++) begin
      tag_flip[i] = tag_syndrome == tag_column(i);
    end
  end

  assign tag_fixed = read_tag[13:7] ^ tag_flip;

  // Word register, held for both flits
  logic         word_arrives;
  logic         word_valid;
  logic         word_second;
  logic         word_close;
  logic         word_lost;
  logic         word_single;
  logic [6:0]   word_circuit;
  logic [511:0] word_data;
  logic [63:0]  word_syndrome;
  logic         word_sop;
  logic         word_eop;
  logic [4:0]   word_bytes;
  logic         word_tag_error;
  logic         word_tag_double;

  assign word_arrives = issue_valid[2] || issue_close[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_second <= 1'b0;
    end else if (word_arrives) begin
      word_valid <= 1'b1;
      word_second <= 1'b0;
    end else if (word_valid && !word_second && !word_single) begin
      word_second <= 1'b1;
    end else begin
      word_valid <= 1'b0;
      word_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      word_close <= issue_close[2];
      word_lost <= issue_lost[2] || slot_lost;
      word_single <= issue_single[2] || issue_close[2];
      word_circuit <= issue_circuit[2];
      word_data <= read_data;
      word_syndrome <= syndrome;
      word_sop <= tag_fixed[7];
      word_eop <= tag_fixed[8];
      word_bytes <= tag_fixed[13:9];
      word_tag_error <= tag_syndrome != 6'd0;
      word_tag_double <= (tag_syndrome != 6'd0) && !(^tag_syndrome);
    end else begin
      word_lost <= word_lost || slot_lost;
    end
  end

  // Error class of the whole word
  logic [7:0] lane_error;
  logic [7:0] lane_double;
  logic       word_double;
  logic       word_corrected;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_error[lane] = word_syndrome[lane*8 +: 8] != 8'd0;
      lane_double[lane] = lane_error[lane] && !(^word_syndrome[lane*8 +: 8]);
    end
  end

  assign word_double = (|lane_double) || word_tag_double;
  assign word_corrected = ((|lane_error) || word_tag_error) && !word_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ecc_corrected <= 1'b0;
      event_ecc_uncorrected <= 1'b0;
    end else begin
      event_ecc_corrected <= word_valid && !word_second && !word_close && word_corrected;
      event_ecc_uncorrected <= word_valid && !word_second && !word_close && word_double;
    end
  end

  // Gearbox and correction of one half
  logic [255:0] half_data;
  logic [31:0]  half_syndrome;
  logic [255:0] half_fixed;

  assign half_data = word_second ? word_data[511:256] : word_data[255:0];
  assign half_syndrome = word_second ? word_syndrome[63:32] : word_syndrome[31:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < LANE_BITS; i++) begin
        half_fixed[lane*64 + i] = half_data[lane*64 + i] ^ (half_syndrome[lane*8 +: 8] == lane_column(i));
      end
    end
  end

  // Flit register
  logic         flit_valid;
  logic         flit_close;
  logic         flit_lost;
  logic         flit_discard;
  logic [255:0] flit_data;
  logic [6:0]   flit_circuit;
  logic         flit_sop;
  logic         flit_eop;
  logic [4:0]   flit_bytes;
  logic         flit_error;
  logic         flit_tag_double;
  logic         flit_final;
  logic         flit_last;
  logic         discard_next;

  assign flit_last = word_second || word_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_close <= word_close;
    flit_lost <= word_lost || slot_lost;
    flit_discard <= discard_next;
    flit_data <= half_fixed;
    flit_circuit <= word_circuit;
    flit_sop <= !word_second && word_sop;
    flit_eop <= flit_last && word_eop;
    flit_bytes <= (flit_last && word_eop) ? word_bytes : 5'd31;
    flit_error <= word_double;
    flit_tag_double <= word_tag_double;
    flit_final <= flit_last;
  end

  // Cut packets
  // open: the circuit's last flit on the pins did not end its packet.
  // broken: the rest of the circuit's packet is discarded up to its end flit.
  // A tag with an uncorrectable error gives no start or end that we can trust. Such a word never
  // ends a discard, and when it is sent its last flit ends the packet at the MAC and the rest of
  // the packet is discarded. A discard also ends ahead of a word whose tag marks a start.
  // close_owed: the MAC still needs the close flit of a packet whose start has left.
  logic [CIRCUITS-1:0] open;
  logic [CIRCUITS-1:0] broken;
  logic [CIRCUITS-1:0] flit_select;
  logic [CIRCUITS-1:0] word_select;
  logic                dropped;
  logic                send_data;
  logic                send_close;
  logic                flit_ends_broken;
  logic                flit_ends;
  logic                flit_breaks;
  logic                word_starts;
  logic                same_circuit;

  always_comb begin
    for (int c = 0; c < CIRCUITS; c++) begin
      flit_select[c] = flit_circuit == 7'(c);
      word_select[c] = word_circuit == 7'(c);
    end
  end

  assign dropped = flit_lost || slot_lost;
  assign send_data = flit_valid && !flit_close && !flit_discard && !dropped;
  assign send_close = flit_valid && flit_close && !dropped;

  // The flit behind this one reads the broken flag a cycle early, so it takes this flit's own
  // update when both belong to one circuit.
  assign flit_ends = flit_eop && !flit_tag_double;
  assign flit_ends_broken = flit_valid && !flit_close && (dropped || flit_discard);
  assign flit_breaks = flit_valid && !flit_close && flit_tag_double && flit_final;
  assign word_starts = word_sop && !word_tag_double;
  assign same_circuit = flit_circuit == word_circuit;
  assign discard_next = word_valid && !word_close && !word_starts
                        && ((flit_ends_broken && same_circuit) ? !flit_ends
                            : (flit_breaks && same_circuit) || (|(broken & word_select)));

  // Drain after a CTRL.enable fall
  // A read issued at the fall edge F has its second flit in the flit register in cycle F+5, so
  // the flags are final from F+6 and the drain acts on them at F+7. It runs to its end even if
  // the port is enabled again.
  localparam int DRAIN_CYCLES = 7;

  logic       enable_fall;
  logic [2:0] drain_count;
  logic       drain_end;
  logic       close_in_flight;

  assign enable_fall = enable_seen && !cfg_enable;
  assign drain_end = drain_count == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (enable_fall) begin
      drain_count <= 3'(DRAIN_CYCLES - 1);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CIRCUITS; c++) begin
      if (!rst_n) begin
        open[c] <= 1'b0;
        broken[c] <= 1'b0;
        close_owed[c] <= 1'b0;
      end else begin
        if (flit_valid && flit_select[c] && dropped && (flit_close || open[c])) begin
          close_owed[c] <= 1'b1;
        end else if (close_issue && issue_select[c]) begin
          close_owed[c] <= 1'b0;
        end else if (drain_end && open[c]) begin
          close_owed[c] <= 1'b1;
        end
        if (drain_end) begin
          open[c] <= 1'b0;
          broken[c] <= 1'b0;
        end else if (flit_valid && flit_select[c] && !flit_close) begin
          if (dropped) begin
            open[c] <= 1'b0;
            broken[c] <= !flit_ends;
          end else if (flit_discard) begin
            broken[c] <= !flit_ends;
          end else begin
            open[c] <= flit_tag_double ? !flit_final : !flit_eop;
            broken[c] <= flit_tag_double && flit_final;
          end
        end
      end
    end
  end

  // A close issued is still pending until its flit has left the flit register, because a lost
  // boundary there makes it owed again.
  assign close_in_flight = (|issue_close) || (word_valid && word_close) || (flit_valid && flit_close);
  assign closes_pending = (|close_owed) || close_in_flight || enable_fall || (drain_count != '0);

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_flit <= '0;
      mac_circuit <= '0;
      mac_sop <= 1'b0;
      mac_eop <= 1'b0;
      mac_bytes <= '0;
      mac_error <= 1'b0;
      event_lost_flit <= 1'b0;
    end else begin
      mac_valid <= send_data || send_close;
      mac_flit <= send_data ? flit_data : 256'd0;
      mac_circuit <= (send_data || send_close) ? flit_circuit : 7'd0;
      mac_sop <= send_data && flit_sop;
      mac_eop <= (send_data && (flit_eop || (flit_tag_double && flit_final))) || send_close;
      mac_bytes <= send_data ? flit_bytes : 5'd0;
      mac_error <= (send_data && flit_error) || send_close;
      event_lost_flit <= flit_valid && !flit_close && dropped;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(read_issue && (enable_fall || drain_count != '0)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(drain_end && ((|issue_valid) || (word_valid && !word_close) || (flit_valid && !flit_close))));
  assert property (@(posedge clk) disable iff (!rst_n) (close_owed & open) == '0);

endmodule
