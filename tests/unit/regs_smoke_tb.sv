// Register file smoke test

`timescale 1ns/1ps

module regs_smoke_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks from one source, cfg at half rate with aligned rising edges
  logic core_clk;
  logic cfg_clk;

  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = !core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.625;
    forever begin
      cfg_clk = !cfg_clk;
      #1.25;
    end
  end

  logic core_rst_pin;
  logic cfg_rst_pin;
  logic core_rst_n;
  logic cfg_rst_n;

  rme_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_pin),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  rme_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_async(cfg_rst_pin),
    .test_mode  (1'b0),
    .rst_n_sync (cfg_rst_n)
  );

  // AXI4-Lite
  logic [15:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [15:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;
  logic cfg_irq;

  // Crossing
  logic phase_toggle;
  logic req_valid;
  logic req_write;
  logic [13:0] req_address;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic req_epoch;
  logic rsp_valid;
  logic rsp_error;
  logic rsp_epoch;
  logic [31:0] rsp_rdata;
  logic core_ready;
  logic core_busy;
  logic core_irq;

  // Core-side buses
  logic sweep_done;
  logic [7:0] session;
  logic session_valid;
  logic seq_load_posting;
  logic seq_load_arrival;
  logic [39:0] seq_load_value;
  logic return_ack;
  logic return_active;
  logic [15:0] return_first_handle;
  logic [15:0] return_count;
  logic event_order_window;
  logic event_blocked_overflow;
  logic cpl_error_valid;
  logic cnt_req_valid;
  logic cnt_req_ready;
  logic cnt_req_write;
  logic cnt_req_field;
  logic [7:0] cnt_req_index;
  logic [31:0] cnt_req_wdata;
  logic [3:0] cnt_req_strobe;
  logic cnt_rsp_valid;
  logic [31:0] cnt_rsp_rdata;
  logic [3:0] trig_index;
  logic [31:0] trig_descriptor;
  logic [13:0] ecc_corrected;
  logic [13:0] ecc_uncorrectable;
  logic [13:0][7:0] ecc_address;
  logic [13:0][7:0] ecc_syndrome;
  logic [13:0] inject_armed;
  logic [127:0] inject_mask;
  logic [13:0] inject_taken;
  logic bist_start;
  logic bist_select;
  logic [13:0] bist_enable;
  logic bist_busy;
  logic bist_done;
  logic [13:0] bist_failed;
  logic bist_sel;
  logic [13:0] bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [13:0] bist_check;
  logic bist_expect;
  logic [13:0] bist_fail;

  rme_cfg_axil u_cfg (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
    .core_rst_n  (core_rst_n),
    .awaddr      (awaddr),
    .awvalid     (awvalid),
    .awready     (awready),
    .wdata       (wdata),
    .wstrb       (wstrb),
    .wvalid      (wvalid),
    .wready      (wready),
    .bresp       (bresp),
    .bvalid      (bvalid),
    .bready      (bready),
    .araddr      (araddr),
    .arvalid     (arvalid),
    .arready     (arready),
    .rdata       (rdata),
    .rresp       (rresp),
    .rvalid      (rvalid),
    .rready      (rready),
    .irq         (cfg_irq),
    .phase_toggle(phase_toggle),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_epoch   (req_epoch),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_epoch   (rsp_epoch),
    .rsp_rdata   (rsp_rdata),
    .core_ready  (core_ready),
    .core_busy   (core_busy),
    .core_irq    (core_irq)
  );

  rme_regs #(.WILDCARD_ENTRIES(8)) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_en               (1'b0),
    .cfg_phase_toggle      (phase_toggle),
    .cfg_req_valid         (req_valid),
    .cfg_req_write         (req_write),
    .cfg_req_address       (req_address),
    .cfg_req_wdata         (req_wdata),
    .cfg_req_wstrb         (req_wstrb),
    .cfg_req_epoch         (req_epoch),
    .cfg_rsp_valid         (rsp_valid),
    .cfg_rsp_error         (rsp_error),
    .cfg_rsp_epoch         (rsp_epoch),
    .cfg_rsp_rdata         (rsp_rdata),
    .core_ready            (core_ready),
    .core_busy             (core_busy),
    .irq                   (core_irq),
    .sweep_done            (sweep_done),
    .session               (session),
    .session_valid         (session_valid),
    .seq_load_posting      (seq_load_posting),
    .seq_load_arrival      (seq_load_arrival),
    .seq_load_value        (seq_load_value),
    .return_ack            (return_ack),
    .return_active         (return_active),
    .return_ack_pending    (1'b0),
    .return_first_handle   (return_first_handle),
    .return_count          (return_count),
    .search_busy           (1'b0),
    .event_order_window    (event_order_window),
    .event_blocked_overflow(event_blocked_overflow),
    .blocked_total         (11'd37),
    .cpl_error_valid       (cpl_error_valid),
    .cpl_error_kind        (2'd2),
    .cpl_error_index       (8'h5A),
    .cpl_error_generation  (2'd3),
    .cpl_error_session     (8'hC3),
    .cnt_req_valid         (cnt_req_valid),
    .cnt_req_ready         (cnt_req_ready),
    .cnt_req_write         (cnt_req_write),
    .cnt_req_field         (cnt_req_field),
    .cnt_req_index         (cnt_req_index),
    .cnt_req_wdata         (cnt_req_wdata),
    .cnt_req_strobe        (cnt_req_strobe),
    .cnt_rsp_valid         (cnt_rsp_valid),
    .cnt_rsp_rdata         (cnt_rsp_rdata),
    .trig_index            (trig_index),
    .trig_descriptor       (trig_descriptor),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrectable     (ecc_uncorrectable),
    .ecc_address           (ecc_address),
    .ecc_syndrome          (ecc_syndrome),
    .inject_armed          (inject_armed),
    .inject_mask           (inject_mask),
    .inject_taken          (inject_taken),
    .bist_start            (bist_start),
    .bist_select           (bist_select),
    .bist_enable           (bist_enable),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_failed           (bist_failed)
  );

  rme_mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .select     (bist_select),
    .enable     (bist_enable),
    .busy       (bist_busy),
    .done       (bist_done),
    .failed     (bist_failed),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_fail  (bist_fail)
  );

  // Two memories on the BIST bus: PR0 and CT0
  logic [127:0] pr0_rdata;
  logic [63:0] ct0_rdata;
  logic [63:0] ct0_seen;
  logic [7:0] ct0_read_address;
  logic ct0_fault;

  rme_sram_256x128 u_pr0 (
    .clk       (core_clk),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (pr0_rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata({128{bist_data}})
  );

  rme_rf_128x64 u_ct0 (
    .clk       (core_clk),
    .ren       (1'b0),
    .raddr     (7'd0),
    .rdata     (ct0_rdata),
    .wen       (1'b0),
    .waddr     (7'd0),
    .wdata     (64'd0),
    .bist_sel  (bist_sel),
    .bist_ren  (bist_ce[12] && !bist_we),
    .bist_raddr(bist_addr[6:0]),
    .bist_wen  (bist_ce[12] && bist_we),
    .bist_waddr(bist_addr[6:0]),
    .bist_wdata({64{bist_data}})
  );

  // Model a bit of CT0 word 100 stuck at one
  always_ff @(posedge core_clk) begin
    if (bist_ce[12] && !bist_we) begin
      ct0_read_address <= bist_addr;
    end
  end

  assign ct0_seen = ct0_rdata | ((ct0_fault && ct0_read_address == 8'd100) ? 64'h8 : 64'h0);

  always_comb begin
    bist_fail = '0;
    bist_fail[0] = bist_check[0] && |(pr0_rdata ^ {128{bist_expect}});
    bist_fail[12] = bist_check[12] && |(ct0_seen ^ {64{bist_expect}});
  end

  // Counter unit stand-in: sweep after reset, register port with a stall
  logic [7:0] sweep_count;
  logic counter_stall;
  logic [1:0][255:0][31:0] counter_store;
  logic [2:0] rsp_delay;
  logic pending_read;
  logic [31:0] pending_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end
    else if (!sweep_done) begin
      sweep_count <= sweep_count + 8'd1;
      sweep_done <= (sweep_count == 8'd127);
    end
  end

  assign cnt_req_ready = sweep_done && !counter_stall;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_delay <= '0;
      cnt_rsp_valid <= 1'b0;
    end
    else begin
      cnt_rsp_valid <= 1'b0;
      if (cnt_req_valid && cnt_req_ready) begin
        rsp_delay <= 3'd4;
        pending_data <= counter_store[cnt_req_field][cnt_req_index];
        if (cnt_req_write) begin
          counter_store[cnt_req_field][cnt_req_index] <= cnt_req_wdata;
        end
      end
      else if (rsp_delay != 0) begin
        rsp_delay <= rsp_delay - 3'd1;
        if (rsp_delay == 3'd1) begin
          cnt_rsp_valid <= 1'b1;
          cnt_rsp_rdata <= pending_data;
        end
      end
    end
  end

  // Checks
  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen %08h expected %08h", what, seen, expected);
    end
    else begin
      $display("ok   %s = %08h", what, seen);
    end
  endtask

  // Bus functional tasks, driven and sampled on the falling cfg edge
  task automatic write_access(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int data_delay, input int address_delay, output logic [1:0] response);
    int cycle;
    logic aw_done;
    logic w_done;
    logic aw_fire;
    logic w_fire;

    cycle = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    while (!(aw_done && w_done)) begin
      @(negedge cfg_clk);
      if (aw_fire) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (!aw_done && !awvalid && cycle >= address_delay) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (!w_done && !wvalid && cycle >= data_delay) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      cycle++;
      if (cycle > 2000) begin
        $display("FAIL write %04h not accepted", address);
        errors++;
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = 2'b11;
        return;
      end
    end
    bready = 1'b1;
    cycle = 0;
    forever begin
      if (bvalid) begin
        response = bresp;
        @(negedge cfg_clk);
        bready = 1'b0;
        return;
      end
      @(negedge cfg_clk);
      cycle++;
      if (cycle > 2000) begin
        $display("FAIL write %04h not answered", address);
        errors++;
        bready = 1'b0;
        response = 2'b11;
        return;
      end
    end
  endtask

  task automatic start_read(input logic [15:0] address);
    int cycle;

    cycle = 0;
    @(negedge cfg_clk);
    arvalid = 1'b1;
    araddr = address;
    while (!arready) begin
      @(negedge cfg_clk);
      cycle++;
      if (cycle > 2000) begin
        $display("FAIL read %04h not accepted", address);
        errors++;
        break;
      end
    end
    @(negedge cfg_clk);
    arvalid = 1'b0;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] response);
    int cycle;

    cycle = 0;
    rready = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (rvalid) begin
        data = rdata;
        response = rresp;
        @(negedge cfg_clk);
        rready = 1'b0;
        return;
      end
      @(negedge cfg_clk);
      cycle++;
      if (cycle > 2000) begin
        $display("FAIL read not answered");
        errors++;
        rready = 1'b0;
        data = 'x;
        response = 2'b11;
        return;
      end
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;

    write_access(address, data, 4'hF, 0, 0, response);
    check($sformatf("write %04h response", address), 32'(response), 32'(OKAY));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    start_read(address);
    finish_read(data, response);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;

    read_reg(address, data, response);
    check($sformatf("read %04h response", address), 32'(response), 32'(OKAY));
    check($sformatf("read %04h", address), data, expected);
  endtask

  task automatic wait_ready();
    int cycle;

    cycle = 0;
    while (!(u_cfg.core_ready_q && !u_cfg.core_busy_q)) begin
      @(negedge cfg_clk);
      cycle++;
      if (cycle > 1000) begin
        $display("FAIL core never ready");
        errors++;
        return;
      end
    end
  endtask

  task automatic pulse_events(input logic [13:0] corrected, input logic [13:0] uncorrectable,
                              input logic [7:0] address, input logic [7:0] syndrome);
    @(negedge core_clk);
    ecc_corrected = corrected;
    ecc_uncorrectable = uncorrectable;
    for (int m = 0; m < 14; m++) begin
      ecc_address[m] = address;
      ecc_syndrome[m] = syndrome;
    end
    @(negedge core_clk);
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  logic [31:0] value;
  logic [1:0] response;
  logic [15:0] last_return;
  int wait_cycles;

  initial begin
    core_rst_pin = 1'b0;
    cfg_rst_pin = 1'b0;
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    return_active = 1'b0;
    return_first_handle = 16'h1234;
    return_count = 16'd3;
    event_order_window = 1'b0;
    event_blocked_overflow = 1'b0;
    cpl_error_valid = 1'b0;
    trig_index = 4'd0;
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
    ecc_address = '0;
    ecc_syndrome = '0;
    inject_taken = '0;
    counter_stall = 1'b0;
    ct0_fault = 1'b0;

    // Reset both domains
    $display("step: reset");
    repeat (4) @(posedge cfg_clk);
    core_rst_pin = 1'b1;
    cfg_rst_pin = 1'b1;
    repeat (3) @(negedge cfg_clk);
    check("awready during sweep", 32'(awready), 32'd0);
    check("arready during sweep", 32'(arready), 32'd0);
    wait_ready();

    // Identity and plain registers
    $display("step: plain registers");
    expect_reg(16'h0000, 32'h524D_0100);
    expect_reg(16'h0004, 32'h0100_0608);
    expect_reg(16'h0008, 32'h0000_0000);
    expect_reg(16'h000C, 32'h0000_0001);
    write_reg(16'h0008, 32'h0000_00A5);
    check("session", 32'(session), 32'hA5);
    check("session_valid", 32'(session_valid), 32'd1);
    expect_reg(16'h0008, 32'h8000_00A5);
    expect_reg(16'h000C, 32'h0000_0003);
    write_reg(16'h0108, 32'hDEAD_BEEF);
    expect_reg(16'h0108, 32'hDEAD_BEEF);
    @(negedge core_clk);
    trig_index = 4'd2;
    @(negedge core_clk);
    check("trig_descriptor", trig_descriptor, 32'hDEAD_BEEF);
    write_access(16'h0108, 32'h1122_3344, 4'b0101, 0, 0, response);
    expect_reg(16'h0108, 32'hDE22_BE44);
    write_reg(16'h0030, 32'h89AB_CDEF);
    write_reg(16'h0034, 32'h0000_0067);
    check("seq_load_value", 32'(seq_load_value >> 8), 32'h6789_ABCD);
    expect_reg(16'h0030, 32'h89AB_CDEF);
    expect_reg(16'h0028, 32'd37);
    expect_reg(16'h0018, 32'h0003_1234);

    // Write data before address, and address before data
    $display("step: channel order");
    write_access(16'h0014, 32'h0000_003F, 4'hF, 0, 5, response);
    check("data first response", 32'(response), 32'(OKAY));
    expect_reg(16'h0014, 32'h0000_003F);
    write_access(16'h0014, 32'h0000_0021, 4'hF, 6, 0, response);
    check("address first response", 32'(response), 32'(OKAY));
    expect_reg(16'h0014, 32'h0000_0021);

    // Unmapped addresses
    $display("step: unmapped");
    read_reg(16'h002C, value, response);
    check("read 002C response", 32'(response), 32'(SLVERR));
    read_reg(16'h00B8, value, response);
    check("read 00B8 response", 32'(response), 32'(SLVERR));
    read_reg(16'h0140, value, response);
    check("read 0140 response", 32'(response), 32'(SLVERR));
    write_access(16'h8000, 32'h1, 4'hF, 0, 0, response);
    check("write 8000 response", 32'(response), 32'(SLVERR));
    expect_reg(16'h013C, 32'h0);

    // Counter access through the counter port
    $display("step: counter registers");
    write_reg(16'h0050, 32'h0000_0005);
    write_reg(16'h0054, 32'h0000_0ABC);
    write_reg(16'h0058, 32'h8400_0010);
    expect_reg(16'h0054, 32'h0000_0ABC);
    expect_reg(16'h0058, 32'h8400_0010);
    check("counter store", counter_store[0][5], 32'h0000_0ABC);

    // Commands
    $display("step: commands");
    fork
      write_reg(16'h001C, 32'h1);
      begin
        wait (return_ack);
        $display("ok   return_ack pulse");
      end
    join
    fork
      write_reg(16'h0038, 32'h2);
      begin
        wait (seq_load_arrival);
        check("seq_load_posting with arrival", 32'(seq_load_posting), 32'd0);
      end
    join

    // ECC counts, logs and the interrupt
    $display("step: ecc and interrupt");
    pulse_events(14'h0008, 14'h0000, 8'h00, 8'h00);
    pulse_events(14'h0008, 14'h1000, 8'h7E, 8'h3C);
    repeat (3) @(negedge core_clk);
    expect_reg(16'h008C, 32'h0000_0002);
    expect_reg(16'h00B0, 32'h0001_0000);
    expect_reg(16'h00F0, 32'h8000_3C7E);
    expect_reg(16'h0010, 32'h0000_0001);
    check("irq with bit 0 enabled", 32'(cfg_irq), 32'd1);
    write_reg(16'h0010, 32'h1);
    expect_reg(16'h0010, 32'h0);
    repeat (2) @(negedge cfg_clk);
    check("irq after clear", 32'(cfg_irq), 32'd0);
    write_reg(16'h00B0, 32'h0);
    expect_reg(16'h00B0, 32'h0);
    write_reg(16'h00F0, 32'h0);
    expect_reg(16'h00F0, 32'h0);
    @(negedge core_clk);
    cpl_error_valid = 1'b1;
    @(negedge core_clk);
    cpl_error_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    expect_reg(16'h0020, 32'h800B_0F5A);
    expect_reg(16'h0024, 32'h1);
    check("irq on completion error", 32'(cfg_irq), 32'd0);
    write_reg(16'h0014, 32'h2);
    repeat (2) @(negedge cfg_clk);
    check("irq on completion error enabled", 32'(cfg_irq), 32'd1);
    write_reg(16'h0024, 32'h0);
    expect_reg(16'h0020, 32'h0);

    // Error injection
    $display("step: injection");
    write_reg(16'h0040, 32'h8364_0504);
    expect_reg(16'h0040, 32'h8364_0504);
    check("inject_armed", 32'(inject_armed), 32'h10);
    check("inject_mask low", inject_mask[31:0], 32'h20);
    check("inject_mask bit 100", 32'(inject_mask[100]), 32'd1);
    @(negedge core_clk);
    inject_taken = 14'h0010;
    @(negedge core_clk);
    inject_taken = '0;
    expect_reg(16'h0040, 32'h0364_0504);
    check("inject_armed after take", 32'(inject_armed), 32'h0);

    // cfg reset alone while the core holds an access
    $display("step: cfg reset during a counter read");
    counter_stall = 1'b1;
    start_read(16'h0054);
    repeat (5) @(negedge cfg_clk);
    cfg_rst_pin = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_pin = 1'b1;
    wait (cfg_rst_n);
    @(negedge cfg_clk);
    check("rvalid after cfg reset", 32'(rvalid), 32'd0);
    check("arready while the old access runs", 32'(arready), 32'd0);
    repeat (10) @(negedge cfg_clk);
    counter_stall = 1'b0;
    expect_reg(16'h0000, 32'h524D_0100);

    // cfg reset alone with the core idle: accept in the first cycle
    $display("step: cfg reset while idle");
    cfg_rst_pin = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_pin = 1'b1;
    wait (cfg_rst_n);
    @(negedge cfg_clk);
    check("arready in the first cycle", 32'(arready), 32'd1);
    check("awready in the first cycle", 32'(awready), 32'd1);
    expect_reg(16'h0008, 32'h8000_00A5);

    // cfg reset during a plain read, answer dropped
    $display("step: cfg reset during a plain read");
    start_read(16'h0000);
    cfg_rst_pin = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_pin = 1'b1;
    wait (cfg_rst_n);
    repeat (4) @(negedge cfg_clk);
    check("rvalid after reset", 32'(rvalid), 32'd0);
    expect_reg(16'h0050, 32'h5);

    // Core reset alone during a counter read
    $display("step: core reset during a counter read");
    counter_stall = 1'b1;
    start_read(16'h0054);
    repeat (3) @(negedge cfg_clk);
    core_rst_pin = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_pin = 1'b1;
    finish_read(value, response);
    check("read across core reset", 32'(response), 32'(SLVERR));
    counter_stall = 1'b0;
    repeat (2) @(negedge cfg_clk);
    check("arready during sweep", 32'(arready), 32'd0);
    wait_ready();
    expect_reg(16'h0008, 32'h0000_0000);
    expect_reg(16'h0050, 32'h0);

    // Core reset after the address of a write, data after the sweep
    $display("step: core reset between address and data");
    fork
      write_access(16'h0008, 32'h77, 4'hF, 400, 0, response);
      begin
        repeat (6) @(negedge cfg_clk);
        core_rst_pin = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_pin = 1'b1;
      end
    join
    check("write across core reset", 32'(response), 32'(SLVERR));
    wait_ready();
    expect_reg(16'h0008, 32'h0000_0000);

    // Core reset while a plain write waits for its answer
    $display("step: core reset during a write");
    fork
      write_access(16'h0014, 32'h3F, 4'hF, 0, 0, response);
      begin
        wait (req_valid);
        @(negedge core_clk);
        core_rst_pin = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_pin = 1'b1;
      end
    join
    check("plain write across core reset", 32'(response), 32'(SLVERR));
    wait_ready();
    expect_reg(16'h0014, 32'h0);

    // March C- on PR0 and CT0
    $display("step: mbist clean");
    write_reg(16'h0060, 32'h1001_0002);
    check("bist_sel", 32'(bist_sel), 32'd1);
    write_reg(16'h0014, 32'h20);
    write_reg(16'h0060, 32'h1001_0003);
    wait_cycles = 0;
    while (!bist_done && wait_cycles < 4000) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    $display("mbist took %0d core cycles", wait_cycles);
    expect_reg(16'h0064, 32'h0000_0002);
    expect_reg(16'h0010, 32'h0000_0020);
    check("irq on bist done", 32'(cfg_irq), 32'd1);
    write_reg(16'h0010, 32'h20);

    $display("step: mbist with a stuck bit in CT0");
    ct0_fault = 1'b1;
    write_reg(16'h0060, 32'h1001_0003);
    expect_reg(16'h0064, 32'h0000_0001);
    wait_cycles = 0;
    while (!bist_done && wait_cycles < 4000) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    expect_reg(16'h0064, 32'h1000_0002);
    ct0_fault = 1'b0;
    write_reg(16'h0060, 32'h0);
    check("bist_sel cleared", 32'(bist_sel), 32'd0);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
