// Unexpected RTS store

module rme_unexpected_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // M1: an exact receive enters M2 and reads both banks
  input  logic                  read_next,
  input  logic [1:0][7:0]       read_index,

  // M1: the wildcard search reads one bank in the next cycle
  input  logic                  walk_read_next,
  input  logic                  walk_bank_next,
  input  logic [7:0]            walk_index_next,

  // M3: lookup key and indices of the receive
  input  logic [63:0]           lookup_key,
  input  logic [1:0][7:0]       lookup_index,

  // M4: compare results beside each bank
  output logic [1:0]            lookup_hit,
  output logic [1:0][39:0]      lookup_seq,
  output logic [1:0][15:0]      lookup_handle,
  input  logic [1:0]            lookup_bypassed,

  // search word, two cycles after its read request
  output logic                  walk_ready,
  output logic                  walk_bank,
  output logic [7:0]            walk_index,
  output logic                  walk_live,
  output logic                  walk_old,
  output logic [63:0]           walk_key,
  output logic [39:0]           walk_seq,
  output logic [15:0]           walk_handle,

  // valid flags, from which the search picks its next entry
  output logic [1:0][255:0]     valid_flags,

  // M4: flags read in M3
  output logic [1:0]            lookup_valid,
  output logic [1:0]            lookup_lap,

  // M5: flag update of the operation decided in the cycle before
  input  logic [1:0][7:0]       state_index,
  input  logic [1:0]            state_write,
  input  logic                  state_set,
  input  logic                  state_lap,

  // M4: insert into the write queue, and occupancy update
  input  logic                  insert_valid,
  input  logic                  insert_bank,
  input  logic [1:0][7:0]       insert_index,
  input  logic [119:0]          insert_word,
  input  logic                  clear_valid,
  input  logic                  lap,
  input  logic [5:0]            occupancy_context,
  input  logic                  occupancy_up,
  output logic                  occupancy_zero,

  // M4: descriptor write (RTS insert) or read (receive match) in M5
  input  logic                  ud_write,
  input  logic                  ud_read,
  input  logic                  ud_bank,
  input  logic [7:0]            ud_index,
  input  logic [144:0]          ud_wdata,

  // M6: descriptor read in M5
  output logic [144:0]          ud_rdata,
  output logic                  ud_uncorrectable,

  // write queue state for admission
  output logic [2:0]            queue_waiting,
  output logic [2:0]            queue_count,
  output logic                  queue_popping,
  output logic                  queue_has_waiting,
  output logic                  queue_head_bank,

  // ECC events, error injection and BIST for memories 4 to 9
  output logic [5:0]            ecc_corrected,
  output logic [5:0]            ecc_uncorrectable,
  output logic [5:0][7:0]       ecc_address,
  output logic [5:0][7:0]       ecc_syndrome,
  input  logic [5:0]            inject_armed,
  input  logic [127:0]          inject_mask,
  output logic [5:0]            inject_taken,
  input  logic                  bist_sel,
  input  logic [5:0]            bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic [5:0]            bist_check,
  input  logic                  bist_expect,
  output logic [5:0]            bist_fail
);

  logic [1:0] bank_busy;
  logic issue;
  logic [0:0] issue_bank;
  logic [7:0] issue_index;
  logic [119:0] issue_word;
  logic [127:0] issue_code;
  logic [3:0] slot_live;
  logic [3:0][1:0] slot_rank;
  logic [3:0][0:0] slot_bank;
  logic [3:0][7:0] slot_index;
  logic [3:0][119:0] slot_word;

  logic [1:0] uk_ce_q;
  logic [1:0] uk_we_q;
  logic [1:0][7:0] uk_addr_q;
  logic [127:0] uk_wdata_q;
  logic [1:0][127:0] uk_rdata;

  logic m2_read_q;
  logic m3_read_q;
  logic m4_read_q;
  logic m2_walk_q;
  logic m3_walk_q;
  logic m2_walk_bank_q;
  logic m3_walk_bank_q;
  logic [7:0] m2_walk_index_q;
  logic [7:0] m3_walk_index_q;

  logic [1:0][119:0] memory_word;
  logic [1:0] corrected;
  logic [1:0] uncorrectable;
  logic [1:0][7:0] syndrome;
  logic [1:0] m4_queued_q;
  logic [1:0] m4_corrected_q;
  logic [1:0] m4_uncorrectable_q;
  logic [1:0][7:0] m4_syndrome_q;
  logic [1:0][7:0] m4_index_q;

  logic [1:0][255:0] valid_q;
  logic [1:0][255:0] lap_q;
  logic [3:0] slot_key_equal;

  logic [1:0] ud_ce_q;
  logic ud_we_q;
  logic [7:0] ud_addr_q;
  logic [127:0] ud_wide_wdata_q;
  logic [63:0] ud_narrow_wdata_q;
  logic [127:0] ud_wide_code;
  logic [63:0] ud_narrow_code;
  logic [1:0][127:0] ud_wide_rdata;
  logic [1:0][63:0] ud_narrow_rdata;
  logic wide_inject;
  logic narrow_inject;

  logic walk_present;
  logic walk_queued;
  logic [1:0] lookup_corrected;
  logic [1:0] lookup_uncorrectable;
  logic [1:0] descriptor_corrected;
  logic [1:0] descriptor_uncorrectable;

  // Queue the inserts
  assign bank_busy[0] = read_next || (walk_read_next && !walk_bank_next);
  assign bank_busy[1] = read_next || (walk_read_next && walk_bank_next);

  rme_write_queue #(
    .BANKS    (2),
    .BANK_BITS(1),
    .WIDTH    (120)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (insert_valid),
    .push_bank  (insert_bank),
    .push_index (insert_index[insert_bank]),
    .push_word  (insert_word),
    .bank_busy  (bank_busy),
    .issue      (issue),
    .issue_bank (issue_bank),
    .issue_index(issue_index),
    .issue_word (issue_word),
    .has_waiting(queue_has_waiting),
    .waiting    (queue_waiting),
    .count      (queue_count),
    .popping    (queue_popping),
    .slot_live  (slot_live),
    .slot_rank  (slot_rank),
    .slot_bank  (slot_bank),
    .slot_index (slot_index),
    .slot_word  (slot_word)
  );

  assign queue_head_bank = issue_bank[0];

  // Compare every queued key once
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_key_equal[k] = slot_word[k][63:0] == lookup_key;
    end
  end

  // Encode the drained word
  rme_secded_enc #(
    .DATA(120),
    .CODE(128)
  ) u_encode (
    .data(issue_word),
    .code(issue_code)
  );

  // Register the key macro inputs
  assign inject_taken[0] = issue && !issue_bank[0] && inject_armed[0];
  assign inject_taken[1] = issue && issue_bank[0] && inject_armed[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uk_ce_q <= '0;
      uk_we_q <= '0;
    end
    else begin
      for (int u = 0; u < 2; u++) begin
        uk_ce_q[u] <= bank_busy[u] || (issue && issue_bank[0] == 1'(u));
        uk_we_q[u] <= !bank_busy[u] && issue && issue_bank[0] == 1'(u);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (read_next) begin
        uk_addr_q[u] <= read_index[u];
      end
      else if (walk_read_next && walk_bank_next == 1'(u)) begin
        uk_addr_q[u] <= walk_index_next;
      end
      else begin
        uk_addr_q[u] <= issue_index;
      end
    end
    uk_wdata_q <= (|inject_taken[1:0]) ? issue_code ^ inject_mask : issue_code;
  end

  // Track lookup and search reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_read_q <= 1'b0;
      m3_read_q <= 1'b0;
      m4_read_q <= 1'b0;
      m2_walk_q <= 1'b0;
      m3_walk_q <= 1'b0;
    end
    else begin
      m2_read_q <= read_next;
      m3_read_q <= m2_read_q;
      m4_read_q <= m3_read_q;
      m2_walk_q <= walk_read_next && !read_next;
      m3_walk_q <= m2_walk_q;
    end
  end

  always_ff @(posedge clk) begin
    m2_walk_bank_q <= walk_bank_next;
    m2_walk_index_q <= walk_index_next;
    m3_walk_bank_q <= m2_walk_bank_q;
    m3_walk_index_q <= m2_walk_index_q;
  end

  // Read the flags of the searched entry a cycle early through the update of this cycle, and
  // patch them in the next cycle with the update that follows
  logic walk_patch;
  logic walk_late_patch;
  logic m3_walk_valid_q;
  logic m3_walk_lap_q;
  logic walk_valid;
  logic walk_lap;

  assign walk_patch = state_write[m2_walk_bank_q] && state_index[m2_walk_bank_q] == m2_walk_index_q;

  always_ff @(posedge clk) begin
    m3_walk_valid_q <= walk_patch ? state_set : valid_q[m2_walk_bank_q][m2_walk_index_q];
    m3_walk_lap_q <= walk_patch ? state_lap : lap_q[m2_walk_bank_q][m2_walk_index_q];
  end

  assign walk_late_patch = state_write[m3_walk_bank_q] && state_index[m3_walk_bank_q] == m3_walk_index_q;
  assign walk_valid = walk_late_patch ? state_set : m3_walk_valid_q;
  assign walk_lap = walk_late_patch ? state_lap : m3_walk_lap_q;

  for (genvar u = 0; u < 2; u++) begin : g_bank
    logic [3:0] slot_match;
    logic [3:0] slot_newest;
    logic queued;
    logic [119:0] queued_word;

    rme_sram_256x128 u_uk (
      .clk       (clk),
      .ce        (uk_ce_q[u]),
      .we        (uk_we_q[u]),
      .addr      (uk_addr_q[u]),
      .wdata     (uk_wdata_q),
      .rdata     (uk_rdata[u]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[u]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata({128{bist_data}})
    );

    rme_sram_256x128 u_ud_wide (
      .clk       (clk),
      .ce        (ud_ce_q[u]),
      .we        (ud_we_q),
      .addr      (ud_addr_q),
      .wdata     (ud_wide_wdata_q),
      .rdata     (ud_wide_rdata[u]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[2 + 2*u]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata({128{bist_data}})
    );

    rme_sram_256x64 u_ud_narrow (
      .clk       (clk),
      .ce        (ud_ce_q[u]),
      .we        (ud_we_q),
      .addr      (ud_addr_q),
      .wdata     (ud_narrow_wdata_q),
      .rdata     (ud_narrow_rdata[u]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce[3 + 2*u]),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata({64{bist_data}})
    );

    assign bist_fail[u] = bist_check[u] && (bist_expect ? !(&uk_rdata[u]) : |uk_rdata[u]);
    assign bist_fail[2 + 2*u] = bist_check[2 + 2*u] && (bist_expect ? !(&ud_wide_rdata[u]) : |ud_wide_rdata[u]);
    assign bist_fail[3 + 2*u] = bist_check[3 + 2*u] && (bist_expect ? !(&ud_narrow_rdata[u]) : |ud_narrow_rdata[u]);

    // Decode the word read in M2
    rme_secded_dec #(
      .DATA(120),
      .CODE(128)
    ) u_decode (
      .code         (uk_rdata[u]),
      .data         (memory_word[u]),
      .corrected    (corrected[u]),
      .uncorrectable(uncorrectable[u]),
      .syndrome     (syndrome[u])
    );

    // Take the newest queued insert at this index over the memory word
    logic [1:0] newest;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        slot_match[k] = slot_live[k] && slot_bank[k] == 1'(u) && slot_index[k] == lookup_index[u];
      end
      newest = '0;
      for (int k = 0; k < 4; k++) begin
        slot_newest[k] = slot_match[k];
        for (int j = 0; j < 4; j++) begin
          if (slot_match[j] && slot_rank[j] > slot_rank[k]) begin
            slot_newest[k] = 1'b0;
          end
        end
        if (slot_newest[k]) begin
          newest = 2'(k);
        end
      end
    end

    assign queued = |slot_match;
    assign queued_word = slot_word[newest];

    // Compare the key and pass hit, age and payload to M4
    always_ff @(posedge clk) begin
      if (queued) begin
        lookup_hit[u] <= slot_key_equal[newest];
        lookup_seq[u] <= queued_word[103:64];
        lookup_handle[u] <= queued_word[119:104];
      end
      else begin
        lookup_hit[u] <= memory_word[u][63:0] == lookup_key && !uncorrectable[u];
        lookup_seq[u] <= memory_word[u][103:64];
        lookup_handle[u] <= memory_word[u][119:104];
      end
      m4_queued_q[u] <= queued;
      m4_corrected_q[u] <= corrected[u];
      m4_uncorrectable_q[u] <= uncorrectable[u];
      m4_syndrome_q[u] <= syndrome[u];
      m4_index_q[u] <= lookup_index[u];
    end

    // Keep the valid flag and number lap of each entry in one register per entry, loaded
    // through its own clock gate so that the 256 entries of a bank need no hold multiplexers.
    // An entry is old once the counter's lap has moved on from the lap of its number.
    logic [255:0] select;
    logic write;

    always_comb begin
      logic [15:0] high;
      logic [15:0] low;

      high = write ? 16'd1 << state_index[u][7:4] : '0;
      low = 16'd1 << state_index[u][3:0];
      for (int i = 0; i < 256; i++) begin
        select[i] = high[i / 16] && low[i % 16];
      end
    end

    assign write = state_write[u];

    for (genvar i = 0; i < 256; i++) begin : g_entry
      logic entry_clk;
      logic entry_valid;
      logic entry_lap;

      rme_clock_gate u_gate (
        .clk      (clk),
        .enable   (select[i] || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_valid <= rst_n && state_set;
        entry_lap <= state_lap;
      end

      assign valid_q[u][i] = entry_valid;
      assign lap_q[u][i] = entry_lap;
    end

    assign valid_flags[u] = valid_q[u];

    // Read the flags in M3 through the update written at the same edge. The match pipeline
    // patches them at M4 with the update of the operation then in M5.
    logic state_through;

    assign state_through = write && state_index[u] == lookup_index[u];

    always_ff @(posedge clk) begin
      lookup_valid[u] <= state_through ? state_set : valid_q[u][lookup_index[u]];
      lookup_lap[u] <= state_through ? state_lap : lap_q[u][lookup_index[u]];
    end
  end

  // Report ECC events of lookup and search words that hold a live entry. A search read
  // never shares a cycle with a lookup read.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic live;

      live = m4_read_q && lookup_valid[u] && !m4_queued_q[u] && !lookup_bypassed[u];
      lookup_corrected[u] = live && m4_corrected_q[u];
      lookup_uncorrectable[u] = live && m4_uncorrectable_q[u];
      if (walk_ready && walk_bank == 1'(u)) begin
        lookup_corrected[u] = walk_present && corrected[u];
        lookup_uncorrectable[u] = walk_present && uncorrectable[u];
      end
    end
  end

  // Check the search word against the flags and the queue

  assign walk_ready = m3_walk_q;
  assign walk_bank = m3_walk_bank_q;
  assign walk_index = m3_walk_index_q;

  always_comb begin
    walk_queued = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (slot_live[k] && slot_bank[k] == walk_bank && slot_index[k] == walk_index) begin
        walk_queued = 1'b1;
      end
    end
  end

  assign walk_present = walk_valid && !walk_queued;
  assign walk_live = walk_ready && walk_present && !uncorrectable[walk_bank];
  assign walk_old = walk_lap ^ lap;
  assign walk_key = memory_word[walk_bank][63:0];
  assign walk_seq = memory_word[walk_bank][103:64];
  assign walk_handle = memory_word[walk_bank][119:104];

  // Count live entries of each context
  logic [63:0][9:0] occupancy_q;
  logic [63:0] occupied_q;
  logic update;
  logic [5:0] update_context;
  logic [9:0] update_count;
  logic [9:0] update_value;
  logic update_still_occupied;

  // Take the direction from the operation kind so that only the load waits for the decision
  assign update = insert_valid || clear_valid;
  assign update_context = occupancy_context;
  rme_select #(
    .ENTRIES(64),
    .WIDTH  (10)
  ) u_occupancy_select (
    .entries(occupancy_q),
    .index  (update_context),
    .entry  (update_count)
  );

  assign update_value = occupancy_up ? update_count + 10'd1 : update_count - 10'd1;
  assign update_still_occupied = occupancy_up || update_count != 10'd1;
  assign occupancy_zero = !occupied_q[occupancy_context];

  for (genvar c = 0; c < 64; c++) begin : g_context
    logic load;
    logic count_clk;
    logic [9:0] count_q;
    logic occupied;

    assign load = update && update_context == 6'(c);

    rme_clock_gate u_gate (
      .clk      (clk),
      .enable   (load || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
        occupied <= 1'b0;
      end
      else begin
        count_q <= update_value;
        occupied <= update_still_occupied;
      end
    end

    assign occupancy_q[c] = count_q;
    assign occupied_q[c] = occupied;
  end

  // Register the descriptor macro inputs

  rme_secded_enc #(
    .DATA(120),
    .CODE(128)
  ) u_ud_wide_encode (
    .data(ud_wdata[119:0]),
    .code(ud_wide_code)
  );

  rme_secded_enc #(
    .DATA(57),
    .CODE(64)
  ) u_ud_narrow_encode (
    .data({32'd0, ud_wdata[144:120]}),
    .code(ud_narrow_code)
  );

  assign inject_taken[2] = ud_write && !ud_bank && inject_armed[2];
  assign inject_taken[3] = ud_write && !ud_bank && inject_armed[3];
  assign inject_taken[4] = ud_write && ud_bank && inject_armed[4];
  assign inject_taken[5] = ud_write && ud_bank && inject_armed[5];
  assign wide_inject = inject_taken[2] || inject_taken[4];
  assign narrow_inject = inject_taken[3] || inject_taken[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ud_ce_q <= '0;
      ud_we_q <= 1'b0;
    end
    else begin
      ud_ce_q[0] <= (ud_write || ud_read) && !ud_bank;
      ud_ce_q[1] <= (ud_write || ud_read) && ud_bank;
      ud_we_q <= ud_write;
    end
  end

  always_ff @(posedge clk) begin
    ud_addr_q <= ud_index;
    ud_wide_wdata_q <= wide_inject ? ud_wide_code ^ inject_mask : ud_wide_code;
    ud_narrow_wdata_q <= narrow_inject ? ud_narrow_code ^ inject_mask[63:0] : ud_narrow_code;
  end

  // Decode the descriptor in M6
  logic m6_read_q;
  logic m6_bank_q;
  logic [7:0] m6_index_q;
  logic [119:0] ud_wide_data;
  logic [56:0] ud_narrow_data;
  logic wide_corrected;
  logic wide_uncorrectable;
  logic [7:0] wide_syndrome;
  logic narrow_corrected;
  logic narrow_uncorrectable;
  logic [6:0] narrow_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m6_read_q <= 1'b0;
    end
    else begin
      m6_read_q <= (ud_ce_q[0] || ud_ce_q[1]) && !ud_we_q;
    end
  end

  always_ff @(posedge clk) begin
    m6_bank_q <= ud_ce_q[1];
    m6_index_q <= ud_addr_q;
  end

  rme_secded_dec #(
    .DATA(120),
    .CODE(128)
  ) u_ud_wide_decode (
    .code         (ud_wide_rdata[m6_bank_q]),
    .data         (ud_wide_data),
    .corrected    (wide_corrected),
    .uncorrectable(wide_uncorrectable),
    .syndrome     (wide_syndrome)
  );

  rme_secded_dec #(
    .DATA(57),
    .CODE(64)
  ) u_ud_narrow_decode (
    .code         (ud_narrow_rdata[m6_bank_q]),
    .data         (ud_narrow_data),
    .corrected    (narrow_corrected),
    .uncorrectable(narrow_uncorrectable),
    .syndrome     (narrow_syndrome)
  );

  assign ud_rdata = {ud_narrow_data[24:0], ud_wide_data};
  assign ud_uncorrectable = wide_uncorrectable || narrow_uncorrectable;

  assign descriptor_corrected[0] = m6_read_q && !m6_bank_q && wide_corrected;
  assign descriptor_corrected[1] = m6_read_q && m6_bank_q && wide_corrected;
  assign descriptor_uncorrectable[0] = m6_read_q && !m6_bank_q && wide_uncorrectable;
  assign descriptor_uncorrectable[1] = m6_read_q && m6_bank_q && wide_uncorrectable;

  // Collect the ECC events
  assign ecc_corrected = {
    m6_read_q && m6_bank_q && narrow_corrected, descriptor_corrected[1],
    m6_read_q && !m6_bank_q && narrow_corrected, descriptor_corrected[0],
    lookup_corrected
  };
  assign ecc_uncorrectable = {
    m6_read_q && m6_bank_q && narrow_uncorrectable, descriptor_uncorrectable[1],
    m6_read_q && !m6_bank_q && narrow_uncorrectable, descriptor_uncorrectable[0],
    lookup_uncorrectable
  };
  assign ecc_address[0] = walk_ready ? walk_index : m4_index_q[0];
  assign ecc_address[1] = walk_ready ? walk_index : m4_index_q[1];
  assign ecc_address[2] = m6_index_q;
  assign ecc_address[3] = m6_index_q;
  assign ecc_address[4] = m6_index_q;
  assign ecc_address[5] = m6_index_q;
  assign ecc_syndrome[0] = walk_ready ? syndrome[0] : m4_syndrome_q[0];
  assign ecc_syndrome[1] = walk_ready ? syndrome[1] : m4_syndrome_q[1];
  assign ecc_syndrome[2] = wide_syndrome;
  assign ecc_syndrome[3] = {1'b0, narrow_syndrome};
  assign ecc_syndrome[4] = wide_syndrome;
  assign ecc_syndrome[5] = {1'b0, narrow_syndrome};

endmodule
