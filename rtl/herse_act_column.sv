// One activation SRAM (slots 8k to 8k+7, 32 rows each) with its port arbitration:
// broadcast reads first, then refill writes, then frame writes, and BIST behind the
// wrapper's own select. Refill and frame writes share one data bus across the columns,
// so a frame write also waits while the refill writes to any column.
// Every functional access reaches the SRAM a cycle after it was granted. Enables, address
// and write data are registered next to the SRAM. The write-data register also takes the
// BIST pattern, so every data pin of the macro is driven by a register beside it.
module herse_act_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         read_valid,
  input  logic [7:0]   read_addr,
  input  logic         refill_valid,
  input  logic         refill_any,
  input  logic [7:0]   refill_addr,
  input  logic         frame_valid,
  input  logic [7:0]   frame_addr,
  output logic         frame_ready,
  input  logic [255:0] write_data,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  output logic [255:0] ram_rdata
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;

  logic         access_ce;
  logic         access_we;
  logic [7:0]   access_addr;
  logic         write_clk;
  logic [255:0] write_register;

  assign frame_ready = !read_valid && !refill_any;
  assign ce = read_valid || refill_valid || frame_valid;
  assign we = !read_valid;
  assign addr = read_valid ? read_addr : (refill_valid ? refill_addr : frame_addr);

  // access register at the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 1'b0;
    end else begin
      access_ce <= ce;
    end
  end

  always_ff @(posedge clk) begin
    access_we <= we;
    access_addr <= addr;
  end

  // write data register, loaded with the bus whenever this column may write
  herse_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (refill_valid || frame_valid || bist_sel),
    .test_mode(test_mode),
    .gclk     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_register <= write_data;
  end

  herse_sram_256x256 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (access_ce),
    .we        (access_we),
    .addr      (access_addr),
    .wdata     (write_register),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .rdata     (ram_rdata)
  );

  // refill runs only between timesteps, when no broadcast read is issued, and BIST
  // takes the SRAM only while no functional access is in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && refill_valid));
      assert (!(bist_sel && access_ce));
    end
  end

endmodule
