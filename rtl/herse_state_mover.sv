// State spill and fill between the slices' state SRAMs and card memory.
// Each slot has at most one spill job (a checkpoint or a park) and up to two queued
// checkpoints. A job clears the completion word of its target area, writes its 48 state
// beats as they become final, each read through state port B as four requests to one
// slice, and then writes the completion word, whose response makes the area the slot's
// latest. A fill reads the 48 beats and the completion word of the resume area and writes
// the state back through port B. When noc_ready falls every unanswered write is lost: a
// job starts again from its clear unless its timestep has been overtaken by the running
// one. One scan pointer visits a slot a cycle, and every use of the slot table reads the
// row under it, so the table has a single read port.
module herse_state_mover
  import herse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 noc_ready,

  input  logic                 unit_done,
  input  logic                 ts_start,
  input  logic [SLOTS-1:0]     ts_batch,
  output logic                 ckpt_low_done,
  output logic                 ckpt_reads_done,

  input  logic [SLOTS-1:0]     checkpoint,
  input  logic [SLOTS-1:0]     fill_pending,
  input  logic                 admit_valid,
  input  logic [4:0]           admit_slot,
  input  logic                 admit_resume,
  input  logic                 admit_area,
  input  logic [ADDR_W-1:12]   admit_base,
  output logic                 fill_done_valid,
  output logic [4:0]           fill_done_slot,
  output logic                 fill_done_error,
  input  logic                 park_valid,
  input  logic [4:0]           park_slot,
  input  logic [SLOTS-1:0]     park_due,
  output logic [SLOTS-1:0]     slot_busy,
  output logic                 spill_rsp_valid,
  output logic                 spill_error_valid,
  output logic [4:0]           spill_error_slot,
  output logic                 idle,
  output logic                 sa_req_valid,
  input  logic                 sa_req_ready,
  output logic [2:0]           sa_req_slice,
  output logic [1:0]           sa_req_op,
  output logic [7:0]           sa_req_addr,
  output logic [5:0]           sa_req_unit,
  output logic [63:0]          sa_req_wdata,
  input  logic                 sa_rsp_valid,
  input  logic [63:0]          sa_rsp_data,

  output logic                 fill_req_valid,
  output logic [ADDR_W-1:0]    fill_req_addr,
  output logic [7:0]           fill_req_len,
  input  logic                 fill_req_take,
  input  logic                 fill_data_valid,
  output logic                 fill_data_ready,
  input  logic [255:0]         fill_data,
  input  logic                 fill_data_error,

  output logic                 wr_req_valid,
  input  logic                 wr_req_ready,
  output logic [ADDR_W-1:0]    wr_req_addr,
  output logic [255:0]         wr_req_data,
  input  logic                 wr_rsp_valid,
  output logic                 wr_rsp_ready,
  input  logic                 wr_rsp_error
);

  localparam int BASE_W = ADDR_W - 12;
  localparam int BEATS = 48;
  localparam int LOW_STAGES = 3;
  localparam int TAG_DEPTH = 16;
  localparam int SA_LIMIT = 8;

  // job phases
  localparam logic [2:0] P_CLEAR = 3'd0;
  localparam logic [2:0] P_CLEAR_SENT = 3'd1;
  localparam logic [2:0] P_ROWS = 3'd2;
  localparam logic [2:0] P_DONE = 3'd3;
  localparam logic [2:0] P_DONE_SENT = 3'd4;

  // write kinds
  localparam logic [1:0] K_CLEAR = 2'd0;
  localparam logic [1:0] K_BEAT = 2'd1;
  localparam logic [1:0] K_LAST = 2'd2;
  localparam logic [1:0] K_DONE = 2'd3;

  // beat buffer states
  localparam logic [1:0] B_FREE = 2'd0;
  localparam logic [1:0] B_FILLING = 2'd1;
  localparam logic [1:0] B_FULL = 2'd2;
  localparam logic [1:0] B_SENDING = 2'd3;

  // fill states
  localparam logic [2:0] F_IDLE = 3'd0;
  localparam logic [2:0] F_LOOK = 3'd1;
  localparam logic [2:0] F_REQ_C = 3'd2;
  localparam logic [2:0] F_REQ_H = 3'd3;
  localparam logic [2:0] F_DATA = 3'd4;
  localparam logic [2:0] F_WAIT = 3'd5;

  // slot table
  logic [BASE_W-1:0] slot_base [SLOTS];
  logic [15:0]       slot_count [SLOTS];
  logic [SLOTS-1:0]  slot_latest;

  // spill jobs; final_all marks a job, and queued_final a queued checkpoint, whose
  // timestep started before the running one
  logic [SLOTS-1:0]  job;
  logic [SLOTS-1:0]  final_all;
  logic [SLOTS-1:0]  queued;
  logic [SLOTS-1:0]  queued_final;
  logic [SLOTS-1:0]  queued_next;
  logic [SLOTS-1:0]  job_start;
  logic [SLOTS-1:0]  failed;
  logic [2:0]        phase [SLOTS];
  logic [5:0]        beats [SLOTS];
  logic [SLOTS-1:0]  cur_batch;
  logic [SLOTS-1:0]  old_low_unread;
  logic [SLOTS-1:0]  old_unread;

  // scan pointer and the table row under it
  logic [4:0]        scan;
  logic [BASE_W-1:0] scan_base;
  logic [15:0]       scan_count;
  logic              scan_latest;
  logic [2:0]        scan_phase;
  logic [5:0]        scan_beats;

  // timestep walk
  logic [SLOTS-1:0]  walk_mask;
  logic              walk_valid;
  logic [4:0]        walk_slot;
  logic [15:0]       walk_count;
  logic [SLOTS-1:0]  walk_hit;
  logic [6:0]        units_done;
  logic [2:0]        stages_ready;

  // reader
  logic              scan_ready;
  logic              pick_valid;
  logic [4:0]        pick_slot;
  logic [5:0]        pick_beat;
  logic [BASE_W-1:0] pick_base;
  logic              pick_area;
  logic              pick_old;
  logic              pick_take;
  logic              issue_active;
  logic [4:0]        issue_slot;
  logic [5:0]        issue_beat;
  logic              issue_old;
  logic [1:0]        issue_word;
  logic              issue_start;
  logic [2:0]        issue_stage;
  logic              issue_h;
  logic [1:0]        issue_quarter;
  logic [10:0]       pick_offset;
  logic [1:0]        buf_state;
  logic [ADDR_W-1:0] buf_addr;
  logic [4:0]        buf_slot;
  logic              buf_last;
  logic              buf_drop;
  logic [255:0]      buf_data;
  logic [1:0]        rsp_word;
  logic              reader_busy;
  logic              low_busy;
  logic              any_busy;

  // completion and clear writes
  logic              svc_valid;
  logic [4:0]        svc_slot;
  logic              svc_done;
  logic [BASE_W-1:0] svc_base;
  logic              svc_area;
  logic [15:0]       svc_count;
  logic [1:0]        svc_queued;
  logic              svc_hit;

  // write request register
  logic              wr_load;
  logic              load_beat;
  logic              load_svc;
  logic              drop_beat;
  logic              wr_beat;
  logic              wr_done;
  logic [15:0]       wr_count;
  logic              wr_fire;

  // write tags
  logic [6:0]        tag_mem [TAG_DEPTH];
  logic [3:0]        tag_head;
  logic [3:0]        tag_tail;
  logic [4:0]        tag_used;
  logic              rsp_fire;
  logic [4:0]        rsp_slot;
  logic [1:0]        rsp_kind;

  // state port B
  logic              sa_owner_fill;
  logic [2:0]        sa_slice;
  logic [3:0]        sa_count;
  logic              reader_want;
  logic              fill_want;
  logic [2:0]        reader_slice;
  logic [2:0]        fill_slice;
  logic              reader_ok;
  logic              fill_ok;
  logic              choose_fill;
  logic              hold_fill;
  logic              reader_grant;
  logic              fill_grant;
  logic              sa_fire;

  // fill
  logic [2:0]        fill_state;
  logic [4:0]        fill_slot;
  logic [BASE_W-1:0] fill_base;
  logic              fill_area;
  logic              fill_error;
  logic [5:0]        fill_beat;
  logic [1:0]        fill_word;
  logic              fill_held;
  logic              fill_held_clk;
  logic [255:0]      fill_held_data;
  logic [4:0]        look_count;
  logic              look_hit;
  logic              look_restart;
  logic [15:0]       fill_count;
  logic              fill_take;
  logic              fill_finish;
  logic [3:0]        fill_hbeat;
  logic [SLOTS-1:0]  count_known;

  // ---------------------------------------------------------------
  // scan pointer: one slot a cycle, and the one read port of the table

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else begin
      scan <= scan + 5'd1;
    end
  end

  assign scan_base = slot_base[scan];
  assign scan_count = count_known[scan] ? slot_count[scan] : 16'd0;
  assign scan_latest = slot_latest[scan];
  assign scan_phase = phase[scan];
  assign scan_beats = beats[scan];

  // ---------------------------------------------------------------
  // timestep walk: count the timestep and queue a checkpoint for
  // every slot of the batch as the scan passes it

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_mask <= '0;
      walk_valid <= 1'b0;
      units_done <= '0;
      cur_batch <= '0;
    end else begin
      walk_valid <= 1'b0;
      if (ts_start) begin
        walk_mask <= ts_batch;
        cur_batch <= ts_batch;
        units_done <= '0;
      end else begin
        if (walk_mask[scan]) begin
          walk_valid <= 1'b1;
          walk_mask[scan] <= 1'b0;
        end
        if (unit_done && !units_done[6]) begin
          units_done <= units_done + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_slot <= scan;
    walk_count <= scan_count + 16'd1;
  end

  // beats 0-7 hold c of units 0-15 of each slice, 8-15 units 16-31, 16-23 h of
  // units 0-31, 24-31 and 32-39 c of units 32-47 and 48-63, 40-47 h of units 32-63
  always_comb begin
    if (units_done[6]) begin
      stages_ready = 3'd6;
    end else if (units_done >= 7'd48) begin
      stages_ready = 3'd4;
    end else if (units_done >= 7'd32) begin
      stages_ready = 3'd3;
    end else if (units_done >= 7'd16) begin
      stages_ready = 3'd1;
    end else begin
      stages_ready = 3'd0;
    end
  end

  // ---------------------------------------------------------------
  // slot table and job phases

  assign rsp_fire = wr_rsp_valid;
  assign wr_rsp_ready = 1'b1;
  assign {rsp_slot, rsp_kind} = tag_mem[tag_head];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      job_start[i] = queued[i] && !job[i];
      walk_hit[i] = walk_valid && (walk_slot == 5'(i)) && checkpoint[i];
      slot_busy[i] = job[i] || queued[i] || (walk_mask[i] && checkpoint[i]) || walk_hit[i];
      old_low_unread[i] = checkpoint[i] && ((job[i] && final_all[i] && (beats[i][5:3] < 3'(LOW_STAGES)))
                                            || (queued[i] && queued_final[i]));
      old_unread[i] = checkpoint[i] && ((job[i] && final_all[i] && (beats[i] != 6'(BEATS)))
                                        || (queued[i] && queued_final[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_latest <= '0;
      job <= '0;
      queued <= '0;
      queued_final <= '0;
      queued_next <= '0;
      final_all <= '0;
      failed <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        phase[i] <= P_CLEAR;
        beats[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (ts_start) begin
          queued_final[i] <= queued[i];
          if (job[i]) begin
            final_all[i] <= 1'b1;
          end
        end

        if (pick_take && scan == 5'(i)) begin
          beats[i] <= beats[i] + 6'd1;
        end

        if (load_svc && svc_slot == 5'(i)) begin
          phase[i] <= svc_done ? P_DONE_SENT : P_CLEAR_SENT;
        end

        if (rsp_fire && rsp_slot == 5'(i)) begin
          failed[i] <= failed[i] || wr_rsp_error;
          case (rsp_kind)
            // A clear that failed may have left an older valid completion word in
            // the area, so no row may follow it: the job ends here.
            K_CLEAR: begin
              if (wr_rsp_error) begin
                job[i] <= 1'b0;
              end else begin
                phase[i] <= P_ROWS;
              end
            end
            K_LAST: begin
              if (failed[i] || wr_rsp_error) begin
                job[i] <= 1'b0;
              end else begin
                phase[i] <= P_DONE;
              end
            end
            K_DONE: begin
              job[i] <= 1'b0;
              if (!wr_rsp_error) begin
                slot_latest[i] <= !slot_latest[i];
              end
            end
            default: begin
            end
          endcase
        end

        // A checkpoint queued behind an unfinished one waits in queued_next. It can only
        // come from the walk, and the pass sequencer holds unit 0 until the older one has
        // started, so no third one is ever needed.
        if (job_start[i]) begin
          job[i] <= 1'b1;
          final_all[i] <= queued_final[i] || ts_start;
          failed[i] <= 1'b0;
          phase[i] <= P_CLEAR;
          beats[i] <= '0;
          queued[i] <= queued_next[i] || walk_hit[i];
          queued_final[i] <= 1'b0;
          queued_next[i] <= 1'b0;
        end else if (walk_hit[i]) begin
          if (queued[i]) begin
            queued_next[i] <= 1'b1;
          end else begin
            queued[i] <= 1'b1;
          end
        end

        if (park_valid && park_slot == 5'(i)) begin
          job[i] <= 1'b1;
          final_all[i] <= 1'b1;
          failed[i] <= 1'b0;
          phase[i] <= P_CLEAR;
          beats[i] <= '0;
        end

        if (admit_valid && admit_slot == 5'(i)) begin
          slot_latest[i] <= admit_resume ? admit_area : 1'b1;
        end

        // Unanswered writes were lost with the NoC side. A job whose slot already runs
        // in a newer timestep has had its rows overwritten, so it is dropped and the
        // next checkpoint replaces it; every other job starts again from its clear.
        if (!noc_ready && job[i]) begin
          if (final_all[i] && cur_batch[i] && checkpoint[i]) begin
            job[i] <= 1'b0;
          end else begin
            failed[i] <= 1'b0;
            phase[i] <= P_CLEAR;
            beats[i] <= '0;
          end
        end
      end
    end
  end

  // Base and count of a slot sit on their own clock gates, and the walk and a finished
  // fill share one data bus, so a fill does not finish in a cycle of the walk. Instead of
  // writing a zero count, an admission clears the slot's count_known flag, and the count
  // reads as zero until the walk or a fill writes it.
  logic [15:0]      count_data;

  assign count_data = walk_valid ? walk_count : fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_known <= '0;
    end else begin
      if (fill_finish && !fill_error) begin
        count_known[fill_slot] <= 1'b1;
      end
      if (walk_valid) begin
        count_known[walk_slot] <= 1'b1;
      end
      if (admit_valid) begin
        count_known[admit_slot] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_table
    logic              admit_here;
    logic              base_clk;
    logic              count_clk;
    logic [BASE_W-1:0] base;
    logic [15:0]       count;

    assign admit_here = admit_valid && (admit_slot == 5'(i));

    herse_clock_gate u_base_gate (
      .clk      (clk),
      .enable   (admit_here),
      .test_mode(test_mode),
      .gclk     (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base <= admit_base;
    end

    assign slot_base[i] = base;

    herse_clock_gate u_count_gate (
      .clk      (clk),
      .enable   ((fill_finish && fill_slot == 5'(i) && !fill_error) || (walk_valid && walk_slot == 5'(i))),
      .test_mode(test_mode),
      .gclk     (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= count_data;
    end

    assign slot_count[i] = count;
  end

  // a checkpoint never waits behind two others
  always_ff @(posedge clk) begin
    if (rst_n && ts_start) begin
      assert (queued_next == '0);
    end
  end

  // ---------------------------------------------------------------
  // reader: pick the next final beat of the slot under the scan

  assign scan_ready = job[scan] && (scan_phase == P_ROWS)
                   && (scan_beats[5:3] < (final_all[scan] ? 3'd6 : stages_ready));
  assign pick_take = !pick_valid && scan_ready && noc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!noc_ready) begin
      pick_valid <= 1'b0;
    end else if (pick_take) begin
      pick_valid <= 1'b1;
    end else if (issue_start) begin
      pick_valid <= 1'b0;
    end
  end

  // a read still in flight when a timestep starts belongs to an older one
  always_ff @(posedge clk) begin
    if (pick_take) begin
      pick_old <= final_all[scan] || ts_start;
    end else if (ts_start) begin
      pick_old <= 1'b1;
    end
  end

  logic pick_clk;

  herse_clock_gate u_pick_gate (
    .clk      (clk),
    .enable   (pick_take),
    .test_mode(test_mode),
    .gclk     (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_slot <= scan;
    pick_beat <= scan_beats;
    pick_base <= scan_base;
    pick_area <= !scan_latest;
  end

  // memory offset of beat k: c beats at 32 * (4 * slice + quarter), h beats at
  // 1024 + 32 * (2 * slice + half)
  always_comb begin
    case (pick_beat[5:3])
      3'd0: pick_offset = {1'b0, pick_beat[2:0], 2'd0, 5'd0};
      3'd1: pick_offset = {1'b0, pick_beat[2:0], 2'd1, 5'd0};
      3'd2: pick_offset = {2'b10, pick_beat[2:0], 1'b0, 5'd0};
      3'd3: pick_offset = {1'b0, pick_beat[2:0], 2'd2, 5'd0};
      3'd4: pick_offset = {1'b0, pick_beat[2:0], 2'd3, 5'd0};
      default: pick_offset = {2'b10, pick_beat[2:0], 1'b1, 5'd0};
    endcase
  end

  assign issue_start = pick_valid && noc_ready && !issue_active && (buf_state == B_FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_word <= '0;
    end else if (issue_start) begin
      issue_active <= 1'b1;
      issue_word <= '0;
    end else if (reader_grant) begin
      issue_word <= issue_word + 2'd1;
      issue_active <= (issue_word != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_old <= pick_old || ts_start;
    end else if (ts_start) begin
      issue_old <= 1'b1;
    end
  end

  logic issue_clk;

  herse_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (issue_start),
    .test_mode(test_mode),
    .gclk     (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot <= pick_slot;
    issue_beat <= pick_beat;
    buf_addr <= {pick_base, pick_area, pick_offset};
    buf_slot <= pick_slot;
  end

  always_comb begin
    issue_stage = issue_beat[5:3];
    issue_h = (issue_stage == 3'd2) || (issue_stage == 3'd5);
    case (issue_stage)
      3'd0: issue_quarter = 2'd0;
      3'd1: issue_quarter = 2'd1;
      3'd3: issue_quarter = 2'd2;
      3'd4: issue_quarter = 2'd3;
      default: issue_quarter = {1'b0, issue_stage == 3'd5};
    endcase
  end

  assign reader_want = issue_active;
  assign reader_slice = issue_beat[2:0];

  // beat buffer: filled by the responses in order, emptied by the write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_state <= B_FREE;
      buf_last <= 1'b0;
      buf_drop <= 1'b0;
      rsp_word <= '0;
    end else begin
      if (issue_start) begin
        buf_state <= B_FILLING;
        buf_last <= (pick_beat == 6'(BEATS - 1));
        buf_drop <= 1'b0;
      end

      if (sa_rsp_valid && !sa_owner_fill) begin
        rsp_word <= rsp_word + 2'd1;
        if (rsp_word == 2'd3) begin
          buf_state <= B_FULL;
        end
      end

      if (load_beat || drop_beat) begin
        buf_state <= drop_beat ? B_FREE : B_SENDING;
      end

      if (wr_fire && wr_beat) begin
        buf_state <= B_FREE;
      end

      if (!noc_ready) begin
        if (buf_state == B_SENDING) begin
          buf_state <= B_FREE;
        end
        buf_drop <= 1'b1;
      end
    end
  end

  // beat words on their own clock gates
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    herse_clock_gate u_word_gate (
      .clk      (clk),
      .enable   (sa_rsp_valid && !sa_owner_fill && (rsp_word == 2'(w))),
      .test_mode(test_mode),
      .gclk     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= sa_rsp_data;
    end

    assign buf_data[64*w +: 64] = word;
  end

  assign reader_busy = pick_valid || issue_active || (buf_state == B_FILLING);

  // ---------------------------------------------------------------
  // clears and completion words

  assign svc_hit = job[scan] && ((scan_phase == P_CLEAR) || (scan_phase == P_DONE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      svc_valid <= 1'b0;
    end else if (!noc_ready) begin
      svc_valid <= 1'b0;
    end else if (!svc_valid) begin
      svc_valid <= svc_hit;
    end else if (load_svc) begin
      svc_valid <= 1'b0;
    end
  end

  logic svc_clk;

  herse_clock_gate u_svc_gate (
    .clk      (clk),
    .enable   (!svc_valid),
    .test_mode(test_mode),
    .gclk     (svc_clk)
  );

  always_ff @(posedge svc_clk) begin
    svc_slot <= scan;
    svc_done <= (scan_phase == P_DONE);
    svc_base <= scan_base;
    svc_area <= !scan_latest;
    svc_count <= scan_count;
    svc_queued <= 2'(queued[scan]) + 2'(queued_next[scan]);
  end

  // ---------------------------------------------------------------
  // write request: state beats first, then clears and completion words

  assign wr_fire = wr_req_valid && wr_req_ready;
  assign wr_load = noc_ready && (!wr_req_valid || wr_req_ready) && (tag_used != 5'(TAG_DEPTH));
  assign drop_beat = (buf_state == B_FULL) && buf_drop;
  assign load_beat = wr_load && (buf_state == B_FULL) && !buf_drop;
  assign load_svc = wr_load && !load_beat && svc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req_valid <= 1'b0;
    end else if (!noc_ready) begin
      wr_req_valid <= 1'b0;
    end else if (load_beat || load_svc) begin
      wr_req_valid <= 1'b1;
    end else if (wr_fire) begin
      wr_req_valid <= 1'b0;
    end
  end

  // the count of a completion word leaves out the timesteps that have started since
  logic wr_clk;

  herse_clock_gate u_wr_gate (
    .clk      (clk),
    .enable   (load_beat || load_svc),
    .test_mode(test_mode),
    .gclk     (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_req_addr <= load_beat ? buf_addr : {svc_base, svc_area, 11'd1536};
    wr_beat <= load_beat;
    wr_done <= svc_done;
    wr_count <= svc_count - 16'(svc_queued);
  end

  always_comb begin
    if (wr_beat) begin
      wr_req_data = buf_data;
    end else if (wr_done) begin
      wr_req_data = {184'd0, 8'hA5, 48'd0, wr_count};
    end else begin
      wr_req_data = '0;
    end
  end

  // write tags, answered in order
  always_ff @(posedge clk) begin
    if (!rst_n || !noc_ready) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_used <= '0;
    end else begin
      if (load_beat || load_svc) begin
        tag_tail <= tag_tail + 4'd1;
      end
      if (rsp_fire) begin
        tag_head <= tag_head + 4'd1;
      end
      tag_used <= tag_used + 5'(load_beat || load_svc) - 5'(rsp_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      tag_mem[tag_tail] <= {buf_slot, buf_last ? K_LAST : K_BEAT};
    end else if (load_svc) begin
      tag_mem[tag_tail] <= {svc_slot, svc_done ? K_DONE : K_CLEAR};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_rsp_valid <= 1'b0;
      spill_error_valid <= 1'b0;
    end else begin
      spill_rsp_valid <= rsp_fire;
      spill_error_valid <= rsp_fire && wr_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    spill_error_slot <= rsp_slot;
  end

  // ---------------------------------------------------------------
  // state port B: one client and one slice at a time, switched only
  // when every response is in

  assign reader_ok = reader_want && (sa_count != 4'(SA_LIMIT))
                  && ((sa_count == '0) || (!sa_owner_fill && sa_slice == reader_slice));
  assign fill_ok = fill_want && (sa_count != 4'(SA_LIMIT))
                && ((sa_count == '0) || (sa_owner_fill && sa_slice == fill_slice));

  // a request that was presented and not taken stays presented
  assign choose_fill = fill_ok && (hold_fill || !reader_ok);
  assign reader_grant = sa_req_ready && reader_ok && !choose_fill;
  assign fill_grant = sa_req_ready && choose_fill;
  assign sa_fire = reader_grant || fill_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_fill <= 1'b0;
    end else begin
      hold_fill <= choose_fill && !sa_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_count <= '0;
      sa_owner_fill <= 1'b0;
      sa_slice <= '0;
    end else begin
      sa_count <= sa_count + 4'(sa_fire) - 4'(sa_rsp_valid);
      if (reader_grant) begin
        sa_owner_fill <= 1'b0;
        sa_slice <= reader_slice;
      end else if (fill_grant) begin
        sa_owner_fill <= 1'b1;
        sa_slice <= fill_slice;
      end
    end
  end

  // reader requests are READ_C of four units of the slot or READ_H of one hidden row,
  // fill requests the matching writes
  always_comb begin
    sa_req_valid = reader_ok || fill_ok;
    sa_req_wdata = fill_held_data[64*fill_word +: 64];
    if (choose_fill) begin
      sa_req_slice = fill_slice;
      if (fill_beat[5]) begin
        sa_req_op = ST_WRITE_H;
        sa_req_addr = {fill_slot, fill_hbeat[0], fill_word};
        sa_req_unit = 6'd0;
      end else begin
        sa_req_op = ST_WRITE_C;
        sa_req_addr = {3'd0, fill_slot};
        sa_req_unit = {fill_beat[1:0], fill_word, 2'd0};
      end
    end else begin
      sa_req_slice = reader_slice;
      if (issue_h) begin
        sa_req_op = ST_READ_H;
        sa_req_addr = {issue_slot, issue_stage == 3'd5, issue_word};
        sa_req_unit = 6'd0;
      end else begin
        sa_req_op = ST_READ_C;
        sa_req_addr = {3'd0, issue_slot};
        sa_req_unit = {issue_quarter, issue_word, 2'd0};
      end
    end
  end

  // ---------------------------------------------------------------
  // fill: wait for spills to the same state base, read the area in two
  // bursts and write it back four words a beat

  // A state beat is taken into the held register before its words go to port B, so the
  // ready to the bridge is a register and the bridge's read-data gates see nothing of
  // port B. The completion word is checked as it is taken.

  assign fill_hbeat = fill_beat[3:0];
  assign fill_slice = fill_beat[5] ? fill_hbeat[3:1] : fill_beat[4:2];
  assign fill_want = (fill_state == F_DATA) && fill_held;
  assign fill_data_ready = (fill_state == F_DATA) && !fill_held;
  assign fill_take = fill_data_valid && fill_data_ready;
  assign fill_req_valid = noc_ready && ((fill_state == F_REQ_C) || (fill_state == F_REQ_H));
  assign fill_req_addr = {fill_base, fill_area, fill_state == F_REQ_H, 10'd0};
  assign fill_req_len = (fill_state == F_REQ_H) ? 8'd16 : 8'd31;
  assign fill_finish = (fill_state == F_WAIT) && (sa_owner_fill ? (sa_count == '0) : 1'b1) && !fill_want && !walk_valid;

  // The look passes once over every slot and starts again at each hit, so it ends after
  // 32 slots in a row without a spill to the fill's base. A spill counts from the start of
  // the boundary that requests it: a park due at this boundary, and a checkpoint that the
  // walk has still to queue. The look also starts again at the end of a timestep and at
  // ts_start, when those appear. fill_pending falls two cycles after the fill ends, so the
  // cycle of fill_done_valid starts no fill.
  assign look_hit = (slot_busy[scan] || park_due[scan]) && (scan_base == fill_base);
  assign look_restart = ts_start || (unit_done && (units_done == 7'(UNITS - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= F_IDLE;
      fill_word <= '0;
      fill_beat <= '0;
      fill_error <= 1'b0;
      fill_held <= 1'b0;
      look_count <= '0;
    end else begin
      case (fill_state)
        F_IDLE: begin
          look_count <= '0;
          if (fill_pending[scan] && !fill_done_valid) begin
            fill_state <= F_LOOK;
          end
        end
        F_LOOK: begin
          look_count <= (look_hit || look_restart) ? 5'd0 : look_count + 5'd1;
          if (!look_hit && !look_restart && look_count == 5'd31) begin
            fill_state <= F_REQ_C;
          end
        end
        F_REQ_C: begin
          fill_word <= '0;
          fill_beat <= '0;
          fill_error <= 1'b0;
          fill_held <= 1'b0;
          if (fill_req_take) begin
            fill_state <= F_REQ_H;
          end
        end
        F_REQ_H: begin
          if (!noc_ready) begin
            fill_state <= F_REQ_C;
          end else if (fill_req_take) begin
            fill_state <= F_DATA;
          end
        end
        F_DATA: begin
          if (!noc_ready) begin
            fill_held <= 1'b0;
            fill_state <= F_REQ_C;
          end else begin
            if (fill_grant) begin
              fill_word <= fill_word + 2'd1;
              if (fill_word == 2'd3) begin
                fill_held <= 1'b0;
                fill_beat <= fill_beat + 6'd1;
              end
            end
            if (fill_take) begin
              fill_error <= fill_error || fill_data_error;
              if (fill_beat == 6'(BEATS)) begin
                fill_error <= fill_error || fill_data_error || (fill_data[71:64] != 8'hA5);
                fill_state <= F_WAIT;
              end else begin
                fill_held <= 1'b1;
              end
            end
          end
        end
        F_WAIT: begin
          if (fill_finish) begin
            fill_state <= F_IDLE;
          end
        end
        default: begin
          fill_state <= F_IDLE;
        end
      endcase
    end
  end

  logic fill_clk;

  herse_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_state == F_IDLE),
    .test_mode(test_mode),
    .gclk     (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_slot <= scan;
    fill_base <= scan_base;
    fill_area <= scan_latest;
  end

  // the held register follows the read data until a beat is taken
  herse_clock_gate u_fill_held_gate (
    .clk      (clk),
    .enable   (fill_data_ready),
    .test_mode(test_mode),
    .gclk     (fill_held_clk)
  );

  always_ff @(posedge fill_held_clk) begin
    fill_held_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (fill_take && fill_beat == 6'(BEATS)) begin
      fill_count <= fill_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= fill_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_finish) begin
      fill_done_slot <= fill_slot;
      fill_done_error <= fill_error;
    end
  end

  // ---------------------------------------------------------------
  // status: checkpoint reads of older timesteps, for units 0 to 31 and for all units.
  // A read counts as taken once its beat has been issued to the slice, which answers it
  // long before the gate unit of the new timestep writes its first row.

  assign low_busy = (|old_low_unread)
                 || (pick_valid && pick_old && (pick_beat[5:3] < 3'(LOW_STAGES)))
                 || (issue_active && issue_old && (issue_beat[5:3] < 3'(LOW_STAGES)));
  assign any_busy = (|old_unread) || (pick_valid && pick_old) || (issue_active && issue_old);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ckpt_low_done <= 1'b1;
      ckpt_reads_done <= 1'b1;
      idle <= 1'b1;
    end else begin
      ckpt_low_done <= !(ts_start || low_busy);
      ckpt_reads_done <= !(ts_start || any_busy);
      idle <= !((walk_mask != '0) || walk_valid || (|job) || (|queued) || reader_busy
               || (fill_state != F_IDLE) || wr_req_valid || (tag_used != '0) || (sa_count != '0));
    end
  end

endmodule
