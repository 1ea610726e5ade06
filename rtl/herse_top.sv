// Herse-LSTM top: the NoC bridge, the tile fetch engine, the scheduler units and eight
// gate slices. Everything here runs on the synchronized core reset from the bridge. Each
// slice gets that reset through a synchronizer of its own, and the feature stream stays
// closed until they are out of it. Column k of the spine drives slices k and k + 4.
module herse_top
  import herse_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_noc,
  input  logic                  rst_core_n,
  input  logic                  rst_noc_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // chain 16 is the NoC chain, stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out,

  // feature and configuration stream
  input  logic [255:0]          s_axis_feat_tdata,
  input  logic                  s_axis_feat_tvalid,
  input  logic                  s_axis_feat_tlast,
  output logic                  s_axis_feat_tready,

  // result stream
  output logic [127:0]          m_axis_hid_tdata,
  output logic                  m_axis_hid_tvalid,
  output logic                  m_axis_hid_tlast,
  input  logic                  m_axis_hid_tready,

  // memory master
  output logic [ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [255:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  output logic [ADDR_W-1:0]     m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [255:0]          m_axi_wdata,
  output logic [31:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready
);

  localparam int REFILL_LANES = 1;

  logic clk;
  logic core_rst_n;
  logic rst_n;
  logic port_rst_n;

  assign clk = clk_core;

  // chains are stitched after placement
  assign scan_out = '0;

  // NoC bridge
  logic                noc_ready;
  logic                rd_req_valid;
  logic                rd_req_ready;
  logic [ADDR_W-1:0]   rd_req_addr;
  logic [7:0]          rd_req_len;
  logic                rd_data_valid;
  logic                rd_data_ready;
  logic [255:0]        rd_data;
  logic                rd_data_last;
  logic                rd_data_error;
  logic                wr_req_valid;
  logic                wr_req_ready;
  logic [ADDR_W-1:0]   wr_req_addr;
  logic [255:0]        wr_req_data;
  logic                wr_rsp_valid;
  logic                wr_rsp_ready;
  logic                wr_rsp_error;

  herse_noc_bridge u_noc_bridge (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_noc      (clk_noc),
    .rst_noc_n    (rst_noc_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .noc_ready    (noc_ready),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_len   (rd_req_len),
    .rd_data_valid(rd_data_valid),
    .rd_data_ready(rd_data_ready),
    .rd_data      (rd_data),
    .rd_data_last (rd_data_last),
    .rd_data_error(rd_data_error),
    .wr_req_valid (wr_req_valid),
    .wr_req_ready (wr_req_ready),
    .wr_req_addr  (wr_req_addr),
    .wr_req_data  (wr_req_data),
    .wr_rsp_valid (wr_rsp_valid),
    .wr_rsp_ready (wr_rsp_ready),
    .wr_rsp_error (wr_rsp_error),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_bresp  (m_axi_bresp),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready)
  );

  // The core reset leaves the bridge at the west end and reaches every core register
  // of the top, so it is registered once before it spreads. The stream ports are gated
  // by a synchronizer of their own at the east end, which asserts with the reset pin.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  herse_reset_sync u_port_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  // Slice reset, and the stream opens one cycle after the slices leave it. Each slice has
  // a synchronizer of its own, which the pin asserts at once. A plain flop here would come
  // up high from a random start and let the slice run a cycle on random state. rst_n holds
  // the synchronizers until the top's units are out of reset, so a slice still leaves
  // reset two cycles after them.
  logic              slice_reset_in_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              slices_ready;

  assign slice_reset_in_n = rst_core_n && rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    herse_reset_sync u_slice_reset_sync (
      .clk      (clk),
      .rst_in_n (slice_reset_in_n),
      .test_mode(test_mode),
      .rst_out_n(slice_rst_n[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= slice_rst_n[0];
    end
  end

  // slice flags into spine registers
  logic [SLICES-1:0][1:0] slice_loaded_out;
  // the slices run in lockstep, so slice 0 alone reports unit completion
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0]      slice_unit_done_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLICES-1:0]      slice_bist_done_out;
  logic [SLICES-1:0][3:0] slice_bist_pass_out;
  logic [SLICES-1:0][1:0] slice_loaded;
  logic                   unit_done;
  logic [SLICES-1:0]      slice_bist_done;
  logic [SLICES-1:0][3:0] slice_bist_pass;
  logic [1:0]             loaded_all;
  logic [1:0]             loaded_any;
  logic [1:0]             loaded_and;
  logic [1:0]             loaded_or;

  always_comb begin
    loaded_and = 2'b11;
    loaded_or = 2'b00;
    for (int s = 0; s < SLICES; s++) begin
      loaded_and = loaded_and & slice_loaded[s];
      loaded_or = loaded_or | slice_loaded[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_loaded <= '0;
      unit_done <= 1'b0;
      slice_bist_done <= '0;
      loaded_all <= 2'b00;
      loaded_any <= 2'b00;
    end else begin
      slice_loaded <= slice_loaded_out;
      unit_done <= slice_unit_done_out[0];
      slice_bist_done <= slice_bist_done_out;
      loaded_all <= loaded_and;
      loaded_any <= loaded_or;
    end
  end

  always_ff @(posedge clk) begin
    slice_bist_pass <= slice_bist_pass_out;
  end

  // feature decoder
  logic                 decoder_ready;
  logic                 engine_idle;
  logic                 bist_busy;
  logic [15:0]          lookup_id;
  logic                 lookup_hit;
  logic                 lookup_retiring;
  logic [4:0]           lookup_slot;
  logic                 lookup_failed;
  logic                 free_any;
  logic [4:0]           free_slot;
  logic [SLOTS-1:0]     slot_writable;
  logic                 reserve_valid;
  logic [4:0]           reserve_slot;
  logic [15:0]          reserve_id;
  logic                 reserve_park;
  logic                 reserve_checkpoint;
  logic                 reserve_resume;
  logic                 reserve_area;
  logic [ADDR_W-1:12]   reserve_base;
  logic                 frame_done_valid;
  logic [4:0]           frame_done_slot;
  logic                 frame_done_eou;
  logic                 frame_write_valid;
  logic                 frame_write_ready;
  logic [4:0]           frame_write_slot;
  logic [3:0]           frame_write_row;
  logic [255:0]         frame_write_data;
  logic [ADDR_W-1:0]    weight_base;
  logic [ADDR_W-1:0]    bias_base;
  logic [31:0]          frame_wait;
  logic                 config_applied;
  logic                 bist_start;
  logic                 framing_error;
  logic                 config_refused;
  logic                 bist_refused;
  logic                 discard_valid;
  logic [15:0]          discard_id;

  herse_feat_decoder u_feat_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .slices_ready      (slices_ready),
    .s_axis_feat_tdata (s_axis_feat_tdata),
    .s_axis_feat_tvalid(s_axis_feat_tvalid),
    .s_axis_feat_tlast (s_axis_feat_tlast),
    .s_axis_feat_tready(decoder_ready),
    .engine_idle       (engine_idle),
    .bist_busy         (bist_busy),
    .lookup_id         (lookup_id),
    .lookup_hit        (lookup_hit),
    .lookup_retiring   (lookup_retiring),
    .lookup_slot       (lookup_slot),
    .lookup_failed     (lookup_failed),
    .free_any          (free_any),
    .free_slot         (free_slot),
    .slot_writable     (slot_writable),
    .reserve_valid     (reserve_valid),
    .reserve_slot      (reserve_slot),
    .reserve_id        (reserve_id),
    .reserve_park      (reserve_park),
    .reserve_checkpoint(reserve_checkpoint),
    .reserve_resume    (reserve_resume),
    .reserve_area      (reserve_area),
    .reserve_base      (reserve_base),
    .frame_done_valid  (frame_done_valid),
    .frame_done_slot   (frame_done_slot),
    .frame_done_eou    (frame_done_eou),
    .frame_write_valid (frame_write_valid),
    .frame_write_ready (frame_write_ready),
    .frame_write_slot  (frame_write_slot),
    .frame_write_row   (frame_write_row),
    .frame_write_data  (frame_write_data),
    .weight_base       (weight_base),
    .bias_base         (bias_base),
    .frame_wait        (frame_wait),
    .config_applied    (config_applied),
    .bist_start        (bist_start),
    .framing_error     (framing_error),
    .config_refused    (config_refused),
    .bist_refused      (bist_refused),
    .discard_valid     (discard_valid),
    .discard_id        (discard_id)
  );

  // the handshake outputs fall with the reset pin itself, and the registers behind
  // them hold them low until the core domain leaves reset
  assign s_axis_feat_tready = decoder_ready && port_rst_n;

  // stream table
  logic [SLOTS-1:0]       slot_reserved;
  logic [SLOTS-1:0]       slot_active;
  logic [SLOTS-1:0]       slot_retiring;
  logic [SLOTS-1:0]       frame_present;
  logic [SLOTS-1:0]       fill_pending;
  logic [SLOTS-1:0]       fresh;
  logic [SLOTS-1:0]       resume;
  logic [SLOTS-1:0]       park;
  logic [SLOTS-1:0]       checkpoint;
  logic [SLOTS-1:0]       ran_eou;
  logic [4:0]             beat_slot;
  logic [15:0]            header_id;
  logic                   header_hold;
  logic [5:0]             free_count;
  logic                   activate_valid;
  logic [SLOTS-1:0]       activate_mask;
  logic                   retire_valid;
  logic                   ts_start;
  logic [SLOTS-1:0]       ts_batch;
  logic                   fill_done_valid;
  logic [4:0]             fill_done_slot;
  logic                   fill_done_error;
  logic [SLOTS-1:0]       slot_busy;
  logic                   spill_rsp_valid;
  logic                   spill_error_valid;
  logic [4:0]             spill_error_slot;
  logic [SLOTS-1:0]       input_busy;

  herse_stream_table u_stream_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .lookup_id         (lookup_id),
    .lookup_hit        (lookup_hit),
    .lookup_retiring   (lookup_retiring),
    .lookup_slot       (lookup_slot),
    .lookup_failed     (lookup_failed),
    .free_any          (free_any),
    .free_slot         (free_slot),
    .reserve_valid     (reserve_valid),
    .reserve_slot      (reserve_slot),
    .reserve_id        (reserve_id),
    .reserve_park      (reserve_park),
    .reserve_checkpoint(reserve_checkpoint),
    .reserve_resume    (reserve_resume),
    .frame_done_valid  (frame_done_valid),
    .frame_done_slot   (frame_done_slot),
    .frame_done_eou    (frame_done_eou),
    .activate_valid    (activate_valid),
    .activate_mask     (activate_mask),
    .retire_valid      (retire_valid),
    .ts_start          (ts_start),
    .ts_batch          (ts_batch),
    .fill_done_valid   (fill_done_valid),
    .fill_done_slot    (fill_done_slot),
    .fill_done_error   (fill_done_error),
    .slot_busy         (slot_busy),
    .spill_rsp_valid   (spill_rsp_valid),
    .spill_error_valid (spill_error_valid),
    .spill_error_slot  (spill_error_slot),
    .slot_reserved     (slot_reserved),
    .slot_active       (slot_active),
    .slot_retiring     (slot_retiring),
    .frame_present     (frame_present),
    .fill_pending      (fill_pending),
    .fresh             (fresh),
    .resume            (resume),
    .park              (park),
    .checkpoint        (checkpoint),
    .ran_eou           (ran_eou),
    .header_slot       (beat_slot),
    .header_id         (header_id),
    .header_hold       (header_hold),
    .free_count        (free_count)
  );

  assign slot_writable = ~frame_present & ~input_busy;

  // batch former
  logic [31:0]      run_number;
  logic             ckpt_low_done;
  logic             ckpt_reads_done;
  logic             tiles_wanted;
  logic             mem_idle;
  logic             park_valid;
  logic [4:0]       park_slot;
  logic [SLOTS-1:0] park_due;
  logic             tile_error;
  logic             refill_start;
  logic [SLOTS-1:0] refill_mask;
  logic [SLOTS-1:0] refill_zero;
  logic             refill_results;
  logic             refill_done;
  logic             status_valid;
  logic             status_ready;
  logic [31:0]      status_timestep;
  logic [5:0]       status_free;
  logic             status_discard;
  logic [15:0]      status_discard_id;
  logic             status_framing;
  logic             status_config_refused;
  logic             status_bist_refused;
  logic             status_tile_error;
  logic [4:0]       status_batch_minus_one;
  logic [SLOTS-1:0] status_slot_errors;

  herse_batch_former u_batch_former (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .frame_wait            (frame_wait),
    .slot_reserved         (slot_reserved),
    .slot_active           (slot_active),
    .slot_retiring         (slot_retiring),
    .frame_present         (frame_present),
    .fill_pending          (fill_pending),
    .resume                (resume),
    .park                  (park),
    .checkpoint            (checkpoint),
    .ran_eou               (ran_eou),
    .free_count            (free_count),
    .activate_valid        (activate_valid),
    .activate_mask         (activate_mask),
    .retire_valid          (retire_valid),
    .ts_start              (ts_start),
    .ts_batch              (ts_batch),
    .run_number            (run_number),
    .unit_done             (unit_done),
    .tiles_wanted          (tiles_wanted),
    .mem_idle              (mem_idle),
    .park_valid            (park_valid),
    .park_slot             (park_slot),
    .park_due              (park_due),
    .fill_done_valid       (fill_done_valid),
    .fill_done_slot        (fill_done_slot),
    .fill_done_error       (fill_done_error),
    .spill_error_valid     (spill_error_valid),
    .spill_error_slot      (spill_error_slot),
    .tile_error            (tile_error),
    .refill_start          (refill_start),
    .refill_mask           (refill_mask),
    .refill_zero           (refill_zero),
    .refill_results        (refill_results),
    .refill_done           (refill_done),
    .framing_error         (framing_error),
    .config_refused        (config_refused),
    .bist_refused          (bist_refused),
    .discard_valid         (discard_valid),
    .discard_id            (discard_id),
    .bist_busy             (bist_busy),
    .engine_idle           (engine_idle),
    .status_valid          (status_valid),
    .status_ready          (status_ready),
    .status_timestep       (status_timestep),
    .status_free           (status_free),
    .status_discard        (status_discard),
    .status_discard_id     (status_discard_id),
    .status_framing        (status_framing),
    .status_config_refused (status_config_refused),
    .status_bist_refused   (status_bist_refused),
    .status_tile_error     (status_tile_error),
    .status_batch_minus_one(status_batch_minus_one),
    .status_slot_errors    (status_slot_errors)
  );

  // activation broadcast
  logic [REFILL_LANES-1:0]       lane_req_valid;
  logic [REFILL_LANES-1:0]       lane_req_first;
  logic [REFILL_LANES-1:0]       lane_req_ready;
  logic [REFILL_LANES-1:0][2:0]  lane_req_slice;
  logic [REFILL_LANES-1:0][7:0]  lane_req_addr;
  logic [REFILL_LANES-1:0]       lane_rsp_valid;
  logic [REFILL_LANES-1:0][63:0] lane_rsp_data;
  logic                          beat_valid;
  logic                          beat_ready;
  logic                          beat_header;
  logic [127:0]                  beat_data;
  logic                          beat_last;
  logic [3:0]                    ram_bist_sel;
  logic [1:0]                    ram_bist_column;
  logic                          ram_bist_ce;
  logic                          ram_bist_we;
  logic [7:0]                    ram_bist_addr;
  logic                          ram_bist_pattern;
  logic [255:0]                  ram_rdata;
  logic [3:0]                    column_valid;
  logic [3:0][ACT_W-1:0]         column_data;
  logic [3:0]                    column_first;
  logic [3:0]                    column_last;
  logic [3:0][5:0]               column_unit;
  logic [3:0][4:0]               column_slot;
  logic [3:0]                    column_unit_last;
  logic [3:0]                    column_fresh;

  herse_act_broadcast #(
    .REFILL_LANES(REFILL_LANES)
  ) u_act_broadcast (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .run_start        (ts_start),
    .run_batch        (ts_batch),
    .run_fresh        (fresh & ts_batch),
    .loaded_all       (loaded_all),
    .loaded_any       (loaded_any),
    .ckpt_low_done    (ckpt_low_done),
    .ckpt_reads_done  (ckpt_reads_done),
    .input_busy       (input_busy),
    .frame_write_valid(frame_write_valid),
    .frame_write_ready(frame_write_ready),
    .frame_write_slot (frame_write_slot),
    .frame_write_row  (frame_write_row),
    .frame_write_data (frame_write_data),
    .refill_start     (refill_start),
    .refill_mask      (refill_mask),
    .refill_zero      (refill_zero),
    .refill_results   (refill_results),
    .refill_done      (refill_done),
    .lane_req_valid   (lane_req_valid),
    .lane_req_first   (lane_req_first),
    .lane_req_ready   (lane_req_ready),
    .lane_req_slice   (lane_req_slice),
    .lane_req_addr    (lane_req_addr),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp_data    (lane_rsp_data),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_header      (beat_header),
    .beat_slot        (beat_slot),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .bist_sel         (ram_bist_sel),
    .bist_column      (ram_bist_column),
    .bist_ce          (ram_bist_ce),
    .bist_we          (ram_bist_we),
    .bist_addr        (ram_bist_addr),
    .bist_pattern     (ram_bist_pattern),
    .bist_rdata       (ram_rdata),
    .act_valid        (column_valid),
    .act_data         (column_data),
    .act_first        (column_first),
    .act_last         (column_last),
    .act_unit         (column_unit),
    .act_slot         (column_slot),
    .act_unit_last    (column_unit_last),
    .act_fresh        (column_fresh)
  );

  // state access
  logic                     sa_req_valid;
  logic                     sa_req_ready;
  logic [2:0]               sa_req_slice;
  logic [1:0]               sa_req_op;
  logic [7:0]               sa_req_addr;
  logic [5:0]               sa_req_unit;
  logic [63:0]              sa_req_wdata;
  logic                     sa_rsp_valid;
  logic [63:0]              sa_rsp_data;
  logic [SLICES-1:0]        st_req_valid;
  logic [SLICES-1:0][1:0]   st_req_op;
  logic [SLICES-1:0][7:0]   st_req_addr;
  logic [SLICES-1:0][5:0]   st_req_unit;
  logic [63:0]              st_req_wdata;
  logic [SLICES-1:0]        st_rsp_valid;
  logic [SLICES-1:0][63:0]  st_rsp_data;

  herse_state_access #(
    .LANES_USED(REFILL_LANES)
  ) u_state_access (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lane_req_valid(lane_req_valid),
    .lane_req_first(lane_req_first),
    .lane_req_ready(lane_req_ready),
    .lane_req_slice(lane_req_slice),
    .lane_req_addr (lane_req_addr),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_data (lane_rsp_data),
    .sa_req_valid  (sa_req_valid),
    .sa_req_ready  (sa_req_ready),
    .sa_req_slice  (sa_req_slice),
    .sa_req_op     (sa_req_op),
    .sa_req_addr   (sa_req_addr),
    .sa_req_unit   (sa_req_unit),
    .sa_req_wdata  (sa_req_wdata),
    .sa_rsp_valid  (sa_rsp_valid),
    .sa_rsp_data   (sa_rsp_data),
    .st_req_valid  (st_req_valid),
    .st_req_op     (st_req_op),
    .st_req_addr   (st_req_addr),
    .st_req_unit   (st_req_unit),
    .st_req_wdata  (st_req_wdata),
    .st_rsp_valid  (st_rsp_valid),
    .st_rsp_data   (st_rsp_data)
  );

  // result stream
  logic        bist_result_valid;
  logic        bist_result_ready;
  logic [35:0] bist_result_pass;
  logic        result_valid;

  herse_result_stream u_result_stream (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_header           (beat_header),
    .beat_slot             (beat_slot),
    .beat_data             (beat_data),
    .beat_last             (beat_last),
    .header_id             (header_id),
    .header_hold           (header_hold),
    .ran_eou               (ran_eou),
    .run_number            (run_number),
    .status_valid          (status_valid),
    .status_ready          (status_ready),
    .status_timestep       (status_timestep),
    .status_free           (status_free),
    .status_discard        (status_discard),
    .status_discard_id     (status_discard_id),
    .status_framing        (status_framing),
    .status_config_refused (status_config_refused),
    .status_bist_refused   (status_bist_refused),
    .status_tile_error     (status_tile_error),
    .status_batch_minus_one(status_batch_minus_one),
    .status_slot_errors    (status_slot_errors),
    .bist_valid            (bist_result_valid),
    .bist_ready            (bist_result_ready),
    .bist_pass             (bist_result_pass),
    .m_axis_hid_tdata      (m_axis_hid_tdata),
    .m_axis_hid_tvalid     (result_valid),
    .m_axis_hid_tlast      (m_axis_hid_tlast),
    .m_axis_hid_tready     (m_axis_hid_tready)
  );

  assign m_axis_hid_tvalid = result_valid && port_rst_n;

  // top BIST
  logic slice_bist_start;

  herse_top_bist u_top_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .bist_sel    (ram_bist_sel),
    .bist_column (ram_bist_column),
    .bist_ce     (ram_bist_ce),
    .bist_we     (ram_bist_we),
    .bist_addr   (ram_bist_addr),
    .bist_pattern(ram_bist_pattern),
    .ram_rdata   (ram_rdata),
    .slice_start (slice_bist_start),
    .slice_done  (slice_bist_done),
    .slice_pass  (slice_bist_pass),
    .result_valid(bist_result_valid),
    .result_ready(bist_result_ready),
    .result_pass (bist_result_pass)
  );

  // tile fetch engine
  logic                   tiles_clear;
  logic                   slice_clear;
  logic [SLICES-1:0]      wfill_valid;
  logic                   wfill_buffer;
  logic                   wfill_bias;
  logic [7:0]             wfill_addr;
  logic [127:0]           wfill_data;
  logic [19:0]            wfill_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_clear <= 1'b0;
      slice_clear <= 1'b0;
    end else begin
      tiles_clear <= config_applied || bist_start;
      slice_clear <= config_applied;
    end
  end

  herse_tile_fetch u_tile_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .weight_base      (weight_base),
    .bias_base        (bias_base),
    .tiles_clear      (tiles_clear),
    .tiles_wanted     (tiles_wanted),
    .slice_loaded     (slice_loaded),
    .wfill_valid      (wfill_valid),
    .wfill_buffer     (wfill_buffer),
    .wfill_bias       (wfill_bias),
    .wfill_addr       (wfill_addr),
    .wfill_data       (wfill_data),
    .wfill_shift      (wfill_shift),
    .unit_done        (unit_done),
    .ts_start         (ts_start),
    .ts_batch         (ts_batch),
    .ckpt_low_done    (ckpt_low_done),
    .ckpt_reads_done  (ckpt_reads_done),
    .checkpoint       (checkpoint),
    .fill_pending     (fill_pending),
    .admit_valid      (reserve_valid),
    .admit_slot       (reserve_slot),
    .admit_resume     (reserve_resume),
    .admit_area       (reserve_area),
    .admit_base       (reserve_base),
    .fill_done_valid  (fill_done_valid),
    .fill_done_slot   (fill_done_slot),
    .fill_done_error  (fill_done_error),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .park_due         (park_due),
    .slot_busy        (slot_busy),
    .spill_rsp_valid  (spill_rsp_valid),
    .spill_error_valid(spill_error_valid),
    .spill_error_slot (spill_error_slot),
    .tile_error       (tile_error),
    .mem_idle         (mem_idle),
    .sa_req_valid     (sa_req_valid),
    .sa_req_ready     (sa_req_ready),
    .sa_req_slice     (sa_req_slice),
    .sa_req_op        (sa_req_op),
    .sa_req_addr      (sa_req_addr),
    .sa_req_unit      (sa_req_unit),
    .sa_req_wdata     (sa_req_wdata),
    .sa_rsp_valid     (sa_rsp_valid),
    .sa_rsp_data      (sa_rsp_data),
    .noc_ready        (noc_ready),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_req_len       (rd_req_len),
    .rd_data_valid    (rd_data_valid),
    .rd_data_ready    (rd_data_ready),
    .rd_data          (rd_data),
    .rd_data_last     (rd_data_last),
    .rd_data_error    (rd_data_error),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_data      (wr_req_data),
    .wr_rsp_valid     (wr_rsp_valid),
    .wr_rsp_ready     (wr_rsp_ready),
    .wr_rsp_error     (wr_rsp_error)
  );

  // slices: column k drives slice k (north row) and slice k + 4 (south row)
  logic [SLICES-1:0]                   slice_act_valid;
  logic [SLICES-1:0][ACT_W-1:0]        slice_act_data;
  logic [SLICES-1:0]                   slice_act_first;
  logic [SLICES-1:0]                   slice_act_last;
  logic [SLICES-1:0][5:0]              slice_act_unit;
  logic [SLICES-1:0][4:0]              slice_act_slot;
  logic [SLICES-1:0]                   slice_act_unit_last;
  logic [SLICES-1:0]                   slice_act_fresh;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_wiring
    assign slice_act_valid[s] = column_valid[s % 4];
    assign slice_act_data[s] = column_data[s % 4];
    assign slice_act_first[s] = column_first[s % 4];
    assign slice_act_last[s] = column_last[s % 4];
    assign slice_act_unit[s] = column_unit[s % 4];
    assign slice_act_slot[s] = column_slot[s % 4];
    assign slice_act_unit_last[s] = column_unit_last[s % 4];
    assign slice_act_fresh[s] = column_fresh[s % 4];
    assign slice_scan_in[s] = scan_in[SLICE_CHAINS * s +: SLICE_CHAINS];
  end

  herse_slice u_slice [SLICES-1:0] (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in),
    .test_mode     (test_mode),
    .scan_out      (slice_scan_out),
    .act_valid     (slice_act_valid),
    .act_data      (slice_act_data),
    .act_first     (slice_act_first),
    .act_last      (slice_act_last),
    .act_unit      (slice_act_unit),
    .act_slot      (slice_act_slot),
    .act_unit_last (slice_act_unit_last),
    .act_fresh     (slice_act_fresh),
    .wfill_valid   (wfill_valid),
    .wfill_buffer  (wfill_buffer),
    .wfill_bias    (wfill_bias),
    .wfill_addr    (wfill_addr),
    .wfill_data    (wfill_data),
    .wfill_shift   (wfill_shift),
    .cfg_loaded    (slice_loaded_out),
    .cfg_clear     (slice_clear),
    .cfg_unit_done (slice_unit_done_out),
    .cfg_bist_start(slice_bist_start),
    .cfg_bist_done (slice_bist_done_out),
    .cfg_bist_pass (slice_bist_pass_out),
    .st_req_valid  (st_req_valid),
    .st_req_op     (st_req_op),
    .st_req_addr   (st_req_addr),
    .st_req_unit   (st_req_unit),
    .st_req_wdata  (st_req_wdata),
    .st_rsp_valid  (st_rsp_valid),
    .st_rsp_data   (st_rsp_data)
  );

endmodule
