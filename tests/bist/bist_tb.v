// Memory BIST on the final netlist

`timescale 1ns / 1ps

module bist_tb;

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_STATUS = 16'h000c;
  localparam [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam [15:0] ADDR_BIST_CONTROL = 16'h0060;
  localparam [15:0] ADDR_BIST_STATUS = 16'h0064;
  localparam [31:0] ID_VALUE = 32'h524d_0100;
  localparam MEMORIES = 14;
  localparam AXI_TIMEOUT = 4000;

  // Ports
  reg          core_clk = 1'b0;
  reg          cfg_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg  [255:0] rts_tdata = 256'd0;
  reg          rts_tvalid = 1'b0;
  wire         rts_tready;
  reg  [127:0] rcv_tdata = 128'd0;
  reg          rcv_tvalid = 1'b0;
  wire         rcv_tready;
  reg  [63:0]  cpl_tdata = 64'd0;
  reg          cpl_tvalid = 1'b0;
  wire         cpl_tready;
  wire [255:0] get_tdata;
  wire         get_tvalid;
  reg          get_tready = 1'b1;
  wire [63:0]  trg_tdata;
  wire         trg_tvalid;
  reg          trg_tready = 1'b1;
  reg  [15:0]  cfg_awaddr = 16'd0;
  reg  [2:0]   cfg_awprot = 3'd0;
  reg          cfg_awvalid = 1'b0;
  wire         cfg_awready;
  reg  [31:0]  cfg_wdata = 32'd0;
  reg  [3:0]   cfg_wstrb = 4'd0;
  reg          cfg_wvalid = 1'b0;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  reg          cfg_bready = 1'b0;
  reg  [15:0]  cfg_araddr = 16'd0;
  reg  [2:0]   cfg_arprot = 3'd0;
  reg          cfg_arvalid = 1'b0;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  reg          cfg_rready = 1'b0;
  wire         cfg_irq;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [31:0]  scan_in = 32'd0;
  wire [31:0]  scan_out;

  waitara_rme dut (.*);

  // Clocks, each cfg_clk rise on a core_clk rise
  integer cycle = 0;
  always #0.625 core_clk = ~core_clk;
  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
    cycle <= cycle + 1;
  end

  // Stop a run that hangs
  integer cycle_limit = 12000;
  always @(posedge core_clk) begin
    if (cycle >= cycle_limit) begin
      $display("BIST-SIM FAIL: no verdict after %0d core cycles", cycle);
      $finish;
    end
  end

  task fail(input [8*120-1:0] text);
    begin
      $display("BIST-SIM FAIL: %0s (core cycle %0d)", text, cycle);
      $finish;
    end
  endtask

  // AXI4-Lite master, driving on the falling core edge
  task reg_write(input [15:0] addr, input [31:0] data);
    integer guard;
    reg address_done;
    reg data_done;
    begin
      @(negedge core_clk);
      cfg_awaddr = addr;
      cfg_awvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = 4'hf;
      cfg_wvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      guard = 0;
      while (!address_done || !data_done) begin
        @(posedge cfg_clk);
        if (cfg_awvalid && cfg_awready) address_done = 1'b1;
        if (cfg_wvalid && cfg_wready) data_done = 1'b1;
        @(negedge core_clk);
        if (address_done) cfg_awvalid = 1'b0;
        if (data_done) cfg_wvalid = 1'b0;
        guard = guard + 1;
        if (guard > AXI_TIMEOUT) fail("AXI4-Lite write not taken");
      end
      cfg_bready = 1'b1;
      guard = 0;
      @(posedge cfg_clk);
      while (!cfg_bvalid) begin
        @(posedge cfg_clk);
        guard = guard + 1;
        if (guard > AXI_TIMEOUT) fail("AXI4-Lite write not answered");
      end
      if (cfg_bresp !== 2'b00) fail("AXI4-Lite write answered with an error");
      @(negedge core_clk);
      cfg_bready = 1'b0;
    end
  endtask

  task reg_read(input [15:0] addr, output [31:0] data);
    integer guard;
    begin
      @(negedge core_clk);
      cfg_araddr = addr;
      cfg_arvalid = 1'b1;
      guard = 0;
      @(posedge cfg_clk);
      while (!cfg_arready) begin
        @(posedge cfg_clk);
        guard = guard + 1;
        if (guard > AXI_TIMEOUT) fail("AXI4-Lite read not taken");
      end
      @(negedge core_clk);
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b1;
      guard = 0;
      @(posedge cfg_clk);
      while (!cfg_rvalid) begin
        @(posedge cfg_clk);
        guard = guard + 1;
        if (guard > AXI_TIMEOUT) fail("AXI4-Lite read not answered");
      end
      if (cfg_rresp !== 2'b00) fail("AXI4-Lite read answered with an error");
      data = cfg_rdata;
      @(negedge core_clk);
      cfg_rready = 1'b0;
    end
  endtask

  // Macro monitors, in BIST_STATUS order
  reg counting = 1'b0;

`define BIST_RAM(number, width, path) \
  bist_monitor #(.ADDRESS_BITS(8), .DATA_BITS(width)) monitor_``number ( \
    .counting(counting), \
    .read_clk(path .clk), .read_enable(path .ce_in & ~path .we_in), .read_address(path .addr_in), \
    .read_data(path .rd_out), \
    .write_clk(path .clk), .write_enable(path .ce_in & path .we_in), .write_address(path .addr_in), \
    .write_data(path .wd_in));

`define BIST_REGFILE(number, path) \
  bist_monitor #(.ADDRESS_BITS(7), .DATA_BITS(64)) monitor_``number ( \
    .counting(counting), \
    .read_clk(path .rclk), .read_enable(path .ren_in), .read_address(path .raddr_in), \
    .read_data(path .rdata_out), \
    .write_clk(path .wclk), .write_enable(path .wen_in), .write_address(path .waddr_in), \
    .write_data(path .wdata_in & path .wmask_in));

  `BIST_RAM(0, 128, dut.\u_match/u_posted/g_bank[0].u_pr/u_macro )
  `BIST_RAM(1, 128, dut.\u_match/u_posted/g_bank[1].u_pr/u_macro )
  `BIST_RAM(2, 128, dut.\u_match/u_posted/g_bank[2].u_pr/u_macro )
  `BIST_RAM(3, 128, dut.\u_match/u_posted/g_bank[3].u_pr/u_macro )
  `BIST_RAM(4, 128, dut.\u_match/u_unexp/g_bank[0].u_uk/u_macro )
  `BIST_RAM(5, 128, dut.\u_match/u_unexp/g_bank[1].u_uk/u_macro )
  `BIST_RAM(6, 128, dut.\u_match/u_unexp/g_bank[0].u_ud_wide/u_macro )
  `BIST_RAM(7, 64, dut.\u_match/u_unexp/g_bank[0].u_ud_narrow/u_macro )
  `BIST_RAM(8, 128, dut.\u_match/u_unexp/g_bank[1].u_ud_wide/u_macro )
  `BIST_RAM(9, 64, dut.\u_match/u_unexp/g_bank[1].u_ud_narrow/u_macro )
  `BIST_RAM(10, 128, dut.\u_get/u_pg_wide/u_macro )
  `BIST_RAM(11, 64, dut.\u_get/u_pg_narrow/u_macro )
  `BIST_REGFILE(12, dut.\u_counter/g_bank[0].u_ct/u_macro )
  `BIST_REGFILE(13, dut.\u_counter/g_bank[1].u_ct/u_macro )

  // Gather the monitors' counts by memory number
  integer writes [0:MEMORIES-1];
  integer reads [0:MEMORIES-1];
  integer mismatches [0:MEMORIES-1];
  integer unchecked [0:MEMORIES-1];
  integer mixed_words [0:MEMORIES-1];
  integer uneven_words [0:MEMORIES-1];

`define BIST_GATHER(number) \
  writes[number] = monitor_``number.writes; \
  reads[number] = monitor_``number.reads; \
  mismatches[number] = monitor_``number.mismatches; \
  unchecked[number] = monitor_``number.unchecked; \
  mixed_words[number] = monitor_``number.mixed_words; \
  monitor_``number.count_uneven; \
  uneven_words[number] = monitor_``number.uneven_words;

  task gather;
    begin
      `BIST_GATHER(0) `BIST_GATHER(1) `BIST_GATHER(2) `BIST_GATHER(3) `BIST_GATHER(4)
      `BIST_GATHER(5) `BIST_GATHER(6) `BIST_GATHER(7) `BIST_GATHER(8) `BIST_GATHER(9)
      `BIST_GATHER(10) `BIST_GATHER(11) `BIST_GATHER(12) `BIST_GATHER(13)
    end
  endtask

  function [8*10-1:0] memory_name(input integer number);
    case (number)
      0: memory_name = "PR0";
      1: memory_name = "PR1";
      2: memory_name = "PR2";
      3: memory_name = "PR3";
      4: memory_name = "UK0";
      5: memory_name = "UK1";
      6: memory_name = "UD0 wide";
      7: memory_name = "UD0 narrow";
      8: memory_name = "UD1 wide";
      9: memory_name = "UD1 narrow";
      10: memory_name = "PG wide";
      11: memory_name = "PG narrow";
      12: memory_name = "CT0";
      13: memory_name = "CT1";
      default: memory_name = "?";
    endcase
  endfunction

  // Run March C- on every memory and report each one
  reg  [31:0] data;
  reg  [31:0] status;
  reg         busy_seen;
  integer     polls;
  integer     start_cycle;
  integer     failures;
  integer     words;
  integer     number;
  reg  [8*40-1:0] reason;

  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $display("bist-sim: zero delay, no SDF, test_mode 0, scan_en 0");

    // Apply both resets with the clocks running
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("bist-sim: resets released at core cycle %0d", cycle);

    // Wait for the sweep, leaving SESSION unwritten so that the streams stay closed
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail("ID does not read 524d0100");
    polls = 0;
    reg_read(ADDR_STATUS, data);
    while (data[0] !== 1'b1) begin
      polls = polls + 1;
      if (polls > 100) fail("core not ready after the sweep");
      reg_read(ADDR_STATUS, data);
    end
    if (data[1] !== 1'b0) fail("session valid without a SESSION write");
    $display("bist-sim: core ready at core cycle %0d, STATUS %h", cycle, data);

    // Select BIST, then start it
    reg_write(ADDR_BIST_CONTROL, 32'h3fff_0002);
    reg_read(ADDR_STATUS, data);
    if (data[6] !== 1'b1) fail("STATUS does not show BIST select");
    counting = 1'b1;
    reg_write(ADDR_BIST_CONTROL, 32'h3fff_0003);
    start_cycle = cycle;
    $display("bist-sim: BIST started at core cycle %0d", cycle);

    // Poll BIST_STATUS until done
    busy_seen = 1'b0;
    reg_read(ADDR_BIST_STATUS, status);
    while (status[1] !== 1'b1) begin
      if (status[0] === 1'b1) busy_seen = 1'b1;
      if (^status === 1'bx) fail("BIST_STATUS reads unknown bits");
      repeat (64) @(posedge core_clk);
      reg_read(ADDR_BIST_STATUS, status);
    end
    counting = 1'b0;
    $display("bist-sim: BIST done after about %0d core cycles, BIST_STATUS %h", cycle - start_cycle, status);
    if (!busy_seen) fail("BIST_STATUS never showed busy");
    if (status[0] !== 1'b0) fail("BIST_STATUS shows busy and done together");
    if (^status[29:16] === 1'bx) fail("failed mask has unknown bits");
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[5] !== 1'b1) fail("IRQ_STATUS does not show BIST done");

    // Judge each memory on the controller's verdict and the monitor's own counts
    gather;
    failures = 0;
    for (number = 0; number < MEMORIES; number = number + 1) begin
      words = number >= 12 ? 128 : 256;
      reason = "";
      if (status[16 + number]) reason = "BIST failed";
      else if (mismatches[number] != 0) reason = "read mismatches that BIST missed";
      else if (writes[number] != 5 * words || reads[number] != 5 * words) reason = "not the March C- access count";
      else if (uneven_words[number] != 0) reason = "words not accessed five times each";
      else if (unchecked[number] != 0 || mixed_words[number] != 0) reason = "unknown or mixed words";
      if (reason != "") failures = failures + 1;
      $display("bist-sim: memory %0d %0s %0s%0s%0s%0s, %0d writes, %0d reads, %0d read mismatches",
               number, memory_name(number), reason == "" ? "PASS" : "FAIL", reason == "" ? "" : " (",
               reason, reason == "" ? "" : ")", writes[number], reads[number], mismatches[number]);
    end

    if (failures == 0)
      $display("BIST-SIM PASS: %0d of %0d memories passed March C- (zero delay), failed mask %h",
               MEMORIES, MEMORIES, status[29:16]);
    else
      $display("BIST-SIM FAIL: %0d of %0d memories failed March C- (zero delay), failed mask %h",
               failures, MEMORIES, status[29:16]);
    $finish;
  end

endmodule
