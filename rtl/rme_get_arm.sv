// Pending-get table and get builder

module rme_get_arm (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       session,

  input  logic             res_valid,
  input  logic [1:0]       res_type,
  input  logic [15:0]      res_rts_handle,
  input  logic [15:0]      res_rcv_handle,
  input  logic [19:0]      res_initiator,
  input  logic [63:0]      res_address,
  input  logic [31:0]      res_length,
  input  logic [28:0]      res_user,
  input  logic [7:0]       res_counter,
  output logic [4:0]       res_space,
  output logic [8:0]       pg_free,

  output logic             get_valid,
  output logic [255:0]     get_data,
  input  logic             get_ready,

  input  logic [7:0]       lookup_index,
  output logic             lookup_valid,
  output logic [1:0]       lookup_generation,
  output logic             lookup_reissued,
  output logic [7:0]       lookup_counter,

  input  logic             free_valid,
  input  logic [7:0]       free_index,
  input  logic             reissue_valid,
  input  logic [7:0]       reissue_index,
  output logic             reissue_space,

  output logic [13:0]      ecc_corrected,
  output logic [13:0]      ecc_uncorrectable,
  output logic [13:0][7:0] ecc_address,
  output logic [13:0][7:0] ecc_syndrome,
  input  logic [13:0]      inject_armed,
  input  logic [127:0]     inject_mask,
  output logic [13:0]      inject_taken,

  input  logic             bist_sel,
  input  logic [13:0]      bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic [13:0]      bist_check,
  input  logic             bist_expect,
  output logic [13:0]      bist_fail
);

  localparam int IMAGE = 177;
  localparam int WIDE_DATA = 120;
  localparam int NARROW_DATA = 57;
  localparam int ENTRY = IMAGE + 12;
  localparam int M_WIDE = 10;
  localparam int M_NARROW = 11;

  localparam logic [1:0] TYPE_GET = 2'd0;

  // Decode an index in two halves so that every entry needs one AND gate
  function automatic logic [255:0] decode(input logic enable, input logic [7:0] index);
    logic [15:0] high;
    logic [15:0] low;
    logic [255:0] result;

    for (int n = 0; n < 16; n++) begin
      high[n] = enable && index[7:4] == n[3:0];
      low[n] = index[3:0] == n[3:0];
    end
    for (int i = 0; i < 256; i++) begin
      result[i] = high[i / 16] && low[i % 16];
    end
    return result;
  endfunction

  // Pending-get state
  logic [255:0] valid_q;
  logic [255:0][1:0] generation_q;
  logic [255:0] reissued_q;
  logic [255:0] sent_q;
  logic [255:0][7:0] counter_q;
  logic [8:0] pg_free_q;
  logic free_late_q;

  // Session change
  logic [7:0] session_q;
  logic session_changed;
  logic [4:0] queued_gets_q;
  logic [3:0] reissues_pending;
  logic get_sent;
  logic [255:0] sent_onehot;

  // Free-index candidate
  logic [7:0] cand_q;
  logic cand_valid_q;
  logic [255:0] free_mask;
  logic [15:0] group_any;
  logic [15:0][3:0] group_low;
  logic [3:0] pick_group;
  logic [7:0] pe_index;
  logic pe_found;
  logic [1:0] cand_generation;
  logic arm;
  logic [255:0] cand_onehot;
  logic [255:0] arm_onehot;
  logic [255:0] free_onehot;
  logic [255:0] reissue_onehot;

  // Result queue
  logic [15:0][ENTRY-1:0] queue_q;
  logic [15:0] entry_clk;
  logic [3:0] head_q;
  logic [3:0] tail_q;
  logic [4:0] count_q;
  logic [4:0] res_space_q;
  logic pop;
  logic [ENTRY-1:0] head_entry;
  logic [IMAGE-1:0] res_image;

  // PG write stage
  logic pgw_valid_q;
  logic [7:0] pgw_index_q;
  logic [IMAGE-1:0] pgw_image_q;
  logic pgw_clk;
  logic [127:0] wide_code;
  logic [63:0] narrow_code;
  logic [127:0] wide_wdata;
  logic [63:0] narrow_wdata;

  // Re-issue queue and read pipeline
  logic [3:0][7:0] ri_index_q;
  logic [1:0] ri_head_q;
  logic [1:0] ri_tail_q;
  logic [2:0] ri_count_q;
  logic [2:0] ri_count_next;
  logic ri_space_q;
  logic ri_read;
  logic read_valid_q;
  logic [7:0] read_index_q;
  logic [1:0] read_generation_q;
  logic [1:0] head_generation;
  logic [127:0] wide_rdata;
  logic [63:0] narrow_rdata;
  logic [WIDE_DATA-1:0] wide_data;
  logic [NARROW_DATA-1:0] narrow_data;
  logic wide_corrected;
  logic wide_uncorrectable;
  logic [7:0] wide_syndrome;
  logic narrow_corrected;
  logic narrow_uncorrectable;
  logic [6:0] narrow_syndrome;
  logic read_bad;
  logic out_valid_q;
  logic [7:0] out_index_q;
  logic [1:0] out_generation_q;
  logic [IMAGE-1:0] out_image_q;
  logic out_clk;
  logic drop_valid_q;
  logic [7:0] drop_index_q;
  logic drop_free;

  // PG ECC events
  logic wide_corrected_q;
  logic wide_uncorrectable_q;
  logic [7:0] wide_syndrome_q;
  logic narrow_corrected_q;
  logic narrow_uncorrectable_q;
  logic [6:0] narrow_syndrome_q;
  logic [7:0] event_index_q;

  // Headers
  logic [255:0] result_header;
  logic [255:0] reissue_header;
  logic head_is_get;

  // Memories
  logic pg_ce;
  logic pg_we;
  logic [7:0] pg_addr;

  assign res_image = {res_user, res_length, res_address, res_initiator, res_rcv_handle, res_rts_handle};

  // Pick the lowest free index, leaving out the current candidate
  assign cand_onehot = decode(cand_valid_q, cand_q);
  assign free_mask = ~valid_q & ~cand_onehot;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_mask[g*16 +: 16];
      group_low[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (free_mask[g*16 + b]) begin
          group_low[g] = b[3:0];
        end
      end
    end
  end

  always_comb begin
    pick_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = g[3:0];
      end
    end
  end

  assign pe_found = |group_any;
  assign pe_index = {pick_group, group_low[pick_group]};

  // Arm a GET on arrival
  assign arm = res_valid && res_type == TYPE_GET;
  assign cand_generation = generation_q[cand_q] + 2'd1;
  assign arm_onehot = decode(arm, cand_q);
  assign free_onehot = decode(free_valid, free_index) | decode(drop_free, drop_index_q);
  assign reissue_onehot = decode(reissue_valid, reissue_index);

  // Mark an entry sent when u_get_out takes its GET or re-issue, which fixes the session in the header
  assign get_sent = get_valid && get_ready && get_data[1:0] == TYPE_GET;
  assign sent_onehot = decode(get_sent, get_data[9:2]);

  // Find the first cycle of a new session number. Every entry marked sent by then has sent its GET with the
  // earlier number, whose completions C1 drops, so it is freed. An entry whose GET or re-issue is still queued
  // stays armed, because the header it sends will carry the new number.
  always_ff @(posedge clk) begin
    session_q <= session;
  end

  assign session_changed = session != session_q;

  // The candidate is replaced only once it is taken, so an index freed in cycle t is armed in t+2 at the
  // earliest. The credits seen by the match pipeline guarantee a candidate whenever a GET arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_q <= 8'd0;
      cand_valid_q <= 1'b0;
    end
    else if (arm || !cand_valid_q) begin
      cand_q <= pe_index;
      cand_valid_q <= pe_found;
    end
  end

  // Update valid, generation and re-issue flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      generation_q <= '0;
      reissued_q <= '0;
    end
    else begin
      valid_q <= arm_onehot | (valid_q & ~free_onehot & ~({256{session_changed}} & sent_q));
      reissued_q <= reissue_onehot | (reissued_q & ~arm_onehot);
      for (int i = 0; i < 256; i++) begin
        if (arm_onehot[i] || reissue_onehot[i]) begin
          generation_q[i] <= generation_q[i] + 2'd1;
        end
      end
    end
  end

  // Clear the sent flag when a GET or a re-issue is queued for the entry
  always_ff @(posedge clk) begin
    sent_q <= sent_onehot | (sent_q & ~arm_onehot & ~reissue_onehot);
  end

  // Load counter numbers through one clock gate an entry
  for (genvar i = 0; i < 256; i++) begin : g_entry
    logic counter_clk;
    logic [7:0] number_q;

    rme_clock_gate u_gate (
      .clk      (clk),
      .enable   (arm_onehot[i]),
      .scan_en  (scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      number_q <= res_counter;
    end

    assign counter_q[i] = number_q;
  end

  // Count free entries
  // Frees are counted one cycle late, which keeps the pending-get lookup off the count's adder. The count is
  // then at most one below the true number, so the admission credit stays safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_late_q <= 1'b0;
    end
    else begin
      free_late_q <= free_valid && !session_changed;
    end
  end

  // Count the GETs in the result queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_gets_q <= 5'd0;
    end
    else begin
      queued_gets_q <= queued_gets_q + {4'd0, arm} - {4'd0, pop && head_is_get};
    end
  end

  assign reissues_pending = {1'b0, ri_count_q} + {3'd0, read_valid_q} + {3'd0, out_valid_q};

  // Reload the count when a new session frees the sent entries. Only the queued GETs, the pending re-issues
  // and this cycle's arm then stay armed. A completion that C1 frees in this cycle carries the new number
  // before any GET has, so its free is left out, which can only keep the count low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_free_q <= 9'd256;
    end
    else if (session_changed) begin
      pg_free_q <= 9'd256 - {4'd0, queued_gets_q} - {5'd0, reissues_pending} - {8'd0, arm};
    end
    else begin
      pg_free_q <= pg_free_q - {8'd0, arm} + {8'd0, free_late_q} + {8'd0, drop_free};
    end
  end

  assign pg_free = pg_free_q;

  // Serve the completion pipeline
  assign lookup_valid = valid_q[lookup_index];
  assign lookup_generation = generation_q[lookup_index];
  assign lookup_reissued = reissued_q[lookup_index];
  assign lookup_counter = counter_q[lookup_index];

  // Write result queue entries through their own clock gates
  for (genvar e = 0; e < 16; e++) begin : g_result
    logic [ENTRY-1:0] entry_q;

    rme_clock_gate u_gate (
      .clk      (clk),
      .enable   (res_valid && tail_q == e),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= {res_type, cand_generation, cand_q, res_image};
    end

    assign queue_q[e] = entry_q;
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 4'd0;
      tail_q <= 4'd0;
      count_q <= 5'd0;
      res_space_q <= 5'd16;
    end
    else begin
      if (res_valid) begin
        tail_q <= tail_q + 4'd1;
      end
      if (pop) begin
        head_q <= head_q + 4'd1;
      end
      count_q <= count_q + {4'd0, res_valid} - {4'd0, pop};
      res_space_q <= res_space_q - {4'd0, res_valid} + {4'd0, pop};
    end
  end

  assign res_space = res_space_q;

  // Stage the PG write one cycle after arming
  rme_clock_gate u_pgw_gate (
    .clk      (clk),
    .enable   (arm),
    .scan_en  (scan_en),
    .gated_clk(pgw_clk)
  );

  always_ff @(posedge pgw_clk) begin
    pgw_index_q <= cand_q;
    pgw_image_q <= res_image;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pgw_valid_q <= 1'b0;
    end
    else begin
      pgw_valid_q <= arm;
    end
  end

  rme_secded_enc #(.DATA(WIDE_DATA), .CODE(128)) u_wide_enc (
    .data(pgw_image_q[WIDE_DATA-1:0]),
    .code(wide_code)
  );

  rme_secded_enc #(.DATA(NARROW_DATA), .CODE(64)) u_narrow_enc (
    .data(pgw_image_q[IMAGE-1:WIDE_DATA]),
    .code(narrow_code)
  );

  // Flip injected bits on the write
  assign wide_wdata = wide_code ^ (inject_armed[M_WIDE] ? inject_mask : 128'd0);
  assign narrow_wdata = narrow_code ^ (inject_armed[M_NARROW] ? inject_mask[63:0] : 64'd0);

  // Queue re-issues
  always_ff @(posedge clk) begin
    if (reissue_valid) begin
      ri_index_q[ri_tail_q] <= reissue_index;
    end
  end

  assign ri_count_next = ri_count_q + {2'd0, reissue_valid} - {2'd0, ri_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_head_q <= 2'd0;
      ri_tail_q <= 2'd0;
      ri_count_q <= 3'd0;
      ri_space_q <= 1'b1;
    end
    else begin
      if (reissue_valid) begin
        ri_tail_q <= ri_tail_q + 2'd1;
      end
      if (ri_read) begin
        ri_head_q <= ri_head_q + 2'd1;
      end
      ri_count_q <= ri_count_next;
      ri_space_q <= ri_count_next != 3'd4;
    end
  end

  assign reissue_space = ri_space_q;

  // Read PG for a re-issue in a cycle without a write, one read in flight
  assign ri_read = ri_count_q != 3'd0 && !pgw_valid_q && !read_valid_q && !out_valid_q && !bist_sel;
  assign head_generation = generation_q[ri_index_q[ri_head_q]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= ri_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ri_read) begin
      read_index_q <= ri_index_q[ri_head_q];
      read_generation_q <= head_generation;
    end
  end

  // Drive the PG macros
  assign pg_ce = pgw_valid_q || ri_read;
  assign pg_we = pgw_valid_q;
  assign pg_addr = pgw_valid_q ? pgw_index_q : ri_index_q[ri_head_q];

  rme_sram_256x128 u_pg_wide (
    .clk       (clk),
    .ce        (pg_ce),
    .we        (pg_we),
    .addr      (pg_addr),
    .wdata     (wide_wdata),
    .rdata     (wide_rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce[M_WIDE]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata({128{bist_data}})
  );

  rme_sram_256x64 u_pg_narrow (
    .clk       (clk),
    .ce        (pg_ce),
    .we        (pg_we),
    .addr      (pg_addr),
    .wdata     (narrow_wdata),
    .rdata     (narrow_rdata),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce[M_NARROW]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata({64{bist_data}})
  );

  // Decode the image read for a re-issue
  rme_secded_dec #(.DATA(WIDE_DATA), .CODE(128)) u_wide_dec (
    .code         (wide_rdata),
    .data         (wide_data),
    .corrected    (wide_corrected),
    .uncorrectable(wide_uncorrectable),
    .syndrome     (wide_syndrome)
  );

  rme_secded_dec #(.DATA(NARROW_DATA), .CODE(64)) u_narrow_dec (
    .code         (narrow_rdata),
    .data         (narrow_data),
    .corrected    (narrow_corrected),
    .uncorrectable(narrow_uncorrectable),
    .syndrome     (narrow_syndrome)
  );

  assign read_bad = wide_uncorrectable || narrow_uncorrectable;

  // Hold the decoded re-issue until the get stream takes it
  rme_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (read_valid_q),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_index_q <= read_index_q;
    out_generation_q <= read_generation_q;
    out_image_q <= {narrow_data, wide_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end
    else if (read_valid_q) begin
      out_valid_q <= !read_bad;
    end
    else if (get_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // Free an entry whose image is uncorrectable, one cycle after the decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid_q <= 1'b0;
    end
    else begin
      drop_valid_q <= read_valid_q && read_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      drop_index_q <= read_index_q;
    end
  end

  // Count the drop once even if the completion pipeline frees the same entry
  assign drop_free = drop_valid_q && valid_q[drop_index_q] && !(free_valid && free_index == drop_index_q);

  // Report PG ECC events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_corrected_q <= 1'b0;
      wide_uncorrectable_q <= 1'b0;
      narrow_corrected_q <= 1'b0;
      narrow_uncorrectable_q <= 1'b0;
    end
    else begin
      wide_corrected_q <= read_valid_q && wide_corrected;
      wide_uncorrectable_q <= read_valid_q && wide_uncorrectable;
      narrow_corrected_q <= read_valid_q && narrow_corrected;
      narrow_uncorrectable_q <= read_valid_q && narrow_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      wide_syndrome_q <= wide_syndrome;
      narrow_syndrome_q <= narrow_syndrome;
      event_index_q <= read_index_q;
    end
  end

  always_comb begin
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
    ecc_address = '0;
    ecc_syndrome = '0;
    inject_taken = '0;
    ecc_corrected[M_WIDE] = wide_corrected_q;
    ecc_corrected[M_NARROW] = narrow_corrected_q;
    ecc_uncorrectable[M_WIDE] = wide_uncorrectable_q;
    ecc_uncorrectable[M_NARROW] = narrow_uncorrectable_q;
    ecc_address[M_WIDE] = event_index_q;
    ecc_address[M_NARROW] = event_index_q;
    ecc_syndrome[M_WIDE] = wide_syndrome_q;
    ecc_syndrome[M_NARROW] = {1'b0, narrow_syndrome_q};
    inject_taken[M_WIDE] = pgw_valid_q && inject_armed[M_WIDE] && !bist_sel;
    inject_taken[M_NARROW] = pgw_valid_q && inject_armed[M_NARROW] && !bist_sel;
  end

  // Compare BIST reads
  always_comb begin
    bist_fail = '0;
    bist_fail[M_WIDE] = bist_check[M_WIDE] && |(wide_rdata ^ {128{bist_expect}});
    bist_fail[M_NARROW] = bist_check[M_NARROW] && |(narrow_rdata ^ {64{bist_expect}});
  end

  // Build the result header
  assign head_entry = queue_q[head_q];
  assign head_is_get = head_entry[ENTRY-1 -: 2] == TYPE_GET;

  always_comb begin
    result_header = '0;
    result_header[1:0] = head_entry[ENTRY-1 -: 2];
    result_header[19:12] = session;
    result_header[35:20] = head_entry[15:0];
    result_header[71:52] = head_entry[51:32];
    result_header[135:72] = head_entry[115:52];
    if (head_is_get) begin
      result_header[9:2] = head_entry[IMAGE +: 8];
      result_header[11:10] = head_entry[IMAGE+8 +: 2];
      result_header[51:36] = head_entry[31:16];
      result_header[167:136] = head_entry[147:116];
      result_header[196:168] = head_entry[176:148];
    end
  end

  // Build the re-issue header
  always_comb begin
    reissue_header = '0;
    reissue_header[1:0] = TYPE_GET;
    reissue_header[9:2] = out_index_q;
    reissue_header[11:10] = out_generation_q;
    reissue_header[19:12] = session;
    reissue_header[196:20] = out_image_q;
    reissue_header[197] = 1'b1;
  end

  // Send re-issues ahead of new results
  assign get_valid = out_valid_q || count_q != 5'd0;
  assign get_data = out_valid_q ? reissue_header : result_header;
  assign pop = !out_valid_q && count_q != 5'd0 && get_ready;

endmodule
