// Per-lane counters in an unpacked array, with register copies that overlap
module memory_names #(
  parameter int LANES = 39
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] load,
  input  logic [LANES-1:0] step,
  input  logic [3:0]       value,
  input  logic [5:0]       address,
  output logic [LANES-1:0] busy,
  output logic [3:0]       picked,
  output logic [3:0]       word_address,
  output logic [1:0]       byte_address
);

  logic [3:0] count [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        count[lane] <= '0;
      end else if (load[lane]) begin
        count[lane] <= value;
      end else if (step[lane]) begin
        count[lane] <= count[lane] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      busy[lane] <= count[lane] != 4'd0;
    end
  end

  always_comb begin
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked |= count[lane] & {4{load[lane]}};
    end
  end

  // Two registers hold the same address bits, so synthesis keeps one flop for each pair
  always_ff @(posedge clk) begin
    word_address <= address[5:2];
    byte_address <= address[3:2];
  end

endmodule
