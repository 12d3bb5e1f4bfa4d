// Register file

module rme_regs #(
  parameter int WILDCARD_ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 cfg_phase_toggle,
  input  logic                 cfg_req_valid,
  input  logic                 cfg_req_write,
  input  logic [13:0]          cfg_req_address,
  input  logic [31:0]          cfg_req_wdata,
  input  logic [3:0]           cfg_req_wstrb,
  input  logic                 cfg_req_epoch,
  output logic                 cfg_rsp_valid,
  output logic                 cfg_rsp_error,
  output logic                 cfg_rsp_epoch,
  output logic [31:0]          cfg_rsp_rdata,
  output logic                 core_ready,
  output logic                 core_busy,
  output logic                 irq,

  input  logic                 sweep_done,
  output logic [7:0]           session,
  output logic                 session_valid,

  output logic                 seq_load_posting,
  output logic                 seq_load_arrival,
  output logic [39:0]          seq_load_value,
  output logic                 return_ack,
  input  logic                 return_active,
  input  logic                 return_ack_pending,
  input  logic [15:0]          return_first_handle,
  input  logic [15:0]          return_count,
  input  logic                 search_busy,
  input  logic                 event_order_window,
  input  logic                 event_blocked_overflow,
  input  logic [10:0]          blocked_total,

  input  logic                 cpl_error_valid,
  input  logic [1:0]           cpl_error_kind,
  input  logic [7:0]           cpl_error_index,
  input  logic [1:0]           cpl_error_generation,
  input  logic [7:0]           cpl_error_session,

  output logic                 cnt_req_valid,
  input  logic                 cnt_req_ready,
  output logic                 cnt_req_write,
  output logic                 cnt_req_field,
  output logic [7:0]           cnt_req_index,
  output logic [31:0]          cnt_req_wdata,
  output logic [3:0]           cnt_req_strobe,
  input  logic                 cnt_rsp_valid,
  input  logic [31:0]          cnt_rsp_rdata,
  input  logic [3:0]           trig_index,
  output logic [31:0]          trig_descriptor,

  input  logic [13:0]          ecc_corrected,
  input  logic [13:0]          ecc_uncorrectable,
  input  logic [13:0][7:0]     ecc_address,
  input  logic [13:0][7:0]     ecc_syndrome,
  output logic [13:0]          inject_armed,
  output logic [127:0]         inject_mask,
  input  logic [13:0]          inject_taken,

  output logic                 bist_start,
  output logic                 bist_select,
  output logic [13:0]          bist_enable,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [13:0]          bist_failed
);

  localparam int MEMORIES = 14;
  localparam int TRIGGERS = 16;

  // Single registers, by index
  localparam int R_ID = 0;
  localparam int R_CAPS = 1;
  localparam int R_SESSION = 2;
  localparam int R_STATUS = 3;
  localparam int R_IRQ_STATUS = 4;
  localparam int R_IRQ_ENABLE = 5;
  localparam int R_RETURN = 6;
  localparam int R_RETURN_ACK = 7;
  localparam int R_CPL_ERROR = 8;
  localparam int R_CPL_ERROR_COUNT = 9;
  localparam int R_BLOCKED = 10;
  localparam int R_SEQ_PRESET_LOW = 11;
  localparam int R_SEQ_PRESET_HIGH = 12;
  localparam int R_SEQ_LOAD = 13;
  localparam int R_INJECT = 14;
  localparam int R_COUNTER_SELECT = 15;
  localparam int R_COUNTER_COUNT = 16;
  localparam int R_COUNTER_CONFIG = 17;
  localparam int R_BIST_CONTROL = 18;
  localparam int R_BIST_STATUS = 19;
  localparam int SINGLES = 20;

  // Their word addresses (byte address / 4)
  localparam logic [13:0] SINGLE_ADDRESS [SINGLES] = '{
    14'h000, 14'h001, 14'h002, 14'h003, 14'h004, 14'h005, 14'h006, 14'h007, 14'h008, 14'h009,
    14'h00A, 14'h00C, 14'h00D, 14'h00E, 14'h010, 14'h014, 14'h015, 14'h016, 14'h018, 14'h019
  };

  // ECC_COUNT at 0x80, ECC_ERROR at 0xC0, TRIGGER at 0x100
  localparam logic [9:0] ECC_COUNT_PAGE = 10'h002;
  localparam logic [9:0] ECC_ERROR_PAGE = 10'h003;
  localparam logic [9:0] TRIGGER_PAGE = 10'h004;

  localparam logic [31:0] ID_VALUE = 32'h524D_0100;
  localparam logic [4:0] CAPS_WILDCARD = 5'(WILDCARD_ENTRIES);
  localparam logic [31:0] CAPS_VALUE = {16'd256, 3'b000, 5'd6, 3'b000, CAPS_WILDCARD};

  // Request stage
  logic toggle_seen;
  logic phase;
  logic take;
  logic execute;
  logic counter_wait;
  logic write_q;
  logic [31:0] wdata_q;
  logic [3:0] wstrb_q;
  logic epoch_q;
  logic [31:0] byte_mask;
  logic [31:0] set_bits;

  // Decode
  logic [SINGLES-1:0] single_next;
  logic [MEMORIES-1:0] ecc_count_next;
  logic [MEMORIES-1:0] ecc_error_next;
  logic [TRIGGERS-1:0] trigger_next;
  logic [SINGLES-1:0] single_hit;
  logic [MEMORIES-1:0] ecc_count_hit;
  logic [MEMORIES-1:0] ecc_error_hit;
  logic [TRIGGERS-1:0] trigger_hit;
  logic mapped;
  logic hit_counter;
  logic write_now;
  logic ack_write;
  logic ack_wait;
  logic finish;
  logic [31:0] read_value;

  // Register state
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_events;
  logic order_window_seen;
  logic blocked_overflow_seen;
  logic return_active_q;
  logic bist_done_q;
  logic [31:0] cpl_error_log;
  logic [15:0] cpl_error_count;
  logic [31:0] seq_preset_low;
  logic [7:0] seq_preset_high;
  logic [3:0] inject_memory;
  logic [6:0] inject_bit_a;
  logic [6:0] inject_bit_b;
  logic inject_flip_a;
  logic inject_flip_b;
  logic [31:0] inject_value;
  logic [31:0] inject_next;
  logic [7:0] counter_select;
  logic [TRIGGERS-1:0][31:0] trigger;
  logic [MEMORIES-1:0][15:0] ecc_corrected_count;
  logic [MEMORIES-1:0][15:0] ecc_uncorrectable_count;
  logic [MEMORIES-1:0][16:0] ecc_error_log;

  // Registered event inputs
  logic [MEMORIES-1:0] corrected_q;
  logic [MEMORIES-1:0] uncorrectable_q;
  logic [MEMORIES-1:0][7:0] address_event_q;
  logic [MEMORIES-1:0][7:0] syndrome_event_q;
  logic cpl_error_q;
  logic [19:0] cpl_error_fields_q;

  // Find the core cycle that ends on a cfg edge. The cfg toggle flips on every
  // cfg edge, so its sampled copy equals it only in the second core cycle of
  // each cfg cycle. Both clocks come from one source and every path to and
  // from u_cfg is timed as a single core period, so nothing is synchronized.
  always_ff @(posedge clk) begin
    toggle_seen <= cfg_phase_toggle;
  end

  assign phase = (toggle_seen == cfg_phase_toggle);
  assign take = cfg_req_valid && phase && !core_busy;

  // Capture the access
  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= cfg_req_write;
      wdata_q <= cfg_req_wdata;
      wstrb_q <= cfg_req_wstrb;
      epoch_q <= cfg_req_epoch;
    end
  end

  assign byte_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};
  assign set_bits = wdata_q & byte_mask;

  // Decode the word address on its way in
  always_comb begin
    for (int r = 0; r < SINGLES; r++) begin
      single_next[r] = (cfg_req_address == SINGLE_ADDRESS[r]);
    end
    for (int m = 0; m < MEMORIES; m++) begin
      ecc_count_next[m] = (cfg_req_address == {ECC_COUNT_PAGE, 4'(m)});
      ecc_error_next[m] = (cfg_req_address == {ECC_ERROR_PAGE, 4'(m)});
    end
    for (int n = 0; n < TRIGGERS; n++) begin
      trigger_next[n] = (cfg_req_address == {TRIGGER_PAGE, 4'(n)});
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      single_hit <= single_next;
      ecc_count_hit <= ecc_count_next;
      ecc_error_hit <= ecc_error_next;
      trigger_hit <= trigger_next;
      mapped <= |{single_next, ecc_count_next, ecc_error_next, trigger_next};
    end
  end

  assign hit_counter = single_hit[R_COUNTER_COUNT] || single_hit[R_COUNTER_CONFIG];

  // Write only mapped registers, in the execute cycle
  assign write_now = execute && write_q && mapped;

  // Track the access through the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      execute <= 1'b0;
      counter_wait <= 1'b0;
      ack_wait <= 1'b0;
      cnt_req_valid <= 1'b0;
    end
    else begin
      execute <= take;
      if (take) begin
        core_busy <= 1'b1;
      end
      if (ack_write) begin
        ack_wait <= 1'b1;
      end
      if (execute && hit_counter) begin
        counter_wait <= 1'b1;
        cnt_req_valid <= 1'b1;
      end
      if (cnt_req_valid && cnt_req_ready) begin
        cnt_req_valid <= 1'b0;
      end
      if (finish) begin
        core_busy <= 1'b0;
        counter_wait <= 1'b0;
        ack_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute && hit_counter) begin
      cnt_req_write <= write_q;
      cnt_req_field <= single_hit[R_COUNTER_CONFIG];
      cnt_req_index <= counter_select;
      cnt_req_wdata <= wdata_q;
      cnt_req_strobe <= wstrb_q;
    end
  end

  // Answer a RETURN_ACK write only once return mode has ended behind the receives ahead of it
  assign ack_write = write_now && single_hit[R_RETURN_ACK] && set_bits[0];
  assign finish = (execute && !hit_counter && !ack_write) || (counter_wait && cnt_rsp_valid)
               || (ack_wait && !return_ack && !return_ack_pending);

  // Answer the cfg side, holding the answer until the cfg edge that samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end
    else begin
      if (cfg_rsp_valid && phase) begin
        cfg_rsp_valid <= 1'b0;
      end
      if (finish) begin
        cfg_rsp_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      cfg_rsp_error <= !mapped;
      cfg_rsp_epoch <= epoch_q;
      cfg_rsp_rdata <= counter_wait ? cnt_rsp_rdata : read_value;
    end
  end

  // Report core state to the cfg side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      irq <= 1'b0;
    end
    else begin
      core_ready <= sweep_done;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Register the event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
      cpl_error_q <= 1'b0;
      return_active_q <= 1'b0;
      bist_done_q <= 1'b0;
    end
    else begin
      corrected_q <= ecc_corrected;
      uncorrectable_q <= ecc_uncorrectable;
      cpl_error_q <= cpl_error_valid;
      return_active_q <= return_active;
      bist_done_q <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    address_event_q <= ecc_address;
    syndrome_event_q <= ecc_syndrome;
    cpl_error_fields_q <= {cpl_error_kind, cpl_error_session, cpl_error_generation, cpl_error_index};
  end

  // Session
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session <= '0;
      session_valid <= 1'b0;
    end
    else if (write_now && single_hit[R_SESSION]) begin
      if (wstrb_q[0]) begin
        session <= wdata_q[7:0];
      end
      session_valid <= 1'b1;
    end
  end

  // Interrupt status and enable
  assign irq_events[0] = |uncorrectable_q;
  assign irq_events[1] = cpl_error_q;
  assign irq_events[2] = return_active && !return_active_q;
  assign irq_events[3] = event_order_window;
  assign irq_events[4] = event_blocked_overflow;
  assign irq_events[5] = bist_done && !bist_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      order_window_seen <= 1'b0;
      blocked_overflow_seen <= 1'b0;
    end
    else begin
      if (write_now && single_hit[R_IRQ_STATUS]) begin
        irq_status <= (irq_status & ~set_bits[5:0]) | irq_events;
      end
      else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_now && single_hit[R_IRQ_ENABLE] && wstrb_q[0]) begin
        irq_enable <= wdata_q[5:0];
      end
      if (event_order_window) begin
        order_window_seen <= 1'b1;
      end
      if (event_blocked_overflow) begin
        blocked_overflow_seen <= 1'b1;
      end
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ack <= 1'b0;
      seq_load_posting <= 1'b0;
      seq_load_arrival <= 1'b0;
      bist_start <= 1'b0;
    end
    else begin
      return_ack <= write_now && single_hit[R_RETURN_ACK] && set_bits[0];
      seq_load_posting <= write_now && single_hit[R_SEQ_LOAD] && set_bits[0];
      seq_load_arrival <= write_now && single_hit[R_SEQ_LOAD] && set_bits[1];
      bist_start <= write_now && single_hit[R_BIST_CONTROL] && set_bits[0];
    end
  end

  // Completion error log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_error_log <= '0;
      cpl_error_count <= '0;
    end
    else begin
      if (cpl_error_q) begin
        cpl_error_log <= {1'b1, 11'd0, cpl_error_fields_q};
      end
      else if (write_now && single_hit[R_CPL_ERROR_COUNT]) begin
        cpl_error_log <= '0;
      end
      if (write_now && single_hit[R_CPL_ERROR_COUNT]) begin
        cpl_error_count <= {15'd0, cpl_error_q};
      end
      else if (cpl_error_q && cpl_error_count != 16'hFFFF) begin
        cpl_error_count <= cpl_error_count + 16'd1;
      end
    end
  end

  // Counter select and BIST control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_select <= '0;
      bist_select <= 1'b0;
      bist_enable <= '0;
    end
    else begin
      if (write_now && single_hit[R_COUNTER_SELECT] && wstrb_q[0]) begin
        counter_select <= wdata_q[7:0];
      end
      if (write_now && single_hit[R_BIST_CONTROL]) begin
        if (wstrb_q[0]) begin
          bist_select <= wdata_q[1];
        end
        if (wstrb_q[2]) begin
          bist_enable[7:0] <= wdata_q[23:16];
        end
        if (wstrb_q[3]) begin
          bist_enable[13:8] <= wdata_q[29:24];
        end
      end
    end
  end

  // Sequence preset, on a gated clock
  logic seq_clock;
  logic seq_load_enable;
  logic [31:0] seq_low_next;
  logic [7:0] seq_high_next;

  assign seq_load_enable = !rst_n || (write_now && (single_hit[R_SEQ_PRESET_LOW] || single_hit[R_SEQ_PRESET_HIGH]));
  assign seq_low_next = (seq_preset_low & ~byte_mask) | set_bits;
  assign seq_high_next = (seq_preset_high & ~byte_mask[7:0]) | set_bits[7:0];

  rme_clock_gate u_seq_gate (
    .clk      (clk),
    .enable   (seq_load_enable),
    .scan_en  (scan_en),
    .gated_clk(seq_clock)
  );

  always_ff @(posedge seq_clock) begin
    if (!rst_n) begin
      seq_preset_low <= '0;
      seq_preset_high <= '0;
    end
    else if (single_hit[R_SEQ_PRESET_LOW]) begin
      seq_preset_low <= seq_low_next;
    end
    else begin
      seq_preset_high <= seq_high_next;
    end
  end

  assign seq_load_value = {seq_preset_high, seq_preset_low};

  // Error injection, fields and mask on a gated clock
  logic inject_clock;
  logic inject_load_enable;
  logic [127:0] mask_next;

  assign inject_value = {|inject_armed, 5'd0, inject_flip_b, inject_flip_a, 1'b0, inject_bit_b, 1'b0, inject_bit_a, 4'd0, inject_memory};
  assign inject_next = (inject_value & ~byte_mask) | set_bits;
  assign inject_load_enable = !rst_n || (write_now && single_hit[R_INJECT]);

  always_comb begin
    mask_next = '0;
    if (inject_next[24]) begin
      mask_next[inject_next[14:8]] = 1'b1;
    end
    if (inject_next[25]) begin
      mask_next[inject_next[22:16]] = 1'b1;
    end
  end

  rme_clock_gate u_inject_gate (
    .clk      (clk),
    .enable   (inject_load_enable),
    .scan_en  (scan_en),
    .gated_clk(inject_clock)
  );

  always_ff @(posedge inject_clock) begin
    if (!rst_n) begin
      inject_memory <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
      inject_mask <= '0;
    end
    else begin
      inject_memory <= inject_next[3:0];
      inject_bit_a <= inject_next[14:8];
      inject_bit_b <= inject_next[22:16];
      inject_flip_a <= inject_next[24];
      inject_flip_b <= inject_next[25];
      inject_mask <= mask_next;
    end
  end

  // Arm one memory, disarm when its write has taken the flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= '0;
    end
    else if (write_now && single_hit[R_INJECT]) begin
      for (int m = 0; m < MEMORIES; m++) begin
        inject_armed[m] <= inject_next[31] && (inject_next[3:0] == 4'(m));
      end
    end
    else begin
      inject_armed <= inject_armed & ~inject_taken;
    end
  end

  // Trigger descriptors, one gated clock each
  for (genvar n = 0; n < TRIGGERS; n++) begin : g_trigger
    logic trigger_clock;
    logic trigger_enable;
    logic [31:0] descriptor;

    assign trigger_enable = !rst_n || (write_now && trigger_hit[n]);

    rme_clock_gate u_gate (
      .clk      (clk),
      .enable   (trigger_enable),
      .scan_en  (scan_en),
      .gated_clk(trigger_clock)
    );

    always_ff @(posedge trigger_clock) begin
      if (!rst_n) begin
        descriptor <= '0;
      end
      else begin
        descriptor <= (descriptor & ~byte_mask) | set_bits;
      end
    end

    assign trigger[n] = descriptor;
  end

  assign trig_descriptor = trigger[trig_index];

  // ECC counts and logs, one gated clock each memory
  for (genvar m = 0; m < MEMORIES; m++) begin : g_ecc
    logic ecc_clock;
    logic ecc_enable;
    logic clear_count;
    logic clear_error;
    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic [16:0] error_log;

    assign clear_count = write_now && ecc_count_hit[m];
    assign clear_error = write_now && ecc_error_hit[m];
    assign ecc_enable = !rst_n || corrected_q[m] || uncorrectable_q[m] || clear_count || clear_error;

    rme_clock_gate u_gate (
      .clk      (clk),
      .enable   (ecc_enable),
      .scan_en  (scan_en),
      .gated_clk(ecc_clock)
    );

    always_ff @(posedge ecc_clock) begin
      if (!rst_n) begin
        corrected_count <= '0;
        uncorrectable_count <= '0;
        error_log <= '0;
      end
      else begin
        if (clear_count) begin
          corrected_count <= {15'd0, corrected_q[m]};
          uncorrectable_count <= {15'd0, uncorrectable_q[m]};
        end
        else begin
          if (corrected_q[m] && corrected_count != 16'hFFFF) begin
            corrected_count <= corrected_count + 16'd1;
          end
          if (uncorrectable_q[m] && uncorrectable_count != 16'hFFFF) begin
            uncorrectable_count <= uncorrectable_count + 16'd1;
          end
        end
        if (uncorrectable_q[m]) begin
          error_log <= {1'b1, syndrome_event_q[m], address_event_q[m]};
        end
        else if (clear_error) begin
          error_log <= '0;
        end
      end
    end

    assign ecc_corrected_count[m] = corrected_count;
    assign ecc_uncorrectable_count[m] = uncorrectable_count;
    assign ecc_error_log[m] = error_log;
  end

  // Read multiplexer, one-hot select
  always_comb begin
    read_value = '0;
    read_value |= {32{single_hit[R_ID]}} & ID_VALUE;
    read_value |= {32{single_hit[R_CAPS]}} & CAPS_VALUE;
    read_value |= {32{single_hit[R_SESSION]}} & {session_valid, 23'd0, session};
    read_value |= {32{single_hit[R_STATUS]}} & {25'd0, bist_select, blocked_overflow_seen, order_window_seen, search_busy, return_active, session_valid, core_ready};
    read_value |= {32{single_hit[R_IRQ_STATUS]}} & {26'd0, irq_status};
    read_value |= {32{single_hit[R_IRQ_ENABLE]}} & {26'd0, irq_enable};
    read_value |= {32{single_hit[R_RETURN]}} & {return_count, return_first_handle};
    read_value |= {32{single_hit[R_CPL_ERROR]}} & cpl_error_log;
    read_value |= {32{single_hit[R_CPL_ERROR_COUNT]}} & {16'd0, cpl_error_count};
    read_value |= {32{single_hit[R_BLOCKED]}} & {21'd0, blocked_total};
    read_value |= {32{single_hit[R_SEQ_PRESET_LOW]}} & seq_preset_low;
    read_value |= {32{single_hit[R_SEQ_PRESET_HIGH]}} & {24'd0, seq_preset_high};
    read_value |= {32{single_hit[R_INJECT]}} & inject_value;
    read_value |= {32{single_hit[R_COUNTER_SELECT]}} & {24'd0, counter_select};
    read_value |= {32{single_hit[R_BIST_CONTROL]}} & {2'd0, bist_enable, 14'd0, bist_select, 1'b0};
    read_value |= {32{single_hit[R_BIST_STATUS]}} & {2'd0, bist_failed, 14'd0, bist_done, bist_busy};
    for (int m = 0; m < MEMORIES; m++) begin
      read_value |= {32{ecc_count_hit[m]}} & {ecc_uncorrectable_count[m], ecc_corrected_count[m]};
      read_value |= {32{ecc_error_hit[m]}} & {ecc_error_log[m][16], 15'd0, ecc_error_log[m][15:0]};
    end
    for (int n = 0; n < TRIGGERS; n++) begin
      read_value |= {32{trigger_hit[n]}} & trigger[n];
    end
  end

endmodule
