// Stream table: 32 slots, each free, reserved, active or retiring, with the stream's
// identifier and flags. A lookup by stream_id answers the next cycle. A slot that is
// retiring, or whose stream's eou frame is stored or has run, answers as retiring, and the
// stream's next frame waits until the slot is free and then starts a new stream. A retiring slot
// becomes free once the fetch engine has nothing outstanding on it, and the fetch engine
// raises that flag a few cycles after a park request, so frees wait for a settle count.
// The last four streams whose spill failed are kept, and the decoder discards a resume
// of one of them. The identifiers have one read port, shared by the result header and
// the record of a failed stream. The port serves the slot of every spill response in the
// cycle after it, and the result header waits for that cycle.
module herse_stream_table
  import herse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // lookup
  input  logic [15:0]            lookup_id,
  output logic                   lookup_hit,
  output logic                   lookup_retiring,
  output logic [4:0]             lookup_slot,
  output logic                   lookup_failed,
  output logic                   free_any,
  output logic [4:0]             free_slot,

  // decoder
  input  logic                   reserve_valid,
  input  logic [4:0]             reserve_slot,
  input  logic [15:0]            reserve_id,
  input  logic                   reserve_park,
  input  logic                   reserve_checkpoint,
  input  logic                   reserve_resume,
  input  logic                   frame_done_valid,
  input  logic [4:0]             frame_done_slot,
  input  logic                   frame_done_eou,

  // batch former
  input  logic                   activate_valid,
  input  logic [SLOTS-1:0]       activate_mask,
  input  logic                   retire_valid,
  input  logic                   ts_start,
  input  logic [SLOTS-1:0]       ts_batch,

  // fetch engine
  input  logic                   fill_done_valid,
  input  logic [4:0]             fill_done_slot,
  input  logic                   fill_done_error,
  input  logic [SLOTS-1:0]       slot_busy,
  input  logic                   spill_rsp_valid,
  input  logic                   spill_error_valid,
  input  logic [4:0]             spill_error_slot,

  // slot state
  output logic [SLOTS-1:0]       slot_reserved,
  output logic [SLOTS-1:0]       slot_active,
  output logic [SLOTS-1:0]       slot_retiring,
  output logic [SLOTS-1:0]       frame_present,
  output logic [SLOTS-1:0]       fill_pending,
  output logic [SLOTS-1:0]       fresh,
  output logic [SLOTS-1:0]       resume,
  output logic [SLOTS-1:0]       park,
  output logic [SLOTS-1:0]       checkpoint,
  output logic [SLOTS-1:0]       ran_eou,
  output logic [5:0]             free_count,

  // identifier read port for the result header
  input  logic [4:0]             header_slot,
  output logic [15:0]            header_id,
  output logic                   header_hold
);

  typedef enum logic [1:0] {
    FREE,
    RESERVED,
    ACTIVE,
    RETIRING
  } slot_state_t;

  slot_state_t      state [SLOTS];
  logic [SLOTS-1:0][15:0] stream_id;
  logic [SLOTS-1:0] frame_eou;
  logic [SLOTS-1:0] slot_free;
  logic [1:0]       settle;

  for (genvar q = 0; q < SLOTS; q++) begin : g_decode
    assign slot_free[q] = (state[q] == FREE);
    assign slot_reserved[q] = (state[q] == RESERVED);
    assign slot_active[q] = (state[q] == ACTIVE);
    assign slot_retiring[q] = (state[q] == RETIRING);
  end

  // slot updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < SLOTS; q++) begin
        state[q] <= FREE;
      end
      frame_present <= '0;
      frame_eou <= '0;
      fill_pending <= '0;
      fresh <= '0;
      resume <= '0;
      park <= '0;
      checkpoint <= '0;
      ran_eou <= '0;
    end else begin
      for (int q = 0; q < SLOTS; q++) begin
        if (state[q] == RETIRING && !slot_busy[q] && (settle == 2'd3)) begin
          state[q] <= FREE;
        end
        if (activate_valid && activate_mask[q] && state[q] == RESERVED) begin
          state[q] <= ACTIVE;
        end
        // a retirement takes the slots of the batch whose stream ran its eou frame
        if (retire_valid && ts_batch[q] && ran_eou[q] && state[q] == ACTIVE) begin
          state[q] <= RETIRING;
        end
        if (ts_start && ts_batch[q]) begin
          frame_present[q] <= 1'b0;
          fresh[q] <= 1'b0;
          ran_eou[q] <= frame_eou[q];
        end
      end

      // a failed fill gives the slot up like a retirement
      if (fill_done_valid) begin
        fill_pending[fill_done_slot] <= 1'b0;
        if (fill_done_error && state[fill_done_slot] == RESERVED) begin
          state[fill_done_slot] <= RETIRING;
        end
      end

      if (reserve_valid) begin
        state[reserve_slot] <= RESERVED;
        park[reserve_slot] <= reserve_park;
        checkpoint[reserve_slot] <= reserve_checkpoint;
        resume[reserve_slot] <= reserve_resume;
        fill_pending[reserve_slot] <= reserve_resume;
        fresh[reserve_slot] <= !reserve_resume;
        ran_eou[reserve_slot] <= 1'b0;
      end

      if (frame_done_valid) begin
        frame_present[frame_done_slot] <= 1'b1;
        frame_eou[frame_done_slot] <= frame_done_eou;
      end
    end
  end

  // identifiers on one clock gate per slot, since they change only at a reservation
  for (genvar q = 0; q < SLOTS; q++) begin : g_stream_id
    logic id_clk;

    herse_clock_gate u_id_gate (
      .clk      (clk),
      .enable   (reserve_valid && (reserve_slot == 5'(q))),
      .test_mode(test_mode),
      .gclk     (id_clk)
    );

    logic [15:0] id;

    always_ff @(posedge id_clk) begin
      id <= reserve_id;
    end

    assign stream_id[q] = id;
  end

  // The fetch engine shows a park on slot_busy within two cycles. A failed spill also
  // restarts the count, so its slot is not freed before the failed stream is recorded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (retire_valid || (fill_done_valid && fill_done_error) || spill_error_valid) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // identifier read port
  logic        capture;
  logic        capture_error;
  logic [4:0]  capture_slot;
  logic [15:0] read_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_error <= 1'b0;
    end else begin
      capture <= spill_rsp_valid;
      capture_error <= spill_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= spill_error_slot;
  end

  assign read_id = stream_id[capture ? capture_slot : header_slot];
  assign header_id = read_id;
  assign header_hold = capture;

  // failed spills
  logic [3:0][15:0] failed_id;
  logic [3:0]       failed_valid;
  logic [1:0]       failed_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_valid <= '0;
      failed_ptr <= 2'd0;
    end else if (capture_error) begin
      failed_valid[failed_ptr] <= 1'b1;
      failed_ptr <= failed_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_error) begin
      failed_id[failed_ptr] <= read_id;
    end
  end

  // lookup
  logic [SLOTS-1:0] match;
  logic [4:0]       match_slot;
  logic [4:0]       lowest_free;
  logic [3:0]       failed_match;
  logic [5:0]       free_total;

  for (genvar q = 0; q < SLOTS; q++) begin : g_match
    assign match[q] = !slot_free[q] && (stream_id[q] == lookup_id);
  end

  for (genvar i = 0; i < 4; i++) begin : g_failed
    assign failed_match[i] = failed_valid[i] && (failed_id[i] == lookup_id);
  end

  // at most one slot holds a stream, so the index is an OR of the matches
  always_comb begin
    match_slot = 5'd0;
    for (int q = 0; q < SLOTS; q++) begin
      match_slot = match_slot | ({5{match[q]}} & 5'(q));
    end
  end

  always_comb begin
    lowest_free = 5'd0;
    for (int q = SLOTS - 1; q >= 0; q--) begin
      if (slot_free[q]) begin
        lowest_free = 5'(q);
      end
    end
  end

  always_comb begin
    free_total = 6'd0;
    for (int q = 0; q < SLOTS; q++) begin
      free_total = free_total + 6'(slot_free[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_retiring <= 1'b0;
      lookup_slot <= 5'd0;
      lookup_failed <= 1'b0;
      free_any <= 1'b0;
      free_slot <= 5'd0;
      free_count <= 6'd0;
    end else begin
      lookup_hit <= |match;
      lookup_retiring <= |(match & (slot_retiring | frame_eou));
      lookup_slot <= match_slot;
      lookup_failed <= |failed_match;
      free_any <= |slot_free;
      free_slot <= lowest_free;
      free_count <= free_total;
    end
  end

endmodule
