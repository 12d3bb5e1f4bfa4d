// Get arming and counter smoke test

`timescale 1ns/1ps

module get_counter_smoke_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] session = 8'h5A;

  always #0.625 clk = !clk;

  // Match pipeline side
  logic res_valid = 1'b0;
  logic [1:0] res_type = 2'd0;
  logic [15:0] res_rts_handle = '0;
  logic [15:0] res_rcv_handle = '0;
  logic [19:0] res_initiator = '0;
  logic [63:0] res_address = '0;
  logic [31:0] res_length = '0;
  logic [28:0] res_user = '0;
  logic [7:0] res_counter = '0;
  logic [4:0] res_space;
  logic [8:0] pg_free;

  // Streams
  logic get_valid;
  logic [255:0] get_data;
  logic get_ready = 1'b1;
  logic cpl_valid = 1'b0;
  logic [63:0] cpl_data = '0;
  logic cpl_ready;
  logic trg_valid;
  logic [63:0] trg_data;
  logic trg_ready = 1'b1;

  // Between the units
  logic [7:0] lookup_index;
  logic lookup_valid;
  logic [1:0] lookup_generation;
  logic lookup_reissued;
  logic [7:0] lookup_counter;
  logic free_valid;
  logic [7:0] free_index;
  logic reissue_valid;
  logic [7:0] reissue_index;
  logic reissue_space;

  // Registers side
  logic cnt_req_valid = 1'b0;
  logic cnt_req_ready;
  logic cnt_req_write = 1'b0;
  logic cnt_req_field = 1'b0;
  logic [7:0] cnt_req_index = '0;
  logic [31:0] cnt_req_wdata = '0;
  logic [3:0] cnt_req_strobe = 4'hf;
  logic cnt_rsp_valid;
  logic [31:0] cnt_rsp_rdata;
  logic [3:0] trig_index;
  logic [31:0] trig_descriptor;
  logic cpl_error_valid;
  logic [1:0] cpl_error_kind;
  logic [7:0] cpl_error_index;
  logic [1:0] cpl_error_generation;
  logic [7:0] cpl_error_session;
  logic sweep_done;

  // ECC, inject, BIST
  logic [13:0] get_ecc_corrected;
  logic [13:0] get_ecc_uncorrectable;
  logic [13:0][7:0] get_ecc_address;
  logic [13:0][7:0] get_ecc_syndrome;
  logic [13:0] get_inject_taken;
  logic [13:0] get_bist_fail;
  logic [13:0] cnt_ecc_corrected;
  logic [13:0] cnt_ecc_uncorrectable;
  logic [13:0][7:0] cnt_ecc_address;
  logic [13:0][7:0] cnt_ecc_syndrome;
  logic [13:0] cnt_inject_taken;
  logic [13:0] cnt_bist_fail;
  logic [13:0] inject_armed = '0;
  logic [127:0] inject_mask = '0;

  assign trig_descriptor = {16'hD0C0, 4'd0, trig_index, 4'd0, trig_index};

  rme_get_arm u_get (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .session          (session),
    .res_valid        (res_valid),
    .res_type         (res_type),
    .res_rts_handle   (res_rts_handle),
    .res_rcv_handle   (res_rcv_handle),
    .res_initiator    (res_initiator),
    .res_address      (res_address),
    .res_length       (res_length),
    .res_user         (res_user),
    .res_counter      (res_counter),
    .res_space        (res_space),
    .pg_free          (pg_free),
    .get_valid        (get_valid),
    .get_data         (get_data),
    .get_ready        (get_ready),
    .lookup_index     (lookup_index),
    .lookup_valid     (lookup_valid),
    .lookup_generation(lookup_generation),
    .lookup_reissued  (lookup_reissued),
    .lookup_counter   (lookup_counter),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .reissue_valid    (reissue_valid),
    .reissue_index    (reissue_index),
    .reissue_space    (reissue_space),
    .ecc_corrected    (get_ecc_corrected),
    .ecc_uncorrectable(get_ecc_uncorrectable),
    .ecc_address      (get_ecc_address),
    .ecc_syndrome     (get_ecc_syndrome),
    .inject_armed     (inject_armed),
    .inject_mask      (inject_mask),
    .inject_taken     (get_inject_taken),
    .bist_sel         (1'b0),
    .bist_ce          (14'd0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_data        (1'b0),
    .bist_check       (14'd0),
    .bist_expect      (1'b0),
    .bist_fail        (get_bist_fail)
  );

  rme_counter_unit u_counter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .session             (session),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .cpl_ready           (cpl_ready),
    .lookup_index        (lookup_index),
    .lookup_valid        (lookup_valid),
    .lookup_generation   (lookup_generation),
    .lookup_reissued     (lookup_reissued),
    .lookup_counter      (lookup_counter),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .reissue_valid       (reissue_valid),
    .reissue_index       (reissue_index),
    .reissue_space       (reissue_space),
    .cnt_req_valid       (cnt_req_valid),
    .cnt_req_ready       (cnt_req_ready),
    .cnt_req_write       (cnt_req_write),
    .cnt_req_field       (cnt_req_field),
    .cnt_req_index       (cnt_req_index),
    .cnt_req_wdata       (cnt_req_wdata),
    .cnt_req_strobe      (cnt_req_strobe),
    .cnt_rsp_valid       (cnt_rsp_valid),
    .cnt_rsp_rdata       (cnt_rsp_rdata),
    .trig_index          (trig_index),
    .trig_descriptor     (trig_descriptor),
    .trg_valid           (trg_valid),
    .trg_data            (trg_data),
    .trg_ready           (trg_ready),
    .cpl_error_valid     (cpl_error_valid),
    .cpl_error_kind      (cpl_error_kind),
    .cpl_error_index     (cpl_error_index),
    .cpl_error_generation(cpl_error_generation),
    .cpl_error_session   (cpl_error_session),
    .sweep_done          (sweep_done),
    .ecc_corrected       (cnt_ecc_corrected),
    .ecc_uncorrectable   (cnt_ecc_uncorrectable),
    .ecc_address         (cnt_ecc_address),
    .ecc_syndrome        (cnt_ecc_syndrome),
    .inject_armed        (inject_armed),
    .inject_mask         (inject_mask),
    .inject_taken        (cnt_inject_taken),
    .bist_sel            (1'b0),
    .bist_ce             (14'd0),
    .bist_we             (1'b0),
    .bist_addr           (8'd0),
    .bist_data           (1'b0),
    .bist_check          (14'd0),
    .bist_expect         (1'b0),
    .bist_fail           (cnt_bist_fail)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL  cycle %0d: %s", cycle, text);
  endtask

  // Capture the output streams
  logic [255:0] get_beats[$];
  logic [63:0] trg_beats[$];
  int error_kinds[$];
  int error_indices[$];
  int ct_uncorrectable = 0;
  int pg_uncorrectable = 0;
  int pg_corrected = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (get_valid && get_ready) begin
      get_beats.push_back(get_data);
    end
    if (trg_valid && trg_ready) begin
      trg_beats.push_back(trg_data);
    end
    if (cpl_error_valid) begin
      error_kinds.push_back(int'(cpl_error_kind));
      error_indices.push_back(int'(cpl_error_index));
    end
    if (cnt_ecc_uncorrectable[12] || cnt_ecc_uncorrectable[13]) begin
      ct_uncorrectable++;
    end
    if (get_ecc_uncorrectable[10] || get_ecc_uncorrectable[11]) begin
      pg_uncorrectable++;
    end
    if (get_ecc_corrected[10] || get_ecc_corrected[11]) begin
      pg_corrected++;
    end
  end

  // Check invariants every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_get.arm && !u_get.cand_valid_q) begin
        fail("GET armed without a free candidate");
      end
      if (u_get.arm && u_get.valid_q[u_get.cand_q]) begin
        fail("GET armed on a valid entry");
      end
      if (u_counter.trig_push && u_counter.trig_count_q == 4'd8 && !u_counter.trig_pop) begin
        fail("trigger queue overflow");
      end
      if (u_get.reissue_valid && u_get.ri_count_q == 3'd4) begin
        fail("re-issue queue overflow");
      end
      if (u_get.res_valid && u_get.count_q == 5'd16) begin
        fail("result queue overflow");
      end
    end
  end

  // Armed gets known to the test
  typedef struct {
    int index;
    int generation;
    int counter;
    logic [176:0] image;
  } get_t;

  get_t pending[$];
  get_t history[int];
  int expected_count[256];
  int serial = 0;

  function automatic logic [176:0] image_of(logic [255:0] beat);
    return beat[196:20];
  endfunction

  // Drive one GET result per cycle, as credits allow
  task automatic arm_gets(input int number, input int counter, ref get_t armed[$]);
    logic [176:0] images[$];
    int sent;

    sent = 0;
    while (sent < number) begin
      @(negedge clk);
      if (pg_free > 9'd2 && res_space > 5'd2) begin
        serial++;
        res_valid = 1'b1;
        res_type = 2'd0;
        res_rts_handle = 16'(serial);
        res_rcv_handle = 16'(serial * 7);
        res_initiator = 20'(serial * 13);
        res_address = {32'(serial), 32'hA000_0000 + 32'(serial)};
        res_length = 32'(serial * 64);
        res_user = 29'(serial * 3);
        res_counter = 8'(counter);
        images.push_back({res_user, res_length, res_address, res_initiator, res_rcv_handle, res_rts_handle});
        sent++;
      end
      else begin
        res_valid = 1'b0;
      end
    end
    @(negedge clk);
    res_valid = 1'b0;
    while (get_beats.size() < number) begin
      @(negedge clk);
    end
    for (int n = 0; n < number; n++) begin
      logic [255:0] beat;
      get_t entry;

      beat = get_beats.pop_front();
      if (beat[1:0] != 2'd0 || beat[19:12] != session || beat[197] || image_of(beat) != images[n] || beat[255:198] != '0) begin
        fail($sformatf("GET header mismatch %h", beat));
      end
      entry.index = int'(beat[9:2]);
      entry.generation = int'(beat[11:10]);
      entry.counter = counter;
      entry.image = images[n];
      armed.push_back(entry);
    end
  endtask

  // Drive GET results from the current cycle on, as credits allow, without waiting for the beats
  task automatic drive_gets(input int number, input int counter);
    int sent;

    sent = 0;
    while (sent < number) begin
      if (pg_free > 9'd2 && res_space > 5'd2) begin
        serial++;
        res_valid = 1'b1;
        res_type = 2'd0;
        res_rts_handle = 16'(serial);
        res_rcv_handle = 16'(serial * 7);
        res_initiator = 20'(serial * 13);
        res_address = {32'(serial), 32'hA000_0000 + 32'(serial)};
        res_length = 32'(serial * 64);
        res_user = 29'(serial * 3);
        res_counter = 8'(counter);
        sent++;
      end
      else begin
        res_valid = 1'b0;
      end
      @(negedge clk);
    end
    res_valid = 1'b0;
  endtask

  // Send REJECT and ACCEPT results
  task automatic send_answer(input logic [1:0] kind);
    @(negedge clk);
    res_valid = 1'b1;
    res_type = kind;
    res_rts_handle = 16'hBEEF;
    res_rcv_handle = 16'hFFFF;
    res_initiator = 20'h12345;
    res_address = 64'h0123_4567_89AB_CDEF;
    res_length = 32'hFFFF_FFFF;
    res_user = '1;
    @(negedge clk);
    res_valid = 1'b0;
    while (get_beats.size() < 1) begin
      @(negedge clk);
    end
    begin
      logic [255:0] beat;
      logic [255:0] expected;

      beat = get_beats.pop_front();
      expected = '0;
      expected[1:0] = kind;
      expected[19:12] = session;
      expected[35:20] = 16'hBEEF;
      expected[71:52] = 20'h12345;
      expected[135:72] = 64'h0123_4567_89AB_CDEF;
      if (beat != expected) begin
        fail($sformatf("answer header %h, expected %h", beat, expected));
      end
    end
  endtask

  function automatic logic [63:0] completion(input get_t entry, input int status, input bit last);
    logic [63:0] beat;

    beat = '0;
    beat[7:0] = 8'(entry.index);
    beat[9:8] = 2'(entry.generation);
    beat[17:10] = session;
    beat[19:18] = 2'(status);
    beat[20] = last;
    return beat;
  endfunction

  // Answer a captured GET beat with the index, generation and session that it carried
  function automatic logic [63:0] answer(input logic [255:0] beat, input int status, input bit last);
    logic [63:0] word;

    word = '0;
    word[7:0] = beat[9:2];
    word[9:8] = beat[11:10];
    word[17:10] = beat[19:12];
    word[19:18] = 2'(status);
    word[20] = last;
    return word;
  endfunction

  // Send completions back to back; an all-ones word is an idle slot. Report whether every beat went at
  // full rate.
  task automatic send_completions(input logic [63:0] beats[$], output bit stalled);
    stalled = 1'b0;
    foreach (beats[n]) begin
      @(negedge clk);
      if (beats[n] == '1) begin
        cpl_valid = 1'b0;
      end
      else begin
        cpl_valid = 1'b1;
        cpl_data = beats[n];
        #0.01;
        while (!cpl_ready) begin
          stalled = 1'b1;
          @(negedge clk);
          #0.01;
        end
      end
    end
    @(negedge clk);
    cpl_valid = 1'b0;
  endtask

  // Access a counter register
  task automatic counter_access(input bit write, input bit field, input int index, input logic [31:0] wdata,
                                output logic [31:0] rdata);
    @(negedge clk);
    cnt_req_valid = 1'b1;
    cnt_req_write = write;
    cnt_req_field = field;
    cnt_req_index = 8'(index);
    cnt_req_wdata = wdata;
    #0.01;
    while (!cnt_req_ready) begin
      @(negedge clk);
      #0.01;
    end
    @(negedge clk);
    cnt_req_valid = 1'b0;
    while (!cnt_rsp_valid) begin
      @(posedge clk);
      #0.01;
    end
    rdata = cnt_rsp_rdata;
  endtask

  task automatic set_config(input int index, input int threshold, input int trigger, input bit enable);
    logic [31:0] rdata;

    counter_access(1'b1, 1'b1, index, {enable, 1'b0, 4'(trigger), 26'(threshold)}, rdata);
  endtask

  task automatic check_count(input int index, input int expected, input string label);
    logic [31:0] rdata;

    counter_access(1'b0, 1'b0, index, 32'd0, rdata);
    if (rdata != 32'(expected)) begin
      fail($sformatf("%s: counter %0d count %0d, expected %0d", label, index, rdata, expected));
    end
  endtask

  task automatic wait_cycles(input int number);
    repeat (number) @(negedge clk);
  endtask

  // Check that exactly the listed triggers left
  task automatic check_triggers(input int counters[$], input string label);
    wait_cycles(12);
    if (trg_beats.size() != counters.size()) begin
      fail($sformatf("%s: %0d trigger beats, expected %0d", label, trg_beats.size(), counters.size()));
    end
    foreach (counters[n]) begin
      int found;

      found = -1;
      foreach (trg_beats[t]) begin
        if (found < 0 && int'(trg_beats[t][39:32]) == counters[n]) begin
          found = t;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: no trigger for counter %0d", label, counters[n]));
      end
      else begin
        logic [63:0] beat;
        logic [3:0] number;

        beat = trg_beats[found];
        number = beat[43:40];
        if (beat[31:0] != {16'hD0C0, 4'd0, number, 4'd0, number} || beat[63:44] != '0) begin
          fail($sformatf("%s: trigger beat %h", label, beat));
        end
        trg_beats.delete(found);
      end
    end
    trg_beats.delete();
  endtask

  function automatic get_t take(input int counter);
    get_t entry;

    foreach (pending[n]) begin
      if (pending[n].counter == counter) begin
        entry = pending[n];
        pending.delete(n);
        history[entry.index] = entry;
        return entry;
      end
    end
    $fatal(1, "no pending get on counter %0d", counter);
    return entry;
  endfunction

  task automatic expect_errors(input int kinds[$], input string label);
    wait_cycles(4);
    if (error_kinds.size() != kinds.size()) begin
      fail($sformatf("%s: %0d logged completions, expected %0d", label, error_kinds.size(), kinds.size()));
    end
    else begin
      foreach (kinds[n]) begin
        if (error_kinds[n] != kinds[n]) begin
          fail($sformatf("%s: logged kind %0d, expected %0d", label, error_kinds[n], kinds[n]));
        end
      end
    end
    error_kinds.delete();
    error_indices.delete();
  endtask

  localparam int COUNTER_A = 9;
  localparam int COUNTER_B = 5;
  localparam int COUNTER_C = 200;
  localparam int COUNTER_D = 77;

  initial begin
    int start_cycle;
    bit stalled;
    logic [63:0] beats[$];
    int cross_list[$];
    int kinds[$];
    logic [31:0] rdata;

    for (int c = 0; c < 256; c++) begin
      expected_count[c] = 0;
    end

    // Reset and sweep
    $display("reset and sweep");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    start_cycle = cycle;
    while (!sweep_done) begin
      @(negedge clk);
    end
    $display("  sweep done after %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle < 128 || cycle - start_cycle > 131) begin
      fail("sweep length");
    end
    check_count(0, 0, "after sweep");
    check_count(255, 0, "after sweep");

    // Answers without a pending get
    $display("REJECT and ACCEPT headers");
    send_answer(2'd1);
    send_answer(2'd2);

    // Arm gets with get stream backpressure
    $display("arm gets");
    fork
      begin
        repeat (60) begin
          @(negedge clk);
          get_ready = ($urandom_range(0, 3) != 0);
        end
        @(negedge clk);
        get_ready = 1'b1;
      end
      arm_gets(36, COUNTER_A, pending);
    join
    arm_gets(165, COUNTER_B, pending);
    arm_gets(30, COUNTER_C, pending);
    $display("  %0d gets armed, %0d entries free", pending.size(), pg_free);
    if (pg_free != 9'(256 - pending.size())) begin
      fail("pg_free after arming");
    end

    // DR-01: one counter at every distance, crossing the threshold each time
    $display("DR-01: completions at distance 1 to 5");
    for (int distance = 1; distance <= 5; distance++) begin
      int base;

      base = expected_count[COUNTER_A];
      set_config(COUNTER_A, base + 4, distance, 1'b1);
      beats.delete();
      for (int n = 0; n < 6; n++) begin
        beats.push_back(completion(take(COUNTER_A), 0, 1'b1));
        for (int f = 1; f < distance; f++) begin
          beats.push_back(completion(take(COUNTER_B), 0, 1'b1));
          expected_count[COUNTER_B]++;
        end
      end
      send_completions(beats, stalled);
      if (stalled) begin
        fail("completions stalled");
      end
      expected_count[COUNTER_A] += 6;
      cross_list = '{COUNTER_A};
      check_triggers(cross_list, $sformatf("distance %0d", distance));
      check_count(COUNTER_A, expected_count[COUNTER_A], $sformatf("distance %0d", distance));
      check_count(COUNTER_B, expected_count[COUNTER_B], $sformatf("distance %0d filler", distance));
    end

    // DR-01 review case: 5, 9, 9, 5 back to back, with a crossing on the last
    $display("DR-01: counters 5, 9, 9, 5");
    set_config(COUNTER_B, expected_count[COUNTER_B] + 2, 3, 1'b1);
    set_config(COUNTER_A, expected_count[COUNTER_A] + 2, 4, 1'b1);
    beats.delete();
    beats.push_back(completion(take(COUNTER_B), 0, 1'b1));
    beats.push_back(completion(take(COUNTER_A), 0, 1'b1));
    beats.push_back(completion(take(COUNTER_A), 0, 1'b1));
    beats.push_back(completion(take(COUNTER_B), 0, 1'b1));
    send_completions(beats, stalled);
    expected_count[COUNTER_A] += 2;
    expected_count[COUNTER_B] += 2;
    cross_list = '{COUNTER_A, COUNTER_B};
    check_triggers(cross_list, "5 9 9 5");
    check_count(COUNTER_A, expected_count[COUNTER_A], "5 9 9 5");
    check_count(COUNTER_B, expected_count[COUNTER_B], "5 9 9 5");

    // DR-02: a threshold write under completions at full rate, at every offset
    $display("DR-02: threshold write under completions");
    for (int offset = 0; offset < 8; offset++) begin
      int base;
      logic [31:0] config_word;

      base = expected_count[COUNTER_B];
      set_config(COUNTER_B, base + 1000, 2, 1'b1);
      beats.delete();
      for (int n = 0; n < 12; n++) begin
        beats.push_back(completion(take(COUNTER_B), 0, 1'b1));
      end
      config_word = {1'b1, 1'b0, 4'd6, 26'(base + 9)};
      fork
        send_completions(beats, stalled);
        begin
          wait_cycles(offset);
          counter_access(1'b1, 1'b1, COUNTER_B, config_word, rdata);
        end
      join
      expected_count[COUNTER_B] += 12;
      cross_list = '{COUNTER_B};
      check_triggers(cross_list, $sformatf("offset %0d", offset));
      check_count(COUNTER_B, expected_count[COUNTER_B], $sformatf("offset %0d", offset));
      counter_access(1'b0, 1'b1, COUNTER_B, 32'd0, rdata);
      if (rdata != config_word) begin
        fail($sformatf("offset %0d: config %h, expected %h", offset, rdata, config_word));
      end
    end

    // A COUNT write keeps the configuration
    counter_access(1'b1, 1'b0, COUNTER_C, 32'd1234, rdata);
    expected_count[COUNTER_C] = 1234;
    check_count(COUNTER_C, 1234, "count write");
    set_config(COUNTER_C, 1000, 0, 1'b0);

    // Error then good completion, with a stale completion of the first attempt
    $display("error, re-issue, stale, good");
    begin
      get_t entry;
      get_t again;
      logic [255:0] beat;

      entry = take(COUNTER_C);
      beats = '{completion(entry, 2, 1'b0)};
      send_completions(beats, stalled);
      wait_cycles(10);
      if (get_beats.size() != 1) begin
        fail($sformatf("%0d beats after an error completion", get_beats.size()));
      end
      else begin
        beat = get_beats.pop_front();
        if (!beat[197] || int'(beat[9:2]) != entry.index || int'(beat[11:10]) != ((entry.generation + 1) % 4) ||
            image_of(beat) != entry.image || beat[1:0] != 2'd0) begin
          fail($sformatf("re-issued GET %h", beat));
        end
      end
      again = entry;
      again.generation = (entry.generation + 1) % 4;
      beats = '{completion(entry, 0, 1'b1), completion(again, 0, 1'b0), completion(again, 0, 1'b1)};
      send_completions(beats, stalled);
      expected_count[COUNTER_C]++;
      kinds = '{2};
      expect_errors(kinds, "stale first attempt");
      check_count(COUNTER_C, expected_count[COUNTER_C], "after re-issue");

      // Late duplicate: entry freed, then armed again
      beats = '{completion(again, 0, 1'b1)};
      send_completions(beats, stalled);
      kinds = '{1};
      expect_errors(kinds, "unarmed");
    end

    // Second error frees the entry and counts nothing
    $display("second error");
    begin
      get_t entry;
      int free_before;

      entry = take(COUNTER_C);
      free_before = int'(pg_free);
      beats = '{completion(entry, 1, 1'b1)};
      send_completions(beats, stalled);
      wait_cycles(10);
      void'(get_beats.pop_front());
      entry.generation = (entry.generation + 1) % 4;
      beats = '{completion(entry, 3, 1'b1)};
      send_completions(beats, stalled);
      kinds = '{3};
      expect_errors(kinds, "second error");
      if (int'(pg_free) != free_before + 1) begin
        fail("second error did not free the entry");
      end
      check_count(COUNTER_C, expected_count[COUNTER_C], "after second error");
    end

    // Stale session
    $display("stale session");
    begin
      get_t entry;
      logic [63:0] beat;

      entry = take(COUNTER_C);
      beat = completion(entry, 0, 1'b1);
      beat[17:10] = session + 8'd1;
      beats = '{beat};
      send_completions(beats, stalled);
      kinds = '{0};
      expect_errors(kinds, "session");
      beats = '{completion(entry, 0, 1'b1)};
      send_completions(beats, stalled);
      expected_count[COUNTER_C]++;
      check_count(COUNTER_C, expected_count[COUNTER_C], "after stale session");
    end

    // Index reuse: a completion of an earlier owner carries a stale generation
    $display("index reuse");
    begin
      get_t reused[$];
      get_t old;
      bit found;

      while (pending.size() > 0) begin
        get_t entry;

        entry = take(pending[0].counter);
        beats = '{completion(entry, 0, 1'b1)};
        send_completions(beats, stalled);
        expected_count[entry.counter]++;
      end
      reused.delete();
      arm_gets(20, COUNTER_C, reused);
      found = 1'b0;
      foreach (reused[r]) begin
        if (!found && history.exists(reused[r].index)) begin
          old = history[reused[r].index];
          found = 1'b1;
        end
      end
      if (!found) begin
        fail("no reused index");
      end
      else begin
        beats = '{completion(old, 0, 1'b1)};
        send_completions(beats, stalled);
        kinds = '{2};
        expect_errors(kinds, "reused index");
      end
      foreach (reused[n]) begin
        pending.push_back(reused[n]);
      end
      check_count(COUNTER_A, expected_count[COUNTER_A], "drain A");
      check_count(COUNTER_B, expected_count[COUNTER_B], "drain B");
      check_count(COUNTER_C, expected_count[COUNTER_C], "drain C");
      trg_beats.delete();
    end

    // Trigger backpressure: twelve crossings with trg_ready low
    $display("trigger backpressure");
    begin
      get_t armed[$];

      armed.delete();
      for (int c = 0; c < 12; c++) begin
        get_t one[$];

        one.delete();
        arm_gets(2, 20 + 10 * c, one);
        foreach (one[n]) begin
          armed.push_back(one[n]);
        end
        set_config(20 + 10 * c, expected_count[20 + 10 * c] + 1, c, 1'b1);
      end
      trg_ready = 1'b0;
      beats.delete();
      foreach (armed[n]) begin
        beats.push_back(completion(armed[n], 0, 1'b1));
        expected_count[armed[n].counter]++;
      end
      fork
        send_completions(beats, stalled);
        begin
          wait_cycles(40);
          if (u_counter.trig_count_q < 4'd7) begin
            fail($sformatf("trigger queue holds %0d", u_counter.trig_count_q));
          end
          trg_ready = 1'b1;
        end
      join
      if (!stalled) begin
        fail("cpl_ready never fell under trigger backpressure");
      end
      cross_list.delete();
      for (int c = 0; c < 12; c++) begin
        cross_list.push_back(20 + 10 * c);
      end
      check_triggers(cross_list, "backpressure");
      for (int c = 0; c < 12; c++) begin
        check_count(20 + 10 * c, expected_count[20 + 10 * c], "backpressure");
      end
    end

    // Uncorrectable CT word: counter disabled, fields as read, nothing counted
    $display("uncorrectable CT word");
    begin
      get_t entry;
      int events_before;

      set_config(COUNTER_C, 77, 5, 1'b1);
      wait_cycles(3);
      inject_mask = 128'h3;
      inject_armed = 14'h1 << 13;
      counter_access(1'b1, 1'b0, COUNTER_C, 32'd40, rdata);
      @(posedge clk);
      #0.01;
      inject_armed = '0;
      wait_cycles(3);
      expected_count[COUNTER_C] = 40;
      entry = take(COUNTER_C);
      events_before = ct_uncorrectable;
      beats = '{completion(entry, 0, 1'b1)};
      send_completions(beats, stalled);
      wait_cycles(8);
      if (ct_uncorrectable != events_before + 1) begin
        fail("no CT uncorrectable event");
      end
      counter_access(1'b0, 1'b1, COUNTER_C, 32'd0, rdata);
      if (rdata[31] != 1'b0) begin
        fail("uncorrectable CT word left the counter enabled");
      end
    end

    // Uncorrectable PG image at re-issue: entry freed, no get
    $display("uncorrectable PG image");
    begin
      get_t one[$];
      int free_before;
      int events_before;

      one.delete();
      inject_mask = 128'h30;
      inject_armed = 14'h1 << 10;
      arm_gets(1, COUNTER_A, one);
      inject_armed = '0;
      free_before = int'(pg_free);
      events_before = pg_uncorrectable;
      beats = '{completion(one[0], 1, 1'b1)};
      send_completions(beats, stalled);
      wait_cycles(10);
      if (get_beats.size() != 0) begin
        fail("GET sent from an uncorrectable image");
      end
      if (pg_uncorrectable != events_before + 1) begin
        fail("no PG uncorrectable event");
      end
      if (int'(pg_free) != free_before + 1) begin
        fail("uncorrectable image did not free the entry");
      end
    end

    // Correctable PG image at re-issue
    $display("correctable PG image");
    begin
      get_t one[$];
      logic [255:0] beat;
      int events_before;

      one.delete();
      inject_mask = 128'h1 << 100;
      inject_armed = 14'h1 << 10;
      arm_gets(1, COUNTER_A, one);
      inject_armed = '0;
      events_before = pg_corrected;
      beats = '{completion(one[0], 1, 1'b1)};
      send_completions(beats, stalled);
      wait_cycles(10);
      if (get_beats.size() != 1) begin
        fail("no GET from a correctable image");
      end
      else begin
        beat = get_beats.pop_front();
        if (image_of(beat) != one[0].image) begin
          fail("correctable image not corrected");
        end
      end
      if (pg_corrected != events_before + 1) begin
        fail("no PG corrected event");
      end
    end

    // A new session frees every entry whose GET left with the earlier one, and keeps the others
    $display("session change with gets pending");
    begin
      logic [7:0] old_session;
      logic [255:0] first[$];
      logic [255:0] last_beat[int];
      logic [255:0] earlier[$];
      get_t armed[$];
      int base;
      int counted;
      int dropped;
      int fresh;

      base = expected_count[COUNTER_D];
      old_session = session;
      get_beats.delete();
      error_kinds.delete();

      // Send 40 GETs with the earlier session
      @(negedge clk);
      drive_gets(40, COUNTER_D);
      wait_cycles(30);
      if (get_beats.size() != 40) begin
        fail($sformatf("%0d of 40 GETs left", get_beats.size()));
      end
      first = get_beats;
      get_beats.delete();

      // Hold two re-issues and six GETs behind a low get_ready
      get_ready = 1'b0;
      beats = '{answer(first[0], 1, 1'b0), answer(first[1], 1, 1'b0)};
      send_completions(beats, stalled);
      drive_gets(6, COUNTER_D);
      wait_cycles(6);

      // Complete the other 38 across the change, which comes after two beats have left and with a GET arriving
      beats.delete();
      for (int n = 2; n < 40; n++) begin
        beats.push_back(answer(first[n], 0, 1'b1));
      end
      fork
        send_completions(beats, stalled);
        begin
          wait_cycles(14);
          get_ready = 1'b1;
          wait_cycles(2);
          session = old_session + 8'h11;
          drive_gets(12, COUNTER_D);
        end
      join
      wait_cycles(30);

      // Expect armed exactly the entries whose last GET carried the new session
      foreach (first[n]) begin
        last_beat[int'(first[n][9:2])] = first[n];
      end
      foreach (get_beats[n]) begin
        last_beat[int'(get_beats[n][9:2])] = get_beats[n];
      end
      fresh = 0;
      for (int i = 0; i < 256; i++) begin
        bit expect_armed;

        expect_armed = last_beat.exists(i) && last_beat[i][19:12] == session;
        if (u_get.valid_q[i] != expect_armed) begin
          fail($sformatf("entry %0d armed %0d after the session change, expected %0d", i, u_get.valid_q[i], expect_armed));
        end
        fresh += int'(expect_armed);
      end
      if (int'(pg_free) != 256 - $countones(u_get.valid_q)) begin
        fail($sformatf("pg_free %0d with %0d entries armed", pg_free, $countones(u_get.valid_q)));
      end
      if (get_beats.size() != 20 || fresh != 18) begin
        fail($sformatf("%0d beats after the hold, %0d entries armed with the new session", get_beats.size(), fresh));
      end

      // Completions with the earlier session count before the change and are dropped as kind 0 after it
      dropped = error_kinds.size();
      foreach (error_kinds[n]) begin
        if (error_kinds[n] != 0) begin
          fail($sformatf("completion dropped as kind %0d", error_kinds[n]));
        end
      end
      if (dropped == 0 || dropped == 38) begin
        fail($sformatf("%0d of 38 completions dropped, expected some on either side of the change", dropped));
      end
      counted = 38 - dropped;
      error_kinds.delete();
      error_indices.delete();

      // Answer an earlier GET again on each index armed anew, which must not free the new entry
      foreach (first[n]) begin
        if (last_beat[int'(first[n][9:2])][19:12] == session) begin
          earlier.push_back(first[n]);
        end
      end
      if (earlier.size() == 0) begin
        fail("no index armed again with the new session");
      end
      beats.delete();
      kinds.delete();
      foreach (earlier[n]) begin
        beats.push_back(answer(earlier[n], 0, 1'b1));
        kinds.push_back(0);
      end
      send_completions(beats, stalled);
      expect_errors(kinds, "earlier session on a new entry");
      foreach (earlier[n]) begin
        if (!u_get.valid_q[earlier[n][9:2]]) begin
          fail($sformatf("a completion of the earlier session freed entry %0d", earlier[n][9:2]));
        end
      end

      // Complete the GETs of the new session
      beats.delete();
      foreach (last_beat[i]) begin
        if (last_beat[i][19:12] == session) begin
          beats.push_back(answer(last_beat[i], 0, 1'b1));
          counted++;
        end
      end
      send_completions(beats, stalled);
      expected_count[COUNTER_D] = base + counted;
      check_count(COUNTER_D, expected_count[COUNTER_D], "session change");
      kinds.delete();
      expect_errors(kinds, "new session");
      if (pg_free != 9'd256) begin
        fail($sformatf("%0d entries free after every completion", pg_free));
      end

      // Arm and answer 250 gets, which needs the freed entries
      else begin
        armed.delete();
        get_beats.delete();
        arm_gets(250, COUNTER_D, armed);
        beats.delete();
        foreach (armed[n]) begin
          beats.push_back(completion(armed[n], 0, 1'b1));
        end
        send_completions(beats, stalled);
        expected_count[COUNTER_D] += 250;
        check_count(COUNTER_D, expected_count[COUNTER_D], "after the session change");
        if (pg_free != 9'd256) begin
          fail($sformatf("%0d entries free after 250 answered gets", pg_free));
        end
      end
    end

    wait_cycles(10);
    if (errors == 0) begin
      $display("PASS get_counter_smoke (%0d cycles)", cycle);
    end
    else begin
      $display("FAIL get_counter_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL get_counter_smoke: time-out");
    $finish;
  end

endmodule
