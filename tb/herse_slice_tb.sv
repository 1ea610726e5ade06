// Bench of one herse_slice at its ports: passes against the model, state port, tile flags, BIST and a power virus
`timescale 1ps / 1ps
module herse_slice_tb;
  import herse_pkg::*;
  import herse_top_tb_pkg::*;

  localparam int SLOT_LIMIT = 32;

  int     core_period_ps;
  logic   clk_core;
  logic   rst_n;

  logic              act_valid;
  logic [ACT_W-1:0]  act_data;
  logic              act_first;
  logic              act_last;
  logic [5:0]        act_unit;
  logic [4:0]        act_slot;
  logic              act_unit_last;
  logic              act_fresh;
  logic              wfill_valid;
  logic              wfill_buffer;
  logic              wfill_bias;
  logic [7:0]        wfill_addr;
  logic [127:0]      wfill_data;
  logic [19:0]       wfill_shift;
  logic [1:0]        cfg_loaded;
  logic              cfg_clear;
  logic              cfg_unit_done;
  logic              cfg_bist_start;
  logic              cfg_bist_done;
  logic [3:0]        cfg_bist_pass;
  logic              st_req_valid;
  logic [1:0]        st_req_op;
  logic [7:0]        st_req_addr;
  logic [5:0]        st_req_unit;
  logic [63:0]       st_req_wdata;
  logic              st_rsp_valid;
  logic [63:0]       st_rsp_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  herse_slice dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .test_mode     (1'b0),
    .scan_out      (scan_out),
    .act_valid     (act_valid),
    .act_data      (act_data),
    .act_first     (act_first),
    .act_last      (act_last),
    .act_unit      (act_unit),
    .act_slot      (act_slot),
    .act_unit_last (act_unit_last),
    .act_fresh     (act_fresh),
    .wfill_valid   (wfill_valid),
    .wfill_buffer  (wfill_buffer),
    .wfill_bias    (wfill_bias),
    .wfill_addr    (wfill_addr),
    .wfill_data    (wfill_data),
    .wfill_shift   (wfill_shift),
    .cfg_loaded    (cfg_loaded),
    .cfg_clear     (cfg_clear),
    .cfg_unit_done (cfg_unit_done),
    .cfg_bist_start(cfg_bist_start),
    .cfg_bist_done (cfg_bist_done),
    .cfg_bist_pass (cfg_bist_pass),
    .st_req_valid  (st_req_valid),
    .st_req_op     (st_req_op),
    .st_req_addr   (st_req_addr),
    .st_req_unit   (st_req_unit),
    .st_req_wdata  (st_req_wdata),
    .st_rsp_valid  (st_rsp_valid),
    .st_rsp_data   (st_rsp_data)
  );

  // Loops start from this variable instead of a constant, so that Verilator does not unroll them into every
  // call site and the bench compiles quickly.
  int     loop_start;

  string  test_name;
  int     errors;
  longint core_cycle;
  longint deadline_ps;
  bit     finish_requested;
  bit     finishing;
  bit     in_reset;
  bit     reset_junk;
  int     reset_edges;
  bit     bist_allowed;

  logic [4095:0] expected_h [MODEL_ENTRIES];
  logic [8191:0] expected_c [MODEL_ENTRIES];

  // activation vector of each slot, a = x followed by the previous h
  logic [8191:0] activation [SLOT_LIMIT];

  typedef struct {
    int unit;
    int slot;
    bit unit_last;
    bit fresh;
  } pass_t;

  typedef struct {
    bit           buffer;
    bit           bias;
    logic [7:0]   addr;
    logic [127:0] data;
    logic [19:0]  shift;
  } fill_t;

  typedef struct {
    logic [1:0]  op;
    logic [7:0]  addr;
    logic [5:0]  unit;
    logic [63:0] wdata;
    bit          check;
    logic [63:0] expected;
    logic [63:0] mask;
    string       what;
  } state_request_t;

  pass_t          pass_queue [$];
  fill_t          fill_queue [$];
  state_request_t state_queue [$];
  state_request_t state_outstanding [$];

  pass_t  current_pass;
  bit     pass_busy;
  int     word_index;
  longint passes_started;
  longint unit_done_pulses;
  longint state_responses;
  realtime first_pass_time [$];

  // ---------------------------------------------------------------------------------------------

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_period_ps = int'(period_ns * 1000.0);
    clk_core = 0;
    #1000;
    forever begin
      clk_core = 1;
      #(core_period_ps / 2);
      clk_core = 0;
      #(core_period_ps - core_period_ps / 2);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR %0t ps (cycle %0d): %s", $time, core_cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // port drivers, all on the clock with nonblocking assignments

  // The pass command is valid only with act_first, and the word only with act_valid, so both carry noise otherwise.
  // During reset every input carries noise, except in the last cycle before release.
  always @(posedge clk_core) begin
    if (in_reset) begin
      act_valid <= reset_junk ? 1'($urandom()) : 1'b0;
      act_first <= reset_junk ? 1'($urandom()) : 1'b0;
      act_last <= reset_junk ? 1'($urandom()) : 1'b0;
      act_data <= ACT_W'({$urandom(), $urandom()});
      act_unit <= 6'($urandom());
      act_slot <= 5'($urandom());
      act_unit_last <= 1'($urandom());
      act_fresh <= 1'($urandom());
      pass_busy = 0;
    end else begin
      if (!pass_busy && pass_queue.size() > 0) begin
        if (cfg_loaded[pass_queue[0].unit % 2]) begin
          current_pass = pass_queue.pop_front();
          pass_busy = 1;
          word_index = 0;
          passes_started++;
          first_pass_time.push_back($realtime);
        end
      end
      if (pass_busy) begin
        act_valid <= 1;
        act_data <= activation[current_pass.slot][ACT_W * word_index +: ACT_W];
        act_first <= word_index == 0;
        act_last <= word_index == PASS_CYCLES - 1;
        if (word_index == 0) begin
          act_unit <= 6'(current_pass.unit);
          act_slot <= 5'(current_pass.slot);
          act_unit_last <= current_pass.unit_last;
          act_fresh <= current_pass.fresh;
        end else begin
          act_unit <= 6'($urandom());
          act_slot <= 5'($urandom());
          act_unit_last <= 1'($urandom());
          act_fresh <= 1'($urandom());
        end
        word_index++;
        if (word_index == PASS_CYCLES) begin
          pass_busy = 0;
        end
      end else begin
        act_valid <= 0;
        act_first <= 0;
        act_last <= 0;
        act_data <= ACT_W'({$urandom(), $urandom()});
        act_unit <= 6'($urandom());
        act_slot <= 5'($urandom());
        act_unit_last <= 1'($urandom());
        act_fresh <= 1'($urandom());
      end
    end
  end

  always @(posedge clk_core) begin
    if (in_reset) begin
      wfill_valid <= reset_junk ? 1'($urandom()) : 1'b0;
      wfill_buffer <= 1'($urandom());
      wfill_bias <= reset_junk ? 1'($urandom()) : 1'b0;
      wfill_addr <= 8'($urandom());
      wfill_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      wfill_shift <= 20'($urandom());
    end else if (fill_queue.size() > 0) begin
      fill_t word;
      word = fill_queue.pop_front();
      wfill_valid <= 1;
      wfill_buffer <= word.buffer;
      wfill_bias <= word.bias;
      wfill_addr <= word.addr;
      wfill_data <= word.data;
      wfill_shift <= word.shift;
    end else begin
      wfill_valid <= 0;
      wfill_bias <= 0;
      wfill_buffer <= 1'($urandom());
      wfill_addr <= 8'($urandom());
      wfill_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
      wfill_shift <= 20'($urandom());
    end
  end

  // at most four state requests are outstanding, answered in order
  always @(posedge clk_core) begin
    if (in_reset) begin
      st_req_valid <= reset_junk ? 1'($urandom()) : 1'b0;
      st_req_op <= 2'($urandom());
      st_req_addr <= 8'($urandom());
      st_req_unit <= 6'($urandom());
      st_req_wdata <= {$urandom(), $urandom()};
    end else begin
      if (st_rsp_valid) begin
        state_request_t done;
        state_responses++;
        if (state_outstanding.size() == 0) begin
          fail("state response with no request outstanding");
        end else begin
          done = state_outstanding.pop_front();
          if (done.check && (st_rsp_data & done.mask) != (done.expected & done.mask)) begin
            fail($sformatf("%s: read %h, expected %h", done.what, st_rsp_data, done.expected));
          end
        end
      end
      if (state_queue.size() > 0 && state_outstanding.size() < 4) begin
        state_request_t request;
        request = state_queue.pop_front();
        st_req_valid <= 1;
        st_req_op <= request.op;
        st_req_addr <= request.addr;
        st_req_unit <= request.unit;
        st_req_wdata <= request.wdata;
        state_outstanding.push_back(request);
      end else begin
        st_req_valid <= 0;
        st_req_op <= 2'($urandom());
        st_req_addr <= 8'($urandom());
        st_req_unit <= 6'($urandom());
        st_req_wdata <= {$urandom(), $urandom()};
      end
    end
  end

  always @(posedge clk_core) begin
    if (!in_reset && cfg_unit_done) begin
      unit_done_pulses++;
    end
  end

  // clear and BIST start held high through reset, low in its last cycle
  always @(posedge clk_core) begin
    if (in_reset) begin
      cfg_clear <= reset_junk;
      cfg_bist_start <= reset_junk;
    end
  end

  // outputs quiet from the third reset edge on, and no BIST result without a start
  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && (st_rsp_valid || cfg_unit_done || cfg_bist_done || cfg_loaded != 2'b00)) begin
        fail($sformatf("outputs active in reset: st_rsp_valid %0d, cfg_unit_done %0d, cfg_bist_done %0d, cfg_loaded %b",
                       st_rsp_valid, cfg_unit_done, cfg_bist_done, cfg_loaded));
      end
    end else begin
      reset_edges = 0;
      if (cfg_bist_done && !bist_allowed) begin
        fail("cfg_bist_done rose with no BIST started since reset");
        bist_allowed = 1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // test data

  function automatic logic [127:0] tile_row(input int unit, input int row);
    logic [255:0] beat;
    logic [39:0] address;
    address = WEIGHT_BASE + 40'(unit * 8) * 40'd4096 + 40'(16 * row);
    beat = weight_beat({address[39:5], 5'd0});
    return address[4] ? beat[255:128] : beat[127:0];
  endfunction

  function automatic void push_tile(input int unit, input bit buffer);
    fill_t word;
    logic [255:0] bias;
    for (int row = loop_start; row < 256; row++) begin
      word.buffer = buffer;
      word.bias = 0;
      word.addr = 8'(row);
      word.data = tile_row(unit, row);
      word.shift = '0;
      fill_queue.push_back(word);
    end
    bias = bias_beat(unit * 8);
    word.buffer = buffer;
    word.bias = 1;
    word.addr = '0;
    word.data = bias[127:0];
    for (int g = loop_start; g < 4; g++) begin
      word.shift[5 * g +: 5] = bias[128 + 8 * g +: 5];
    end
    fill_queue.push_back(word);
  endfunction

  function automatic void push_random_tile(input bit buffer);
    fill_t word;
    for (int row = loop_start; row < 257; row++) begin
      word.buffer = buffer;
      word.bias = row == 256;
      word.addr = 8'(row);
      word.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      word.shift = {$urandom()} % 32'h10_0000;
      fill_queue.push_back(word);
    end
  endfunction

  // x of a frame and the h that the model gives after the frame before it
  function automatic void set_activation(input int slot, input int stream_id, input int frame);
    for (int n = loop_start; n < 512; n++) begin
      activation[slot][8 * n +: 8] = input_value(stream_id, frame, n);
    end
    if (frame == 0) begin
      activation[slot][8191:4096] = '0;
    end else begin
      activation[slot][8191:4096] = expected_h[stream_id * MODEL_FRAMES + frame - 1];
    end
  endfunction

  function automatic void push_state(input logic [1:0] op, input int addr, input int unit, input logic [63:0] wdata,
                                     input bit check, input logic [63:0] expected, input string what);
    state_request_t request;
    request.op = op;
    request.addr = 8'(addr);
    request.unit = 6'(unit);
    request.wdata = wdata;
    request.check = check;
    request.expected = expected;
    request.mask = '1;
    request.what = what;
    state_queue.push_back(request);
  endfunction

  // reads of every c and h of units 0 to 63 of a slot, checked against a model entry
  function automatic void check_slot_state(input int slot, input int entry);
    for (int u = loop_start; u < 64; u += 4) begin
      push_state(ST_READ_C, slot, u, '0, 1, expected_c[entry][16 * u +: 64],
                 $sformatf("c of slot %0d units %0d to %0d (model line %0d)", slot, u, u + 3, entry));
    end
    for (int row = loop_start; row < 8; row++) begin
      push_state(ST_READ_H, 8 * slot + row, 0, '0, 1, expected_h[entry][64 * row +: 64],
                 $sformatf("h of slot %0d units %0d to %0d (model line %0d)", slot, 8 * row, 8 * row + 7, entry));
    end
  endfunction

  function automatic void write_slot_c(input int slot, input logic [1023:0] c_units);
    for (int u = loop_start; u < 64; u += 4) begin
      push_state(ST_WRITE_C, slot, u, c_units[16 * u +: 64], 0, '0, "c write");
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // sequencing

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic end_run();
    finish_requested = 1;
    forever begin
      @(posedge clk_core);
    end
  endtask

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    $display("FIGURE cycles %0d", core_cycle);
    $display("NOTE run %s: %0d cycles, %0d passes, %0d unit-done pulses, %0d state responses", test_name,
             core_cycle, passes_started, unit_done_pulses, state_responses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    finish_requested = 0;
    wait (finish_requested);
    finish_run();
  end

  always @(posedge clk_core) begin
    if (deadline_ps > 0 && $time > deadline_ps && !finish_requested) begin
      fail($sformatf("watchdog: run %s still going after %0d ns", test_name, deadline_ps / 1000));
      finish_requested = 1;
    end
  end

  task automatic wait_idle(input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (pass_queue.size() > 0 || pass_busy || fill_queue.size() > 0 || state_queue.size() > 0
           || state_outstanding.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out with %0d passes, %0d fill words and %0d state requests left", pass_queue.size(),
                       fill_queue.size(), state_queue.size() + state_outstanding.size()));
        end_run();
      end
    end
  endtask

  task automatic wait_unit_done(input longint count, input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (unit_done_pulses < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for unit-done pulse %0d (%0d seen)", count, unit_done_pulses));
        end_run();
      end
    end
  endtask

  // waits for a buffer to be released before filling it, then for its flag to rise
  task automatic load_tile(input int unit, input bit buffer, input bit random_data);
    longint start;
    start = core_cycle;
    while (cfg_loaded[buffer]) begin
      @(posedge clk_core);
      if (core_cycle - start > 200_000) begin
        fail($sformatf("weight buffer %0d never released before unit %0d", buffer, unit));
        end_run();
      end
    end
    if (random_data) begin
      push_random_tile(buffer);
    end else begin
      push_tile(unit, buffer);
    end
    start = core_cycle;
    while (fill_queue.size() > 0 || !cfg_loaded[buffer]) begin
      @(posedge clk_core);
      if (core_cycle - start > 2_000) begin
        fail($sformatf("weight buffer %0d not flagged loaded after the tile of unit %0d", buffer, unit));
        end_run();
      end
    end
  endtask

  // all 64 units, each a pass per listed slot, with tiles loaded one unit ahead
  task automatic run_timestep(input int slots [$], input bit fresh [$]);
    longint done_before;
    done_before = unit_done_pulses;
    fork
      begin
        for (int u = loop_start; u < 64; u++) begin
          load_tile(u, 1'(u % 2), 0);
        end
      end
      begin
        for (int u = loop_start; u < 64; u++) begin
          for (int i = loop_start; i < slots.size(); i++) begin
            pass_t pass;
            pass.unit = u;
            pass.slot = slots[i];
            pass.unit_last = i == slots.size() - 1;
            pass.fresh = fresh[i];
            pass_queue.push_back(pass);
          end
        end
      end
    join
    wait_unit_done(done_before + 64, 40 * PASS_CYCLES);
    wait_idle(20_000);
  endtask

  // Reset for 16 edges with noise on every input, which the slice must ignore. The last edge before release
  // drives the inputs idle, so no transfer is offered in the first cycle out of reset.
  task automatic reset_slice();
    @(negedge clk_core);
    in_reset = 1;
    reset_junk = 1;
    bist_allowed = 0;
    rst_n = 0;
    pass_queue.delete();
    fill_queue.delete();
    state_queue.delete();
    state_outstanding.delete();
    wait_cycles(15);
    @(negedge clk_core);
    reset_junk = 0;
    @(negedge clk_core);
    rst_n = 1;
    in_reset = 0;
    wait_cycles(4);
    if (cfg_loaded != 2'b00) begin
      fail($sformatf("weight buffers flagged loaded (%b) after reset", cfg_loaded));
    end
  endtask

  task automatic start_run(input longint limit_cycles);
    int fd;
    deadline_ps = limit_cycles * longint'(core_period_ps);
    fd = $fopen("tests/cases/expected_h.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/expected_h.hex cannot be read");
      end_run();
    end
    $fclose(fd);
    fd = $fopen("tests/cases/expected_c.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/expected_c.hex cannot be read");
      end_run();
    end
    $fclose(fd);
    $readmemh("tests/cases/expected_h.hex", expected_h);
    $readmemh("tests/cases/expected_c.hex", expected_c);
    reset_slice();
  endtask

  // one BIST; with a fault planted, exactly the pass bit of that SRAM must drop
  longint last_bist_cycles;

  task automatic bist_round(input int faulty_sram, input int flags_wait);
    longint start;
    logic [3:0] expected;
    expected = faulty_sram < 0 ? 4'hF : 4'hF & ~(4'd1 << faulty_sram);
    bist_allowed = 1;
    @(posedge clk_core);
    cfg_bist_start <= 1;
    @(posedge clk_core);
    cfg_bist_start <= 0;
    wait_cycles(flags_wait);
    start = core_cycle;
    while (cfg_bist_done) begin
      @(posedge clk_core);
      if (core_cycle - start > 20) begin
        fail("cfg_bist_done did not fall at a BIST start");
        end_run();
      end
    end
    while (!cfg_bist_done) begin
      @(posedge clk_core);
      if (core_cycle - start > 30_000) begin
        fail("BIST did not finish");
        end_run();
      end
    end
    last_bist_cycles = core_cycle - start;
    if (cfg_bist_pass != expected) begin
      fail($sformatf("BIST pass bits %b, expected %b (fault in %s)", cfg_bist_pass, expected,
                     faulty_sram < 0 ? "none" : SLICE_SRAM_PATH[faulty_sram]));
    end
    if (faulty_sram >= 0 && sram_fault_takers != 1) begin
      fail($sformatf("%0d SRAM models took the fault planted in %s", sram_fault_takers,
                     SLICE_SRAM_PATH[faulty_sram]));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  // fresh passes, passes that carry c from the slice's own state, c written through the state port, and a fresh
  // pass over a slot holding old state
  task automatic run_passes();
    int slots [$];
    bit fresh [$];
    logic [1023:0] junk;
    start_run(400 * PASS_CYCLES + 40_000);

    set_activation(5, 21, 0);
    set_activation(13, 22, 0);
    slots = '{5, 13};
    fresh = '{1, 1};
    run_timestep(slots, fresh);
    check_slot_state(5, 21 * MODEL_FRAMES);
    check_slot_state(13, 22 * MODEL_FRAMES);
    wait_idle(2_000);

    // slot 13 takes the c of stream 23 through the state port, slot 14 holds junk that a fresh pass must ignore
    for (int w = loop_start; w < 32; w++) begin
      junk[32 * w +: 32] = $urandom();
    end
    write_slot_c(13, expected_c[23 * MODEL_FRAMES][1023:0]);
    write_slot_c(14, junk);
    wait_idle(2_000);
    set_activation(5, 21, 1);
    set_activation(13, 23, 1);
    set_activation(14, 24, 0);
    slots = '{5, 13, 14};
    fresh = '{0, 0, 1};

    // state requests during the passes, on rows that the passes do not touch
    for (int i = loop_start; i < 8; i++) begin
      push_state(ST_WRITE_H, 8 * 30 + i, 0, {$urandom(), $urandom()}, 0, '0, "h write");
    end
    fork
      run_timestep(slots, fresh);
      begin
        logic [63:0] rows [8];
        for (int i = loop_start; i < 8; i++) begin
          rows[i] = {$urandom(), $urandom()};
          push_state(ST_WRITE_H, 8 * 31 + i, 0, rows[i], 0, '0, "h write");
        end
        for (int k = loop_start; k < 60; k++) begin
          wait_cycles(400);
          push_state(ST_READ_H, 8 * 31 + k % 8, 0, '0, 1, rows[k % 8], "h row of slot 31 during passes");
          push_state(ST_WRITE_C, 31, 4 * (k % 16), {4{16'(k)}}, 0, '0, "c write");
          push_state(ST_READ_C, 31, 4 * (k % 16), '0, 1, {4{16'(k)}}, "c of slot 31 during passes");
        end
      end
    join
    check_slot_state(5, 21 * MODEL_FRAMES + 1);
    check_slot_state(13, 23 * MODEL_FRAMES + 1);
    check_slot_state(14, 24 * MODEL_FRAMES);
    wait_idle(2_000);
    finish_run();
  endtask

  // state port order with four outstanding, tile flags and clear, BIST, and passes after BIST
  task automatic run_state_bist();
    longint start;
    int slots [$];
    bit fresh [$];
    logic [63:0] values [16];
    int edge_passes [6][3];
    start_run(100_000 + 20 * PASS_CYCLES);

    // back-to-back writes and reads, each read right behind the write of its row
    for (int i = loop_start; i < 16; i++) begin
      values[i] = {$urandom(), $urandom()};
      push_state(ST_WRITE_H, 17 * i, 0, values[i], 0, '0, "h write");
      push_state(ST_READ_H, 17 * i, 0, '0, 1, values[i], $sformatf("h row %0d read behind its write", 17 * i));
      push_state(ST_WRITE_C, i, 4 * i, values[i] ^ 64'h5555, 0, '0, "c write");
      push_state(ST_READ_C, i, 4 * i, '0, 1, values[i] ^ 64'h5555, $sformatf("c of slot %0d read behind its write", i));
    end
    wait_idle(2_000);
    for (int i = loop_start; i < 16; i++) begin
      push_state(ST_READ_H, 17 * i, 0, '0, 1, values[i], $sformatf("h row %0d read again", 17 * i));
    end
    wait_idle(2_000);

    // both buffers loaded, then dropped by a clear
    load_tile(0, 0, 0);
    load_tile(1, 1, 0);
    @(posedge clk_core);
    cfg_clear <= 1;
    @(posedge clk_core);
    cfg_clear <= 0;
    wait_cycles(4);
    if (cfg_loaded != 2'b00) begin
      fail($sformatf("weight buffers flagged %b after cfg_clear", cfg_loaded));
    end

    // BIST drops the tiles and passes every SRAM
    load_tile(0, 0, 0);
    bist_round(-1, 4);
    if (cfg_loaded != 2'b00) begin
      fail($sformatf("weight buffers flagged %b after BIST", cfg_loaded));
    end
    $display("FIGURE slice_bist_cycles %0d", last_bist_cycles);
    wait_cycles(20);
    if (!cfg_bist_done) begin
      fail("cfg_bist_done fell before the next start or reset");
    end

    // A fault in one SRAM must drop its pass bit alone. A stuck cell of either value, a coupling that only an
    // ascending element sees, and couplings into the last row that only the final read element sees.
    for (int sram = loop_start; sram < 4; sram++) begin
      int bit_index;
      bit_index = (13 * sram + 5) % SLICE_SRAM_BITS[sram];
      plant_stuck_fault(SLICE_SRAM_PATH[sram], 37 + sram, bit_index, 0);
      bist_round(sram, 0);
      plant_stuck_fault(SLICE_SRAM_PATH[sram], 37 + sram, bit_index, 1);
      bist_round(sram, 0);
      plant_coupling_fault(SLICE_SRAM_PATH[sram], 100, 102, bit_index, 1, 1);
      bist_round(sram, 0);
      plant_coupling_fault(SLICE_SRAM_PATH[sram], 0, 255, bit_index, 1, 0);
      bist_round(sram, 0);
      plant_coupling_fault(SLICE_SRAM_PATH[sram], 0, 255, bit_index, 0, 1);
      bist_round(sram, 0);
    end
    clear_sram_fault();
    bist_round(-1, 0);

    // a reset in the middle of passes and state traffic
    set_activation(3, 26, 0);
    load_tile(0, 0, 0);
    for (int i = loop_start; i < 2; i++) begin
      pass_t pass;
      pass.unit = 0;
      pass.slot = 3 + i;
      pass.unit_last = i == 1;
      pass.fresh = 1;
      pass_queue.push_back(pass);
    end
    for (int i = loop_start; i < 8; i++) begin
      push_state(ST_WRITE_H, 8 * 20 + i, 0, {$urandom(), $urandom()}, 0, '0, "h write before reset");
    end
    wait_cycles(PASS_CYCLES + 40);
    reset_slice();

    // fresh passes after BIST, units 0 to 3 against the model
    set_activation(9, 25, 0);
    for (int u = loop_start; u < 4; u++) begin
      pass_t pass;
      load_tile(u, 1'(u % 2), 0);
      pass.unit = u;
      pass.slot = 9;
      pass.unit_last = 1;
      pass.fresh = 1;
      pass_queue.push_back(pass);
      if (u >= 1) begin
        wait_unit_done(longint'(u), 10 * PASS_CYCLES);
      end
    end
    wait_unit_done(4, 10 * PASS_CYCLES);
    for (int u = loop_start; u < 4; u += 4) begin
      push_state(ST_READ_C, 9, u, '0, 1, expected_c[25 * MODEL_FRAMES][16 * u +: 64], "c of slot 9 after BIST");
    end
    push_state(ST_READ_H, 8 * 9, 0, '0, 1, {32'd0, expected_h[25 * MODEL_FRAMES][31:0]}, "h of slot 9 after BIST");
    state_queue[state_queue.size() - 1].mask = 64'h0000_0000_FFFF_FFFF;
    wait_idle(2_000);

    // Passes from the model vectors whose sum f * c + i * g + 2048 lies within 12 of a multiple of 4096, so that
    // an error of a few units in one product changes c. Each entry is stream, frame and unit.
    edge_passes[0] = '{2, 2, 51};
    edge_passes[1] = '{7, 1, 48};
    edge_passes[2] = '{24, 2, 17};
    edge_passes[3] = '{6, 1, 11};
    edge_passes[4] = '{13, 0, 37};
    edge_passes[5] = '{2, 3, 55};
    for (int i = loop_start; i < 6; i++) begin
      pass_t pass;
      longint done_before;
      int entry;
      int slot;
      int unit;
      int group;
      entry = edge_passes[i][0] * MODEL_FRAMES + edge_passes[i][1];
      unit = edge_passes[i][2];
      group = unit - unit % 4;
      slot = 16 + i;
      set_activation(slot, edge_passes[i][0], edge_passes[i][1]);
      if (edge_passes[i][1] > 0) begin
        push_state(ST_WRITE_C, slot, group, expected_c[entry - 1][16 * group +: 64], 0, '0, "c write");
      end
      load_tile(unit, 1'(unit % 2), 0);
      done_before = unit_done_pulses;
      pass.unit = unit;
      pass.slot = slot;
      pass.unit_last = 1;
      pass.fresh = edge_passes[i][1] == 0;
      pass_queue.push_back(pass);
      wait_unit_done(done_before + 1, 10 * PASS_CYCLES);
      push_state(ST_READ_C, slot, group, '0, 1, 64'(expected_c[entry][16 * unit +: 16]) << (16 * (unit % 4)),
                 $sformatf("c of unit %0d at a rounding step (model line %0d)", unit, entry));
      state_queue[state_queue.size() - 1].mask = 64'hFFFF << (16 * (unit % 4));
      push_state(ST_READ_H, 8 * slot + unit / 8, 0, '0, 1, 64'(expected_h[entry][8 * unit +: 8]) << (8 * (unit % 8)),
                 $sformatf("h of unit %0d after a rounding step (model line %0d)", unit, entry));
      state_queue[state_queue.size() - 1].mask = 64'hFF << (8 * (unit % 8));
      wait_idle(2_000);
    end
    finish_run();
  endtask

  // every lane, both weight buffers and both state SRAMs busy with random data
  task automatic run_virus();
    realtime from_t;
    realtime to_t;
    int units;
    start_run(40 * PASS_CYCLES + 20_000);
    units = 32;
    for (int s = loop_start; s < 16; s++) begin
      for (int w = loop_start; w < 256; w++) begin
        activation[s][32 * w +: 32] = $urandom();
      end
    end
    fork
      begin
        for (int u = loop_start; u < units; u++) begin
          load_tile(u, 1'(u % 2), 1);
        end
      end
      begin
        for (int u = loop_start; u < units; u++) begin
          pass_t pass;
          pass.unit = u;
          pass.slot = $urandom_range(15);
          pass.unit_last = 1;
          pass.fresh = $urandom_range(1);
          pass_queue.push_back(pass);
        end
      end
      begin
        while (passes_started < units) begin
          if (state_queue.size() < 4) begin
            int op;
            op = $urandom_range(3);
            push_state(2'(op), op[0] ? 16 + $urandom_range(15) : 128 + $urandom_range(127), 4 * $urandom_range(15),
                       {$urandom(), $urandom()}, 0, '0, "virus request");
          end
          @(posedge clk_core);
        end
      end
    join
    wait_unit_done(longint'(units), 10 * PASS_CYCLES);
    wait_idle(2_000);
    from_t = first_pass_time[2];
    to_t = first_pass_time[units - 1];
    $display("FIGURE power_from_ns %0d", longint'(from_t / 1000.0));
    $display("FIGURE power_to_ns %0d", longint'(to_t / 1000.0));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    loop_start = 0;
    errors = 0;
    core_cycle = 0;
    deadline_ps = 0;
    finishing = 0;
    in_reset = 1;
    rst_n = 0;
    act_valid = 0;
    act_data = '0;
    act_first = 0;
    act_last = 0;
    act_unit = '0;
    act_slot = '0;
    act_unit_last = 0;
    act_fresh = 0;
    wfill_valid = 0;
    wfill_buffer = 0;
    wfill_bias = 0;
    wfill_addr = '0;
    wfill_data = '0;
    wfill_shift = '0;
    cfg_clear = 0;
    cfg_bist_start = 0;
    st_req_valid = 0;
    st_req_op = '0;
    st_req_addr = '0;
    st_req_unit = '0;
    st_req_wdata = '0;
    pass_busy = 0;
    word_index = 0;
    passes_started = 0;
    unit_done_pulses = 0;
    state_responses = 0;
    for (int s = 0; s < SLOT_LIMIT; s++) begin
      activation[s] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "passes";
    end
    #1;
    case (test_name)
      "passes": run_passes();
      "state_bist": run_state_bist();
      "virus": run_virus();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
