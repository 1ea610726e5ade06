// Activation broadcast: the four activation SRAMs, the pass sequencer, the refill of
// hidden halves, and the path that carries one activation word a cycle to the slices.
// The sequencer reads a whole row every eight words into the row register, which is
// the gather stage: reads come exactly eight cycles apart, so one row register serves
// all four columns. The word goes from there into the broadcast register (cycle 0), and
// one column register per column of two slices (cycle 1) drives the slices' act_ ports.
module herse_act_broadcast
  import herse_pkg::*;
#(
  parameter int REFILL_LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // timestep
  input  logic                            run_start,
  input  logic [SLOTS-1:0]                run_batch,
  input  logic [SLOTS-1:0]                run_fresh,
  input  logic [1:0]                      loaded_all,
  input  logic [1:0]                      loaded_any,
  input  logic                            ckpt_low_done,
  input  logic                            ckpt_reads_done,
  output logic [SLOTS-1:0]                input_busy,

  // frame rows
  input  logic                            frame_write_valid,
  output logic                            frame_write_ready,
  input  logic [4:0]                      frame_write_slot,
  input  logic [3:0]                      frame_write_row,
  input  logic [255:0]                    frame_write_data,

  // refill
  input  logic                            refill_start,
  input  logic [SLOTS-1:0]                refill_mask,
  input  logic [SLOTS-1:0]                refill_zero,
  input  logic                            refill_results,
  output logic                            refill_done,
  output logic [REFILL_LANES-1:0]         lane_req_valid,
  output logic [REFILL_LANES-1:0]         lane_req_first,
  input  logic [REFILL_LANES-1:0]         lane_req_ready,
  output logic [REFILL_LANES-1:0][2:0]    lane_req_slice,
  output logic [REFILL_LANES-1:0][7:0]    lane_req_addr,
  input  logic [REFILL_LANES-1:0]         lane_rsp_valid,
  input  logic [REFILL_LANES-1:0][63:0]   lane_rsp_data,
  output logic                            beat_valid,
  input  logic                            beat_ready,
  output logic                            beat_header,
  output logic [4:0]                      beat_slot,
  output logic [127:0]                    beat_data,
  output logic                            beat_last,

  // BIST
  input  logic [3:0]                      bist_sel,
  input  logic [1:0]                      bist_column,
  input  logic                            bist_ce,
  input  logic                            bist_we,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_pattern,
  output logic [255:0]                    bist_rdata,

  // column registers to the slices
  output logic [3:0]                      act_valid,
  output logic [3:0][ACT_W-1:0]           act_data,
  output logic [3:0]                      act_first,
  output logic [3:0]                      act_last,
  output logic [3:0][5:0]                 act_unit,
  output logic [3:0][4:0]                 act_slot,
  output logic [3:0]                      act_unit_last,
  output logic [3:0]                      act_fresh
);

  localparam int WORD_BITS = PASS_BITS - 5;

  // pass sequencer (P0)
  logic                 word_valid;
  logic [4:0]           word_slot;
  logic [PASS_BITS-1:0] word_index;
  logic                 word_first;
  logic                 word_last;
  logic [5:0]           word_unit;
  logic                 word_unit_last;
  logic                 word_fresh;

  herse_pass_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .run_start     (run_start),
    .run_batch     (run_batch),
    .run_fresh     (run_fresh),
    .loaded_all    (loaded_all),
    .loaded_any    (loaded_any),
    .ckpt_low_done (ckpt_low_done),
    .ckpt_reads_done(ckpt_reads_done),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_index    (word_index),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_unit     (word_unit),
    .word_unit_last(word_unit_last),
    .word_fresh    (word_fresh),
    .input_busy    (input_busy)
  );

  // refill
  logic         refill_write_valid;
  logic [4:0]   refill_write_slot;
  logic [3:0]   refill_write_row;
  logic [255:0] refill_write_data;

  herse_act_refill #(
    .LANES_USED(REFILL_LANES)
  ) u_refill (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (refill_start),
    .mask          (refill_mask),
    .zero          (refill_zero),
    .results       (refill_results),
    .done          (refill_done),
    .lane_req_valid(lane_req_valid),
    .lane_req_first(lane_req_first),
    .lane_req_ready(lane_req_ready),
    .lane_req_slice(lane_req_slice),
    .lane_req_addr (lane_req_addr),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_data (lane_rsp_data),
    .write_valid   (refill_write_valid),
    .write_slot    (refill_write_slot),
    .write_row     (refill_write_row),
    .write_data    (refill_write_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_header   (beat_header),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  // columns
  logic [3:0]        column_ready;
  logic [3:0]        read_valid;
  logic [3:0][255:0] ram_rdata;
  logic [255:0]      write_data;

  // The March pattern of a BIST write is the inverse of the previous cycle's, which is
  // the read of the same address or the write of the one before, except after the idle
  // cycle ahead of the first element. The bus carries it a cycle early on that rule, so
  // it reaches the SRAM through the column's write-data register like any other write.
  always_comb begin
    if (bist_sel != 4'd0) begin
      write_data = {128{2'b01}} ^ {256{bist_pattern ^ bist_ce}};
    end else if (refill_write_valid) begin
      write_data = refill_write_data;
    end else begin
      write_data = frame_write_data;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_column
    assign read_valid[k] = word_valid && (word_index[WORD_BITS-1:0] == '0) && (word_slot[4:3] == 2'(k));

    herse_act_column u_column (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .read_valid  (read_valid[k]),
      .read_addr   ({word_slot[2:0], word_index[PASS_BITS-1:WORD_BITS]}),
      .refill_valid(refill_write_valid && (refill_write_slot[4:3] == 2'(k))),
      .refill_any  (refill_write_valid),
      .refill_addr ({refill_write_slot[2:0], 1'b1, refill_write_row}),
      .frame_valid (frame_write_valid && (frame_write_slot[4:3] == 2'(k))),
      .frame_addr  ({frame_write_slot[2:0], 1'b0, frame_write_row}),
      .frame_ready (column_ready[k]),
      .write_data  (write_data),
      .bist_sel    (bist_sel[k]),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .ram_rdata   (ram_rdata[k])
    );
  end

  assign frame_write_ready = column_ready[frame_write_slot[4:3]];

  // word command pipeline
  typedef struct packed {
    logic                 valid;
    logic [4:0]           slot;
    logic [WORD_BITS-1:0] word;
    logic                 first;
    logic                 last;
    logic [5:0]           unit;
    logic                 unit_last;
    logic                 fresh;
  } command_t;

  command_t p1;
  command_t p2;
  command_t p3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1.valid <= 1'b0;
      p2.valid <= 1'b0;
      p3.valid <= 1'b0;
    end else begin
      p1.valid <= word_valid;
      p2.valid <= p1.valid;
      p3.valid <= p2.valid;
    end
  end

  always_ff @(posedge clk) begin
    p1.slot <= word_slot;
    p1.word <= word_index[WORD_BITS-1:0];
    p1.first <= word_first;
    p1.last <= word_last;
    p1.unit <= word_unit;
    p1.unit_last <= word_unit_last;
    p1.fresh <= word_fresh;
    p2.slot <= p1.slot;
    p2.word <= p1.word;
    p2.first <= p1.first;
    p2.last <= p1.last;
    p2.unit <= p1.unit;
    p2.unit_last <= p1.unit_last;
    p2.fresh <= p1.fresh;
    p3.slot <= p2.slot;
    p3.word <= p2.word;
    p3.first <= p2.first;
    p3.last <= p2.last;
    p3.unit <= p2.unit;
    p3.unit_last <= p2.unit_last;
    p3.fresh <= p2.fresh;
  end

  // gather into the broadcast register (cycle 0)
  logic             broadcast_valid;
  logic [ACT_W-1:0] broadcast_data;
  logic             broadcast_first;
  logic             broadcast_last;
  logic [5:0]       broadcast_unit;
  logic [4:0]       broadcast_slot;
  logic             broadcast_unit_last;
  logic             broadcast_fresh;

  // row register: the SRAM read data and one column select ahead of it. A read
  // reaches its SRAM a cycle after it is issued, through the column's access
  // register. The same select feeds the BIST engine the SRAM under test, whose
  // accesses bypass that register.
  logic         read_issued;
  logic [1:0]   read_column;
  logic         row_load;
  logic [1:0]   row_column;
  logic         row_clk;
  logic [255:0] row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      row_load <= 1'b0;
    end else begin
      read_issued <= |read_valid;
      row_load <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_column <= word_slot[4:3];
    row_column <= (bist_sel != 4'd0) ? bist_column : read_column;
  end

  assign bist_rdata = ram_rdata[row_column];

  herse_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (row_load),
    .test_mode(test_mode),
    .gclk     (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= bist_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= p3.valid;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_data <= row[p3.word * ACT_W +: ACT_W];
    broadcast_first <= p3.first;
    broadcast_last <= p3.last;
    broadcast_unit <= p3.unit;
    broadcast_slot <= p3.slot;
    broadcast_unit_last <= p3.unit_last;
    broadcast_fresh <= p3.fresh;
  end

  // column registers (cycle 1)
  for (genvar k = 0; k < 4; k++) begin : g_column_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_valid[k] <= 1'b0;
      end else begin
        act_valid[k] <= broadcast_valid;
      end
    end

    always_ff @(posedge clk) begin
      act_data[k] <= broadcast_data;
      act_first[k] <= broadcast_first;
      act_last[k] <= broadcast_last;
      act_unit[k] <= broadcast_unit;
      act_slot[k] <= broadcast_slot;
      act_unit_last[k] <= broadcast_unit_last;
      act_fresh[k] <= broadcast_fresh;
    end

    // the slice's input register is the next stage (cycle 2) and checks its own depth
    always_ff @(posedge clk) begin
      if (rst_n && act_valid[k]) begin
        assert (act_data[k] == $past(broadcast_data));
        assert (act_first[k] == $past(broadcast_first));
        assert (act_last[k] == $past(broadcast_last));
      end
    end
  end

  // cycle 0 to cycle 1 for the valid bit, from the broadcast register to every column
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (act_valid == {4{$past(broadcast_valid)}});
    end
  end

endmodule
