// Self-checking bench of herse_top against the reference model vectors
`timescale 1ps / 1ps
module herse_top_tb;
  import herse_top_tb_pkg::*;

  localparam int NOC_PERIOD_PS = 1250;
  localparam longint CORE_START_PS = 1000;
  localparam longint NOC_START_PS = 1333;
  localparam longint RESET_MIN_PS = 32 * NOC_PERIOD_PS;
  localparam int FLAG_GUARD_CYCLES = 200;
  localparam int MAX_STREAMS = 256;

  // A pass takes 512 cycles at 8 lanes and 256 at 16. Waits allow the slower count, so the bench holds at either,
  // and the lane count is taken from the measured full-batch timestep.
  localparam longint PASS_CYCLES_MAX = 512;
  localparam longint TILE_CYCLES_MAX = 4096;
  localparam longint FULL_TIMESTEP_16_LANES = 524_288;

  // A batch of up to four slots waits on its tile loads at either lane count, about 64 x 2,100 cycles with this
  // memory, so runs that look for a hang allow this much for one such timestep and its boundary.
  localparam longint SHORT_TIMESTEP_CYCLES = 170_000;

  // flag kinds of the status packet
  localparam int FLAG_DISCARD = 0;
  localparam int FLAG_FRAMING = 1;
  localparam int FLAG_CONFIG_REFUSED = 2;
  localparam int FLAG_BIST_REFUSED = 3;
  localparam int FLAG_TILE_ERROR = 4;
  localparam int FLAG_SLOT_ERROR = 5;
  localparam int FLAG_KINDS = 6;

  // clocks and resets
  int     core_period_ps;
  int     core_high_ps;
  logic   clk_core;
  logic   clk_noc;
  logic   rst_core_n;
  logic   rst_noc_n;

  // feature stream
  logic         s_axis_feat_tvalid;
  logic [255:0] s_axis_feat_tdata;
  logic         s_axis_feat_tlast;
  logic         s_axis_feat_tready;

  // result stream
  logic [127:0] m_axis_hid_tdata;
  logic         m_axis_hid_tvalid;
  logic         m_axis_hid_tlast;
  logic         m_axis_hid_tready;

  // memory master
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  // scan and test, low in every functional run
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  herse_top dut (
    .clk_core          (clk_core),
    .clk_noc           (clk_noc),
    .rst_core_n        (rst_core_n),
    .rst_noc_n         (rst_noc_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_feat_tdata (s_axis_feat_tdata),
    .s_axis_feat_tvalid(s_axis_feat_tvalid),
    .s_axis_feat_tlast (s_axis_feat_tlast),
    .s_axis_feat_tready(s_axis_feat_tready),
    .m_axis_hid_tdata  (m_axis_hid_tdata),
    .m_axis_hid_tvalid (m_axis_hid_tvalid),
    .m_axis_hid_tlast  (m_axis_hid_tlast),
    .m_axis_hid_tready (m_axis_hid_tready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready)
  );

  herse_axi_mem u_mem (
    .clk    (clk_noc),
    .rst_n  (rst_noc_n),
    .araddr (m_axi_araddr),
    .arlen  (m_axi_arlen),
    .arsize (m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata  (m_axi_rdata),
    .rresp  (m_axi_rresp),
    .rlast  (m_axi_rlast),
    .rvalid (m_axi_rvalid),
    .rready (m_axi_rready),
    .awaddr (m_axi_awaddr),
    .awlen  (m_axi_awlen),
    .awsize (m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata  (m_axi_wdata),
    .wstrb  (m_axi_wstrb),
    .wlast  (m_axi_wlast),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .bresp  (m_axi_bresp),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready)
  );

  // ---------------------------------------------------------------------------------------------
  // bench state

  // Loops start from this variable instead of a constant. Verilator would otherwise unroll them and inline the
  // unrolled bodies at every call site, which makes the bench take many minutes to compile.
  int     loop_start;

  string  test_name;
  int     errors;
  bit     core_armed;
  longint core_cycle;
  longint deadline_ps;
  bit     finishing;
  bit     finish_requested;

  logic [4095:0] expected_h [MODEL_ENTRIES];
  logic [8191:0] expected_c [MODEL_ENTRIES];

  typedef struct {
    bit known;
    bit checkpoint;
    bit park;
    bit resumed;
    int first_count;
    int first_area;
    int next_frame;
    int slot;
    int results;
    int result_slot;
    logic [39:0] base;
    int model_id;
  } stream_t;

  stream_t streams [MAX_STREAMS];
  bit      area_unchecked [MAX_STREAMS];
  int      checkpoint_seen [MAX_STREAMS];
  realtime checkpoint_time [MAX_STREAMS][32];
  int      checkpoints_checked;

  typedef struct {
    int id;
    int frame;
    bit eou;
    int slot;
    int model_id;
    bit check_data;
    bit done;
  } expectation_t;

  expectation_t expectations [$];

  typedef struct {
    realtime     t;
    longint      cycle;
    int          timestep;
    int          free_slots;
    bit          discard;
    int          discard_id;
    bit          framing;
    bit          config_refused;
    bit          bist_refused;
    bit          tile_error;
    int          batch;
    logic [31:0] slot_errors;
  } status_t;

  status_t status_log [$];
  int      statuses_since_reset;
  int      current_timestep;
  int      results_this_timestep;
  int      last_result_slot;
  realtime first_result_time [int];
  realtime last_status_time;
  realtime reset_release_time;

  logic [35:0] bist_pass_log [$];
  bit          bist_all_log [$];
  realtime     bist_time_log [$];
  longint      result_packets;

  typedef struct {
    realtime t;
    int      kind;
    int      value;
  } flag_event_t;

  flag_event_t flag_events [$];

  // feature stream source
  typedef struct {
    logic [255:0] data;
    logic         last;
    int           tag;
  } feature_beat_t;

  feature_beat_t feature_queue [$];
  bit            feature_flush;
  int            feature_gap_pct;
  int            next_tag;
  realtime       tag_accept_time [int];
  int            tag_flag_kind [int];
  int            tag_flag_value [int];

  // result stream sink
  logic [127:0]  hid_packet [$];
  int            hid_stall_pct;
  bit            hid_ready;
  realtime       hid_header_time;
  bit            hid_header_seen;
  logic          prev_hid_valid;
  logic          prev_hid_ready;
  logic [128:0]  prev_hid_payload;
  logic          prev_core_rst_n;
  bit            hid_hold;
  int            hid_hold_after;

  // the last result packet of the boundary in which stream sweep_parked retires, held until sweep_release_cycle
  bit            sweep_armed;
  int            sweep_parked;
  bit            sweep_hold;
  bit            sweep_released;
  longint        sweep_release_cycle;
  longint        sweep_taken_cycle;
  int            park_watches;

  // ---------------------------------------------------------------------------------------------
  // clocks

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    clk_core = 0;
    #(CORE_START_PS);
    forever begin
      clk_core = 1;
      #(core_high_ps);
      clk_core = 0;
      #(core_period_ps - core_high_ps);
    end
  end

  initial begin
    clk_noc = 0;
    #(NOC_START_PS);
    forever begin
      clk_noc = 1;
      #(NOC_PERIOD_PS / 2);
      clk_noc = 0;
      #(NOC_PERIOD_PS - NOC_PERIOD_PS / 2);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // The func constraints give scan_en 11 core periods, which holds only while it is low or moves at the shift
  // clock, so a functional run that drives it or test_mode fails here.
  always @(scan_en, test_mode, posedge clk_core) begin
    assert (scan_en === 1'b0 && test_mode === 1'b0)
      else fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en, test_mode));
  end

  // ---------------------------------------------------------------------------------------------
  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR %0t ps (core cycle %0d): %s", $time, core_cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0t ps (core cycle %0d): %s", $time, core_cycle, message);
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

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int w = loop_start; w < 8; w++) begin
      value[32 * w +: 32] = $urandom();
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // feature stream source

  always @(posedge clk_core) begin
    bit handshake;
    handshake = s_axis_feat_tvalid && s_axis_feat_tready;
    if (handshake && core_armed && !rst_core_n) begin
      fail("feature beat accepted during core reset");
    end
    if (handshake && !feature_flush && feature_queue.size() > 0) begin
      feature_beat_t beat;
      beat = feature_queue.pop_front();
      if (beat.last && beat.tag >= 0) begin
        tag_accept_time[beat.tag] = $realtime;
        if (tag_flag_kind.exists(beat.tag)) begin
          flag_event_t flag;
          flag.t = $realtime;
          flag.kind = tag_flag_kind[beat.tag];
          flag.value = tag_flag_value[beat.tag];
          flag_events.push_back(flag);
        end
      end
    end
    if (feature_flush) begin
      feature_flush = 0;
      s_axis_feat_tvalid <= 0;
    end else if (!s_axis_feat_tvalid || handshake) begin
      if (feature_queue.size() > 0 && !chance(feature_gap_pct)) begin
        s_axis_feat_tvalid <= 1;
        s_axis_feat_tdata <= feature_queue[0].data;
        s_axis_feat_tlast <= feature_queue[0].last;
      end else begin
        s_axis_feat_tvalid <= 0;
      end
    end
  end

  function automatic int push_packet(input logic [255:0] beats [$], input bit last_on_final, input int flag_kind,
                                     input int flag_value);
    int tag;
    tag = next_tag;
    next_tag++;
    for (int b = loop_start; b < beats.size(); b++) begin
      feature_beat_t beat;
      beat.data = beats[b];
      beat.last = last_on_final && (b == beats.size() - 1);
      beat.tag = (b == beats.size() - 1) ? tag : -1;
      feature_queue.push_back(beat);
    end
    if (flag_kind >= 0) begin
      tag_flag_kind[tag] = flag_kind;
      tag_flag_value[tag] = flag_value;
    end
    return tag;
  endfunction

  function automatic int send_config(input int frame_wait, input int flag_kind);
    logic [255:0] beats [$];
    beats.push_back(config_header(WEIGHT_BASE, BIAS_BASE, frame_wait, noise()));
    return push_packet(beats, 1, flag_kind, 0);
  endfunction

  function automatic int send_bist(input int flag_kind);
    logic [255:0] beats [$];
    beats.push_back(bist_header(noise()));
    return push_packet(beats, 1, flag_kind, 0);
  endfunction

  // first frame of a new stream, or of a stream resumed from one of its areas
  function automatic void open_stream(input int id, input bit checkpoint, input bit park, input bit resumed,
                                      input int resume_area, input int resume_count, input int slot);
    streams[id].known = 1;
    streams[id].checkpoint = checkpoint;
    streams[id].park = park;
    streams[id].resumed = resumed;
    streams[id].first_count = resumed ? resume_count : 0;
    streams[id].first_area = resumed ? resume_area : 0;
    streams[id].next_frame = resumed ? resume_count : 0;
    streams[id].slot = slot;
    streams[id].results = 0;
    streams[id].result_slot = -1;
    streams[id].base = state_base_of(id);
    streams[id].model_id = id;
    checkpoint_seen[id] = 0;
  endfunction

  // a frame with its data from the test data hash; a first frame carries the stream's flags
  function automatic int send_frame(input int id, input bit eou, input bit expect_result, input bit check_data,
                                    input int slot);
    logic [255:0] beats [$];
    logic [255:0] header;
    int frame;
    frame = streams[id].next_frame;
    header = frame_header(id, eou, streams[id].park, streams[id].checkpoint, streams[id].resumed,
                          streams[id].first_area[0], streams[id].base, noise());
    beats.push_back(header);
    for (int b = loop_start + 1; b <= 16; b++) begin
      beats.push_back(frame_beat(streams[id].model_id, frame, b));
    end
    streams[id].next_frame++;
    if (expect_result) begin
      expectation_t entry;
      entry.id = id;
      entry.frame = frame;
      entry.eou = eou;
      entry.slot = slot;
      entry.model_id = streams[id].model_id;
      entry.check_data = check_data;
      entry.done = 0;
      expectations.push_back(entry);
    end
    return push_packet(beats, 1, -1, 0);
  endfunction

  // a later frame whose flags other than eou carry noise, which the engine must ignore
  function automatic int send_next_frame(input int id, input bit eou, input bit expect_result, input bit check_data,
                                         input int slot);
    logic [255:0] beats [$];
    logic [255:0] header;
    logic [255:0] junk;
    int frame;
    junk = noise();
    frame = streams[id].next_frame;
    header = frame_header(id, eou, junk[25], junk[26], junk[27], junk[28], junk[143:104], junk);
    beats.push_back(header);
    for (int b = loop_start + 1; b <= 16; b++) begin
      beats.push_back(frame_beat(streams[id].model_id, frame, b));
    end
    streams[id].next_frame++;
    if (expect_result) begin
      expectation_t entry;
      entry.id = id;
      entry.frame = frame;
      entry.eou = eou;
      entry.slot = slot;
      entry.model_id = streams[id].model_id;
      entry.check_data = check_data;
      entry.done = 0;
      expectations.push_back(entry);
    end
    return push_packet(beats, 1, -1, 0);
  endfunction

  // a first frame that the engine must discard
  function automatic int send_discarded_frame(input int id, input bit resume, input int resume_area);
    logic [255:0] beats [$];
    beats.push_back(frame_header(id, 0, 0, 0, resume, resume_area[0], state_base_of(id), noise()));
    for (int b = loop_start + 1; b <= 16; b++) begin
      beats.push_back(frame_beat(id, 0, b));
    end
    return push_packet(beats, 1, FLAG_DISCARD, id);
  endfunction

  task automatic wait_accepted(input int tag, input longint limit_cycles, input string what);
    longint start;
    start = core_cycle;
    while (!tag_accept_time.exists(tag)) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for the feature stream to take %s", what));
        end_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // result stream sink

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_armed && m_axis_hid_tvalid) begin
        fail("result stream tvalid high during core reset");
      end
      if (core_armed && s_axis_feat_tready) begin
        fail("feature stream tready high during core reset");
      end
      hid_packet.delete();
      hid_header_seen = 0;
    end else begin
      if (core_armed && prev_core_rst_n && prev_hid_valid && !prev_hid_ready
          && (!m_axis_hid_tvalid || {m_axis_hid_tlast, m_axis_hid_tdata} != prev_hid_payload)) begin
        fail("result stream beat changed or withdrawn before its handshake");
      end
      if (m_axis_hid_tvalid && !hid_header_seen && hid_packet.size() == 0) begin
        hid_header_seen = 1;
        hid_header_time = $realtime;
      end
      if (m_axis_hid_tvalid && m_axis_hid_tready) begin
        if (hid_packet.size() == 0) begin
          watch_final_park(m_axis_hid_tdata);
          if (sweep_released) begin
            sweep_released = 0;
            sweep_taken_cycle = core_cycle;
          end
        end
        hid_packet.push_back(m_axis_hid_tdata);
        if (hid_hold_after > 0 && hid_packet.size() == hid_hold_after && hid_packet[0][3:0] == HID_RESULT) begin
          hid_hold = 1;
          hid_hold_after = 0;
        end
        if (m_axis_hid_tlast) begin
          handle_packet();
          if (sweep_armed && hid_packet[0][3:0] == HID_RESULT && streams[sweep_parked].results > 0
              && results_this_timestep == status_log[status_log.size() - 1].batch - 1) begin
            sweep_armed = 0;
            sweep_hold = 1;
          end
          hid_packet.delete();
          hid_header_seen = 0;
        end else if (hid_packet.size() > 40) begin
          fail("result stream packet runs past 40 beats without tlast");
          hid_packet.delete();
        end
      end
    end
    prev_core_rst_n <= rst_core_n;
    prev_hid_valid <= m_axis_hid_tvalid;
    prev_hid_ready <= m_axis_hid_tready;
    prev_hid_payload <= {m_axis_hid_tlast, m_axis_hid_tdata};
    if (sweep_hold && core_cycle + 1 >= sweep_release_cycle) begin
      sweep_hold = 0;
      sweep_released = 1;
    end
    hid_ready <= !hid_hold && !sweep_hold && !chance(hid_stall_pct);
  end

  assign m_axis_hid_tready = hid_ready;

  // A parked stream's park spill is outstanding from the start of the boundary that sends its final result, so
  // its state base is watched from that packet's header until the spill's completion word is answered. A
  // completion answered after the status packet of the timestep that just ended can only be that spill's, and
  // then there is nothing left to watch.
  function automatic void watch_final_park(input logic [127:0] header);
    int id;
    logic [27:0] base;
    id = int'(header[23:8]);
    if (header[3:0] != HID_RESULT || !header[29] || id >= MAX_STREAMS || !streams[id].known) begin
      return;
    end
    if (!streams[id].park || streams[id].checkpoint) begin
      return;
    end
    base = streams[id].base[39:12];
    if (u_mem.completion_answer_time.exists(base) && u_mem.completion_answer_time[base] > last_status_time) begin
      return;
    end
    u_mem.watch_park(streams[id].base);
    park_watches++;
  endfunction

  function automatic void handle_packet();
    logic [127:0] header;
    header = hid_packet[0];
    case (header[3:0])
      HID_RESULT: begin
        handle_result(header);
      end
      HID_STATUS: begin
        if (hid_packet.size() != 1) begin
          fail($sformatf("status packet of %0d beats", hid_packet.size()));
        end
        handle_status(header);
      end
      HID_BIST: begin
        if (hid_packet.size() != 1) begin
          fail($sformatf("BIST result packet of %0d beats", hid_packet.size()));
        end
        bist_pass_log.push_back(header[99:64]);
        bist_all_log.push_back(header[100]);
        bist_time_log.push_back($realtime);
      end
      default: begin
        fail($sformatf("result stream packet of unknown type %0d", header[3:0]));
      end
    endcase
  endfunction

  function automatic void handle_result(input logic [127:0] header);
    int id;
    int slot;
    bit eou;
    int timestep;
    int index;
    logic [4095:0] hidden;
    id = int'(header[23:8]);
    slot = int'(header[28:24]);
    eou = header[29];
    timestep = int'(header[63:32]);
    result_packets++;
    if (hid_packet.size() != 33) begin
      fail($sformatf("result packet of stream %0d has %0d beats", id, hid_packet.size()));
      return;
    end
    for (int b = loop_start + 1; b <= 32; b++) begin
      hidden[128 * (b - 1) +: 128] = hid_packet[b];
    end
    if (statuses_since_reset == 0) begin
      fail($sformatf("result of stream %0d before any status packet", id));
    end
    if (timestep != current_timestep) begin
      fail($sformatf("result of stream %0d carries timestep %0d during timestep %0d", id, timestep,
                     current_timestep));
    end
    if (results_this_timestep == 0) begin
      first_result_time[timestep] = hid_header_time;
    end
    if (results_this_timestep > 0 && slot <= last_result_slot) begin
      fail($sformatf("result of slot %0d follows slot %0d in one timestep", slot, last_result_slot));
    end
    results_this_timestep++;
    last_result_slot = slot;
    index = -1;
    for (int i = loop_start; i < expectations.size(); i++) begin
      if (!expectations[i].done && expectations[i].id == id) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("unexpected result packet of stream %0d (slot %0d, timestep %0d)", id, slot, timestep));
      return;
    end
    expectations[index].done = 1;
    if (id < MAX_STREAMS) begin
      streams[id].results++;
      streams[id].result_slot = slot;
    end
    if (expectations[index].slot >= 0 && slot != expectations[index].slot) begin
      fail($sformatf("result of stream %0d frame %0d in slot %0d, expected slot %0d", id,
                     expectations[index].frame, slot, expectations[index].slot));
    end
    if (eou != expectations[index].eou) begin
      fail($sformatf("result of stream %0d frame %0d has eou %0d", id, expectations[index].frame, eou));
    end
    if (expectations[index].check_data) begin
      int entry;
      if (expectations[index].model_id >= MODEL_STREAMS || expectations[index].frame >= MODEL_FRAMES) begin
        fail($sformatf("no model vector for stream %0d frame %0d", expectations[index].model_id,
                       expectations[index].frame));
        return;
      end
      entry = expectations[index].model_id * MODEL_FRAMES + expectations[index].frame;
      if (hidden != expected_h[entry]) begin
        int first_bad;
        first_bad = -1;
        for (int j = loop_start; j < 512; j++) begin
          if (hidden[8 * j +: 8] != expected_h[entry][8 * j +: 8]) begin
            first_bad = j;
            break;
          end
        end
        fail($sformatf("h of stream %0d frame %0d differs from the model from unit %0d (got %0d, expected %0d)",
                       id, expectations[index].frame, first_bad, $signed(hidden[8 * first_bad +: 8]),
                       $signed(expected_h[entry][8 * first_bad +: 8])));
      end
    end
  endfunction

  // flags of the status packet are reported against the events that the bench caused
  function automatic void check_flag(input string name, input int kind, input int value, input bit flag,
                                     input realtime t_prev, input realtime t_now);
    realtime guard;
    bit required;
    bit allowed;
    guard = realtime'(FLAG_GUARD_CYCLES * core_period_ps);
    required = 0;
    allowed = 0;
    foreach (flag_events[i]) begin
      if (flag_events[i].kind == kind && (value < 0 || flag_events[i].value == value || flag_events[i].value < 0)) begin
        if (flag_events[i].t > t_prev + guard && flag_events[i].t < t_now - guard) begin
          required = 1;
        end
        if (flag_events[i].t > t_prev - guard && flag_events[i].t < t_now) begin
          allowed = 1;
        end
      end
    end
    if (required && !flag) begin
      fail($sformatf("status packet %0d misses %s", status_log.size() - 1, name));
    end
    if (flag && !allowed) begin
      fail($sformatf("status packet %0d reports %s with no cause", status_log.size() - 1, name));
    end
  endfunction

  function automatic void handle_status(input logic [127:0] header);
    status_t status;
    realtime t_prev;
    status.t = hid_header_time;
    status.cycle = core_cycle;
    status.timestep = int'(header[63:32]);
    status.free_slots = int'(header[69:64]);
    status.discard = header[70];
    status.discard_id = int'(header[86:71]);
    status.framing = header[87];
    status.config_refused = header[88];
    status.bist_refused = header[89];
    status.tile_error = header[90];
    status.batch = int'(header[95:91]) + 1;
    status.slot_errors = header[127:96];
    status_log.push_back(status);
    note($sformatf("status: timestep %0d, batch %0d, free %0d, discard %0d (%0d), framing %0d, refused %0d/%0d, tile error %0d, slot errors %h",
                   status.timestep, status.batch, status.free_slots, status.discard, status.discard_id,
                   status.framing, status.config_refused, status.bist_refused, status.tile_error,
                   status.slot_errors));
    if (statuses_since_reset == 0) begin
      if (status.timestep != 0) begin
        fail($sformatf("first status after reset announces timestep %0d", status.timestep));
      end
    end else begin
      if (status.timestep != current_timestep + 1) begin
        fail($sformatf("status announces timestep %0d after timestep %0d", status.timestep, current_timestep));
      end
      if (results_this_timestep != status_log[status_log.size() - 2].batch) begin
        fail($sformatf("timestep %0d ran %0d slots but sent %0d result packets", current_timestep,
                       status_log[status_log.size() - 2].batch, results_this_timestep));
      end
    end
    if (status.free_slots > 32) begin
      fail($sformatf("status reports %0d free slots", status.free_slots));
    end
    t_prev = statuses_since_reset == 0 ? reset_release_time : last_status_time;
    check_flag("a discarded first frame", FLAG_DISCARD, -1, status.discard, t_prev, status.t);
    if (status.discard) begin
      check_flag($sformatf("the discard of stream %0d", status.discard_id), FLAG_DISCARD, status.discard_id, 1,
                 t_prev, status.t);
    end
    check_flag("a framing error", FLAG_FRAMING, -1, status.framing, t_prev, status.t);
    check_flag("a refused configuration", FLAG_CONFIG_REFUSED, -1, status.config_refused, t_prev, status.t);
    check_flag("a refused BIST start", FLAG_BIST_REFUSED, -1, status.bist_refused, t_prev, status.t);
    check_flag("a tile read error", FLAG_TILE_ERROR, -1, status.tile_error, t_prev, status.t);
    for (int slot = loop_start; slot < 32; slot++) begin
      check_flag($sformatf("an error of slot %0d", slot), FLAG_SLOT_ERROR, slot, status.slot_errors[slot], t_prev,
                 status.t);
    end
    statuses_since_reset++;
    current_timestep = status.timestep;
    results_this_timestep = 0;
    last_result_slot = -1;
    last_status_time = status.t;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // memory requests across a core reset

  // A core reset lets the NoC side finish the requests that it presents, but it takes no new one until the engine
  // opens the feature stream again. The reset reaches the NoC side within four of its cycles.
  int   core_reset_noc_cycles;
  logic prev_noc_arvalid;
  logic prev_noc_arready;
  logic prev_noc_awvalid;
  logic prev_noc_awready;

  always @(posedge clk_noc) begin
    if (!rst_core_n) begin
      core_reset_noc_cycles++;
    end else if (s_axis_feat_tready) begin
      core_reset_noc_cycles = 0;
    end
    if (core_reset_noc_cycles > 4 && rst_noc_n) begin
      if (m_axi_arvalid && !(prev_noc_arvalid && !prev_noc_arready)) begin
        fail($sformatf("read of %h presented after a core reset, before the feature stream opened", m_axi_araddr));
      end
      if (m_axi_awvalid && !(prev_noc_awvalid && !prev_noc_awready)) begin
        fail($sformatf("write to %h presented after a core reset, before the feature stream opened", m_axi_awaddr));
      end
    end
    prev_noc_arvalid <= m_axi_arvalid && rst_noc_n;
    prev_noc_arready <= m_axi_arready;
    prev_noc_awvalid <= m_axi_awvalid && rst_noc_n;
    prev_noc_awready <= m_axi_awready;
  end

  // ---------------------------------------------------------------------------------------------
  // checkpoint areas

  // A stream that parks without checkpoints writes once, so its area does not alternate with the count.
  function automatic int expected_area(input int id, input int count);
    if (!streams[id].checkpoint) begin
      return streams[id].resumed ? 1 - streams[id].first_area : 0;
    end
    if (!streams[id].resumed) begin
      return (count - 1) % 2;
    end
    return ((count - streams[id].first_count) % 2 == 1) ? 1 - streams[id].first_area : streams[id].first_area;
  endfunction

  // compares one area with the model; returns the count of a valid area, 0 for an area without one
  function automatic int check_area_contents(input logic [39:0] base, input string when);
    logic [255:0] word;
    longint count;
    int id;
    int entry;
    int first_bad;
    id = int'((base - STATE_BASE) >> 12);
    word = u_mem.peek(base + 40'(COMPLETION_OFFSET));
    if (word[71:64] != 8'hA5) begin
      return 0;
    end
    count = longint'(word[63:0]);
    if (word[255:72] != '0) begin
      fail($sformatf("completion word of stream %0d area at %h has nonzero bytes 9 to 31", id, base));
    end
    if (id >= MAX_STREAMS || area_unchecked[id]) begin
      return int'(count);
    end
    if (count < 1 || count > MODEL_FRAMES || id >= MODEL_STREAMS) begin
      fail($sformatf("%s: area %h of stream %0d holds count %0d, which has no model vector", when, base, id, count));
      return int'(count);
    end
    entry = id * MODEL_FRAMES + int'(count) - 1;
    first_bad = -1;
    for (int b = loop_start; b < 32 && first_bad < 0; b++) begin
      if (u_mem.peek(base + 40'(32 * b)) != expected_c[entry][256 * b +: 256]) begin
        first_bad = b;
      end
    end
    for (int b = loop_start; b < 16 && first_bad < 0; b++) begin
      if (u_mem.peek(base + 40'(1024 + 32 * b)) != expected_h[entry][256 * b +: 256]) begin
        first_bad = 32 + b;
      end
    end
    if (first_bad >= 0) begin
      fail($sformatf("%s: area %h of stream %0d with count %0d differs from the model in beat %0d", when, base, id,
                     count, first_bad));
    end
    checkpoints_checked++;
    return int'(count);
  endfunction

  // every completion word that the engine validates is checked at once
  always @(posedge clk_noc) begin
    while (u_mem.completion_log.size() > 0) begin
      logic [39:0] base;
      int id;
      int count;
      base = u_mem.completion_log.pop_front();
      id = int'((base - STATE_BASE) >> 12);
      count = check_area_contents(base, "completion");
      if (id < MAX_STREAMS && count > 0) begin
        if (!streams[id].known) begin
          fail($sformatf("completion word written for stream %0d, which the bench did not open", id));
        end else begin
          if (streams[id].checkpoint || streams[id].park) begin
            if (expected_area(id, count) != int'(base[11])) begin
              fail($sformatf("stream %0d wrote count %0d to area %0d", id, count, base[11]));
            end
          end else begin
            fail($sformatf("stream %0d, neither checkpointed nor parked, wrote area %0d", id, base[11]));
          end
          if (count < 32) begin
            checkpoint_seen[id] |= 1 << count;
            checkpoint_time[id][count] = $realtime;
          end
        end
      end
    end
  end

  // final look at every area in card memory
  function automatic void audit_areas();
    logic [34:0] key;
    if (u_mem.store.first(key)) begin
      do begin
        logic [39:0] address;
        address = {key, 5'd0};
        if (address >= STATE_BASE && address < STATE_BASE + 40'h1000_0000 && address[10:0] == 11'(COMPLETION_OFFSET)) begin
          void'(check_area_contents({address[39:11], 11'd0}, "audit"));
        end
      end while (u_mem.store.next(key));
    end
  endfunction

  function automatic logic [27:0] base_key(input int id);
    logic [39:0] base;
    base = state_base_of(id);
    return base[39:12];
  endfunction

  function automatic void seed_area(input int id, input int area, input int count);
    logic [39:0] base;
    int entry;
    base = area_base_of(id, area);
    entry = id * MODEL_FRAMES + count - 1;
    for (int b = loop_start; b < 32; b++) begin
      u_mem.poke(base + 40'(32 * b), expected_c[entry][256 * b +: 256]);
    end
    for (int b = loop_start; b < 16; b++) begin
      u_mem.poke(base + 40'(1024 + 32 * b), expected_h[entry][256 * b +: 256]);
    end
    u_mem.poke(base + 40'(COMPLETION_OFFSET), completion_word(longint'(count)));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // resets

  function automatic bit on_rising_edge(input longint t);
    bit core_edge;
    bit noc_edge;
    core_edge = t >= CORE_START_PS && (t - CORE_START_PS) % longint'(core_period_ps) == 0;
    noc_edge = t >= NOC_START_PS && (t - NOC_START_PS) % longint'(NOC_PERIOD_PS) == 0;
    return core_edge || noc_edge;
  endfunction

  task automatic settle_off_edges();
    while (on_rising_edge($time)) begin
      #1;
    end
  endtask

  function automatic void core_reset_asserted();
    feature_queue.delete();
    feature_flush = 1;
    expectations.delete();
    flag_events.delete();
    statuses_since_reset = 0;
    results_this_timestep = 0;
    last_result_slot = -1;
    u_mem.null_strobes_allowed = 1;
    u_mem.park_watch.delete();
    sweep_armed = 0;
    sweep_hold = 0;
    sweep_released = 0;
    for (int id = loop_start; id < MAX_STREAMS; id++) begin
      streams[id].known = 0;
    end
  endfunction

  // strobe-less beats may complete bursts until the engine takes the feature stream again
  task automatic close_null_strobe_window();
    while (!(rst_core_n && s_axis_feat_tready)) begin
      @(posedge clk_core);
    end
    u_mem.null_strobes_allowed = 0;
  endtask

  // the configuration for after the reset is offered while the reset is still asserted
  task automatic core_reset(input longint length_ps, input int frame_wait);
    settle_off_edges();
    rst_core_n = 0;
    core_reset_asserted();
    if (frame_wait > 0) begin
      void'(send_config(frame_wait, -1));
    end
    #(length_ps);
    settle_off_edges();
    rst_core_n = 1;
    reset_release_time = $realtime;
    fork
      close_null_strobe_window();
    join_none
  endtask

  task automatic noc_reset(input longint length_ps);
    settle_off_edges();
    rst_noc_n = 0;
    #(length_ps);
    settle_off_edges();
    rst_noc_n = 1;
  endtask

  // both resets, the NoC one offset by skew_ps (negative: it leads)
  task automatic both_resets(input longint skew_ps, input longint release_skew_ps);
    longint noc_at;
    longint core_at;
    noc_at = skew_ps > 0 ? skew_ps : 0;
    core_at = skew_ps < 0 ? -skew_ps : 0;
    fork
      begin
        #(core_at);
        core_reset(RESET_MIN_PS + (release_skew_ps > 0 ? release_skew_ps : 0), DEFAULT_FRAME_WAIT);
      end
      begin
        #(noc_at);
        noc_reset(RESET_MIN_PS + (release_skew_ps < 0 ? -release_skew_ps : 0));
      end
    join
  endtask

  // ---------------------------------------------------------------------------------------------
  // waiting helpers; a wait that runs out ends the run with a failure

  task automatic wait_core_cycles(input longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // longest timestep of a batch, with the eight tiles of a unit loading over the fill bus as the floor
  function automatic longint timestep_limit(input int batch);
    longint unit_cycles;
    unit_cycles = longint'(batch) * PASS_CYCLES_MAX;
    if (unit_cycles < TILE_CYCLES_MAX) begin
      unit_cycles = TILE_CYCLES_MAX;
    end
    return 64 * unit_cycles * 9 / 8 + 20_000;
  endfunction

  task automatic wait_statuses(input int count, input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (status_log.size() < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for status packet %0d (%0d seen)", count - 1, status_log.size()));
        end_run();
      end
    end
  endtask

  function automatic int open_expectations();
    int open;
    open = 0;
    foreach (expectations[i]) begin
      if (!expectations[i].done) begin
        open++;
      end
    end
    return open;
  endfunction

  // waits that leave a miss to the caller, so that a run can go on to its next case
  task automatic wait_taken(input int tag, input longint limit_cycles, output bit taken);
    longint start;
    start = core_cycle;
    taken = 1;
    while (!tag_accept_time.exists(tag)) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        taken = 0;
        return;
      end
    end
  endtask

  task automatic wait_status_count(input int count, input longint limit_cycles, output bit seen);
    longint start;
    start = core_cycle;
    seen = 1;
    while (status_log.size() < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        seen = 0;
        return;
      end
    end
  endtask

  task automatic wait_results_done(input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (open_expectations() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        foreach (expectations[i]) begin
          if (!expectations[i].done) begin
            fail($sformatf("no result for stream %0d frame %0d", expectations[i].id, expectations[i].frame));
          end
        end
        end_run();
      end
    end
  endtask

  task automatic wait_stream_results(input int id, input int count, input longint limit_cycles);
    longint start;
    start = core_cycle;
    while (streams[id].results < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for result %0d of stream %0d", count, id));
        end_run();
      end
    end
  endtask

  task automatic wait_checkpoint(input int id, input int count, input longint limit_cycles);
    longint start;
    start = core_cycle;
    while ((checkpoint_seen[id] & (1 << count)) == 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for the checkpoint of stream %0d with count %0d", id, count));
        end_run();
      end
    end
  endtask

  // a BIST result; the pass bits of the faulty SRAMs must drop, and only those
  task automatic wait_bist_results(input int count, input longint limit_cycles, input logic [35:0] faulty);
    logic [35:0] expected;
    longint start;
    start = core_cycle;
    while (bist_pass_log.size() < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("timed out waiting for BIST result %0d", count));
        end_run();
      end
    end
    expected = ~faulty;
    if (faulty != '0 && sram_fault_takers != $countones(faulty)) begin
      fail($sformatf("%0d SRAM models took the fault planted in %s, expected %0d", sram_fault_takers,
                     sram_fault_path, $countones(faulty)));
    end
    if (bist_pass_log[count - 1] != expected || bist_all_log[count - 1] != (faulty == '0)) begin
      fail($sformatf("BIST result %0d: pass bits %h, all-pass %0d, expected %h", count, bist_pass_log[count - 1],
                     bist_all_log[count - 1], expected));
    end
  endtask

  // wait for the n-th AXI event of a kind after a mark
  task automatic wait_axi(input string kind, input longint target, input longint limit_cycles, output bit seen);
    longint start;
    longint value;
    start = core_cycle;
    seen = 0;
    forever begin
      case (kind)
        "ar": value = u_mem.ar_handshakes;
        "r": value = u_mem.r_handshakes;
        "aw": value = u_mem.aw_handshakes;
        "w": value = u_mem.w_handshakes;
        default: value = u_mem.b_handshakes;
      endcase
      if (value >= target) begin
        seen = 1;
        return;
      end
      if (core_cycle - start > limit_cycles) begin
        return;
      end
      @(posedge clk_noc);
    end
  endtask

  function automatic longint axi_count(input string kind);
    case (kind)
      "ar": return u_mem.ar_handshakes;
      "r": return u_mem.r_handshakes;
      "aw": return u_mem.aw_handshakes;
      "w": return u_mem.w_handshakes;
      default: return u_mem.b_handshakes;
    endcase
  endfunction

  // the engine at rest sends no status and fetches nothing
  task automatic check_idle(input longint cycles, input string when);
    int statuses;
    longint reads;
    statuses = status_log.size();
    reads = u_mem.ar_handshakes;
    wait_core_cycles(cycles);
    if (status_log.size() != statuses) begin
      fail($sformatf("%s: the idle engine sent %0d status packets", when, status_log.size() - statuses));
    end
    if (u_mem.ar_handshakes != reads) begin
      fail($sformatf("%s: the idle engine issued %0d reads", when, u_mem.ar_handshakes - reads));
    end
  endtask

  function automatic void check_status(input int index, input int timestep, input int free_slots, input int batch);
    if (index >= status_log.size()) begin
      fail($sformatf("status packet %0d missing", index));
      return;
    end
    if (timestep >= 0 && status_log[index].timestep != timestep) begin
      fail($sformatf("status packet %0d announces timestep %0d, expected %0d", index, status_log[index].timestep,
                     timestep));
    end
    if (free_slots >= 0 && status_log[index].free_slots != free_slots) begin
      fail($sformatf("status packet %0d reports %0d free slots, expected %0d", index, status_log[index].free_slots,
                     free_slots));
    end
    if (batch >= 0 && status_log[index].batch != batch) begin
      fail($sformatf("status packet %0d reports a batch of %0d, expected %0d", index, status_log[index].batch,
                     batch));
    end
  endfunction

  // The interface does not say when a status packet takes its free-slot count. Taken FLAG_GUARD_CYCLES or more
  // after the last slot change that the run caused, it must be exact. Closer to the change it may lie anywhere from
  // low to high.
  function automatic void check_free_slots(input int index, input int settled, input int low, input int high,
                                           input realtime changed);
    longint after;
    if (index >= status_log.size()) begin
      fail($sformatf("status packet %0d missing", index));
      return;
    end
    after = longint'((status_log[index].t - changed) / realtime'(core_period_ps));
    note($sformatf("status packet %0d: %0d free slots, %0d cycles after the last slot change", index,
                   status_log[index].free_slots, after));
    if (after > FLAG_GUARD_CYCLES) begin
      if (status_log[index].free_slots != settled) begin
        fail($sformatf("status packet %0d reports %0d free slots %0d cycles after the last slot change, expected %0d",
                       index, status_log[index].free_slots, after, settled));
      end
    end else if (status_log[index].free_slots < low || status_log[index].free_slots > high) begin
      fail($sformatf("status packet %0d reports %0d free slots %0d cycles after the last slot change, expected %0d to %0d",
                     index, status_log[index].free_slots, after, low, high));
    end
  endfunction

  function automatic void require_checkpoint(input int id, input int count);
    if ((checkpoint_seen[id] & (1 << count)) == 0) begin
      fail($sformatf("stream %0d never completed its checkpoint with count %0d", id, count));
    end
  endfunction

  function automatic void flag_event(input int kind, input int value);
    flag_event_t flag;
    flag.t = $realtime;
    flag.kind = kind;
    flag.value = value;
    flag_events.push_back(flag);
  endfunction

  // tile and fill read errors become status events as the memory returns them
  int     error_slot_of_base [logic [27:0]];

  always @(posedge clk_noc) begin
    while (u_mem.error_log_addr.size() > 0) begin
      logic [39:0] address;
      logic [27:0] base;
      flag_event_t flag;
      address = u_mem.error_log_addr.pop_front();
      flag.t = u_mem.error_log_time.pop_front();
      base = address[39:12];
      if (address >= STATE_BASE) begin
        flag.kind = FLAG_SLOT_ERROR;
        flag.value = error_slot_of_base.exists(base) ? error_slot_of_base[base] : -1;
      end else begin
        flag.kind = FLAG_TILE_ERROR;
        flag.value = 0;
      end
      flag_events.push_back(flag);
    end
  end

  // last read beat of each state base, which ends a fill
  realtime state_read_time [logic [27:0]];

  always @(posedge clk_noc) begin
    if (m_axi_rvalid && m_axi_rready && u_mem.r_beat_addr >= STATE_BASE) begin
      state_read_time[u_mem.r_beat_addr[39:12]] = $realtime;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // run control

  // every run ends here, once; other places only ask for it
  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    audit_areas();
    foreach (expectations[i]) begin
      if (!expectations[i].done) begin
        fail($sformatf("run ended with no result for stream %0d frame %0d", expectations[i].id,
                       expectations[i].frame));
      end
    end
    errors += u_mem.error_count;
    $display("FIGURE cycles %0d", core_cycle);
    $display("NOTE run %s: %0d core cycles, %0d result packets, %0d status packets, %0d areas checked, %0d AXI reads, %0d AXI writes, %0d memory errors",
             test_name, core_cycle, result_packets, status_log.size(), checkpoints_checked, u_mem.ar_handshakes,
             u_mem.aw_handshakes, u_mem.error_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic end_run();
    finish_requested = 1;
    forever begin
      @(posedge clk_core);
    end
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

  // both resets from time zero at their minimum length, then the configuration
  task automatic start_run(input int frame_wait, input longint limit_cycles);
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
    #(RESET_MIN_PS + NOC_START_PS + NOC_PERIOD_PS);
    settle_off_edges();
    rst_noc_n = 1;
    #(317);
    settle_off_edges();
    rst_core_n = 1;
    reset_release_time = $realtime;
    wait_core_cycles(2);
    core_armed = 1;
    u_mem.checks_armed = 1;
    void'(send_config(frame_wait, -1));
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  // 32 streams with checkpoints: the throughput figure, the power window, and a 33rd stream. Depending on how
  // fast the frames arrive, the first timestep runs all 32 streams or stream 0 alone, so the figure is taken from
  // the first status packet that announces a full batch to the next. The second frame of every odd stream ends
  // its utterance. It arrives while the timestep that runs the first is still going, and must not mark that one.
  task automatic run_workload();
    int full;
    longint timestep_cycles;
    realtime from_t;
    realtime to_t;
    realtime best_from;
    int best_writes;
    int reads_in;
    longint window_cycles;
    int lanes;
    longint ideal_cycles;
    realtime last_checkpoint;
    longint trailing_cycles;
    start_run(DEFAULT_FRAME_WAIT, timestep_limit(32) + 100_000);

    for (int id = loop_start; id < 32; id++) begin
      open_stream(id, 1, 0, 0, 0, 0, id);
      void'(send_frame(id, 0, 1, 1, id));
    end
    void'(send_discarded_frame(32, 0, 0));
    for (int frame = loop_start + 1; frame < 3; frame++) begin
      for (int id = loop_start; id < 32; id++) begin
        if (frame == 1 || id % 2 == 0) begin
          void'(send_next_frame(id, frame == 1 && id % 2 == 1, 1, 1, id));
        end
      end
    end

    wait_statuses(1, 20_000);
    full = status_log[0].batch == 32 ? 0 : 1;
    wait_statuses(full + 2, timestep_limit(32));
    check_status(full, full, 0, 32);
    check_status(full + 1, full + 1, 0, 32);
    if (!(status_log[0].discard && status_log[0].discard_id == 32)
        && !(status_log[1].discard && status_log[1].discard_id == 32)) begin
      fail("no status packet reports the discarded first frame of stream 32");
    end
    timestep_cycles = status_log[full + 1].cycle - status_log[full].cycle;

    // The checkpoint of every stream for the measured timestep, then no further results are awaited. The last
    // 16 beats of each slot become final with the last unit, and their spill must fit in one power window.
    last_checkpoint = 0;
    for (int id = loop_start; id < 32; id++) begin
      wait_checkpoint(id, streams[id].results, 40_000);
      if (checkpoint_time[id][streams[id].results] > last_checkpoint) begin
        last_checkpoint = checkpoint_time[id][streams[id].results];
      end
    end
    trailing_cycles = longint'((last_checkpoint - first_result_time[full]) / realtime'(core_period_ps));
    $display("FIGURE trailing_spill_cycles %0d", trailing_cycles);
    for (int i = expectations.size() - 1; i >= 0; i--) begin
      if (!expectations[i].done) begin
        expectations.delete(i);
      end
    end

    // power window: the densest 16,384 cycles of spill writes inside the full-batch timestep
    window_cycles = 16_384;
    best_writes = -1;
    best_from = status_log[full].t;
    for (longint step = loop_start; status_log[full].t + realtime'((step * 4096 + window_cycles) * core_period_ps)
                                    <= status_log[full + 1].t; step++) begin
      int writes;
      realtime start;
      start = status_log[full].t + realtime'(step * 4096 * core_period_ps);
      writes = 0;
      foreach (u_mem.aw_log_time[i]) begin
        if (u_mem.aw_log_time[i] >= start && u_mem.aw_log_time[i] < start + realtime'(window_cycles * core_period_ps)
            && u_mem.aw_log_addr[i] >= STATE_BASE) begin
          writes++;
        end
      end
      if (writes > best_writes) begin
        best_writes = writes;
        best_from = start;
      end
    end
    from_t = best_from;
    to_t = best_from + realtime'(window_cycles * core_period_ps);
    reads_in = 0;
    foreach (u_mem.ar_log_time[i]) begin
      if (u_mem.ar_log_time[i] >= from_t && u_mem.ar_log_time[i] < to_t && u_mem.ar_log_addr[i] < STATE_BASE) begin
        reads_in++;
      end
    end
    if (best_writes <= 0 || reads_in == 0) begin
      fail($sformatf("no window of %0d cycles holds both tile reads (%0d) and spill writes (%0d)", window_cycles,
                     reads_in, best_writes));
    end
    if (trailing_cycles > window_cycles) begin
      fail($sformatf("the checkpoints of the measured timestep ended %0d cycles after its last unit, later than %0d",
                     trailing_cycles, window_cycles));
    end

    // The lane count is the legal one (8 or 16) nearer the measured timestep, whose limit then scales with it.
    lanes = timestep_cycles * 2 < FULL_TIMESTEP_16_LANES * 3 ? 16 : 8;
    ideal_cycles = FULL_TIMESTEP_16_LANES * 16 / lanes;
    if (timestep_cycles * 100 > ideal_cycles * 101) begin
      fail($sformatf("a full-batch timestep took %0d cycles, more than 1%% over %0d at %0d lanes", timestep_cycles,
                     ideal_cycles, lanes));
    end
    $display("FIGURE timestep_cycles %0d", timestep_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE timestep_cycles_at_16_lanes %0d", timestep_cycles * lanes / 16);
    $display("FIGURE power_from_ns %0d", longint'(from_t / 1000.0));
    $display("FIGURE power_to_ns %0d", longint'(to_t / 1000.0));
    $display("FIGURE power_window_tile_reads %0d", reads_in);
    $display("FIGURE power_window_spill_writes %0d", best_writes);
    finish_run();
  endtask

  // Streams, slots and errors over four timesteps:
  //   ts0 {5}; 4, 3, 13, 6 and two failing fills (18, 19) arrive, then two early frames of 5
  //   ts1 {5, 4, 3, 13, 6}; 4 parks with a spill error, 6 parks with its spill held
  //   ts2 {5, 3}; new stream 21 passes over both retiring slots; 13 sits out, its last frame stuck behind the
  //   resume of 6, which waits for the old slot of 6
  //   ts3 {6, 3, 13, 7, 21, 20}; 6 resumes in the slot of 4, new stream 7 takes the slot of 6, 4's resume is
  //   discarded
  task automatic run_traffic();
    logic [255:0] beats [$];
    bit seen;
    longint mark;
    int tag_failed_fill;
    int tag_discard;
    int tag_resume;
    start_run(300, 4 * timestep_limit(6));

    // an unknown packet type, and a configuration without tlast followed by a beat that ends it
    beats.delete();
    beats.push_back(noise() & ~256'hF | 256'h5);
    beats.push_back(noise());
    void'(push_packet(beats, 1, FLAG_FRAMING, 0));
    beats.delete();
    beats.push_back(config_header(40'h77_0000_0000, 40'h77_0000_0000, 3, noise()));
    beats.push_back(noise());
    void'(push_packet(beats, 1, FLAG_FRAMING, 0));
    wait_core_cycles(600);

    // the first timestep runs stream 5 alone, and the others arrive once it has started
    open_stream(5, 0, 0, 0, 0, 0, 0);
    void'(send_frame(5, 0, 1, 1, 0));
    wait_statuses(1, 20_000);
    check_status(0, 0, 31, 1);
    open_stream(4, 0, 1, 0, 0, 0, 1);
    error_slot_of_base[base_key(4)] = 1;
    area_unchecked[4] = 1;
    u_mem.write_error_lo = area_base_of(4, 0);
    u_mem.write_error_hi = area_base_of(4, 0) + 40'd1536;
    u_mem.write_error_skip = 3;
    u_mem.write_error_beats = 1;
    void'(send_frame(4, 1, 1, 1, 1));
    open_stream(3, 0, 0, 0, 0, 0, 2);
    void'(send_frame(3, 0, 1, 1, 2));
    open_stream(13, 0, 0, 0, 0, 0, 3);
    void'(send_frame(13, 0, 1, 1, 3));
    open_stream(6, 0, 1, 0, 0, 0, 4);
    error_slot_of_base[base_key(6)] = 4;
    void'(send_frame(6, 1, 1, 1, 4));
    open_stream(18, 0, 0, 1, 1, 1, 5);
    error_slot_of_base[base_key(18)] = 5;
    tag_failed_fill = send_frame(18, 0, 0, 0, 5);
    seed_area(19, 0, 1);
    open_stream(19, 0, 0, 1, 0, 1, 6);
    error_slot_of_base[base_key(19)] = 6;
    u_mem.read_error_lo = area_base_of(19, 0);
    u_mem.read_error_hi = area_base_of(19, 0) + 40'd2048;
    u_mem.read_error_skip = 5;
    u_mem.read_error_beats = 1;
    void'(send_frame(19, 0, 0, 0, 6));

    // two early frames of 5 ahead of the next frame of 3
    void'(send_next_frame(5, 0, 1, 1, 0));
    void'(send_next_frame(5, 1, 1, 1, 0));
    void'(send_next_frame(3, 0, 1, 1, 2));

    // the fill of 18 finds no valid completion word
    wait_accepted(tag_failed_fill, 2_000, "the resume of stream 18");
    wait_core_cycles(1_500);
    flag_event(FLAG_SLOT_ERROR, 5);

    // The park spills of 4 and 6 are held from before the boundary at which they retire. The engine may stop its
    // tile reads behind a held write, so the hold ends a few thousand cycles after that boundary.
    wait_statuses(2, timestep_limit(1));
    check_status(1, 1, -1, 5);
    u_mem.aw_hold_lo = state_base_of(4);
    u_mem.aw_hold_hi = state_base_of(6) + 40'd4096;
    wait_statuses(3, timestep_limit(5));
    check_status(2, 2, 27, 2);
    open_stream(21, 0, 0, 0, 0, 0, 5);
    void'(send_frame(21, 1, 1, 1, 5));

    // the resume of 6 waits for its old slot and holds up a late frame of 13, whose first copy ends early
    open_stream(6, 1, 0, 1, 0, 1, 1);
    tag_resume = send_frame(6, 1, 1, 1, 1);
    beats.delete();
    beats.push_back(frame_header(13, 0, 0, 0, 0, 0, state_base_of(13), noise()));
    for (int b = loop_start + 1; b <= 8; b++) begin
      beats.push_back(frame_beat(13, 1, b));
    end
    void'(push_packet(beats, 1, FLAG_FRAMING, 0));
    void'(send_next_frame(13, 1, 1, 1, 3));
    open_stream(7, 0, 0, 0, 0, 0, 4);
    void'(send_frame(7, 1, 1, 1, 4));
    tag_discard = send_discarded_frame(4, 1, 0);
    seed_area(20, 1, 2);
    open_stream(20, 1, 0, 1, 1, 2, 6);
    error_slot_of_base[base_key(20)] = 6;
    void'(send_frame(20, 1, 1, 1, 6));
    void'(send_next_frame(3, 0, 1, 1, 2));
    wait_core_cycles(3_000);
    if (tag_accept_time.exists(tag_resume)) begin
      fail("the resume of stream 6 was taken while its old slot was still retiring");
    end
    foreach (u_mem.ar_log_addr[i]) begin
      if (u_mem.ar_log_addr[i][39:12] == base_key(6)) begin
        fail("stream 6 was filled while its park spill was still held");
        break;
      end
    end

    // release the spill and reset the NoC side at its clear, in its state beats and at its completion word
    mark = u_mem.w_handshakes;
    u_mem.aw_hold_hi = '0;
    wait_axi("w", mark + 1, 20_000, seen);
    if (!seen) begin
      fail("the park spill of stream 6 did not start after the write channel was released");
    end
    #(173);
    noc_reset(RESET_MIN_PS);
    mark = u_mem.w_handshakes;
    wait_axi("w", mark + 12, 20_000, seen);
    if (!seen) begin
      fail("the park spill of stream 6 did not go on after a NoC reset");
    end
    #(611);
    noc_reset(RESET_MIN_PS);
    u_mem.write_latency_min = 60;
    u_mem.write_latency_max = 60;
    wait_checkpoint(6, 1, 40_000);
    #(2_000);
    noc_reset(RESET_MIN_PS);
    u_mem.write_latency_min = 2;
    u_mem.write_latency_max = 8;

    // a NoC reset in the middle of the fill of 20
    begin
      longint start;
      start = core_cycle;
      while (u_mem.last_ar_addr[39:12] != base_key(20)) begin
        @(posedge clk_noc);
        if (core_cycle - start > 40_000) begin
          fail("stream 20 was never filled");
          break;
        end
      end
      repeat (9) @(posedge clk_noc);
      #(211);
      noc_reset(RESET_MIN_PS);
    end
    wait_accepted(tag_discard, 40_000, "the resume of stream 4");

    wait_statuses(4, timestep_limit(2));
    check_status(3, 3, 26, 6);
    if (!status_log[3].discard || status_log[3].discard_id != 4) begin
      fail("status packet 3 does not report the discarded resume of stream 4");
    end
    wait_results_done(timestep_limit(6));
    wait_checkpoint(6, 2, 40_000);
    wait_checkpoint(20, 3, 40_000);
    finish_run();
  endtask

  // core resets across tile reads, both resets together at random points, core resets in each phase of a
  // spill write, then a full timestep of a resumed stream
  task automatic run_reset_core();
    bit seen;
    longint mark;
    int beat_points [16];
    beat_points = '{1, 2, 3, 5, 8, 31, 64, 65, 100, 126, 127, 128, 129, 130, 131, 200};
    start_run(DEFAULT_FRAME_WAIT, timestep_limit(1) + 200_000);
    for (int i = loop_start; i < 24; i++) begin
      int id;
      string kind;
      longint target;
      id = 100 + i;
      open_stream(id, 1, 0, 0, 0, 0, 0);
      kind = (i % 3 == 0) ? "ar" : "r";
      mark = axi_count(kind);
      target = mark + ((i % 3 == 0) ? longint'(1 + i % 5) : longint'(beat_points[i - i / 3 - 1]));
      void'(send_frame(id, 0, 0, 0, 0));
      wait_axi(kind, target, 20_000, seen);
      if (!seen) begin
        fail($sformatf("core reset %0d: no %s handshake to trigger on", i, kind));
      end

      // one reset comes while a read address is held and more reads wait behind it
      if (i == 0) begin
        u_mem.ar_ready_pct = 0;
        wait_core_cycles(200);
      end
      #((i * 397) % 5000 + 1);
      core_reset(RESET_MIN_PS, DEFAULT_FRAME_WAIT);
      u_mem.ar_ready_pct = 100;
    end

    for (int i = loop_start; i < 12; i++) begin
      int id;
      longint skew;
      longint release_skew;
      id = 140 + i;
      open_stream(id, 1, 0, 0, 0, 0, 0);
      void'(send_frame(id, 0, 0, 0, 0));
      wait_core_cycles(longint'($urandom_range(3_000, 100)));
      #($urandom_range(NOC_PERIOD_PS * 4));
      skew = (i % 3 == 0) ? 0 : longint'($urandom_range(6_000)) - 3_000;
      release_skew = (i % 2 == 0) ? 0 : longint'($urandom_range(8_000)) - 4_000;
      both_resets(skew, release_skew);
    end

    // A core reset in each phase of a spill write: address held, data held, response held, and the address of a
    // state beat held with the next beat waiting behind it, which must not be presented after the reset.
    seed_area(24, 1, 2);
    for (int phase = loop_start; phase < 4; phase++) begin
      open_stream(24, 1, 0, 1, 1, 2, 0);
      mark = axi_count("aw");
      if (phase == 0) begin
        u_mem.aw_ready_pct = 0;
      end else if (phase == 1) begin
        u_mem.w_ready_pct = 0;
      end else if (phase == 2) begin
        u_mem.b_hold = 1;
      end
      void'(send_frame(24, 0, 0, 0, 0));
      begin
        longint start;
        start = core_cycle;
        while (phase == 0 ? !m_axi_awvalid : axi_count("aw") <= mark + (phase == 3 ? 1 : 0)) begin
          @(posedge clk_noc);
          if (core_cycle - start > 100_000) begin
            fail($sformatf("spill phase %0d: no spill write appeared", phase));
            end_run();
          end
        end
      end
      if (phase == 3) begin
        u_mem.aw_ready_pct = 0;
      end
      wait_core_cycles(40 + phase * 30);
      core_reset(RESET_MIN_PS, DEFAULT_FRAME_WAIT);
      u_mem.aw_ready_pct = 100;
      u_mem.w_ready_pct = 100;
      u_mem.b_hold = 0;
    end

    // A full timestep after the last reset, with slow write responses. Stream 27 in slot 0 and stream 24 in
    // slot 1 both end their utterances, and 24 resumes at once into slot 0 from the checkpoint that slot 1 is
    // still writing, so the fill must wait for a spill of another slot.
    // a longer gather, so that the fill of 24 joins the batch
    void'(send_config(4_000, -1));
    mark = status_log.size();
    open_stream(27, 0, 0, 0, 0, 0, 0);
    void'(send_frame(27, 1, 1, 1, 0));
    open_stream(24, 1, 0, 1, 1, 2, 1);
    void'(send_frame(24, 1, 1, 1, 1));
    wait_statuses(int'(mark) + 1, 20_000);
    check_status(int'(mark), -1, 30, 2);
    u_mem.write_latency_min = 150;
    u_mem.write_latency_max = 250;
    wait_results_done(timestep_limit(1));
    if ((checkpoint_seen[24] & (1 << 3)) != 0) begin
      fail("the checkpoint of stream 24 with count 3 ended before its resume was offered");
    end
    open_stream(24, 1, 0, 1, 0, 3, 0);
    void'(send_frame(24, 1, 1, 1, 0));
    wait_checkpoint(24, 3, 40_000);
    u_mem.write_latency_min = 2;
    u_mem.write_latency_max = 8;
    wait_results_done(timestep_limit(1));
    wait_checkpoint(24, 4, 40_000);
    $display("FIGURE null_strobe_beats %0d", u_mem.null_strobe_beats);
    finish_run();
  endtask

  // NoC resets at every kind of AXI event and many phases over one checkpointed timestep, against a memory with
  // long and varying latency and stalls on every channel, and a stalled result stream
  task automatic run_reset_noc();
    string kinds [5];
    int hits [5];
    int order [12];
    bit seen;
    int i;
    order = '{0, 1, 1, 0, 1, 1, 0, 1, 2, 3, 4, 1};
    start_run(DEFAULT_FRAME_WAIT, timestep_limit(1) + 200_000);
    u_mem.read_latency_min = 20;
    u_mem.read_latency_max = 300;
    u_mem.r_gap_pct = 25;
    u_mem.ar_ready_pct = 40;
    u_mem.aw_ready_pct = 50;
    u_mem.w_ready_pct = 50;
    u_mem.write_latency_min = 5;
    u_mem.write_latency_max = 200;
    u_mem.b_gap_pct = 30;
    hid_stall_pct = 40;
    feature_gap_pct = 30;
    kinds[0] = "ar";
    kinds[1] = "r";
    kinds[2] = "aw";
    kinds[3] = "w";
    kinds[4] = "b";
    foreach (hits[k]) begin
      hits[k] = 0;
    end
    open_stream(25, 1, 0, 0, 0, 0, 0);
    void'(send_frame(25, 1, 1, 1, 0));
    i = 0;
    while (open_expectations() > 0 && i < 200) begin
      int kind;
      longint mark;
      kind = order[i % 12];
      wait_core_cycles(300 + (i * 739) % 1_000);
      mark = axi_count(kinds[kind]);
      // spill writes come in bursts a few units apart, so a write trigger may wait for the next one
      wait_axi(kinds[kind], mark + 1 + (i % 7), kind >= 2 ? 60_000 : 6_000, seen);
      if (seen) begin
        hits[kind]++;
        #((i * 283) % 5000 + 1);
        noc_reset(RESET_MIN_PS);
      end
      i++;
    end
    wait_results_done(timestep_limit(1));
    wait_checkpoint(25, 1, 40_000);
    $display("FIGURE noc_resets_on_ar %0d", hits[0]);
    $display("FIGURE noc_resets_on_r %0d", hits[1]);
    $display("FIGURE noc_resets_on_aw %0d", hits[2]);
    $display("FIGURE noc_resets_on_w %0d", hits[3]);
    $display("FIGURE noc_resets_on_b %0d", hits[4]);
    foreach (hits[k]) begin
      if (hits[k] == 0) begin
        fail($sformatf("no NoC reset landed on a %s handshake", kinds[k]));
      end
    end
    finish_run();
  endtask

  // Three timesteps of stream 14, checkpointed in slot 14, with the completion word of its first checkpoint held
  // on the write channel until the third timestep has started. The second checkpoint then waits behind the first
  // and the third behind the second, and each must still carry its own count. Slots 0 to 13 go first to resumes
  // whose completion words read with an error. Stream 44 resumes from the state base of 14 meanwhile, and its fill
  // must wait for the held checkpoint.
  task automatic run_queue();
    int tag;
    int last_done;
    bit started;
    logic [39:0] held;
    longint start;
    start_run(DEFAULT_FRAME_WAIT, 2 * timestep_limit(1) + 60_000);

    // the read channel stops until stream 14 has taken slot 14
    u_mem.ar_hold = 1;
    u_mem.read_error_lo = state_base_of(30);
    u_mem.read_error_hi = state_base_of(44);
    u_mem.read_error_completion = 1;
    for (int k = loop_start; k < 14; k++) begin
      open_stream(30 + k, 0, 0, 1, 0, 1, k);
      error_slot_of_base[base_key(30 + k)] = k;
      void'(send_frame(30 + k, 0, 0, 0, k));
    end
    open_stream(14, 1, 0, 0, 0, 0, 14);
    tag = send_frame(14, 0, 1, 1, 14);
    void'(send_next_frame(14, 0, 1, 1, 14));
    wait_accepted(tag, 2_000, "the first frame of stream 14");
    u_mem.ar_hold = 0;
    wait_statuses(1, 20_000);
    check_status(0, 0, -1, 1);

    // hold the completion word of the first checkpoint once its clear has gone out
    held = area_base_of(14, 0) + 40'(COMPLETION_OFFSET);
    start = core_cycle;
    while (u_mem.last_aw_addr != held) begin
      @(posedge clk_noc);
      if (core_cycle - start > 20_000) begin
        fail("the first checkpoint of stream 14 never cleared its completion word");
        end_run();
      end
    end
    u_mem.aw_hold_lo = held;
    u_mem.aw_hold_hi = held + 40'd32;
    wait_statuses(2, timestep_limit(1));
    check_status(1, 1, -1, 1);
    start = core_cycle;
    while (!(m_axi_awvalid && m_axi_awaddr == held)) begin
      @(posedge clk_noc);
      if (core_cycle - start > 40_000) begin
        fail("the completion word of the first checkpoint of stream 14 was never presented");
        end_run();
      end
    end

    open_stream(44, 0, 0, 1, 0, 1, -1);
    streams[44].base = state_base_of(14);
    void'(send_frame(44, 0, 0, 0, -1));
    void'(send_next_frame(14, 1, 0, 0, 14));
    wait_statuses(3, timestep_limit(1));
    check_status(2, 2, -1, 1);
    wait_core_cycles(200);
    foreach (u_mem.ar_log_addr[i]) begin
      if (u_mem.ar_log_addr[i][39:12] == base_key(14)) begin
        fail("stream 44 was filled from the state base of 14 while a checkpoint of 14 was held");
        break;
      end
    end

    // release the completion word; the second checkpoint has count 2, and the third starts with its clear
    u_mem.aw_hold_hi = '0;
    wait_checkpoint(14, 1, 20_000);
    wait_checkpoint(14, 2, 20_000);
    last_done = -1;
    foreach (u_mem.aw_log_addr[i]) begin
      if (u_mem.aw_log_addr[i] == area_base_of(14, 1) + 40'(COMPLETION_OFFSET)) begin
        last_done = i;
      end
    end
    started = 0;
    start = core_cycle;
    while (!started && core_cycle - start < 2_000) begin
      @(posedge clk_core);
      for (int i = last_done + 1; i < u_mem.aw_log_addr.size(); i++) begin
        if (u_mem.aw_log_addr[i] == held) begin
          started = 1;
        end
      end
    end
    if (!started) begin
      fail("the checkpoint of the third timestep of stream 14 did not start after the second ended");
    end
    wait_results_done(20_000);
    finish_run();
  endtask

  // BIST at rest, refused while busy, and after a prefetch; configuration refused while busy; a tile read error
  task automatic run_bist();
    longint mark;
    longint bist_cycles;
    int tag;
    start_run(DEFAULT_FRAME_WAIT, timestep_limit(1) + 200_000);
    tag = send_bist(-1);
    wait_bist_results(1, 100_000, '0);
    bist_cycles = longint'((bist_time_log[0] - tag_accept_time[tag]) / realtime'(core_period_ps));

    // A fault in one SRAM drops its own pass bit. Then every SRAM at once, so that each BIST engine sees a stuck
    // cell of either value, a coupling that only an ascending element finds, and couplings into the last row that
    // only the final read element finds. The result stream stalls meanwhile.
    hid_stall_pct = 50;
    plant_stuck_fault(top_sram_path(1), 37, 77, 0);
    void'(send_bist(-1));
    wait_bist_results(2, 100_000, 36'd1 << 1);
    plant_coupling_fault(top_sram_path(22), 100, 102, 18, 1, 1);
    void'(send_bist(-1));
    wait_bist_results(3, 100_000, 36'd1 << 22);
    plant_stuck_fault("u_ram", 41, 29, 0);
    void'(send_bist(-1));
    wait_bist_results(4, 100_000, '1);
    plant_stuck_fault("u_ram", 41, 29, 1);
    void'(send_bist(-1));
    wait_bist_results(5, 100_000, '1);
    plant_coupling_fault("u_ram", 100, 102, 44, 1, 1);
    void'(send_bist(-1));
    wait_bist_results(6, 100_000, '1);
    plant_coupling_fault("u_ram", 0, 255, 52, 0, 1);
    void'(send_bist(-1));
    wait_bist_results(7, 100_000, '1);
    plant_coupling_fault("u_ram", 0, 255, 52, 1, 0);
    void'(send_bist(-1));
    wait_bist_results(8, 100_000, '1);
    hid_stall_pct = 0;
    clear_sram_fault();

    open_stream(28, 0, 0, 0, 0, 0, 0);
    u_mem.read_error_lo = WEIGHT_BASE;
    u_mem.read_error_hi = WEIGHT_BASE + WEIGHT_BYTES;
    u_mem.read_error_skip = 3_000;
    u_mem.read_error_beats = 1;
    void'(send_frame(28, 1, 1, 0, 0));
    wait_statuses(1, 20_000);
    wait_core_cycles(2_000);
    void'(send_config(512, FLAG_CONFIG_REFUSED));
    void'(send_bist(FLAG_BIST_REFUSED));

    // The result stream stops with the last two beats of the result of 28 still in the engine, which is idle
    // once 28 has retired. The next BIST then ends while they wait, and its result must follow them.
    hid_hold_after = 31;
    begin
      longint start;
      start = core_cycle;
      while (!hid_hold) begin
        @(posedge clk_core);
        if (core_cycle - start > timestep_limit(1)) begin
          fail("no result packet of stream 28 to stop the result stream in");
          end_run();
        end
      end
    end
    wait_core_cycles(3_000);
    check_idle(4_000, "after the first stream retired");

    // a configuration and a BIST at rest both drop the tiles, so unit 0 must be fetched again
    void'(send_config(DEFAULT_FRAME_WAIT, -1));
    tag = send_bist(-1);
    wait_accepted(tag, 2_000, "a BIST start at rest");
    wait_core_cycles(2 * bist_cycles);
    hid_hold = 0;
    wait_results_done(20_000);
    wait_bist_results(9, 100_000, '0);
    mark = u_mem.ar_log_addr.size();
    open_stream(29, 0, 0, 0, 0, 0, 0);
    void'(send_frame(29, 1, 1, 1, 0));
    wait_results_done(timestep_limit(1));
    check_status(1, 1, 31, 1);
    if (!status_log[1].config_refused || !status_log[1].bist_refused || !status_log[1].tile_error) begin
      fail("status packet 1 does not report the refused configuration, the refused BIST start and the tile error");
    end
    for (int s = loop_start; s < 8; s++) begin
      bit fetched;
      logic [39:0] tile;
      fetched = 0;
      tile = WEIGHT_BASE + 40'(s * 4096);
      for (int i = int'(mark); i < u_mem.ar_log_addr.size(); i++) begin
        if (u_mem.ar_log_addr[i] >= tile && u_mem.ar_log_addr[i] < tile + 40'd4096) begin
          fetched = 1;
        end
      end
      if (!fetched) begin
        fail($sformatf("the tile of unit 0 in slice %0d was not fetched again after BIST", s));
      end
    end
    finish_run();
  endtask

  // A configuration and then a BIST start, each right behind the last beat of a first frame on an idle engine.
  // The reservation makes the engine busy, so both are refused and the frames run as usual. The feature stream
  // is held only for a frame of a stream that already holds a slot, a running BIST and a reset, so each packet
  // must be taken in the cycle after the frame's last beat. A packet taken later would also miss the reservation
  // that this run is about.
  task automatic run_refusal_behind_frame();
    int tag_frame;
    int tag_packet;
    longint gap;
    longint gather;
    start_run(DEFAULT_FRAME_WAIT, 2 * SHORT_TIMESTEP_CYCLES + 60_000);

    // out of the reach of the guard after reset, with the first configuration applied
    wait_core_cycles(500);

    // a frame_wait of 20,000 would stretch the gather if the configuration were applied
    open_stream(8, 0, 0, 0, 0, 0, 0);
    tag_frame = send_frame(8, 1, 1, 1, 0);
    tag_packet = send_config(20_000, FLAG_CONFIG_REFUSED);
    wait_accepted(tag_packet, 2_000, "the configuration behind the first frame of stream 8");
    gap = longint'((tag_accept_time[tag_packet] - tag_accept_time[tag_frame]) / realtime'(core_period_ps));
    note($sformatf("configuration taken %0d cycles after the last beat of stream 8", gap));
    if (gap != 1) begin
      fail($sformatf("the configuration was taken %0d cycles after the last beat of stream 8, expected 1", gap));
    end
    wait_statuses(1, 25_000);
    check_status(0, 0, 31, 1);
    gather = longint'((status_log[0].t - tag_accept_time[tag_frame]) / realtime'(core_period_ps));
    if (gather > DEFAULT_FRAME_WAIT + 1_000) begin
      fail($sformatf("the gather of stream 8 took %0d cycles, as if the configuration behind it had been applied",
                     gather));
    end
    wait_results_done(SHORT_TIMESTEP_CYCLES);

    // a BIST start behind the first frame of stream 9, once 8 has retired
    wait_core_cycles(2_000);
    open_stream(9, 0, 0, 0, 0, 0, 0);
    tag_frame = send_frame(9, 1, 1, 1, 0);
    tag_packet = send_bist(FLAG_BIST_REFUSED);
    wait_accepted(tag_packet, 2_000, "the BIST start behind the first frame of stream 9");
    gap = longint'((tag_accept_time[tag_packet] - tag_accept_time[tag_frame]) / realtime'(core_period_ps));
    note($sformatf("BIST start taken %0d cycles after the last beat of stream 9", gap));
    if (gap != 1) begin
      fail($sformatf("the BIST start was taken %0d cycles after the last beat of stream 9, expected 1", gap));
    end
    wait_statuses(2, 50_000);
    check_status(1, 1, 31, 1);
    wait_results_done(SHORT_TIMESTEP_CYCLES);
    if (bist_pass_log.size() > 0) begin
      fail("a BIST result packet came, so the BIST start behind the first frame of stream 9 was taken");
    end
    finish_run();
  endtask

  // The next utterance of a stream whose eou frame has run or is stored waits until the old slot is free, and
  // then starts from zero state. Stream 40 sends it 22 cycles after its last result, while the boundary still
  // sends the results of three other streams. After a core reset, stream 45 sends it right behind its eou frame.
  // In both cases the two frames of the new utterance and the first frame of another stream behind them run
  // against the model, the other stream in slot 1. A miss in the first case is reported and the run goes on to
  // the second, so that both are seen.
  task automatic run_next_utterance();
    int tag_first;
    int tag_other;
    int mark;
    bit seen;
    bit taken;
    start_run(DEFAULT_FRAME_WAIT, 6 * SHORT_TIMESTEP_CYCLES + 40_000);

    // four streams end their utterances in one timestep, 40 in slot 0
    for (int id = loop_start + 40; id < 44; id++) begin
      open_stream(id, 0, 0, 0, 0, 0, id - 40);
      void'(send_frame(id, 1, 1, 1, id - 40));
    end
    wait_stream_results(40, 1, SHORT_TIMESTEP_CYCLES);
    check_status(0, 0, 28, 4);
    wait_core_cycles(21);
    if (results_this_timestep >= 4) begin
      fail("every result of timestep 0 had left before the next utterance of stream 40 was sent");
    end
    open_stream(40, 0, 0, 0, 0, 0, 0);
    tag_first = send_frame(40, 0, 1, 1, 0);
    void'(send_frame(40, 1, 1, 1, 0));
    open_stream(44, 0, 0, 0, 0, 0, 1);
    tag_other = send_frame(44, 1, 1, 1, 1);

    // The new utterance gathers alone, and its second frame and the frame of 44 are taken once its first frame
    // has been read. Slots 1 to 3 retired with slot 0, and the frame of 44 waits behind the second frame of 40,
    // so slot 0 is the only one held at status packet 1.
    wait_status_count(2, 20_000, seen);
    if (!seen) begin
      fail("no timestep started for the next utterance of stream 40 after its old slot retired");
    end else begin
      check_status(1, 1, -1, 1);
      check_free_slots(1, 31, 28, 32, tag_accept_time[tag_first]);
      wait_taken(tag_other, SHORT_TIMESTEP_CYCLES, taken);
      if (!taken) begin
        fail("the second frame of the next utterance of stream 40 and the frame of 44 behind it were not taken");
      end else begin
        wait_results_done(SHORT_TIMESTEP_CYCLES + 20_000);
      end
    end

    // stream 45 sends its eou frame with the two frames of its next utterance and a frame of 46 right behind
    core_reset(RESET_MIN_PS, DEFAULT_FRAME_WAIT);
    mark = status_log.size();
    open_stream(45, 0, 0, 0, 0, 0, 0);
    void'(send_frame(45, 1, 1, 1, 0));
    open_stream(45, 0, 0, 0, 0, 0, 0);
    void'(send_frame(45, 0, 1, 1, 0));
    void'(send_frame(45, 1, 1, 1, 0));
    open_stream(46, 0, 0, 0, 0, 0, 1);
    tag_other = send_frame(46, 1, 1, 1, 1);

    // results count from the latest open_stream, so the first one here is that of the eou frame
    wait_stream_results(45, 1, SHORT_TIMESTEP_CYCLES);
    check_status(mark, 0, 31, 1);
    wait_status_count(mark + 2, 20_000, seen);
    if (!seen) begin
      fail("no timestep started for the next utterance of stream 45 after its eou frame ran");
      end_run();
    end
    check_status(mark + 1, 1, 31, 1);
    wait_accepted(tag_other, SHORT_TIMESTEP_CYCLES,
                  "the second frame of the next utterance of stream 45 and the frame of 46 behind it");
    wait_results_done(SHORT_TIMESTEP_CYCLES + 20_000);
    finish_run();
  endtask

  // Stream 36 resumes from an area whose completion word is not valid, and its second frame follows at once with
  // the same header. The failed fill frees slot 0, and the second frame is then a first frame that fills and fails
  // again. Stream 37 behind them runs in slot 1, the only slot held once the second fill has ended. The fill's
  // read data waits behind tile data, and with the default gather it ended a few cycles before status packet 0.
  // The gather is lengthened to 3,072 cycles, so that the slots have settled when the packet is sent.
  task automatic run_failed_resume();
    logic [255:0] word;
    int tag_second;
    int tag_other;
    int index;
    bit refilled;
    longint start;
    start_run(3 * DEFAULT_FRAME_WAIT, SHORT_TIMESTEP_CYCLES + 40_000);
    seed_area(36, 0, 1);
    word = completion_word(1);
    word[71:64] = 8'h5A;
    u_mem.poke(area_base_of(36, 0) + 40'(COMPLETION_OFFSET), word);
    open_stream(36, 0, 0, 1, 0, 1, 0);
    void'(send_frame(36, 0, 0, 0, 0));
    tag_second = send_frame(36, 0, 0, 0, 0);
    open_stream(37, 0, 0, 0, 0, 0, 1);
    tag_other = send_frame(37, 1, 1, 1, 1);
    wait_accepted(tag_second, 10_000, "the second frame of stream 36 after its failed fill");

    // the second frame reads the area again
    index = 0;
    refilled = 0;
    start = core_cycle;
    while (!refilled) begin
      @(posedge clk_noc);
      for (int i = index; i < u_mem.ar_log_addr.size(); i++) begin
        if (u_mem.ar_log_addr[i][39:12] == base_key(36) && u_mem.ar_log_time[i] > tag_accept_time[tag_second]) begin
          refilled = 1;
        end
      end
      index = u_mem.ar_log_addr.size();
      if (core_cycle - start > 5_000) begin
        fail("the second frame of stream 36 was not filled from its area");
        break;
      end
    end
    flag_event(FLAG_SLOT_ERROR, 0);
    wait_statuses(1, 10_000);
    check_status(0, 0, -1, 1);
    wait_accepted(tag_other, 1, "the frame of stream 37 by status packet 0");
    check_free_slots(0, 31, 30, 32, state_read_time[base_key(36)] > tag_accept_time[tag_other]
                                    ? state_read_time[base_key(36)] : tag_accept_time[tag_other]);
    wait_results_done(SHORT_TIMESTEP_CYCLES);
    finish_run();
  endtask

  // Stream 16 parks after two frames beside three other streams. Stream 17 resumes from the same area as soon as
  // the last result of 16 has left, while the other results are still on their way. Its fill must wait for the
  // park spill and go on from the final state of 16, so 17 takes the third frame of 16 and its model vector.
  // Stream 17 parks too, into area 1, and its completion word must carry the filled count of 2 plus its own
  // timestep.
  task automatic run_park_resume();
    realtime filled;
    int index;
    bit found;
    longint start;
    logic [255:0] word;
    start_run(DEFAULT_FRAME_WAIT, 3 * SHORT_TIMESTEP_CYCLES + 40_000);
    open_stream(16, 0, 1, 0, 0, 0, 0);
    void'(send_frame(16, 0, 1, 1, 0));
    for (int id = loop_start + 18; id < 21; id++) begin
      open_stream(id, 0, 0, 0, 0, 0, id - 17);
      void'(send_frame(id, 0, 1, 1, id - 17));
    end
    void'(send_next_frame(16, 1, 1, 1, 0));
    for (int id = loop_start + 18; id < 21; id++) begin
      void'(send_next_frame(id, 1, 1, 1, id - 17));
    end
    wait_stream_results(16, 2, 2 * SHORT_TIMESTEP_CYCLES);
    check_status(0, 0, 28, 4);
    check_status(1, 1, 28, 4);
    if (results_this_timestep >= 4) begin
      fail("every result of timestep 1 had left before stream 17 was sent");
    end
    index = u_mem.ar_log_addr.size();
    open_stream(17, 0, 1, 1, 0, 2, 4);
    streams[17].base = state_base_of(16);
    streams[17].model_id = 16;
    void'(send_frame(17, 1, 1, 1, 4));

    // the first read of the area must come after the completion word of the park spill
    found = 0;
    start = core_cycle;
    while (!found) begin
      @(posedge clk_noc);
      for (int i = index; i < u_mem.ar_log_addr.size() && !found; i++) begin
        if (u_mem.ar_log_addr[i][39:12] == base_key(16)) begin
          found = 1;
          filled = u_mem.ar_log_time[i];
        end
      end
      index = u_mem.ar_log_addr.size();
      if (core_cycle - start > 20_000) begin
        fail("stream 17 was never filled");
        end_run();
      end
    end
    wait_checkpoint(16, 2, 20_000);
    if (filled < checkpoint_time[16][2]) begin
      fail($sformatf("stream 17 read the area of stream 16 %0d cycles before the park spill wrote its completion word",
                     longint'((checkpoint_time[16][2] - filled) / realtime'(core_period_ps))));
    end

    // Areas are judged by their state base, so from here on the record of 16 describes the resume of 17.
    streams[16].resumed = 1;
    streams[16].first_area = 0;
    streams[16].first_count = 2;
    wait_statuses(3, 20_000);
    check_status(2, 2, 31, 1);
    wait_results_done(SHORT_TIMESTEP_CYCLES);

    // the final state of 17 in area 1
    start = core_cycle;
    word = u_mem.peek(area_base_of(16, 1) + 40'(COMPLETION_OFFSET));
    while (word[71:64] != 8'hA5) begin
      @(posedge clk_noc);
      word = u_mem.peek(area_base_of(16, 1) + 40'(COMPLETION_OFFSET));
      if (core_cycle - start > 20_000) begin
        fail("stream 17 never wrote its park spill to area 1 of stream 16");
        end_run();
      end
    end
    if (word[15:0] != 16'd3) begin
      fail($sformatf("the park spill of stream 17 carries count %0d, expected 3 (2 filled, 1 run)", word[15:0]));
    end
    wait_checkpoint(16, 3, 2_000);
    finish_run();
  endtask

  // Stream 16 sends a frame while its first is still unused, so the feature stream is held, and that frame ends on
  // its second data beat. Frames that end on their first and third data beats follow, then a good frame. Every
  // framing error goes into the first status packet after the beat that ends it was taken. The short frames carry
  // the data of frame 2, so the result of the good frame (frame 1) also shows that none of them was written.
  task automatic run_held_framing();
    logic [255:0] beats [$];
    int endings [3];
    int tags [3];
    int tag_good;
    realtime taken;
    endings = '{2, 1, 3};
    start_run(DEFAULT_FRAME_WAIT, 2 * SHORT_TIMESTEP_CYCLES + 40_000);

    // out of the reach of the guard after reset, so that status packet 0 must report the first error
    wait_core_cycles(500);
    open_stream(16, 0, 0, 0, 0, 0, 0);
    void'(send_frame(16, 0, 1, 1, 0));
    foreach (endings[k]) begin
      beats.delete();
      beats.push_back(frame_header(16, 0, 0, 0, 0, 0, state_base_of(16), noise()));
      for (int b = loop_start + 1; b <= endings[k]; b++) begin
        beats.push_back(frame_beat(16, 2, b));
      end
      tags[k] = push_packet(beats, 1, FLAG_FRAMING, 0);
    end
    tag_good = send_next_frame(16, 1, 1, 1, 0);

    // The timestep of the second frame starts only once that frame is stored, so every beat ahead of it has been
    // taken by status packet 1.
    wait_statuses(2, SHORT_TIMESTEP_CYCLES);
    check_status(0, 0, 31, 1);
    check_status(1, 1, 31, 1);
    if (!tag_accept_time.exists(tag_good)) begin
      fail("status packet 1 came before the good frame of stream 16 was taken");
    end
    foreach (tags[k]) begin
      if (!tag_accept_time.exists(tags[k])) begin
        fail($sformatf("the frame of stream 16 that ends on data beat %0d was not taken by status packet 1",
                       endings[k]));
      end else begin
        taken = tag_accept_time[tags[k]];
        note($sformatf("frame ending on data beat %0d taken %0d cycles before status packet 1", endings[k],
                       longint'((status_log[1].t - taken) / realtime'(core_period_ps))));
      end
    end
    wait_results_done(SHORT_TIMESTEP_CYCLES);
    finish_run();
  endtask

  // Resumes sent as soon as the final result packet of a parked stream has been taken, from the same state base.
  // The park spill is outstanding from the start of that boundary, so the fill must wait for its last write
  // response, and the memory model fails a read of the base before it. A fill that misses the spill can do so only
  // in one phase of a look that visits each slot once every 32 cycles. Each round therefore holds the boundary's
  // last result packet and releases it on a cycle equal to the round number plus the parked stream's slot, modulo
  // 32, so that the rounds together end the boundary in every phase.
  //
  // Round k: stream k parks into area 0 beside a plain stream 64 + k. Stream 128 + k then resumes from that area
  // with checkpoints on, and the next round's two first frames follow. The resumed stream runs frame 1 of stream k
  // against the model, and its checkpoint must carry count 2 in area 1.
  localparam int SWEEP_ROUNDS = 32;

  task automatic run_park_fill_sweep();
    int parked;
    int plain;
    int resumed;
    int tag;
    longint start;
    longint release_at;
    int phase;
    start_run(300, longint'(SWEEP_ROUNDS + 3) * timestep_limit(3));
    u_mem.read_latency_min = 2;
    u_mem.read_latency_max = 4;
    u_mem.write_latency_min = 1;
    u_mem.write_latency_max = 4;
    open_stream(0, 0, 1, 0, 0, 0, -1);
    void'(send_frame(0, 1, 1, 1, -1));
    open_stream(64, 0, 0, 0, 0, 0, -1);
    streams[64].model_id = 32;
    void'(send_frame(64, 1, 1, 1, -1));

    for (int round = loop_start; round < SWEEP_ROUNDS; round++) begin
      parked = round;
      sweep_parked = parked;
      sweep_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      sweep_armed = 1;
      wait_stream_results(parked, 1, 2 * timestep_limit(3));

      // the resume and the next round's first frames, as soon as the parked stream's result has been taken
      if (!u_mem.park_watch.exists(base_key(parked))) begin
        fail($sformatf("round %0d: the park spill of stream %0d had ended when its result packet was taken", round,
                       parked));
      end
      resumed = 128 + round;
      open_stream(resumed, 1, 0, 1, 0, 1, -1);
      streams[resumed].base = state_base_of(parked);
      streams[resumed].model_id = parked;
      tag = send_frame(resumed, 1, 1, 1, -1);
      streams[parked].checkpoint = 1;
      streams[parked].resumed = 1;
      streams[parked].first_area = 0;
      streams[parked].first_count = 1;
      if (round + 1 < SWEEP_ROUNDS) begin
        open_stream(round + 1, 0, 1, 0, 0, 0, -1);
        void'(send_frame(round + 1, 1, 1, 1, -1));
        plain = 64 + round + 1;
        open_stream(plain, 0, 0, 0, 0, 0, -1);
        streams[plain].model_id = (32 + round + 1) % MODEL_STREAMS;
        void'(send_frame(plain, 1, 1, 1, -1));
      end

      // the last result packet of the boundary waits until the resume has been looking for a while
      start = core_cycle;
      while (!sweep_hold) begin
        @(posedge clk_core);
        if (core_cycle - start > 2_000) begin
          fail($sformatf("round %0d: the result of stream %0d was the last of its boundary, so nothing was held",
                         round, parked));
          end_run();
        end
      end
      wait_accepted(tag, 2_000, $sformatf("the resume of stream %0d", parked));
      release_at = core_cycle + 128;
      phase = (round + streams[parked].result_slot) % 32;
      release_at += longint'((phase - int'(release_at % 32) + 32) % 32);
      sweep_release_cycle = release_at;
      note($sformatf("round %0d: stream %0d in slot %0d, last result packet of the boundary released at cycle %0d",
                     round, parked, streams[parked].result_slot, release_at));
      start = core_cycle;
      while (sweep_hold || sweep_released) begin
        @(posedge clk_core);
        if (core_cycle - start > 2_000) begin
          fail($sformatf("round %0d: the held result packet was not taken after its release", round));
          end_run();
        end
      end
      if (sweep_taken_cycle != release_at) begin
        fail($sformatf("round %0d: the held result packet was taken at cycle %0d, not at %0d", round,
                       sweep_taken_cycle, release_at));
      end
    end

    wait_results_done(3 * timestep_limit(3));
    for (int round = loop_start; round < SWEEP_ROUNDS; round++) begin
      require_checkpoint(round, 1);
      wait_checkpoint(round, 2, 40_000);
    end
    note($sformatf("%0d park spills watched", park_watches));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    loop_start = 0;
    errors = 0;
    core_armed = 0;
    core_cycle = 0;
    deadline_ps = 0;
    finishing = 0;
    rst_core_n = 0;
    rst_noc_n = 0;
    s_axis_feat_tvalid = 0;
    s_axis_feat_tdata = '0;
    s_axis_feat_tlast = 0;
    feature_flush = 0;
    feature_gap_pct = 0;
    next_tag = 0;
    hid_stall_pct = 0;
    hid_ready = 1;
    hid_header_seen = 0;
    hid_header_time = 0;
    prev_hid_valid = 0;
    prev_hid_ready = 0;
    prev_hid_payload = '0;
    prev_core_rst_n = 0;
    hid_hold = 0;
    hid_hold_after = 0;
    sweep_armed = 0;
    sweep_parked = 0;
    sweep_hold = 0;
    sweep_released = 0;
    sweep_release_cycle = 0;
    sweep_taken_cycle = 0;
    park_watches = 0;
    core_reset_noc_cycles = 0;
    prev_noc_arvalid = 0;
    prev_noc_arready = 0;
    prev_noc_awvalid = 0;
    prev_noc_awready = 0;
    statuses_since_reset = 0;
    current_timestep = -1;
    results_this_timestep = 0;
    last_result_slot = -1;
    last_status_time = 0;
    reset_release_time = 0;
    result_packets = 0;
    checkpoints_checked = 0;
    for (int id = loop_start; id < MAX_STREAMS; id++) begin
      streams[id].known = 0;
      streams[id].checkpoint = 0;
      streams[id].park = 0;
      streams[id].resumed = 0;
      streams[id].first_count = 0;
      streams[id].first_area = 0;
      streams[id].next_frame = 0;
      streams[id].slot = -1;
      streams[id].results = 0;
      streams[id].result_slot = -1;
      streams[id].base = state_base_of(id);
      streams[id].model_id = id;
      area_unchecked[id] = 0;
      checkpoint_seen[id] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #1;
    case (test_name)
      "workload": run_workload();
      "traffic": run_traffic();
      "reset_core": run_reset_core();
      "reset_noc": run_reset_noc();
      "bist": run_bist();
      "queue": run_queue();
      "refusal_behind_frame": run_refusal_behind_frame();
      "next_utterance": run_next_utterance();
      "failed_resume": run_failed_resume();
      "park_resume": run_park_resume();
      "held_framing": run_held_framing();
      "park_fill_sweep": run_park_fill_sweep();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
