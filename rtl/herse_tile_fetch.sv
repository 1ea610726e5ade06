// Core side of the memory master: the tile loader and the state mover share one read
// request register and a queue of read tags, which routes each returned burst to its
// owner. Writes go straight from the state mover to the bridge.
module herse_tile_fetch
  import herse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [ADDR_W-1:0]      weight_base,
  input  logic [ADDR_W-1:0]      bias_base,
  input  logic                   tiles_clear,
  input  logic                   tiles_wanted,

  input  logic [SLICES-1:0][1:0] slice_loaded,
  output logic [SLICES-1:0]      wfill_valid,
  output logic                   wfill_buffer,
  output logic                   wfill_bias,
  output logic [7:0]             wfill_addr,
  output logic [127:0]           wfill_data,
  output logic [19:0]            wfill_shift,

  input  logic                   unit_done,
  input  logic                   ts_start,
  input  logic [SLOTS-1:0]       ts_batch,
  output logic                   ckpt_low_done,
  output logic                   ckpt_reads_done,

  input  logic [SLOTS-1:0]       checkpoint,
  input  logic [SLOTS-1:0]       fill_pending,
  input  logic                   admit_valid,
  input  logic [4:0]             admit_slot,
  input  logic                   admit_resume,
  input  logic                   admit_area,
  input  logic [ADDR_W-1:12]     admit_base,
  output logic                   fill_done_valid,
  output logic [4:0]             fill_done_slot,
  output logic                   fill_done_error,
  input  logic                   park_valid,
  input  logic [4:0]             park_slot,
  input  logic [SLOTS-1:0]       park_due,
  output logic [SLOTS-1:0]       slot_busy,
  output logic                   spill_rsp_valid,
  output logic                   spill_error_valid,
  output logic [4:0]             spill_error_slot,
  output logic                   tile_error,
  output logic                   mem_idle,

  output logic                   sa_req_valid,
  input  logic                   sa_req_ready,
  output logic [2:0]             sa_req_slice,
  output logic [1:0]             sa_req_op,
  output logic [7:0]             sa_req_addr,
  output logic [5:0]             sa_req_unit,
  output logic [63:0]            sa_req_wdata,
  input  logic                   sa_rsp_valid,
  input  logic [63:0]            sa_rsp_data,

  input  logic                   noc_ready,
  output logic                   rd_req_valid,
  input  logic                   rd_req_ready,
  output logic [ADDR_W-1:0]      rd_req_addr,
  output logic [7:0]             rd_req_len,
  input  logic                   rd_data_valid,
  output logic                   rd_data_ready,
  input  logic [255:0]           rd_data,
  input  logic                   rd_data_last,
  input  logic                   rd_data_error,
  output logic                   wr_req_valid,
  input  logic                   wr_req_ready,
  output logic [ADDR_W-1:0]      wr_req_addr,
  output logic [255:0]           wr_req_data,
  input  logic                   wr_rsp_valid,
  output logic                   wr_rsp_ready,
  input  logic                   wr_rsp_error
);

  localparam int TAGS = 4;

  // read tag values
  localparam logic [1:0] T_DROP = 2'd0;
  localparam logic [1:0] T_TILE = 2'd1;
  localparam logic [1:0] T_STATE = 2'd2;

  logic                tile_req_valid;
  logic [ADDR_W-1:0]   tile_req_addr;
  logic [7:0]          tile_req_len;
  logic                tile_req_take;
  logic                tile_data_valid;
  logic                tile_data_ready;
  logic                tile_idle;

  logic                fill_req_valid;
  logic [ADDR_W-1:0]   fill_req_addr;
  logic [7:0]          fill_req_len;
  logic                fill_req_take;
  logic                fill_data_valid;
  logic                fill_data_ready;
  logic                mover_idle;

  logic [1:0]          tag_kind [TAGS];
  logic [1:0]          tag_head;
  logic [1:0]          tag_tail;
  logic [2:0]          tag_used;
  logic [1:0]          head_kind;
  logic                rd_load;
  logic                rd_fire;
  logic                burst_end;

  // The bridge's noc_ready is taken into a register here and everything in the fetch
  // engine uses that copy, because the bridge sits at the west edge and the level fans
  // out over the mover's tables. The copy lags by a cycle, which is safe because every
  // bridge handshake is gated by noc_ready inside the bridge, so a cycle in which only
  // the copy is high moves nothing.
  logic noc_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_up <= 1'b0;
    end else begin
      noc_up <= noc_ready;
    end
  end

  // read request register, state fills ahead of tiles
  assign rd_load = noc_up && !rd_req_valid && (tag_used != 3'(TAGS));
  assign fill_req_take = rd_load && fill_req_valid;
  assign tile_req_take = rd_load && !fill_req_valid && tile_req_valid;
  assign rd_fire = rd_req_valid && rd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !noc_up) begin
      rd_req_valid <= 1'b0;
    end else if (fill_req_take || tile_req_take) begin
      rd_req_valid <= 1'b1;
    end else if (rd_fire) begin
      rd_req_valid <= 1'b0;
    end
  end

  logic rd_clk;

  herse_clock_gate u_rd_gate (
    .clk      (clk),
    .enable   (fill_req_take || tile_req_take),
    .test_mode(test_mode),
    .gclk     (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_req_addr <= fill_req_valid ? fill_req_addr : tile_req_addr;
    rd_req_len <= fill_req_valid ? fill_req_len : tile_req_len;
  end

  // read tags; a configuration change turns the loader's bursts still in flight into drops
  assign head_kind = (tag_used == '0) ? T_DROP : tag_kind[tag_head];
  assign burst_end = rd_data_valid && rd_data_ready && rd_data_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !noc_up) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_used <= '0;
    end else begin
      if (fill_req_take || tile_req_take) begin
        tag_tail <= tag_tail + 2'd1;
      end
      if (burst_end) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_used <= tag_used + 3'(fill_req_take || tile_req_take) - 3'(burst_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (tiles_clear && tag_kind[t] == T_TILE) begin
        tag_kind[t] <= T_DROP;
      end
    end
    if (fill_req_take) begin
      tag_kind[tag_tail] <= T_STATE;
    end else if (tile_req_take) begin
      tag_kind[tag_tail] <= tiles_clear ? T_DROP : T_TILE;
    end
  end

  // read data routing
  assign tile_data_valid = rd_data_valid && (head_kind == T_TILE);
  assign fill_data_valid = rd_data_valid && (head_kind == T_STATE);

  always_comb begin
    case (head_kind)
      T_TILE: rd_data_ready = tile_data_ready;
      T_STATE: rd_data_ready = fill_data_ready;
      default: rd_data_ready = (tag_used != '0);
    endcase
  end

  herse_tile_loader u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .weight_base (weight_base),
    .bias_base   (bias_base),
    .tiles_clear (tiles_clear),
    .tiles_wanted(tiles_wanted),
    .noc_ready   (noc_up),
    .slice_loaded(slice_loaded),
    .wfill_valid (wfill_valid),
    .wfill_buffer(wfill_buffer),
    .wfill_bias  (wfill_bias),
    .wfill_addr  (wfill_addr),
    .wfill_data  (wfill_data),
    .wfill_shift (wfill_shift),
    .req_valid   (tile_req_valid),
    .req_addr    (tile_req_addr),
    .req_len     (tile_req_len),
    .req_take    (tile_req_take),
    .data_valid  (tile_data_valid),
    .data_ready  (tile_data_ready),
    .data        (rd_data),
    .data_error  (rd_data_error),
    .tile_error  (tile_error),
    .idle        (tile_idle)
  );

  herse_state_mover u_mover (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .noc_ready        (noc_up),
    .unit_done        (unit_done),
    .ts_start         (ts_start),
    .ts_batch         (ts_batch),
    .ckpt_low_done    (ckpt_low_done),
    .ckpt_reads_done  (ckpt_reads_done),
    .checkpoint       (checkpoint),
    .fill_pending     (fill_pending),
    .admit_valid      (admit_valid),
    .admit_slot       (admit_slot),
    .admit_resume     (admit_resume),
    .admit_area       (admit_area),
    .admit_base       (admit_base),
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
    .idle             (mover_idle),
    .sa_req_valid     (sa_req_valid),
    .sa_req_ready     (sa_req_ready),
    .sa_req_slice     (sa_req_slice),
    .sa_req_op        (sa_req_op),
    .sa_req_addr      (sa_req_addr),
    .sa_req_unit      (sa_req_unit),
    .sa_req_wdata     (sa_req_wdata),
    .sa_rsp_valid     (sa_rsp_valid),
    .sa_rsp_data      (sa_rsp_data),
    .fill_req_valid   (fill_req_valid),
    .fill_req_addr    (fill_req_addr),
    .fill_req_len     (fill_req_len),
    .fill_req_take    (fill_req_take),
    .fill_data_valid  (fill_data_valid),
    .fill_data_ready  (fill_data_ready),
    .fill_data        (rd_data),
    .fill_data_error  (rd_data_error),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_data      (wr_req_data),
    .wr_rsp_valid     (wr_rsp_valid),
    .wr_rsp_ready     (wr_rsp_ready),
    .wr_rsp_error     (wr_rsp_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_idle <= 1'b0;
    end else begin
      mem_idle <= tile_idle && mover_idle && !rd_req_valid && (tag_used == '0);
    end
  end

endmodule
