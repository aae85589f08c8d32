// Register file with its AXI4-Lite slave. The slave runs on clk_half and hands each accepted
// request to a core engine through a four-phase request and acknowledge pair, timed as
// synchronous paths. The engine decodes, checks and applies writes, fetches reads through a
// two-stage circuit mux and passes calendar accesses to fcp_calendar. Settings sit behind one
// clock gate per circuit plus one for the global ones.
module fcp_regs #(
  parameter int CIRCUITS = 64
) (
  input  logic                  clk_core,
  input  logic                  clk_half,
  input  logic                  test_mode,
  input  logic                  core_even,
  input  logic                  core_rst_n,
  input  logic                  core_ports_rst_n,
  input  logic                  half_rst_n,
  input  logic                  chip_rst_n,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [15:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [15:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  input  logic                  advertise_done,
  input  logic                  traffic_ready,
  input  logic                  closes_pending,

  output logic                  cfg_enable,
  output logic [3:0]            cfg_slot_shift,
  output logic [6:0]            cfg_max_packet,
  output logic [CIRCUITS*8-1:0] ring_base,
  output logic [CIRCUITS*9-1:0] ring_size,
  output logic [CIRCUITS*8-1:0] token_rate,
  output logic [CIRCUITS*8-1:0] token_burst,

  output logic                  inject_armed,
  output logic [1:0]            inject_target,
  output logic [9:0]            inject_first,
  output logic [9:0]            inject_second,
  output logic                  inject_second_on,
  input  logic                  inject_taken,

  input  logic [CIRCUITS*9-1:0] occupancy,
  input  logic [CIRCUITS*8-1:0] tokens,

  input  logic [6:0]            event_drop_words,
  input  logic                  event_overlong,
  input  logic                  event_ecc_corrected,
  input  logic                  event_ecc_uncorrected,
  input  logic                  event_lost_flit,
  input  logic                  sync_miss,

  input  logic                  phase_locked,
  input  logic                  tracker_locked,
  input  logic                  active_calendar,
  output logic                  swap_pending,
  input  logic                  swap_taken,

  output logic                  cal_request,
  output logic                  cal_write,
  output logic [7:0]            cal_slot,
  output logic [7:0]            cal_entry,
  input  logic                  cal_done,
  input  logic [7:0]            cal_read_entry
);

  localparam int GROUPS = (CIRCUITS + 7) / 8;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Global register numbers (address bits 11:2 below 0x1000)
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_CTRL = 10'd1;
  localparam logic [9:0] REG_STATUS = 10'd2;
  localparam logic [9:0] REG_CONFIG = 10'd3;
  localparam logic [9:0] REG_SYNC_MISS = 10'd4;
  localparam logic [9:0] REG_DROPS = 10'd5;
  localparam logic [9:0] REG_OVERLONG = 10'd6;
  localparam logic [9:0] REG_ECC_CORRECTED = 10'd7;
  localparam logic [9:0] REG_ECC_UNCORRECTED = 10'd8;
  localparam logic [9:0] REG_LOST_FLITS = 10'd9;
  localparam logic [9:0] REG_INJECT = 10'd10;

  // AXI slave on clk_half
  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_ACCEPT,
    CHANNEL_CORE,
    CHANNEL_RESPONSE
  } channel_state_t;

  channel_state_t write_state;
  channel_state_t read_state;

  logic        write_request;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic        read_request;
  logic [15:0] read_address;

  logic        write_ack;
  logic        write_applied;
  logic [1:0]  write_result;
  logic        read_ack;
  logic [1:0]  read_result;
  logic [31:0] read_value;

  logic        recovering;
  logic        accept_allowed;

  // Core reset holds new transactions off but leaves one in flight waiting for its response
  assign accept_allowed = core_ports_rst_n && !recovering;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      write_state <= CHANNEL_IDLE;
      write_request <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      case (write_state)
        CHANNEL_IDLE: begin
          if (axi_awvalid && axi_wvalid && accept_allowed && !write_ack) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            write_state <= CHANNEL_ACCEPT;
          end
        end
        CHANNEL_ACCEPT: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          write_request <= 1'b1;
          write_state <= CHANNEL_CORE;
        end
        CHANNEL_CORE: begin
          if (write_ack) begin
            write_request <= 1'b0;
            axi_bvalid <= 1'b1;
            write_state <= CHANNEL_RESPONSE;
          end
        end
        default: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            write_state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_half) begin
    if (write_state == CHANNEL_ACCEPT) begin
      write_address <= axi_awaddr;
      write_data <= axi_wdata;
    end
    if (write_state == CHANNEL_CORE && write_ack) begin
      axi_bresp <= write_result;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      read_state <= CHANNEL_IDLE;
      read_request <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      case (read_state)
        CHANNEL_IDLE: begin
          if (axi_arvalid && accept_allowed && !read_ack) begin
            axi_arready <= 1'b1;
            read_state <= CHANNEL_ACCEPT;
          end
        end
        CHANNEL_ACCEPT: begin
          axi_arready <= 1'b0;
          read_request <= 1'b1;
          read_state <= CHANNEL_CORE;
        end
        CHANNEL_CORE: begin
          if (read_ack) begin
            read_request <= 1'b0;
            axi_rvalid <= 1'b1;
            read_state <= CHANNEL_RESPONSE;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            read_state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_state == CHANNEL_ACCEPT) begin
      read_address <= axi_araddr;
    end
    if (read_state == CHANNEL_CORE && read_ack) begin
      axi_rresp <= read_result;
      axi_rdata <= read_value;
    end
  end

  // Core engine
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_DECODE,
    ENGINE_CHECK,
    ENGINE_EXECUTE,
    ENGINE_SELECT,
    ENGINE_CALENDAR,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t engine_state;

  logic        op_write;
  logic [15:0] op_address;
  logic [31:0] op_data;

  logic        is_global;
  logic        is_circuit;
  logic        is_calendar;
  logic [9:0]  global_register;
  logic [6:0]  op_circuit;
  logic [1:0]  circuit_register;
  logic [7:0]  op_slot;
  logic        address_error;
  logic        read_only;

  logic        refuse;
  logic        apply_ctrl;
  logic        apply_config;
  logic        apply_inject;
  logic        apply_ring;
  logic        apply_pace;
  logic [1:0]  op_result;
  logic [31:0] op_value;
  logic [31:0] global_value;
  logic [GROUPS*24-1:0] group_value;

  logic [15:0] sync_miss_count;
  logic [15:0] drop_count;
  logic [15:0] overlong_count;
  logic [15:0] corrected_count;
  logic [15:0] uncorrected_count;
  logic [15:0] lost_flit_count;
  logic [16:0] drop_sum;

  logic [9:0]  ring_end;
  logic [9:0]  inject_limit;
  logic        inject_bad;
  logic        config_refused;
  logic        ring_refused;
  logic        pace_refused;
  logic        refuse_next;

  // Address decode
  always_ff @(posedge clk_core) begin
    if (engine_state == ENGINE_DECODE) begin
      is_global <= (op_address[15:12] == 4'h0) && (op_address[11:2] <= REG_INJECT);
      is_circuit <= (op_address[15:12] == 4'h1) && !op_address[11] && (op_address[3:2] != 2'd3)
                    && ({1'b0, op_address[10:4]} < 8'(CIRCUITS));
      is_calendar <= (op_address[15:12] == 4'h2) && (op_address[11:10] == 2'd0);
      address_error <= (op_address[1:0] != 2'd0);
      global_register <= op_address[11:2];
      op_circuit <= op_address[10:4];
      circuit_register <= op_address[3:2];
      op_slot <= op_address[9:2];
    end
  end

  // Write checks
  assign read_only = is_global
                     ? !(global_register == REG_CTRL || global_register == REG_CONFIG || global_register == REG_INJECT)
                     : (is_circuit && circuit_register == 2'd2);
  assign ring_end = {2'b00, op_data[7:0]} + {1'b0, op_data[16:8]};
  assign inject_limit = (op_data[23:22] == 2'd0) ? 10'd512 : (op_data[23:22] == 2'd1) ? 10'd64 : 10'd34;
  assign inject_bad = (op_data[23:22] == 2'd3) || (op_data[9:0] >= inject_limit)
                      || (op_data[20] && (op_data[19:10] >= inject_limit));

  assign config_refused = cfg_enable || (op_data[3:0] < 4'd2) || (op_data[14:8] == 7'd0) || (op_data[14:8] > 7'd64);
  assign ring_refused = cfg_enable || (ring_end > 10'd256);
  assign pace_refused = (op_data[15:8] < 8'd2);

  assign refuse_next = (is_global && global_register == REG_CONFIG) ? config_refused
                     : (is_global && global_register == REG_INJECT) ? inject_bad
                     : (is_circuit && circuit_register == 2'd0) ? ring_refused
                     : (is_circuit && circuit_register == 2'd1) ? pace_refused
                     : is_calendar ? swap_pending
                     : read_only;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !chip_rst_n) begin
      apply_ctrl <= 1'b0;
      apply_config <= 1'b0;
      apply_inject <= 1'b0;
      apply_ring <= 1'b0;
      apply_pace <= 1'b0;
    end else begin
      apply_ctrl <= 1'b0;
      apply_config <= 1'b0;
      apply_inject <= 1'b0;
      apply_ring <= 1'b0;
      apply_pace <= 1'b0;
      if (engine_state == ENGINE_CHECK && op_write && !address_error && !refuse_next) begin
        apply_ctrl <= is_global && global_register == REG_CTRL;
        apply_config <= is_global && global_register == REG_CONFIG;
        apply_inject <= is_global && global_register == REG_INJECT;
        apply_ring <= is_circuit && circuit_register == 2'd0;
        apply_pace <= is_circuit && circuit_register == 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (engine_state == ENGINE_CHECK) begin
      refuse <= refuse_next;
    end
  end

  // Read values
  always_ff @(posedge clk_core) begin
    case (global_register)
      REG_ID: global_value <= {16'h5ef0, 8'h00, 8'(CIRCUITS)};
      REG_CTRL: global_value <= {30'd0, swap_pending, cfg_enable};
      REG_STATUS: global_value <= {26'd0, closes_pending, traffic_ready, phase_locked, tracker_locked, swap_pending,
                                   active_calendar};
      REG_CONFIG: global_value <= {17'd0, cfg_max_packet, 4'd0, cfg_slot_shift};
      REG_SYNC_MISS: global_value <= {16'd0, sync_miss_count};
      REG_DROPS: global_value <= {16'd0, drop_count};
      REG_OVERLONG: global_value <= {16'd0, overlong_count};
      REG_ECC_CORRECTED: global_value <= {16'd0, corrected_count};
      REG_ECC_UNCORRECTED: global_value <= {16'd0, uncorrected_count};
      REG_LOST_FLITS: global_value <= {16'd0, lost_flit_count};
      default: global_value <= {inject_armed, 7'd0, inject_target, 1'b0, inject_second_on, inject_second, inject_first};
    endcase
  end

  // First stage of the circuit mux, one value per group of eight circuits
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_value[g*24 +: 24] <= '0;
      for (int i = 0; i < 8; i++) begin
        if (g * 8 + i < CIRCUITS && op_circuit[2:0] == 3'(i)) begin
          case (circuit_register)
            2'd0: group_value[g*24 +: 24] <= {7'd0, ring_size[(g*8+i)*9 +: 9], ring_base[(g*8+i)*8 +: 8]};
            2'd1: group_value[g*24 +: 24] <= {8'd0, token_burst[(g*8+i)*8 +: 8], token_rate[(g*8+i)*8 +: 8]};
            default: group_value[g*24 +: 24] <= {tokens[(g*8+i)*8 +: 8], 7'd0, occupancy[(g*8+i)*9 +: 9]};
          endcase
        end
      end
    end
  end

  // Registers read by clk_half change only at the end of an even cycle. In zero-delay
  // simulation a clk_half flop would otherwise see a value updated on its own edge.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !half_rst_n) begin
      recovering <= 1'b1;
    end else if (advertise_done && core_even) begin
      recovering <= 1'b0;
    end
  end

  // A write stays applied through a core reset, which does not clear the clk_half request. The
  // engine answers such a write after the reset instead of running it again, because a CTRL.swap
  // or INJECT write must take effect exactly once. A calendar write counts from its request,
  // since the calendar is not reset by the core reset.
  always_ff @(posedge clk_core) begin
    if (!write_request) begin
      write_applied <= 1'b0;
    end else if (core_rst_n && chip_rst_n && op_write) begin
      if (engine_state == ENGINE_CHECK && !address_error && !refuse_next && !is_calendar) begin
        write_applied <= 1'b1;
      end
      if (engine_state == ENGINE_EXECUTE && is_calendar && !address_error && !refuse) begin
        write_applied <= 1'b1;
      end
    end
  end

  // Engine sequence
  // The chip reset always comes with the core reset, which alone clears the handshake here, so
  // that write_ack and read_ack change only at the end of an even cycle.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      engine_state <= ENGINE_IDLE;
      cal_request <= 1'b0;
      write_ack <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      cal_request <= 1'b0;
      if (write_ack && !write_request && core_even) begin
        write_ack <= 1'b0;
      end
      if (read_ack && !read_request && core_even) begin
        read_ack <= 1'b0;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (write_request && !write_ack && write_applied) begin
            op_write <= 1'b1;
            op_result <= RESP_OKAY;
            engine_state <= ENGINE_FINISH;
          end else if (write_request && !write_ack) begin
            op_write <= 1'b1;
            op_address <= write_address;
            op_data <= write_data;
            engine_state <= ENGINE_DECODE;
          end else if (read_request && !read_ack) begin
            op_write <= 1'b0;
            op_address <= read_address;
            engine_state <= ENGINE_DECODE;
          end
        end
        ENGINE_DECODE: begin
          engine_state <= ENGINE_CHECK;
        end
        ENGINE_CHECK: begin
          engine_state <= ENGINE_EXECUTE;
        end
        ENGINE_EXECUTE: begin
          op_value <= 32'd0;
          if (address_error || !(is_global || is_circuit || is_calendar)) begin
            op_result <= RESP_DECERR;
            engine_state <= ENGINE_FINISH;
          end else if (op_write && refuse) begin
            op_result <= RESP_SLVERR;
            engine_state <= ENGINE_FINISH;
          end else if (is_calendar) begin
            op_result <= RESP_OKAY;
            cal_request <= 1'b1;
            engine_state <= ENGINE_CALENDAR;
          end else begin
            op_result <= RESP_OKAY;
            if (op_write) begin
              engine_state <= ENGINE_FINISH;
            end else begin
              engine_state <= ENGINE_SELECT;
            end
          end
        end
        ENGINE_SELECT: begin
          op_value <= is_global ? global_value : {8'd0, group_value[op_circuit[6:3]*24 +: 24]};
          engine_state <= ENGINE_FINISH;
        end
        ENGINE_CALENDAR: begin
          if (cal_done) begin
            op_value <= {24'd0, cal_read_entry};
            engine_state <= ENGINE_FINISH;
          end
        end
        default: begin
          if (core_even) begin
            if (op_write) begin
              write_ack <= 1'b1;
              write_result <= op_result;
            end else begin
              read_ack <= 1'b1;
              read_result <= op_result;
              read_value <= op_value;
            end
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign cal_write = op_write;
  assign cal_slot = op_slot;
  assign cal_entry = op_data[7:0];

  // Global settings, cleared by the chip reset only
  logic global_clock_enable;
  logic global_clock;

  assign global_clock_enable = !chip_rst_n || apply_ctrl || apply_config;

  fcp_clock_gate u_global_gate (
    .clk        (clk_core),
    .enable     (global_clock_enable),
    .test_enable(test_mode),
    .gclk       (global_clock)
  );

  always_ff @(posedge global_clock) begin
    if (!chip_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_slot_shift <= 4'd4;
      cfg_max_packet <= 7'd8;
    end else begin
      if (apply_ctrl) begin
        cfg_enable <= op_data[0];
      end
      if (apply_config) begin
        cfg_slot_shift <= op_data[3:0];
        cfg_max_packet <= op_data[14:8];
      end
    end
  end

  // Circuit settings. The chip reset opens every gate and writes zeros through the shared data,
  // so each setting flop needs only its write select and no separate reset term.
  logic        clear_all;
  logic [16:0] ring_data;
  logic [15:0] pace_data;

  assign clear_all = !chip_rst_n;
  assign ring_data = clear_all ? 17'd0 : op_data[16:0];
  assign pace_data = clear_all ? 16'd0 : op_data[15:0];

  for (genvar c = 0; c < CIRCUITS; c++) begin : g_circuit
    logic       write_ring;
    logic       write_pace;
    logic       circuit_clock;
    logic [7:0] base;
    logic [8:0] size;
    logic [7:0] rate;
    logic [7:0] burst;

    assign write_ring = clear_all || (apply_ring && op_circuit == 7'(c));
    assign write_pace = clear_all || (apply_pace && op_circuit == 7'(c));

    fcp_clock_gate u_circuit_gate (
      .clk        (clk_core),
      .enable     (write_ring || write_pace),
      .test_enable(test_mode),
      .gclk       (circuit_clock)
    );

    always_ff @(posedge circuit_clock) begin
      if (write_ring) begin
        base <= ring_data[7:0];
        size <= ring_data[16:8];
      end
      if (write_pace) begin
        rate <= pace_data[7:0];
        burst <= pace_data[15:8];
      end
    end

    assign ring_base[c*8 +: 8] = base;
    assign ring_size[c*9 +: 9] = size;
    assign token_rate[c*8 +: 8] = rate;
    assign token_burst[c*8 +: 8] = burst;
  end

  // Swap request
  always_ff @(posedge clk_core) begin
    if (!chip_rst_n) begin
      swap_pending <= 1'b0;
    end else if (apply_ctrl && op_data[1]) begin
      swap_pending <= 1'b1;
    end else if (swap_taken) begin
      swap_pending <= 1'b0;
    end
  end

  // Error injection
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !chip_rst_n) begin
      inject_armed <= 1'b0;
      inject_target <= 2'd0;
      inject_first <= 10'd0;
      inject_second <= 10'd0;
      inject_second_on <= 1'b0;
    end else if (apply_inject) begin
      inject_armed <= op_data[31];
      inject_target <= op_data[23:22];
      inject_first <= op_data[9:0];
      inject_second <= op_data[19:10];
      inject_second_on <= op_data[20];
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  // Event counters
  assign drop_sum = {1'b0, drop_count} + {10'd0, event_drop_words};

  always_ff @(posedge clk_core) begin
    if (!chip_rst_n) begin
      sync_miss_count <= 16'd0;
    end else if (sync_miss && sync_miss_count != 16'hffff) begin
      sync_miss_count <= sync_miss_count + 16'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !chip_rst_n) begin
      drop_count <= 16'd0;
      overlong_count <= 16'd0;
      corrected_count <= 16'd0;
      uncorrected_count <= 16'd0;
      lost_flit_count <= 16'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      if (event_overlong && overlong_count != 16'hffff) begin
        overlong_count <= overlong_count + 16'd1;
      end
      if (event_ecc_corrected && corrected_count != 16'hffff) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (event_ecc_uncorrected && uncorrected_count != 16'hffff) begin
        uncorrected_count <= uncorrected_count + 16'd1;
      end
      if (event_lost_flit && lost_flit_count != 16'hffff) begin
        lost_flit_count <= lost_flit_count + 16'd1;
      end
    end
  end

endmodule
