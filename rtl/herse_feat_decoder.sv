// Feature stream decoder. Beats land in a two-entry queue at the port, which lets
// tready leave a register and still run at one beat a cycle. Each packet header is
// checked and split: configuration and BIST packets act when the engine is idle, and a
// frame looks up its stream and then writes its 16 rows into the slot's input half.
// A frame for a slot whose input half is still needed waits with tready low, and so
// does a frame of a stream whose slot is retiring or has its eou frame stored or run,
// until the slot is free. A waiting frame is decided again if its slot is given up.
module herse_feat_decoder
  import herse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                slices_ready,

  // feature stream port
  input  logic [255:0]        s_axis_feat_tdata,
  input  logic                s_axis_feat_tvalid,
  input  logic                s_axis_feat_tlast,
  output logic                s_axis_feat_tready,

  input  logic                engine_idle,
  input  logic                bist_busy,

  // stream table lookup, answered one cycle later
  output logic [15:0]         lookup_id,
  input  logic                lookup_hit,
  input  logic                lookup_retiring,
  input  logic [4:0]          lookup_slot,
  input  logic                lookup_failed,
  input  logic                free_any,
  input  logic [4:0]          free_slot,
  input  logic [SLOTS-1:0]    slot_writable,

  // reservation of a slot by a first frame
  output logic                reserve_valid,
  output logic [4:0]          reserve_slot,
  output logic [15:0]         reserve_id,
  output logic                reserve_park,
  output logic                reserve_checkpoint,
  output logic                reserve_resume,
  output logic                reserve_area,
  output logic [ADDR_W-1:12]  reserve_base,

  // a complete frame is stored
  output logic                frame_done_valid,
  output logic [4:0]          frame_done_slot,
  output logic                frame_done_eou,

  // frame rows to the activation memories
  output logic                frame_write_valid,
  input  logic                frame_write_ready,
  output logic [4:0]          frame_write_slot,
  output logic [3:0]          frame_write_row,
  output logic [255:0]        frame_write_data,

  // configuration registers
  output logic [ADDR_W-1:0]   weight_base,
  output logic [ADDR_W-1:0]   bias_base,
  output logic [31:0]         frame_wait,
  output logic                config_applied,
  output logic                bist_start,

  // events for the status packet
  output logic                framing_error,
  output logic                config_refused,
  output logic                bist_refused,
  output logic                discard_valid,
  output logic [15:0]         discard_id
);

  localparam logic [3:0] TYPE_FRAME = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [3:0] TYPE_BIST = 4'd3;

  // port queue
  logic [255:0] queue_data [2];
  logic [1:0]   queue_last;
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   count;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         hold_ready;
  logic [255:0] head;
  logic         head_last;
  logic         head_valid;
  logic         next_last;

  assign push = s_axis_feat_tvalid && ready_q;
  assign head = queue_data[read_ptr];
  assign head_last = queue_last[read_ptr];
  assign head_valid = (count != 2'd0);
  assign next_last = (count == 2'd2) && queue_last[~read_ptr];
  assign s_axis_feat_tready = ready_q;

  // queue entries on their own clock gates
  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic         entry_clk;
    logic [255:0] entry_data;
    logic         entry_last;

    herse_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push && (write_ptr == 1'(e))),
      .test_mode(test_mode),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= s_axis_feat_tdata;
      entry_last <= s_axis_feat_tlast;
    end

    assign queue_data[e] = entry_data;
    assign queue_last[e] = entry_last;
  end

  // tready is set a cycle ahead, so it only rises with room for a beat that
  // arrives before the next pop is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + 2'(push) - 2'(pop);
      ready_q <= slices_ready && !hold_ready && ((3'(count) + 3'(ready_q) - 3'(pop)) <= 3'd1);
    end
  end

  // packet state
  typedef enum logic [2:0] {
    HEADER,
    LOOKUP,
    DECIDE,
    DATA,
    DROP,
    BIST_ENTER,
    BIST_RUN
  } state_t;

  typedef enum logic [1:0] {
    WRITE_HELD,
    WRITE_NEW,
    DISCARD
  } mode_t;

  state_t     state;
  mode_t      mode;
  logic [3:0] row;
  logic [4:0] slot;
  logic       frame_eou;
  logic [3:0] head_type;
  logic       beat_early_last;
  logic       beat_missing_last;
  logic       beat_good;
  logic       next_early_last;
  logic       frame_cut;
  logic       may_write;
  logic       slot_given_up;
  logic       reserve_seen;
  logic       idle_now;

  assign head_type = head[3:0];
  assign beat_early_last = head_last && (row != 4'd15);
  assign beat_missing_last = !head_last && (row == 4'd15);
  assign beat_good = !beat_early_last && !beat_missing_last;

  // A waiting frame's beats sit in the queue, so a tlast on either of them is
  // found and reported while the frame waits, not once its rows are written.
  assign next_early_last = next_last && (row < 4'd14);
  assign frame_cut = (head_valid && beat_early_last) || next_early_last;
  assign slot_given_up = (mode == WRITE_HELD) && (row == 4'd0) && (lookup_retiring || !lookup_hit);

  // A reservation reaches engine_idle two cycles after reserve_valid, through the
  // stream table and the batch former, and a packet right behind the frame must see it.
  assign idle_now = engine_idle && !reserve_valid && !reserve_seen;
  assign may_write = (mode == WRITE_NEW) || slot_writable[slot];
  assign hold_ready = (state == BIST_ENTER) || (state == BIST_RUN);

  // frame rows
  assign frame_write_valid = (state == DATA) && head_valid && beat_good && (mode != DISCARD) && may_write;
  assign frame_write_slot = slot;
  assign frame_write_row = row;
  assign frame_write_data = head;

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (state)
        HEADER,
        DROP: pop = 1'b1;
        DATA: pop = !beat_good || (mode == DISCARD) || (frame_write_valid && frame_write_ready);
        default: pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_seen <= 1'b0;
    end else begin
      reserve_seen <= reserve_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      mode <= DISCARD;
      row <= 4'd0;
      slot <= 5'd0;
      frame_eou <= 1'b0;
      lookup_id <= 16'd0;
      reserve_id <= 16'd0;
      reserve_park <= 1'b0;
      reserve_checkpoint <= 1'b0;
      reserve_resume <= 1'b0;
      reserve_area <= 1'b0;
      reserve_base <= '0;
      weight_base <= '0;
      bias_base <= '0;
      frame_wait <= 32'd1024;
      reserve_valid <= 1'b0;
      frame_done_valid <= 1'b0;
      config_applied <= 1'b0;
      bist_start <= 1'b0;
      framing_error <= 1'b0;
      config_refused <= 1'b0;
      bist_refused <= 1'b0;
      discard_valid <= 1'b0;
    end else begin
      reserve_valid <= 1'b0;
      frame_done_valid <= 1'b0;
      config_applied <= 1'b0;
      bist_start <= 1'b0;
      framing_error <= 1'b0;
      config_refused <= 1'b0;
      bist_refused <= 1'b0;
      discard_valid <= 1'b0;

      case (state)
        HEADER: begin
          if (head_valid) begin
            case (head_type)
              TYPE_FRAME: begin
                if (head_last) begin
                  framing_error <= 1'b1;
                end else begin
                  lookup_id <= head[23:8];
                  frame_eou <= head[24];
                  reserve_id <= head[23:8];
                  reserve_park <= head[25];
                  reserve_checkpoint <= head[26];
                  reserve_resume <= head[27];
                  reserve_area <= head[28];
                  reserve_base <= head[103:76];
                  row <= 4'd0;
                  state <= LOOKUP;
                end
              end
              TYPE_CONFIG: begin
                if (!head_last) begin
                  framing_error <= 1'b1;
                  state <= DROP;
                end else if (idle_now) begin
                  weight_base <= {head[103:76], 12'd0};
                  bias_base <= {head[167:136], 8'd0};
                  frame_wait <= head[223:192];
                  config_applied <= 1'b1;
                end else begin
                  config_refused <= 1'b1;
                end
              end
              TYPE_BIST: begin
                if (!head_last) begin
                  framing_error <= 1'b1;
                  state <= DROP;
                end else if (idle_now) begin
                  bist_start <= 1'b1;
                  state <= BIST_ENTER;
                end else begin
                  bist_refused <= 1'b1;
                end
              end
              default: begin
                framing_error <= 1'b1;
                if (!head_last) begin
                  state <= DROP;
                end
              end
            endcase
          end
        end

        // the table answers the cycle after lookup_id is set
        LOOKUP: begin
          state <= DECIDE;
        end

        // the slot of a first frame is taken only when its last beat is stored,
        // so a malformed first frame never holds a slot
        DECIDE: begin
          row <= 4'd0;
          state <= DATA;
          if (frame_cut) begin
            framing_error <= 1'b1;
            state <= DROP;
          end else if (lookup_retiring) begin
            state <= LOOKUP;
          end else if (lookup_hit) begin
            mode <= WRITE_HELD;
            slot <= lookup_slot;
          end else if (!free_any || (reserve_resume && lookup_failed)) begin
            mode <= DISCARD;
          end else begin
            mode <= WRITE_NEW;
            slot <= free_slot;
          end
        end

        DATA: begin
          if (pop) begin
            row <= row + 4'd1;
            if (beat_early_last) begin
              framing_error <= 1'b1;
              state <= HEADER;
            end else if (beat_missing_last) begin
              framing_error <= 1'b1;
              state <= DROP;
            end else if (row == 4'd15) begin
              state <= HEADER;
              if (mode == DISCARD) begin
                discard_valid <= 1'b1;
              end else begin
                reserve_valid <= (mode == WRITE_NEW);
                frame_done_valid <= 1'b1;
              end
            end
          end else if (next_early_last) begin
            framing_error <= 1'b1;
            state <= DROP;
          end else if (slot_given_up) begin
            state <= LOOKUP;
          end
        end

        DROP: begin
          if (head_valid && head_last) begin
            state <= HEADER;
          end
        end

        // bist_busy rises the cycle after the start
        BIST_ENTER: begin
          state <= BIST_RUN;
        end

        BIST_RUN: begin
          if (!bist_busy) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  assign reserve_slot = slot;
  assign frame_done_slot = slot;
  assign frame_done_eou = frame_eou;
  assign discard_id = reserve_id;

endmodule
