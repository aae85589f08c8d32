// Ingress link registers, check-bit encode and tag, handed to clk_core on even cycles
module fcp_ingress #(
  parameter int CIRCUITS = 64
) (
  input  logic                  clk_half,
  input  logic                  clk_core,
  input  logic                  half_rst_n,
  input  logic                  core_rst_n,
  input  logic                  core_ports_rst_n,
  input  logic                  core_even,

  input  logic                  noc_valid,
  output logic                  noc_ready,
  input  logic [511:0]          noc_data,
  input  logic [6:0]            noc_circuit,
  input  logic                  noc_sop,
  input  logic                  noc_eop,
  input  logic [5:0]            noc_bytes,
  input  logic                  traffic_ready,
  input  logic [CIRCUITS*9-1:0] ring_size,
  input  logic [6:0]            cfg_max_packet,

  output logic                  word_valid,
  output logic [CIRCUITS-1:0]   word_select,
  output logic [6:0]            word_circuit,
  output logic                  word_sop,
  output logic                  word_eop,
  output logic                  word_single,
  output logic [6:0]            word_limit,
  output logic                  word_limit_on,
  input  logic                  write_enable,

  output logic [511:0]          write_data,
  output logic [63:0]           write_check,
  output logic [20:0]           write_tag,

  input  logic                  inject_armed,
  input  logic [1:0]            inject_target,
  input  logic [9:0]            inject_first,
  input  logic [9:0]            inject_second,
  input  logic                  inject_second_on,
  output logic                  inject_taken
);

  import fcp_ecc_pkg::*;

  // Input registers on clk_half
  // noc_ready also drops with the core reset, which does not reset these registers.
  logic         input_valid;
  logic [511:0] input_data;
  logic [6:0]   input_circuit;
  logic         input_sop;
  logic         input_eop;
  logic [5:0]   input_bytes;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      noc_ready <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      noc_ready <= traffic_ready && core_ports_rst_n;
      input_valid <= noc_valid && noc_ready;
    end
  end

  always_ff @(posedge clk_half) begin
    input_data <= noc_data;
    input_circuit <= noc_circuit;
    input_sop <= noc_sop;
    input_eop <= noc_eop;
    input_bytes <= noc_bytes;
  end

  // Handoff to clk_core
  // The input registers change on even edges only, so these registers copy them on every
  // edge and hold each word through the odd cycle in which it is placed.
  logic [511:0] word_data;
  logic [5:0]   word_bytes;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !half_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= core_even && input_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    word_data <= input_data;
    word_circuit <= input_circuit;
    word_sop <= input_sop;
    word_eop <= input_eop;
    word_bytes <= input_bytes;
    for (int c = 0; c < CIRCUITS; c++) begin
      word_select[c] <= input_circuit == 7'(c);
    end
  end

  assign word_single = word_eop && !word_bytes[5];

  // Packet limit of the word's circuit
  // A circuit's limit is the smaller of max_packet and its ring size. The queue manager compares
  // the open packet's word count with word_limit, and we form the limit here, a cycle early,
  // to keep its state read free of one more CIRCUITS-to-1 mux and compare. On a ring no longer
  // than max_packet the word that fills the ring is one too many unless it ends the packet,
  // because the sender could never get a credit for the next one.
  logic [8:0] input_size;
  logic       input_short;

  always_comb begin
    input_size = '0;
    for (int c = 0; c < CIRCUITS; c++) begin
      if (input_circuit == 7'(c)) begin
        input_size = ring_size[c*9 +: 9];
      end
    end
  end

  assign input_short = input_size <= {2'b00, cfg_max_packet};

  always_ff @(posedge clk_core) begin
    word_limit <= input_short ? (input_size[6:0] - 7'd1) : cfg_max_packet;
    word_limit_on <= !input_short || !input_eop;
  end

  // Check bits and tag
  logic [63:0] check;
  logic [5:0]  tag_bytes;
  logic [14:0] tag_fields;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      check[lane*8 +: 8] = lane_check(word_data[lane*64 +: 64]);
    end
  end

  assign tag_bytes = word_eop ? word_bytes : 6'd63;
  assign tag_fields = {tag_bytes, word_eop, word_sop, word_circuit};

  // Error injection
  // Bit numbers are split into five high and five low bits and decoded once, so each
  // flipped position costs one AND-OR gate. Tag bits 33:21 are not stored, so flips there
  // are dropped here.
  logic [31:0] first_low;
  logic [31:0] first_high;
  logic [31:0] second_low;
  logic [31:0] second_high;
  logic [31:0] data_first;
  logic [31:0] data_second;
  logic [31:0] check_first;
  logic [31:0] check_second;
  logic [31:0] tag_first;
  logic [31:0] tag_second;
  logic [511:0] data_flip;
  logic [63:0]  check_flip;
  logic [20:0]  tag_flip;

  assign first_low = 32'd1 << inject_first[4:0];
  assign first_high = 32'd1 << inject_first[9:5];
  assign second_low = inject_second_on ? (32'd1 << inject_second[4:0]) : 32'd0;
  assign second_high = 32'd1 << inject_second[9:5];

  assign data_first = (inject_armed && inject_target == 2'd0) ? first_high : 32'd0;
  assign data_second = (inject_armed && inject_target == 2'd0) ? second_high : 32'd0;
  assign check_first = (inject_armed && inject_target == 2'd1) ? first_high : 32'd0;
  assign check_second = (inject_armed && inject_target == 2'd1) ? second_high : 32'd0;
  assign tag_first = (inject_armed && inject_target == 2'd2) ? first_high : 32'd0;
  assign tag_second = (inject_armed && inject_target == 2'd2) ? second_high : 32'd0;

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      data_flip[i] = (data_first[i/32] && first_low[i%32]) || (data_second[i/32] && second_low[i%32]);
    end
    for (int i = 0; i < 64; i++) begin
      check_flip[i] = (check_first[i/32] && first_low[i%32]) || (check_second[i/32] && second_low[i%32]);
    end
    for (int i = 0; i < 21; i++) begin
      tag_flip[i] = (tag_first[i/32] && first_low[i%32]) || (tag_second[i/32] && second_low[i%32]);
    end
  end

  assign write_data = word_data ^ data_flip;
  assign write_check = check ^ check_flip;
  assign write_tag = {tag_check(tag_fields), tag_fields} ^ tag_flip;

  assign inject_taken = inject_armed && write_enable;

endmodule
