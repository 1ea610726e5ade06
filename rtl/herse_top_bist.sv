// Top BIST controller. One March C- engine tests the four activation SRAMs in turn
// while the slices run their own tests, started by the same pulse. When every slice
// reports done, the 36 pass bits leave as a BIST result packet. A slice's done flag
// still high from an earlier run is ignored until it has been seen low.
module herse_top_bist
  import herse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  output logic                   busy,

  // activation SRAMs
  output logic [3:0]             bist_sel,
  output logic [1:0]             bist_column,
  output logic                   bist_ce,
  output logic                   bist_we,
  output logic [7:0]             bist_addr,
  output logic                   bist_pattern,
  input  logic [255:0]           ram_rdata,

  // slices
  output logic                   slice_start,
  input  logic [SLICES-1:0]      slice_done,
  input  logic [SLICES-1:0][3:0] slice_pass,

  // BIST result packet
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [35:0]            result_pass
);

  typedef enum logic [2:0] {
    IDLE,
    MARCH_START,
    MARCH_RUN,
    SLICES_WAIT,
    REPORT
  } state_t;

  state_t            state;
  logic [1:0]        ram;
  logic              march_start;
  logic              march_done;
  logic              march_pass;
  logic              march_seen_low;
  logic              march_sel;
  logic [3:0]        ram_pass;
  logic [SLICES-1:0] slice_seen_low;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]      march_wdata;
  // verilator lint_on UNUSEDSIGNAL

  // the activation broadcast selects the SRAM under test onto ram_rdata
  assign bist_column = ram;

  herse_bist_march #(
    .WIDTH(256)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .done      (march_done),
    .pass      (march_pass),
    .bist_sel  (march_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(march_wdata),
    .rdata     (ram_rdata)
  );

  // The March background is one bit and its inverse, so the columns take bit 1 alone
  // and rebuild the word next to their SRAMs.
  assign bist_pattern = march_wdata[1];

  // only the SRAM under test leaves functional mode
  for (genvar k = 0; k < 4; k++) begin : g_select
    assign bist_sel[k] = march_sel && (ram == 2'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ram <= 2'd0;
      busy <= 1'b0;
      march_start <= 1'b0;
      march_seen_low <= 1'b0;
      slice_start <= 1'b0;
      slice_seen_low <= '0;
      ram_pass <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      march_start <= 1'b0;
      slice_start <= 1'b0;
      slice_seen_low <= slice_seen_low | ~slice_done;

      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            slice_start <= 1'b1;
            slice_seen_low <= '0;
            ram <= 2'd0;
            state <= MARCH_START;
          end
        end

        MARCH_START: begin
          march_start <= 1'b1;
          march_seen_low <= 1'b0;
          state <= MARCH_RUN;
        end

        MARCH_RUN: begin
          if (!march_done) begin
            march_seen_low <= 1'b1;
          end
          if (march_done && march_seen_low) begin
            ram_pass[ram] <= march_pass;
            ram <= ram + 2'd1;
            if (ram == 2'd3) begin
              state <= SLICES_WAIT;
            end else begin
              state <= MARCH_START;
            end
          end
        end

        SLICES_WAIT: begin
          if ((slice_done & slice_seen_low) == '1) begin
            result_valid <= 1'b1;
            state <= REPORT;
          end
        end

        REPORT: begin
          if (result_ready) begin
            result_valid <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    result_pass[3:0] = ram_pass;
    for (int s = 0; s < SLICES; s++) begin
      result_pass[4 + 4 * s +: 4] = slice_pass[s];
    end
  end

endmodule
