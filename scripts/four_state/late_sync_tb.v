// Gate netlist against RTL in four states, chip reset released before the first sync pulse
`timescale 1ns/1ps

module late_sync_tb;

  reg clk_core = 1'b0;
  reg spine_sync = 1'b0;
  reg core_rst_n = 1'b0;
  reg half_rst_n = 1'b0;
  reg qtr_rst_n = 1'b0;

  reg axi_awvalid = 1'b0;
  reg [15:0] axi_awaddr = 16'd0;
  reg axi_wvalid = 1'b0;
  reg [31:0] axi_wdata = 32'd0;
  reg axi_arvalid = 1'b0;
  reg [15:0] axi_araddr = 16'd0;

  reg noc_valid = 1'b0;
  reg [511:0] noc_data = 512'd0;
  reg [6:0] noc_circuit = 7'd0;
  reg noc_sop = 1'b0;
  reg noc_eop = 1'b0;
  reg [5:0] noc_bytes = 6'd0;

  reg time_valid = 1'b0;
  reg [31:0] time_count = 32'd0;

  wire rtl_noc_ready;
  wire rtl_noc_credit_valid;
  wire [6:0] rtl_noc_credit_circuit;
  wire [3:0] rtl_noc_credit_count;
  wire rtl_noc_credit_clear;
  wire rtl_mac_valid;
  wire [255:0] rtl_mac_flit;
  wire [6:0] rtl_mac_circuit;
  wire rtl_mac_sop;
  wire rtl_mac_eop;
  wire [4:0] rtl_mac_bytes;
  wire rtl_mac_error;
  wire rtl_axi_awready;
  wire rtl_axi_wready;
  wire rtl_axi_bvalid;
  wire [1:0] rtl_axi_bresp;
  wire rtl_axi_arready;
  wire rtl_axi_rvalid;
  wire [31:0] rtl_axi_rdata;
  wire [1:0] rtl_axi_rresp;
  wire [15:0] rtl_scan_out;

  wire gate_noc_ready;
  wire gate_noc_credit_valid;
  wire [6:0] gate_noc_credit_circuit;
  wire [3:0] gate_noc_credit_count;
  wire gate_noc_credit_clear;
  wire gate_mac_valid;
  wire [255:0] gate_mac_flit;
  wire [6:0] gate_mac_circuit;
  wire gate_mac_sop;
  wire gate_mac_eop;
  wire [4:0] gate_mac_bytes;
  wire gate_mac_error;
  wire gate_axi_awready;
  wire gate_axi_wready;
  wire gate_axi_bvalid;
  wire [1:0] gate_axi_bresp;
  wire gate_axi_arready;
  wire gate_axi_rvalid;
  wire [31:0] gate_axi_rdata;
  wire [1:0] gate_axi_rresp;
  wire [15:0] gate_scan_out;

  sesia_fcp dut_rtl (
    .clk_core(clk_core), .spine_sync(spine_sync), .scan_clk(1'b0),
    .core_rst_n(core_rst_n), .half_rst_n(half_rst_n), .qtr_rst_n(qtr_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0),
    .noc_valid(noc_valid), .noc_data(noc_data), .noc_circuit(noc_circuit),
    .noc_sop(noc_sop), .noc_eop(noc_eop), .noc_bytes(noc_bytes),
    .axi_awvalid(axi_awvalid), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wdata(axi_wdata), .axi_wstrb(4'hf), .axi_bready(1'b1),
    .axi_arvalid(axi_arvalid), .axi_araddr(axi_araddr), .axi_rready(1'b1),
    .time_valid(time_valid), .time_count(time_count),
    .noc_ready(rtl_noc_ready),
    .noc_credit_valid(rtl_noc_credit_valid),
    .noc_credit_circuit(rtl_noc_credit_circuit),
    .noc_credit_count(rtl_noc_credit_count),
    .noc_credit_clear(rtl_noc_credit_clear),
    .mac_valid(rtl_mac_valid),
    .mac_flit(rtl_mac_flit),
    .mac_circuit(rtl_mac_circuit),
    .mac_sop(rtl_mac_sop),
    .mac_eop(rtl_mac_eop),
    .mac_bytes(rtl_mac_bytes),
    .mac_error(rtl_mac_error),
    .axi_awready(rtl_axi_awready),
    .axi_wready(rtl_axi_wready),
    .axi_bvalid(rtl_axi_bvalid),
    .axi_bresp(rtl_axi_bresp),
    .axi_arready(rtl_axi_arready),
    .axi_rvalid(rtl_axi_rvalid),
    .axi_rdata(rtl_axi_rdata),
    .axi_rresp(rtl_axi_rresp),
    .scan_out(rtl_scan_out)
  );

  sesia_fcp_gates dut_gates (
    .clk_core(clk_core), .spine_sync(spine_sync), .scan_clk(1'b0),
    .core_rst_n(core_rst_n), .half_rst_n(half_rst_n), .qtr_rst_n(qtr_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0),
    .noc_valid(noc_valid), .noc_data(noc_data), .noc_circuit(noc_circuit),
    .noc_sop(noc_sop), .noc_eop(noc_eop), .noc_bytes(noc_bytes),
    .axi_awvalid(axi_awvalid), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wdata(axi_wdata), .axi_wstrb(4'hf), .axi_bready(1'b1),
    .axi_arvalid(axi_arvalid), .axi_araddr(axi_araddr), .axi_rready(1'b1),
    .time_valid(time_valid), .time_count(time_count),
    .noc_ready(gate_noc_ready),
    .noc_credit_valid(gate_noc_credit_valid),
    .noc_credit_circuit(gate_noc_credit_circuit),
    .noc_credit_count(gate_noc_credit_count),
    .noc_credit_clear(gate_noc_credit_clear),
    .mac_valid(gate_mac_valid),
    .mac_flit(gate_mac_flit),
    .mac_circuit(gate_mac_circuit),
    .mac_sop(gate_mac_sop),
    .mac_eop(gate_mac_eop),
    .mac_bytes(gate_mac_bytes),
    .mac_error(gate_mac_error),
    .axi_awready(gate_axi_awready),
    .axi_wready(gate_axi_wready),
    .axi_bvalid(gate_axi_bvalid),
    .axi_bresp(gate_axi_bresp),
    .axi_arready(gate_axi_arready),
    .axi_rvalid(gate_axi_rvalid),
    .axi_rdata(gate_axi_rdata),
    .axi_rresp(gate_axi_rresp),
    .scan_out(gate_scan_out)
  );

  // Payload is compared only where its valid is 1 in the RTL
  wire [342:0] rtl_outputs = {rtl_noc_ready, rtl_noc_credit_valid,
      rtl_noc_credit_valid ? {rtl_noc_credit_circuit, rtl_noc_credit_count} : 11'd0,
      rtl_noc_credit_clear, rtl_mac_valid, rtl_mac_flit, rtl_mac_circuit, rtl_mac_sop, rtl_mac_eop,
      rtl_mac_bytes, rtl_mac_error, rtl_axi_awready, rtl_axi_wready, rtl_axi_bvalid,
      rtl_axi_bvalid ? rtl_axi_bresp : 2'd0, rtl_axi_arready, rtl_axi_rvalid,
      rtl_axi_rvalid ? {rtl_axi_rdata, rtl_axi_rresp} : 34'd0, rtl_scan_out};
  wire [342:0] gate_outputs = {gate_noc_ready, gate_noc_credit_valid,
      rtl_noc_credit_valid ? {gate_noc_credit_circuit, gate_noc_credit_count} : 11'd0,
      gate_noc_credit_clear, gate_mac_valid, gate_mac_flit, gate_mac_circuit, gate_mac_sop, gate_mac_eop,
      gate_mac_bytes, gate_mac_error, gate_axi_awready, gate_axi_wready, gate_axi_bvalid,
      rtl_axi_bvalid ? gate_axi_bresp : 2'd0, gate_axi_arready, gate_axi_rvalid,
      rtl_axi_rvalid ? {gate_axi_rdata, gate_axi_rresp} : 34'd0, gate_scan_out};
  wire [11:0] gate_control = {gate_noc_ready, gate_noc_credit_valid, gate_noc_credit_clear,
      gate_mac_valid, gate_mac_sop, gate_mac_eop, gate_mac_error, gate_axi_awready, gate_axi_wready,
      gate_axi_bvalid, gate_axi_arready, gate_axi_rvalid};

  always #0.625 clk_core = ~clk_core;

  // A calendar word that was never written fails its fixed pattern and reads as an idle slot.
  // The four-state macro model would read X instead, so both calendars start cleared.
  integer entry;

  initial begin
    for (entry = 0; entry < 256; entry = entry + 1) begin
      dut_rtl.u_calendar.u_calendar_a.u_macro.u_ram.mem[entry] = 32'd0;
      dut_rtl.u_calendar.u_calendar_b.u_macro.u_ram.mem[entry] = 32'd0;
      dut_gates.\u_calendar.u_calendar_a.u_macro .u_ram.mem[entry] = 32'd0;
      dut_gates.\u_calendar.u_calendar_b.u_macro .u_ram.mem[entry] = 32'd0;
    end
  end

  // The stimulus follows the RTL's divided clocks, which are known from the sync pulse on
  wire half_clock = dut_rtl.clk_half;
  wire qtr_clock = dut_rtl.clk_qtr;

  // Judging
  reg judging = 1'b0;
  integer judged = 0;
  integer unknown = 0;
  integer differ = 0;
  integer flits = 0;
  integer writes = 0;

  always @(negedge clk_core) begin
    if (judging) begin
      judged = judged + 1;
      if (^gate_control === 1'bx) begin
        if (unknown < 5)
          $display("LATE-SYNC unknown control output of the gate netlist at %0t: %b", $time, gate_control);
        unknown = unknown + 1;
      end
      if (gate_outputs !== rtl_outputs) begin
        if (differ < 5)
          $display("LATE-SYNC gate netlist differs from the RTL at %0t: %h against %h", $time,
                   gate_outputs ^ rtl_outputs, rtl_outputs);
        differ = differ + 1;
      end
      if (rtl_mac_valid === 1'b1)
        flits = flits + 1;
    end
  end

  // Time base, one count per clk_qtr cycle
  reg time_running = 1'b0;

  always @(posedge qtr_clock) begin
    #0.1;
    if (time_running) begin
      time_valid = 1'b1;
      time_count = time_count + 32'd1;
    end
  end

  // AXI write with bready held at 1. Ready is sampled at the falling edge of clk_half and
  // valid drops after the rising edge that takes the handshake.
  reg address_done;
  reg data_done;
  reg response_done;

  task axi_write(input [15:0] address, input [31:0] data);
    begin
      @(posedge half_clock);
      #0.1;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      while (!response_done) begin
        @(negedge half_clock);
        if (axi_awvalid && rtl_axi_awready === 1'b1)
          address_done = 1'b1;
        if (axi_wvalid && rtl_axi_wready === 1'b1)
          data_done = 1'b1;
        if (rtl_axi_bvalid === 1'b1)
          response_done = 1'b1;
        @(posedge half_clock);
        #0.1;
        if (address_done)
          axi_awvalid = 1'b0;
        if (data_done)
          axi_wvalid = 1'b0;
      end
      writes = writes + 1;
    end
  endtask

  // AXI read with rready held at 1
  task axi_read(input [15:0] address);
    begin
      @(posedge half_clock);
      #0.1;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      address_done = 1'b0;
      response_done = 1'b0;
      while (!response_done) begin
        @(negedge half_clock);
        if (axi_arvalid && rtl_axi_arready === 1'b1)
          address_done = 1'b1;
        if (rtl_axi_rvalid === 1'b1)
          response_done = 1'b1;
        @(posedge half_clock);
        #0.1;
        if (address_done)
          axi_arvalid = 1'b0;
      end
    end
  endtask

  // One-word packets for circuit 5 on clk_half, each held until noc_ready takes it
  integer word;

  task send_words(input integer count);
    begin
      for (word = 0; word < count; word = word + 1) begin
        @(posedge half_clock);
        #0.1;
        noc_valid = 1'b1;
        noc_circuit = 7'd5;
        noc_sop = 1'b1;
        noc_eop = 1'b1;
        noc_bytes = 6'd0;
        noc_data = {16{word[7:0], 24'hc0ffee}};
        @(negedge half_clock);
        while (rtl_noc_ready !== 1'b1)
          @(negedge half_clock);
        @(posedge half_clock);
        #0.1;
        noc_valid = 1'b0;
      end
    end
  endtask

  integer slot;

  // Chip reset from power-up with no sync pulse, released 50 core cycles (+gap) before the first pulse.
  // Then the bring-up: CONFIG, RING and PACE of circuit 5, all 256 CALENDAR entries, the time
  // base, CTRL = enable and swap, and traffic once noc_ready rises.
  integer gap;

  initial begin
    if (!$value$plusargs("gap=%d", gap))
      gap = 50;
    repeat (48) @(posedge clk_core);
    #0.1;
    core_rst_n = 1'b1;
    half_rst_n = 1'b1;
    qtr_rst_n = 1'b1;
    repeat (gap) @(posedge clk_core);
    #0.1 spine_sync = 1'b1;
    @(posedge clk_core);
    #0.1 spine_sync = 1'b0;
    repeat (16) @(posedge clk_core);
    judging = 1'b1;
    repeat (64) @(posedge clk_core);

    axi_write(16'h000c, 32'h0000_0802);
    axi_write(16'h1050, 32'h0000_2000);
    axi_write(16'h1054, 32'h0000_ffff);
    for (slot = 0; slot < 256; slot = slot + 1)
      axi_write(16'h2000 + 4 * slot, 32'h0000_0085);
    @(posedge qtr_clock);
    #0.1;
    time_count = 32'd1000;
    time_running = 1'b1;
    axi_write(16'h0004, 32'h0000_0003);
    axi_read(16'h0008);
    send_words(24);
    repeat (600) @(posedge clk_core);
    axi_read(16'h0008);
    axi_read(16'h1058);
    repeat (16) @(posedge clk_core);

    if (unknown == 0 && differ == 0 && flits > 0 && writes == 260)
      $display("LATE-SYNC PASS: %0d core cycles judged, %0d flits, %s", judged, flits,
               "no control output unknown, no difference from the RTL");
    else
      $display("LATE-SYNC FAIL: %0d core cycles judged, %0d %s, %0d %s, %0d flits, %0d writes",
               judged, unknown, "with an unknown control output", differ,
               "with a difference from the RTL", flits, writes);
    $finish;
  end

  // Watchdog
  initial begin
    #60000;
    $display("LATE-SYNC FAIL: time-out, %0d writes, %0d flits", writes, flits);
    $finish;
  end

endmodule
