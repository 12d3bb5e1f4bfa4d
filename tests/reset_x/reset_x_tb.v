// Four-state reset check

`timescale 1ns / 1ps

module reset_x_tb;

  reg          core_clk = 0;
  reg          cfg_clk = 0;
  reg          core_rst_n = 0;
  reg          cfg_rst_n = 0;
  reg  [255:0] rts_tdata = 0;
  reg          rts_tvalid = 0;
  wire         rts_tready;
  reg  [127:0] rcv_tdata = 0;
  reg          rcv_tvalid = 0;
  wire         rcv_tready;
  reg  [63:0]  cpl_tdata = 0;
  reg          cpl_tvalid = 0;
  wire         cpl_tready;
  wire [255:0] get_tdata;
  wire         get_tvalid;
  reg          get_tready = 1;
  wire [63:0]  trg_tdata;
  wire         trg_tvalid;
  reg          trg_tready = 1;
  reg  [15:0]  cfg_awaddr = 0;
  reg  [2:0]   cfg_awprot = 0;
  reg          cfg_awvalid = 0;
  wire         cfg_awready;
  reg  [31:0]  cfg_wdata = 0;
  reg  [3:0]   cfg_wstrb = 0;
  reg          cfg_wvalid = 0;
  wire         cfg_wready;
  wire [1:0]   cfg_bresp;
  wire         cfg_bvalid;
  reg          cfg_bready = 1;
  reg  [15:0]  cfg_araddr = 0;
  reg  [2:0]   cfg_arprot = 0;
  reg          cfg_arvalid = 0;
  wire         cfg_arready;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_rvalid;
  reg          cfg_rready = 1;
  wire         cfg_irq;
  reg          test_mode = 0;
  reg          scan_en = 0;
  reg  [31:0]  scan_in = 0;
  wire [31:0]  scan_out;

  waitara_rme dut (.*);

  integer cycle = 0;
  integer errors = 0;
  reg     checking = 0;

  always #0.625 core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // Check every control output at each core edge once the reset has acted
  wire [12:0] control = {rts_tready, rcv_tready, cpl_tready, get_tvalid, trg_tvalid, cfg_awready, cfg_wready,
                         cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, cfg_bvalid & cfg_bready, cfg_rvalid & cfg_rready};

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("[%0d] unknown control output: rts_tready %b rcv_tready %b cpl_tready %b get_tvalid %b trg_tvalid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                 cycle, rts_tready, rcv_tready, cpl_tready, get_tvalid, trg_tvalid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq);
    end
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("RESET-X FAIL: watchdog at cycle %0d (errors %0d)", cycle, errors);
    $finish;
  end

  // Sample handshakes late in each cfg cycle, before the rising edge that moves them
  task write_register(input [15:0] addr, input [31:0] data);
    reg aw_go;
    reg w_go;
    begin
      @(negedge cfg_clk);
      cfg_awaddr = addr;
      cfg_awvalid = 1;
      cfg_wdata = data;
      cfg_wstrb = 4'hf;
      cfg_wvalid = 1;
      while (cfg_awvalid || cfg_wvalid) begin
        #1.0;
        aw_go = cfg_awvalid && cfg_awready === 1'b1;
        w_go = cfg_wvalid && cfg_wready === 1'b1;
        @(negedge cfg_clk);
        if (aw_go) cfg_awvalid = 0;
        if (w_go) cfg_wvalid = 0;
        if (cycle > 3000) begin
          $display("RESET-X FAIL: write to %h not taken", addr);
          $finish;
        end
      end
      #1.0;
      while (cfg_bvalid !== 1'b1 && cycle < 3000) begin
        @(negedge cfg_clk);
        #1.0;
      end
      if (cfg_bvalid !== 1'b1) begin
        $display("RESET-X FAIL: no write response from %h", addr);
        $finish;
      end
      $display("reset-x: write to %h answered %b", addr, cfg_bresp);
    end
  endtask

  initial begin
    // Hold each reset for its minimum low time from time zero
    $display("reset-x: core_rst_n low for 3 core cycles and cfg_rst_n for 3 cfg_clk cycles from time zero");
    #3.2 checking = 1;
    #0.55 core_rst_n = 1;
    #3.75 cfg_rst_n = 1;
    $display("reset-x: released, waiting through the counter sweep");
    repeat (200) @(posedge core_clk);

    // Open the streams and move one receive and one RTS
    $display("reset-x: write SESSION, post a receive and send its RTS");
    write_register(16'h0008, 32'h0000_0011);
    @(negedge core_clk);
    rcv_tdata = {38'h0, 1'b0, 1'b0, 8'h01, 16'h0001, 64'h0123_4567_89ab_cdef};
    rcv_tvalid = 1;
    while (rcv_tready !== 1'b1 && cycle < 3000) @(negedge core_clk);
    if (rcv_tready !== 1'b1) begin
      $display("RESET-X FAIL: rcv_tready stays low after SESSION");
      $finish;
    end
    @(negedge core_clk);
    rcv_tvalid = 0;
    repeat (20) @(negedge core_clk);
    rts_tdata = {29'h0, 1'b1, 1'b0, 29'h0, 32'h40, 64'h1000, 20'h5, 16'h0002, 64'h0123_4567_89ab_cdef};
    rts_tvalid = 1;
    while (rts_tready !== 1'b1 && cycle < 3000) @(negedge core_clk);
    if (rts_tready !== 1'b1) begin
      $display("RESET-X FAIL: rts_tready stays low after SESSION");
      $finish;
    end
    @(negedge core_clk);
    rts_tvalid = 0;
    while (get_tvalid !== 1'b1 && cycle < 3000) @(posedge core_clk);
    if (get_tvalid !== 1'b1) begin
      $display("RESET-X FAIL: no GET for the RTS");
      $finish;
    end
    repeat (20) @(posedge core_clk);
    $display("reset-x: %0d core cycles checked", cycle);
    if (errors == 0) $display("RESET-X PASS");
    else $display("RESET-X FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
