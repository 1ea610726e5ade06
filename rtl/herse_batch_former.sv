// Batch former. It runs the boundary between timesteps: refill and results for the
// slots that ran, retirement with park requests, joining of reserved slots, the wait
// for frames, the status packet and the start of the next timestep. A timestep ends
// when slice 0 has reported all 64 units done. With no active slot it loops on the
// join step. A reserved slot with its frame stored there starts a gather, and every slot
// then ready joins once frame_wait cycles have passed or all 32 are ready, so streams
// that arrive together start as one batch. Slots stay reserved while we gather, because
// the refill of a joining slot would hold up the frame writes. A configuration or BIST packet
// refused while it idles gets a status packet of its own; one refused during a
// timestep is reported with the next timestep.
module herse_batch_former
  import herse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          frame_wait,

  // stream table
  input  logic [SLOTS-1:0]     slot_reserved,
  input  logic [SLOTS-1:0]     slot_active,
  input  logic [SLOTS-1:0]     slot_retiring,
  input  logic [SLOTS-1:0]     frame_present,
  input  logic [SLOTS-1:0]     fill_pending,
  input  logic [SLOTS-1:0]     resume,
  input  logic [SLOTS-1:0]     park,
  input  logic [SLOTS-1:0]     checkpoint,
  input  logic [SLOTS-1:0]     ran_eou,
  input  logic [5:0]           free_count,
  output logic                 activate_valid,
  output logic [SLOTS-1:0]     activate_mask,
  output logic                 retire_valid,

  // timestep
  output logic                 ts_start,
  output logic [SLOTS-1:0]     ts_batch,
  output logic [31:0]          run_number,
  input  logic                 unit_done,
  output logic                 tiles_wanted,

  // fetch engine
  input  logic                 mem_idle,
  output logic                 park_valid,
  output logic [4:0]           park_slot,
  output logic [SLOTS-1:0]     park_due,
  input  logic                 fill_done_valid,
  input  logic [4:0]           fill_done_slot,
  input  logic                 fill_done_error,
  input  logic                 spill_error_valid,
  input  logic [4:0]           spill_error_slot,
  input  logic                 tile_error,

  // refill of hidden halves
  output logic                 refill_start,
  output logic [SLOTS-1:0]     refill_mask,
  output logic [SLOTS-1:0]     refill_zero,
  output logic                 refill_results,
  input  logic                 refill_done,

  // decoder events and idle
  input  logic                 framing_error,
  input  logic                 config_refused,
  input  logic                 bist_refused,
  input  logic                 discard_valid,
  input  logic [15:0]          discard_id,
  input  logic                 bist_busy,
  output logic                 engine_idle,

  // status packet
  output logic                 status_valid,
  input  logic                 status_ready,
  output logic [31:0]          status_timestep,
  output logic [5:0]           status_free,
  output logic                 status_discard,
  output logic [15:0]          status_discard_id,
  output logic                 status_framing,
  output logic                 status_config_refused,
  output logic                 status_bist_refused,
  output logic                 status_tile_error,
  output logic [4:0]           status_batch_minus_one,
  output logic [SLOTS-1:0]     status_slot_errors
);

  typedef enum logic [3:0] {
    RUN,
    REFILL_RAN,
    REFILL_RAN_WAIT,
    RETIRE,
    JOIN,
    GATHER,
    JOIN_WAIT,
    WAIT,
    LATCH,
    COUNT,
    STATUS,
    IDLE_STATUS
  } state_t;

  state_t           state;
  logic [6:0]       units_done;
  logic [31:0]      timer;
  logic             timer_expired;
  logic [31:0]      ts_count;
  logic [SLOTS-1:0] park_todo;
  logic [SLOTS-1:0] joiners;
  logic [SLOTS-1:0] ready_slots;
  logic [4:0]       park_next;
  logic [5:0]       batch_total;
  logic             status_taken;
  logic             idle_loop;
  logic             idle_refusal;
  logic             gathered;

  assign idle_loop = ((slot_active | slot_reserved) == '0) && ((state == JOIN) || (state == WAIT));

  assign joiners = slot_reserved & frame_present & ~fill_pending;
  assign ready_slots = slot_active & frame_present;
  assign status_taken = status_valid && status_ready;

  always_comb begin
    park_next = 5'd0;
    for (int q = SLOTS - 1; q >= 0; q--) begin
      if (park_todo[q]) begin
        park_next = 5'(q);
      end
    end
  end

  always_comb begin
    batch_total = 6'd0;
    for (int q = 0; q < SLOTS; q++) begin
      batch_total = batch_total + 6'(ts_batch[q]);
    end
  end

  // boundary sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= JOIN;
      units_done <= 7'd0;
      timer <= 32'd0;
      ts_count <= 32'd0;
      ts_batch <= '0;
      park_todo <= '0;
      ts_start <= 1'b0;
      activate_valid <= 1'b0;
      activate_mask <= '0;
      retire_valid <= 1'b0;
      park_valid <= 1'b0;
      park_slot <= 5'd0;
      refill_start <= 1'b0;
      refill_mask <= '0;
      refill_zero <= '0;
      refill_results <= 1'b0;
      status_valid <= 1'b0;
      status_batch_minus_one <= 5'd0;
      gathered <= 1'b0;
    end else begin
      ts_start <= 1'b0;
      activate_valid <= 1'b0;
      retire_valid <= 1'b0;
      park_valid <= 1'b0;
      refill_start <= 1'b0;
      if (state != RUN) begin
        timer <= timer + 32'd1;
      end

      case (state)
        RUN: begin
          if (unit_done) begin
            units_done <= units_done + 7'd1;
            if (units_done == 7'(UNITS - 1)) begin
              timer <= 32'd0;
              park_todo <= ts_batch & ran_eou & park & ~checkpoint;
              state <= REFILL_RAN;
            end
          end
        end

        REFILL_RAN: begin
          refill_start <= 1'b1;
          refill_mask <= ts_batch;
          refill_zero <= '0;
          refill_results <= 1'b1;
          state <= REFILL_RAN_WAIT;
        end

        REFILL_RAN_WAIT: begin
          if (refill_done) begin
            state <= RETIRE;
          end
        end

        RETIRE: begin
          if (park_todo != '0) begin
            park_valid <= 1'b1;
            park_slot <= park_next;
            park_todo[park_next] <= 1'b0;
          end else begin
            retire_valid <= 1'b1;
            state <= JOIN;
          end
        end

        JOIN: begin
          if (slot_active == '0) begin
            timer <= 32'd0;
          end
          if ((joiners != '0) && (slot_active == '0) && !gathered) begin
            state <= GATHER;
          end else if (joiners != '0) begin
            gathered <= 1'b0;
            activate_valid <= 1'b1;
            activate_mask <= joiners;
            refill_start <= 1'b1;
            refill_mask <= joiners;
            refill_zero <= joiners & ~resume;
            refill_results <= 1'b0;
            state <= JOIN_WAIT;
          end else if (((slot_active | slot_reserved) == '0) && idle_refusal) begin
            status_batch_minus_one <= 5'd0;
            status_valid <= 1'b1;
            state <= IDLE_STATUS;
          end else begin
            state <= WAIT;
          end
        end

        GATHER: begin
          if ((joiners == '1) || timer_expired) begin
            gathered <= 1'b1;
            state <= JOIN;
          end
        end

        IDLE_STATUS: begin
          if (status_ready) begin
            status_valid <= 1'b0;
            state <= JOIN;
          end
        end

        JOIN_WAIT: begin
          if (refill_done) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (slot_active == '0) begin
            state <= JOIN;
          end else if ((ready_slots != '0) && ((ready_slots == slot_active) || timer_expired)) begin
            state <= LATCH;
          end else if (timer_expired) begin
            timer <= 32'd0;
            state <= JOIN;
          end
        end

        LATCH: begin
          ts_batch <= ready_slots;
          state <= COUNT;
        end

        COUNT: begin
          status_batch_minus_one <= 5'(batch_total - 6'd1);
          status_valid <= 1'b1;
          state <= STATUS;
        end

        STATUS: begin
          if (status_ready) begin
            status_valid <= 1'b0;
            ts_start <= 1'b1;
            ts_count <= ts_count + 32'd1;
            units_done <= 7'd0;
            state <= RUN;
          end
        end

        default: begin
          state <= JOIN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_refusal <= 1'b0;
    end else if (idle_loop && (config_refused || bist_refused)) begin
      idle_refusal <= 1'b1;
    end else if (status_taken) begin
      idle_refusal <= 1'b0;
    end
  end

  // the expiry is one cycle late, which only lengthens the wait by a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_expired <= 1'b0;
    end else begin
      timer_expired <= (timer >= frame_wait) && ((state == WAIT) || (state == GATHER));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_wanted <= 1'b0;
      engine_idle <= 1'b0;
    end else begin
      tiles_wanted <= (state == RUN) || (slot_active != '0) || (slot_reserved != '0);
      engine_idle <= ((slot_reserved | slot_active | slot_retiring) == '0) && mem_idle && !bist_busy
                     && ((state == JOIN) || (state == WAIT)) && !activate_valid;
    end
  end

  // The parks of a boundary count as outstanding spills from its start, so a fill of
  // the same base that starts while the results go out waits for them. The slot that
  // park_valid presents is still counted, because the state mover takes its job only
  // on the next edge.
  always_comb begin
    park_due = park_todo;
    if (park_valid) begin
      park_due[park_slot] = 1'b1;
    end
  end

  // Result packets leave between the end of a timestep and the next status packet, while
  // ts_count is one past the number of the timestep that produced them.
  assign run_number = ts_count - 32'd1;

  // status fields gathered since the last status packet
  assign status_timestep = ts_count;
  assign status_free = free_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_discard <= 1'b0;
      status_discard_id <= 16'd0;
      status_framing <= 1'b0;
      status_config_refused <= 1'b0;
      status_bist_refused <= 1'b0;
      status_tile_error <= 1'b0;
      status_slot_errors <= '0;
    end else begin
      if (status_taken) begin
        status_discard <= 1'b0;
        status_framing <= 1'b0;
        status_config_refused <= 1'b0;
        status_bist_refused <= 1'b0;
        status_tile_error <= 1'b0;
        status_slot_errors <= '0;
      end
      if (discard_valid) begin
        status_discard <= 1'b1;
        status_discard_id <= discard_id;
      end
      if (framing_error) begin
        status_framing <= 1'b1;
      end
      if (config_refused) begin
        status_config_refused <= 1'b1;
      end
      if (bist_refused) begin
        status_bist_refused <= 1'b1;
      end
      if (tile_error) begin
        status_tile_error <= 1'b1;
      end
      if (fill_done_valid && fill_done_error) begin
        status_slot_errors[fill_done_slot] <= 1'b1;
      end
      if (spill_error_valid) begin
        status_slot_errors[spill_error_slot] <= 1'b1;
      end
    end
  end

endmodule
