// Memory BIST through the top's ports, on the final netlists of the top and its eight slices
`timescale 1ps / 1ps
module herse_bist_gate_tb;
  import herse_top_tb_pkg::*;

  localparam int CORE_PERIOD_PS = 909;
  localparam int NOC_PERIOD_PS = 1250;
  localparam longint CORE_START_PS = 1000;
  localparam longint NOC_START_PS = 1333;
  localparam longint RESET_PS = 64 * NOC_PERIOD_PS;
  localparam int SRAMS = 36;

  // The top tests its four activation SRAMs in turn and the slices test theirs at the same time, so a March C-
  // run takes about 4 x 10 x 256 cycles. The limits leave room for the SRAM selects and the result packet.
  localparam longint READY_LIMIT_CYCLES = 2_000;
  localparam longint BIST_LIMIT_CYCLES = 20_000;
  localparam int READY_FALL_CYCLES = 8;

  // Slice SRAMs as the slice netlist names them, in the order of their pass bits
  localparam string SLICE_SRAM [4] = '{"g_buffer[0].u_buffer/u_ram/u_ram", "g_buffer[1].u_buffer/u_ram/u_ram",
                                       "u_state_port/u_cell_ram/u_ram", "u_state_port/u_hidden_ram/u_ram"};
  localparam string SLICE_SRAM_NAME [4] = '{"weight buffer 0", "weight buffer 1", "cell state", "hidden state"};

  logic         clk_core;
  logic         clk_noc;
  logic         rst_core_n = 1'b0;
  logic         rst_noc_n = 1'b0;

  logic [255:0] s_axis_feat_tdata = '0;
  logic         s_axis_feat_tvalid = 1'b0;
  logic         s_axis_feat_tlast = 1'b0;
  logic         s_axis_feat_tready;

  logic [127:0] m_axis_hid_tdata;
  logic         m_axis_hid_tvalid;
  logic         m_axis_hid_tlast;
  logic         m_axis_hid_tready = 1'b1;

  // The engine reads and writes no memory in this run, so the slave takes every request and answers none.
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;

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
    .m_axi_arready     (1'b1),
    .m_axi_rdata       (256'd0),
    .m_axi_rresp       (2'd0),
    .m_axi_rlast       (1'b0),
    .m_axi_rvalid      (1'b0),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (1'b1),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (1'b1),
    .m_axi_bresp       (2'd0),
    .m_axi_bvalid      (1'b0),
    .m_axi_bready      (m_axi_bready)
  );

  // clocks
  initial begin
    clk_core = 0;
    #(CORE_START_PS);
    forever begin
      clk_core = 1;
      #(CORE_PERIOD_PS / 2);
      clk_core = 0;
      #(CORE_PERIOD_PS - CORE_PERIOD_PS / 2);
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

  longint core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH ERROR at %0t ps: %s", $time, message);
  endfunction

  function automatic string sram_path(input int index);
    if (index < 4) begin
      return $sformatf("u_act_broadcast/g_column[%0d].u_column/u_ram/u_ram", index);
    end
    return $sformatf("u_slice[%0d].%s", (index - 4) / 4, SLICE_SRAM[(index - 4) % 4]);
  endfunction

  function automatic string sram_name(input int index);
    if (index < 4) begin
      return $sformatf("top activation column %0d", index);
    end
    return $sformatf("slice %0d %s", (index - 4) / 4, SLICE_SRAM_NAME[(index - 4) % 4]);
  endfunction

  // ports watched over the whole run
  bit     armed = 0;
  bit     bist_started = 0;
  bit     ready_fell = 0;
  longint start_cycle;
  int     hid_beats = 0;
  logic [127:0] result_header;
  bit     result_last;
  longint result_cycle;

  always @(posedge clk_core) begin
    if (armed && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
      fail("memory request from an engine that holds no stream");
    end
    if (armed && m_axis_hid_tvalid && m_axis_hid_tready) begin
      hid_beats++;
      if (hid_beats == 1) begin
        result_header = m_axis_hid_tdata;
        result_last = m_axis_hid_tlast;
        result_cycle = core_cycle;
      end else begin
        fail($sformatf("result stream beat %0d, where only the BIST result was due", hid_beats));
      end
    end
    if (bist_started && hid_beats == 0) begin
      if (!s_axis_feat_tready) begin
        ready_fell = 1;
      end else if (ready_fell) begin
        fail("s_axis_feat_tready rose while BIST was running");
      end else if (core_cycle - start_cycle > READY_FALL_CYCLES) begin
        fail($sformatf("s_axis_feat_tready still high %0d cycles after the BIST start", READY_FALL_CYCLES));
        ready_fell = 1;
      end
    end
  end

  function automatic void give_up(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    int fault_sram;
    int fault_row;
    int fault_bit;
    int fault_victim;
    int fault_value;
    logic [35:0] expected;
    logic [35:0] pass;
    string bits;
    longint begin_cycle;
    string fault_path;
    string fault_name;
    int fault_takers;

    if (!$value$plusargs("fault_sram=%d", fault_sram)) begin
      fault_sram = -1;
    end
    if (!$value$plusargs("fault_row=%d", fault_row)) begin
      fault_row = 37;
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 5;
    end
    if (!$value$plusargs("fault_victim=%d", fault_victim)) begin
      fault_victim = -1;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 0;
    end
    expected = '1;
    fault_path = "";
    fault_name = "";
    fault_takers = 0;
    if ($test$plusargs("fault_every")) begin
      // Every SRAM model instance is named u_ram, so the text selects all 36.
      fault_path = "u_ram";
      fault_name = "every SRAM";
      fault_takers = SRAMS;
      expected = '0;
    end else if (fault_sram >= SRAMS) begin
      give_up($sformatf("fault_sram=%0d, there are %0d SRAMs", fault_sram, SRAMS));
    end else if (fault_sram >= 0) begin
      fault_path = sram_path(fault_sram);
      fault_name = sram_name(fault_sram);
      fault_takers = 1;
      expected[fault_sram] = 1'b0;
    end

    // The check's failing-input run gives a fault run the expectation of a clean one.
    if ($value$plusargs("expect_pass=%h", expected)) begin
      $display("expected pass bits given as %09h", expected);
    end

    // planted fault, in the SRAM models alone
    if (fault_takers == 0) begin
      $display("fault: none");
    end else if (fault_victim < 0) begin
      plant_stuck_fault(fault_path, fault_row, fault_bit, fault_value[0]);
      $display("fault: %s (%s) row %0d bit %0d stuck at %0d", fault_name, fault_path, fault_row, fault_bit,
               fault_value);
    end else begin
      plant_coupling_fault(fault_path, fault_row, fault_victim, fault_bit, 1, 1);
      $display("fault: %s (%s) bit %0d of row %0d copies every change of row %0d", fault_name, fault_path,
               fault_bit, fault_victim, fault_row);
    end

    // reset, NoC side first
    #(RESET_PS + NOC_START_PS);
    @(negedge clk_noc);
    rst_noc_n = 1;
    #(317);
    @(negedge clk_core);
    rst_core_n = 1;
    armed = 1;
    begin_cycle = core_cycle;
    while (!s_axis_feat_tready) begin
      @(posedge clk_core);
      if (core_cycle - begin_cycle > READY_LIMIT_CYCLES) begin
        give_up($sformatf("s_axis_feat_tready still low %0d cycles after reset", READY_LIMIT_CYCLES));
      end
    end

    // BIST start packet, one header beat with noise in the bits that the decoder ignores
    @(negedge clk_core);
    s_axis_feat_tdata = bist_header({$urandom(), $urandom(), $urandom(), $urandom(),
                                     $urandom(), $urandom(), $urandom(), $urandom()});
    s_axis_feat_tlast = 1;
    s_axis_feat_tvalid = 1;
    begin_cycle = core_cycle;
    do begin
      @(posedge clk_core);
      if (core_cycle - begin_cycle > READY_LIMIT_CYCLES) begin
        give_up("BIST start beat not taken");
      end
    end while (!s_axis_feat_tready);
    start_cycle = core_cycle;
    bist_started = 1;
    @(negedge clk_core);
    s_axis_feat_tvalid = 0;
    s_axis_feat_tlast = 0;
    $display("BIST start accepted in core cycle %0d", start_cycle);

    while (hid_beats == 0) begin
      @(posedge clk_core);
      if (core_cycle - start_cycle > BIST_LIMIT_CYCLES) begin
        give_up($sformatf("no BIST result packet within %0d cycles of the start", BIST_LIMIT_CYCLES));
      end
    end
    repeat (16) @(posedge clk_core);

    // result packet
    pass = result_header[99:64];
    bits = "";
    for (int i = SRAMS - 1; i >= 0; i--) begin
      bits = {bits, pass[i] ? "1" : "0"};
    end
    $display("BIST result after %0d core cycles", result_cycle - start_cycle);
    $display("BIST pass bits 35..0 %s all %0d", bits, result_header[100]);
    for (int i = 0; i < SRAMS; i++) begin
      string mark;
      mark = pass[i] === expected[i] ? "" : "  MISMATCH";
      $display("  pass %2d  %-28s %0d  expected %0d%s", i, sram_name(i), pass[i], expected[i], mark);
    end
    if (result_header[3:0] != HID_BIST) begin
      fail($sformatf("result packet of type %0d", result_header[3:0]));
    end
    if (!result_last) begin
      fail("BIST result header without tlast");
    end
    if (result_header[63:4] != '0 || result_header[127:101] != '0) begin
      fail("BIST result header has bits set outside its fields");
    end
    if (pass !== expected) begin
      fail($sformatf("pass bits %09h, expected %09h", pass, expected));
    end
    if (result_header[100] !== (pass == '1)) begin
      fail($sformatf("all-passed bit %0d with pass bits %09h", result_header[100], pass));
    end
    if (sram_fault_takers != fault_takers) begin
      fail($sformatf("%0d SRAM models took the fault planted in %s, expected %0d", sram_fault_takers, fault_path,
                     fault_takers));
    end
    if (!ready_fell) begin
      fail("s_axis_feat_tready never fell during BIST");
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
