// AXI4 slave memory for the top-level bench: hashed weights and biases, a sparse store, stalls, errors and checks
`timescale 1ps / 1ps
module herse_axi_mem
  import herse_top_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // timing and stall controls, set by the bench
  int  ar_ready_pct;
  int  aw_ready_pct;
  int  w_ready_pct;
  int  b_gap_pct;
  int  r_gap_pct;
  int  read_latency_min;
  int  read_latency_max;
  int  write_latency_min;
  int  write_latency_max;
  bit  ar_hold;
  bit  aw_hold;
  bit  w_hold;
  bit  b_hold;
  bit  r_hold;
  logic [39:0] aw_hold_lo;
  logic [39:0] aw_hold_hi;

  // error injection: the next error_beats reads or writes inside [lo, hi) after skipping some
  logic [39:0] read_error_lo;
  logic [39:0] read_error_hi;
  int  read_error_skip;
  int  read_error_beats;
  // and with read_error_completion, every read of a completion word inside [lo, hi)
  bit  read_error_completion;
  logic [39:0] write_error_lo;
  logic [39:0] write_error_hi;
  int  write_error_skip;
  int  write_error_beats;

  // loop bounds that Verilator cannot unroll, to keep the compile short
  int  loop_start;

  // +trace_axi prints every address handshake
  bit  trace;

  // checks
  bit  checks_armed;
  bit  null_strobes_allowed;
  int  error_count;
  int  max_outstanding_reads;
  int  max_outstanding_writes;

  // counters and logs for the bench
  longint cycle;
  longint ar_handshakes;
  longint r_handshakes;
  longint r_error_beats;
  longint aw_handshakes;
  longint w_handshakes;
  longint b_handshakes;
  longint b_error_responses;
  longint null_strobe_beats;
  logic [39:0] last_ar_addr;
  logic [39:0] last_aw_addr;
  logic [39:0] last_w_addr;
  logic [39:0] ar_log_addr [$];
  realtime     ar_log_time [$];
  logic [39:0] aw_log_addr [$];
  realtime     aw_log_time [$];
  logic [39:0] completion_log [$];
  logic [39:0] error_log_addr [$];
  realtime     error_log_time [$];
  logic [39:0] r_beat_addr;

  // sparse store of written beats, keyed by address bits [39:5]
  logic [255:0] store [logic [34:0]];

  typedef struct {
    logic [39:0] addr;
    int          len;
    int          beat;
    longint      ready_cycle;
  } read_burst_t;

  typedef struct {
    logic [39:0] addr;
    int          len;
    int          beats_done;
    bit          error;
    bit          any_error;
    bit          clear_word;
    bit          valid_completion;
    bit          completion_ordered;
  } write_burst_t;

  typedef struct {
    logic [39:0] addr;
    logic [1:0]  resp;
    longint      due_cycle;
    bit          clear_word;
    bit          state_beat;
    bit          completion;
  } write_response_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
    longint       arrival;
  } write_beat_t;

  read_burst_t     read_queue [$];
  write_burst_t    write_queue [$];
  write_beat_t     orphan_beats [$];
  write_response_t response_queue [$];

  // checkpoint areas: 0 closed, 1 clear written, 2 clear acknowledged and open for state beats
  int          area_phase [logic [28:0]];
  int          area_outstanding [logic [28:0]];
  int          base_outstanding [logic [27:0]];

  // State bases whose park spill the host must take as outstanding, from the final result packet of the parked
  // stream to the response of the spill's completion word. The bench adds them, and an error response on a write
  // to the base ends the watch too, since such a spill may write no completion word.
  bit          park_watch [logic [27:0]];
  int          park_watch_answers [logic [27:0]];
  realtime     completion_answer_time [logic [27:0]];

  int          orphan_wait;
  int          rd_bursts_open;
  int          wr_bursts_open;

  // previous-edge values for the stability checks
  logic        prev_rst_n;
  logic        prev_arvalid;
  logic        prev_arready;
  logic [50:0] prev_ar_payload;
  logic        prev_awvalid;
  logic        prev_awready;
  logic [50:0] prev_aw_payload;
  logic        prev_wvalid;
  logic        prev_wready;
  logic [288:0] prev_w_payload;

  initial begin
    loop_start = 0;
    trace = $test$plusargs("trace_axi");
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_gap_pct = 0;
    r_gap_pct = 0;
    read_latency_min = 4;
    read_latency_max = 12;
    write_latency_min = 2;
    write_latency_max = 8;
    ar_hold = 0;
    aw_hold = 0;
    w_hold = 0;
    b_hold = 0;
    r_hold = 0;
    aw_hold_lo = '0;
    aw_hold_hi = '0;
    read_error_lo = '0;
    read_error_hi = '0;
    read_error_skip = 0;
    read_error_beats = 0;
    read_error_completion = 0;
    write_error_lo = '0;
    write_error_hi = '0;
    write_error_skip = 0;
    write_error_beats = 0;
    checks_armed = 0;
    null_strobes_allowed = 0;
    error_count = 0;
    max_outstanding_reads = 0;
    max_outstanding_writes = 0;
    cycle = 0;
    ar_handshakes = 0;
    r_handshakes = 0;
    r_error_beats = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    b_handshakes = 0;
    b_error_responses = 0;
    null_strobe_beats = 0;
    last_ar_addr = '0;
    last_aw_addr = '0;
    last_w_addr = '0;
    rd_bursts_open = 0;
    wr_bursts_open = 0;
    orphan_wait = 0;
    prev_rst_n = 0;
    prev_arvalid = 0;
    prev_arready = 0;
    prev_ar_payload = '0;
    prev_awvalid = 0;
    prev_awready = 0;
    prev_aw_payload = '0;
    prev_wvalid = 0;
    prev_wready = 0;
    prev_w_payload = '0;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH ERROR %0t ps axi memory: %s", $time, message);
    end
  endfunction

  // contents of one beat as the engine would read it
  function automatic logic [255:0] peek(input logic [39:0] address);
    logic [34:0] key;
    key = address[39:5];
    if (store.exists(key)) begin
      return store[key];
    end
    if (address >= WEIGHT_BASE && address < WEIGHT_BASE + WEIGHT_BYTES) begin
      return weight_beat({address[39:5], 5'd0});
    end
    if (address >= BIAS_BASE && address < BIAS_BASE + BIAS_BYTES) begin
      return bias_beat(int'((address - BIAS_BASE) >> 5));
    end
    return '0;
  endfunction

  function automatic void poke(input logic [39:0] address, input logic [255:0] data);
    store[address[39:5]] = data;
  endfunction

  function automatic void forget(input logic [39:0] address);
    if (store.exists(address[39:5])) begin
      store.delete(address[39:5]);
    end
  endfunction

  function automatic void watch_park(input logic [39:0] base);
    park_watch[base[39:12]] = 1;
    park_watch_answers[base[39:12]] = 0;
  endfunction

  function automatic bit in_state_region(input logic [39:0] address);
    return address >= STATE_BASE && address < STATE_BASE + 40'h1000_0000;
  endfunction

  function automatic bit take_read_error(input logic [39:0] address);
    if (read_error_completion && address >= read_error_lo && address < read_error_hi
        && address[10:0] == 11'(COMPLETION_OFFSET)) begin
      return 1;
    end
    if (read_error_beats > 0 && address >= read_error_lo && address < read_error_hi) begin
      if (read_error_skip > 0) begin
        read_error_skip--;
        return 0;
      end
      read_error_beats--;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit take_write_error(input logic [39:0] address);
    if (write_error_beats > 0 && address >= write_error_lo && address < write_error_hi) begin
      if (write_error_skip > 0) begin
        write_error_skip--;
        return 0;
      end
      write_error_beats--;
      return 1;
    end
    return 0;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return int'($urandom_range(high - low)) + low;
  endfunction

  function automatic bit chance(input int percent);
    if (percent <= 0) begin
      return 0;
    end
    if (percent >= 100) begin
      return 1;
    end
    return $urandom_range(99) < percent;
  endfunction

  function automatic void check_burst(input string channel, input logic [39:0] address, input int len,
                                      input logic [2:0] size, input logic [1:0] burst);
    if (size != 3'd5) begin
      fail($sformatf("%s size %0d, expected 5", channel, size));
    end
    if (burst != 2'b01) begin
      fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
    end
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s address %h is not 32-byte aligned", channel, address));
    end
    if (int'(address[11:0]) + (len + 1) * 32 > 4096) begin
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, address, len + 1));
    end
  endfunction

  // write one matched beat into the store and the area tracker
  function automatic void commit_beat(inout write_burst_t burst, input write_beat_t beat);
    logic [39:0] address;
    logic [28:0] area;
    int          offset;
    logic [255:0] merged;
    bit rewrite;
    rewrite = 0;
    address = burst.addr + 40'(32 * burst.beats_done);
    area = address[39:11];
    offset = int'(address[10:0]);
    if (beat.last != (burst.beats_done == burst.len)) begin
      fail($sformatf("write to %h: wlast %0d on beat %0d of a %0d-beat burst",
                     burst.addr, beat.last, burst.beats_done + 1, burst.len + 1));
    end
    if (beat.strb == 32'h0) begin
      null_strobe_beats++;
      if (!null_strobes_allowed) begin
        fail($sformatf("write to %h with no strobes outside a core reset", address));
      end
    end else if (beat.strb != 32'hFFFF_FFFF) begin
      fail($sformatf("write to %h with partial strobes %h", address, beat.strb));
    end
    if (take_write_error(address)) begin
      burst.error = 1;
      burst.any_error = 1;
    end
    if (beat.strb != 32'h0 && !burst.error) begin
      merged = peek(address);
      rewrite = merged == beat.data;
      for (int k = loop_start; k < 32; k++) begin
        if (beat.strb[k]) begin
          merged[8 * k +: 8] = beat.data[8 * k +: 8];
        end
      end
      store[address[39:5]] = merged;
      if (in_state_region(address) && offset == COMPLETION_OFFSET && beat.strb == 32'hFFFF_FFFF) begin
        if (beat.data == '0) begin
          burst.clear_word = 1;
          area_phase[area] = 1;
        end else if (beat.data[71:64] == 8'hA5) begin
          burst.valid_completion = 1;
          if (!burst.completion_ordered && !rewrite) begin
            fail($sformatf("completion word at %h written before every state beat was acknowledged", address));
          end
          area_phase[area] = 0;
          completion_log.push_back({area, 11'd0});
        end else begin
          fail($sformatf("completion word at %h is neither cleared nor valid: %h", address, beat.data));
        end
      end
    end
    last_w_addr = address;
    burst.beats_done++;
  endfunction

  // the readies are gated by the reset itself, so they can be high in the first cycle after it
  logic arready_q;
  logic awready_q;
  logic wready_q;

  assign arready = rst_n && arready_q;
  // a write to the held address range waits, and every write behind it with it
  assign awready = rst_n && awready_q && !(awvalid && awaddr >= aw_hold_lo && awaddr < aw_hold_hi);
  assign wready = rst_n && wready_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= !ar_hold && chance(ar_ready_pct);
      awready_q <= !aw_hold && chance(aw_ready_pct);
      wready_q <= !w_hold && chance(w_ready_pct);
      rvalid <= 0;
      rlast <= 0;
      rresp <= RESP_OKAY;
      rdata <= '0;
      bvalid <= 0;
      bresp <= RESP_OKAY;
      read_queue.delete();
      write_queue.delete();
      orphan_beats.delete();
      response_queue.delete();
      area_outstanding.delete();
      base_outstanding.delete();
      rd_bursts_open = 0;
      wr_bursts_open = 0;
    end else begin
      cycle++;

      // read address
      if (arvalid && arready) begin
        read_burst_t burst;
        check_burst("read", araddr, int'(arlen), arsize, arburst);
        if (in_state_region(araddr)) begin
          logic [27:0] base;
          base = araddr[39:12];
          if (base_outstanding.exists(base) && base_outstanding[base] > 0) begin
            fail($sformatf("fill read of %h while a spill to the same stream state is outstanding", araddr));
          end
          if (awvalid && awaddr[39:12] == base) begin
            fail($sformatf("fill read of %h while a spill write to it is presented", araddr));
          end
          if (park_watch.exists(base)) begin
            fail($sformatf("fill read of %h before the park spill of its state base ended (%0d of its writes answered)",
                           araddr, park_watch_answers[base]));
          end
        end
        burst.addr = araddr;
        burst.len = int'(arlen);
        burst.beat = 0;
        burst.ready_cycle = cycle + longint'(pick(read_latency_min, read_latency_max));
        read_queue.push_back(burst);
        ar_handshakes++;
        rd_bursts_open++;
        if (rd_bursts_open > max_outstanding_reads) begin
          max_outstanding_reads = rd_bursts_open;
        end
        last_ar_addr = araddr;
        if (trace) begin
          $display("AXI %0t ps read %h, %0d beats", $time, araddr, arlen + 1);
        end
        ar_log_addr.push_back(araddr);
        ar_log_time.push_back($realtime);
      end

      // read data
      if (rvalid && rready) begin
        r_handshakes++;
        if (rresp != RESP_OKAY) begin
          error_log_addr.push_back(r_beat_addr);
          error_log_time.push_back($realtime);
        end
        if (rd_bursts_open == 0) begin
          fail("read data taken with no read request open");
        end
        if (rlast) begin
          rd_bursts_open--;
        end
        if (read_queue.size() > 0) begin
          read_queue[0].beat++;
          if (read_queue[0].beat > read_queue[0].len) begin
            void'(read_queue.pop_front());
          end
        end
      end
      if (!rvalid || rready) begin
        if (read_queue.size() > 0 && !r_hold && read_queue[0].ready_cycle <= cycle && !chance(r_gap_pct)) begin
          logic [39:0] address;
          address = read_queue[0].addr + 40'(32 * read_queue[0].beat);
          rvalid <= 1;
          r_beat_addr <= address;
          rdata <= peek(address);
          rlast <= (read_queue[0].beat == read_queue[0].len);
          if (take_read_error(address)) begin
            rresp <= RESP_SLVERR;
            r_error_beats++;
          end else begin
            rresp <= RESP_OKAY;
          end
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // write address
      if (awvalid && awready) begin
        write_burst_t burst;
        logic [28:0] area;
        int offset;
        check_burst("write", awaddr, int'(awlen), awsize, awburst);
        burst.addr = awaddr;
        burst.len = int'(awlen);
        burst.beats_done = 0;
        burst.error = 0;
        burst.any_error = 0;
        burst.clear_word = 0;
        burst.valid_completion = 0;
        burst.completion_ordered = 1;
        area = awaddr[39:11];
        offset = int'(awaddr[10:0]);
        if (in_state_region(awaddr)) begin
          if (awlen != 8'd0) begin
            fail($sformatf("state write at %h is a %0d-beat burst", awaddr, awlen + 1));
          end
          if (offset >= COMPLETION_OFFSET + 32) begin
            fail($sformatf("state write at %h lies outside the area layout", awaddr));
          end
          if (!area_outstanding.exists(area)) begin
            area_outstanding[area] = 0;
          end
          if (!area_phase.exists(area)) begin
            area_phase[area] = 0;
          end
          if (offset < COMPLETION_OFFSET) begin
            if (area_phase[area] != 2) begin
              fail($sformatf("state beat %h written before the completion word's clear was acknowledged", awaddr));
            end
            area_outstanding[area]++;
          end else begin
            burst.completion_ordered = (area_outstanding[area] == 0) && (area_phase[area] == 2);
          end
          if (!base_outstanding.exists(awaddr[39:12])) begin
            base_outstanding[awaddr[39:12]] = 0;
          end
          base_outstanding[awaddr[39:12]]++;
        end
        write_queue.push_back(burst);
        aw_handshakes++;
        wr_bursts_open++;
        if (wr_bursts_open > max_outstanding_writes) begin
          max_outstanding_writes = wr_bursts_open;
        end
        last_aw_addr = awaddr;
        if (trace) begin
          $display("AXI %0t ps write %h, %0d beats", $time, awaddr, awlen + 1);
        end
        aw_log_addr.push_back(awaddr);
        aw_log_time.push_back($realtime);
      end

      // write data, matched to the oldest burst still short of beats
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beat.arrival = cycle;
        orphan_beats.push_back(beat);
        w_handshakes++;
      end
      for (int i = loop_start; i < write_queue.size() && orphan_beats.size() > 0; i++) begin
        while (write_queue[i].beats_done <= write_queue[i].len && orphan_beats.size() > 0) begin
          write_burst_t burst;
          write_beat_t beat;
          burst = write_queue[i];
          beat = orphan_beats.pop_front();
          commit_beat(burst, beat);
          write_queue[i] = burst;
          if (burst.beats_done > burst.len) begin
            write_response_t response;
            response.addr = burst.addr;
            response.resp = burst.any_error ? RESP_SLVERR : RESP_OKAY;
            response.due_cycle = cycle + longint'(pick(write_latency_min, write_latency_max));
            response.clear_word = burst.clear_word;
            response.state_beat = in_state_region(burst.addr) && int'(burst.addr[10:0]) < COMPLETION_OFFSET;
            response.completion = burst.valid_completion;
            response_queue.push_back(response);
          end
        end
      end
      while (write_queue.size() > 0 && write_queue[0].beats_done > write_queue[0].len) begin
        void'(write_queue.pop_front());
      end
      // data may lead its address, but an address must be presented while data waits for one
      if (orphan_beats.size() > 0 && !awvalid) begin
        orphan_wait++;
        if (orphan_wait == 256 && checks_armed) begin
          fail($sformatf("%0d write data beats with no write address presented for 256 cycles",
                         orphan_beats.size()));
        end
      end else begin
        orphan_wait = 0;
      end

      // write response
      if (bvalid && bready) begin
        write_response_t response;
        b_handshakes++;
        if (wr_bursts_open == 0 || response_queue.size() == 0) begin
          fail("write response taken with no write open");
        end else begin
          response = response_queue.pop_front();
          wr_bursts_open--;
          if (response.resp != RESP_OKAY) begin
            b_error_responses++;
            error_log_addr.push_back(response.addr);
            error_log_time.push_back($realtime);
          end
          if (in_state_region(response.addr)) begin
            logic [28:0] area;
            area = response.addr[39:11];
            if (response.state_beat && area_outstanding.exists(area) && area_outstanding[area] > 0) begin
              area_outstanding[area]--;
            end
            if (response.clear_word && area_phase[area] == 1) begin
              area_phase[area] = 2;
            end
            if (base_outstanding.exists(response.addr[39:12]) && base_outstanding[response.addr[39:12]] > 0) begin
              base_outstanding[response.addr[39:12]]--;
            end
            if (response.completion && response.resp == RESP_OKAY) begin
              completion_answer_time[response.addr[39:12]] = $realtime;
            end
            if (park_watch.exists(response.addr[39:12])) begin
              park_watch_answers[response.addr[39:12]]++;
              if (response.completion || response.resp != RESP_OKAY) begin
                park_watch.delete(response.addr[39:12]);
              end
            end
          end
        end
      end
      if (!bvalid || bready) begin
        if (response_queue.size() > 0 && !b_hold && response_queue[0].due_cycle <= cycle && !chance(b_gap_pct)) begin
          bvalid <= 1;
          bresp <= response_queue[0].resp;
        end else begin
          bvalid <= 0;
        end
      end

      // address and data readiness for the next edge
      arready_q <= !ar_hold && chance(ar_ready_pct);
      awready_q <= !aw_hold && chance(aw_ready_pct);
      wready_q <= !w_hold && chance(w_ready_pct);
    end
  end

  // protocol checks on the master's outputs
  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        if (arvalid || awvalid || wvalid || rready || bready) begin
          fail($sformatf("AXI handshake output high in NoC reset (ar %0d aw %0d w %0d r %0d b %0d)",
                         arvalid, awvalid, wvalid, rready, bready));
        end
      end else if (prev_rst_n) begin
        if (prev_arvalid && !prev_arready && (!arvalid || {araddr, arlen, arsize} != prev_ar_payload)) begin
          fail("read address changed or withdrawn before its handshake");
        end
        if (prev_awvalid && !prev_awready && (!awvalid || {awaddr, awlen, awsize} != prev_aw_payload)) begin
          fail("write address changed or withdrawn before its handshake");
        end
        if (prev_wvalid && !prev_wready && (!wvalid || {wdata, wstrb, wlast} != prev_w_payload)) begin
          fail("write data changed or withdrawn before its handshake");
        end
      end
    end
    prev_rst_n <= rst_n;
    prev_arvalid <= arvalid;
    prev_arready <= arready;
    prev_ar_payload <= {araddr, arlen, arsize};
    prev_awvalid <= awvalid;
    prev_awready <= awready;
    prev_aw_payload <= {awaddr, awlen, awsize};
    prev_wvalid <= wvalid;
    prev_wready <= wready;
    prev_w_payload <= {wdata, wstrb, wlast};
  end

endmodule
