include = "signoff/herse_top.limits.toml"
design = "designs/herse_top.json"
# Every tool's time-out, times this. It was 4 up to top-signoff-6 and is 8
# from top-signoff-7 on, the last recorded run. The whole run's RTL comparison
# ended the same at both (runs/top_route6.rst), so the factor is not what
# decides that check.
patience = 8

[vars]
slice = "build/flow/herse_slice/views"
results = "build/flow/herse_top/results/asap7/herse_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The routed slice's hand-off views. CI's early run reads the placed slice's
# abstract instead (-D slice=...), which has the same pins.
[[macro]]
name = "herse_slice"
lef = "$slice/herse_slice.lef"
gds = "$slice/herse_slice.gds"
lib = { slow = "$slice/herse_slice_slow.lib", fast = "$slice/herse_slice_fast.lib", typical = "$slice/herse_slice_typ.lib" }

[[allow]]
what = "constant_output"
names = ["m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]",
  "m_axi_arburst[1]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_awburst[0]",
  "m_axi_awburst[1]", "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]",
  "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_wstrb[0]",
  "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "m_axi_wstrb[4]", "m_axi_wstrb[5]",
  "m_axi_wstrb[6]", "m_axi_wstrb[7]", "m_axi_wstrb[8]", "m_axi_wstrb[9]", "m_axi_wstrb[10]",
  "m_axi_wstrb[11]", "m_axi_wstrb[12]", "m_axi_wstrb[13]", "m_axi_wstrb[14]", "m_axi_wstrb[15]",
  "m_axi_wstrb[16]", "m_axi_wstrb[17]", "m_axi_wstrb[18]", "m_axi_wstrb[19]", "m_axi_wstrb[20]",
  "m_axi_wstrb[21]", "m_axi_wstrb[22]", "m_axi_wstrb[23]", "m_axi_wstrb[24]", "m_axi_wstrb[25]",
  "m_axi_wstrb[26]", "m_axi_wstrb[27]", "m_axi_wstrb[28]", "m_axi_wstrb[29]", "m_axi_wstrb[30]",
  "m_axi_wstrb[31]", "m_axi_wlast"]
reason = "the NoC master issues one burst shape (INCR, 32-byte beats) and single-beat writes with every byte enabled, so these AXI4 fields are fixed"

# Clock-domain crossings, all in the NoC bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_noc_bridge.core_req", "u_noc_bridge.noc_ack", "u_noc_bridge.noc_req"]
reason = "request and acknowledge of the bridge's reset handshake, each held until the other side answers, through herse_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_noc_bridge.u_rd_req_fifo.wr_gray", "u_noc_bridge.u_rd_req_fifo.wr_bin[1]", "u_noc_bridge.u_rd_req_fifo.rd_gray",
  "u_noc_bridge.u_rd_req_fifo.rd_bin[1]", "u_noc_bridge.u_wr_req_fifo.wr_gray", "u_noc_bridge.u_wr_req_fifo.rd_gray",
  "u_noc_bridge.u_rd_data_fifo.wr_gray", "u_noc_bridge.u_rd_data_fifo.wr_bin[2]", "u_noc_bridge.u_rd_data_fifo.rd_gray",
  "u_noc_bridge.u_rd_data_fifo.rd_bin[2]",
  "u_noc_bridge.u_wr_rsp_fifo.wr_gray", "u_noc_bridge.u_wr_rsp_fifo.wr_bin[2]", "u_noc_bridge.u_wr_rsp_fifo.rd_gray"]
gated_by = ["u_noc_bridge.core_req", "u_noc_bridge.core_wait", "u_noc_bridge.u_ack_to_core.q",
  "u_noc_bridge.noc_ack", "u_noc_bridge.u_req_to_noc.q", "u_noc_bridge.u_axi_master.arvalid_q",
  "u_noc_bridge.u_axi_master.awvalid_q", "u_noc_bridge.u_axi_master.wvalid_q", "u_noc_bridge.u_axi_master.b_valid_q",
  "u_noc_bridge.u_axi_master.read_bursts", "u_noc_bridge.u_axi_master.write_bursts"]
reason = "Gray pointers of the four crossing FIFOs through herse_sync2, cleared by each side's FIFO clear of the reset handshake; synthesis merges a pointer's top Gray bit with its equal binary bit, and a one-bit pointer is its own Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_noc_bridge.u_rd_req_fifo.g_entry[*].entry", "u_noc_bridge.u_wr_req_fifo.g_entry[*].entry",
  "u_noc_bridge.u_rd_data_fifo.g_entry[*].entry", "u_noc_bridge.u_wr_rsp_fifo.g_entry[*].entry"]
reason = "FIFO words, read only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["bist"]
reason = "scan_en is held low in BIST, so the scan inputs reach no flop; the chains are timed in shift mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through herse_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_noc_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the reset ports are held inactive while the chains shift"

[[mode]]
name = "func"
sdc = ["flow/herse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/herse_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/herse_top/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The block is fed from bumps over its whole area (customer's specification,
# Implementation, supply), so each rail's sources are its bumps' points on the
# M9 straps.
# generated by scripts/bump_sources.py from 6_final.odb: 46 VDD and 45 VSS bumps at a 50 um pitch, one point on each M9 strap of the bump's net under its 20 um pad
sources.VDD = [
  ["M9", 35.330, 25.000],
  ["M9", 29.080, 25.000],
  ["M9", 22.830, 25.000],
  ["M9", 16.580, 25.000],
  ["M9", 35.330, 125.000],
  ["M9", 29.080, 125.000],
  ["M9", 22.830, 125.000],
  ["M9", 16.580, 125.000],
  ["M9", 35.330, 225.000],
  ["M9", 29.080, 225.000],
  ["M9", 22.830, 225.000],
  ["M9", 16.580, 225.000],
  ["M9", 35.330, 325.000],
  ["M9", 29.080, 325.000],
  ["M9", 22.830, 325.000],
  ["M9", 16.580, 325.000],
  ["M9", 85.330, 75.000],
  ["M9", 79.080, 75.000],
  ["M9", 72.830, 75.000],
  ["M9", 66.580, 75.000],
  ["M9", 85.330, 175.000],
  ["M9", 79.080, 175.000],
  ["M9", 72.830, 175.000],
  ["M9", 66.580, 175.000],
  ["M9", 85.330, 275.000],
  ["M9", 79.080, 275.000],
  ["M9", 72.830, 275.000],
  ["M9", 66.580, 275.000],
  ["M9", 135.330, 25.000],
  ["M9", 129.080, 25.000],
  ["M9", 122.830, 25.000],
  ["M9", 116.580, 25.000],
  ["M9", 135.330, 125.000],
  ["M9", 129.080, 125.000],
  ["M9", 122.830, 125.000],
  ["M9", 116.580, 125.000],
  ["M9", 135.330, 225.000],
  ["M9", 129.080, 225.000],
  ["M9", 122.830, 225.000],
  ["M9", 116.580, 225.000],
  ["M9", 135.330, 325.000],
  ["M9", 129.080, 325.000],
  ["M9", 122.830, 325.000],
  ["M9", 116.580, 325.000],
  ["M9", 185.330, 75.000],
  ["M9", 179.080, 75.000],
  ["M9", 172.830, 75.000],
  ["M9", 166.580, 75.000],
  ["M9", 185.330, 175.000],
  ["M9", 179.080, 175.000],
  ["M9", 172.830, 175.000],
  ["M9", 166.580, 175.000],
  ["M9", 185.330, 275.000],
  ["M9", 179.080, 275.000],
  ["M9", 172.830, 275.000],
  ["M9", 166.580, 275.000],
  ["M9", 235.330, 25.000],
  ["M9", 229.080, 25.000],
  ["M9", 222.830, 25.000],
  ["M9", 216.580, 25.000],
  ["M9", 235.330, 125.000],
  ["M9", 229.080, 125.000],
  ["M9", 222.830, 125.000],
  ["M9", 216.580, 125.000],
  ["M9", 235.330, 225.000],
  ["M9", 229.080, 225.000],
  ["M9", 222.830, 225.000],
  ["M9", 216.580, 225.000],
  ["M9", 235.330, 325.000],
  ["M9", 229.080, 325.000],
  ["M9", 222.830, 325.000],
  ["M9", 216.580, 325.000],
  ["M9", 285.330, 75.000],
  ["M9", 279.080, 75.000],
  ["M9", 272.830, 75.000],
  ["M9", 266.580, 75.000],
  ["M9", 285.330, 175.000],
  ["M9", 279.080, 175.000],
  ["M9", 272.830, 175.000],
  ["M9", 266.580, 175.000],
  ["M9", 285.330, 275.000],
  ["M9", 279.080, 275.000],
  ["M9", 272.830, 275.000],
  ["M9", 266.580, 275.000],
  ["M9", 335.330, 25.000],
  ["M9", 329.080, 25.000],
  ["M9", 322.830, 25.000],
  ["M9", 316.580, 25.000],
  ["M9", 335.330, 125.000],
  ["M9", 329.080, 125.000],
  ["M9", 322.830, 125.000],
  ["M9", 316.580, 125.000],
  ["M9", 335.330, 225.000],
  ["M9", 329.080, 225.000],
  ["M9", 322.830, 225.000],
  ["M9", 316.580, 225.000],
  ["M9", 335.330, 325.000],
  ["M9", 329.080, 325.000],
  ["M9", 322.830, 325.000],
  ["M9", 316.580, 325.000],
  ["M9", 385.330, 75.000],
  ["M9", 379.080, 75.000],
  ["M9", 372.830, 75.000],
  ["M9", 366.580, 75.000],
  ["M9", 385.330, 175.000],
  ["M9", 379.080, 175.000],
  ["M9", 372.830, 175.000],
  ["M9", 366.580, 175.000],
  ["M9", 385.330, 275.000],
  ["M9", 379.080, 275.000],
  ["M9", 372.830, 275.000],
  ["M9", 366.580, 275.000],
  ["M9", 435.330, 25.000],
  ["M9", 429.080, 25.000],
  ["M9", 422.830, 25.000],
  ["M9", 416.580, 25.000],
  ["M9", 435.330, 125.000],
  ["M9", 429.080, 125.000],
  ["M9", 422.830, 125.000],
  ["M9", 416.580, 125.000],
  ["M9", 435.330, 225.000],
  ["M9", 429.080, 225.000],
  ["M9", 422.830, 225.000],
  ["M9", 416.580, 225.000],
  ["M9", 435.330, 325.000],
  ["M9", 429.080, 325.000],
  ["M9", 422.830, 325.000],
  ["M9", 416.580, 325.000],
  ["M9", 485.330, 75.000],
  ["M9", 479.080, 75.000],
  ["M9", 472.830, 75.000],
  ["M9", 466.580, 75.000],
  ["M9", 485.330, 175.000],
  ["M9", 479.080, 175.000],
  ["M9", 472.830, 175.000],
  ["M9", 466.580, 175.000],
  ["M9", 485.330, 275.000],
  ["M9", 479.080, 275.000],
  ["M9", 472.830, 275.000],
  ["M9", 466.580, 275.000],
  ["M9", 535.330, 25.000],
  ["M9", 529.080, 25.000],
  ["M9", 522.830, 25.000],
  ["M9", 516.580, 25.000],
  ["M9", 535.330, 125.000],
  ["M9", 529.080, 125.000],
  ["M9", 522.830, 125.000],
  ["M9", 516.580, 125.000],
  ["M9", 535.330, 225.000],
  ["M9", 529.080, 225.000],
  ["M9", 522.830, 225.000],
  ["M9", 516.580, 225.000],
  ["M9", 535.330, 325.000],
  ["M9", 529.080, 325.000],
  ["M9", 522.830, 325.000],
  ["M9", 516.580, 325.000],
  ["M9", 585.330, 75.000],
  ["M9", 579.080, 75.000],
  ["M9", 572.830, 75.000],
  ["M9", 566.580, 75.000],
  ["M9", 585.330, 175.000],
  ["M9", 579.080, 175.000],
  ["M9", 572.830, 175.000],
  ["M9", 566.580, 175.000],
  ["M9", 585.330, 275.000],
  ["M9", 579.080, 275.000],
  ["M9", 572.830, 275.000],
  ["M9", 566.580, 275.000],
  ["M9", 629.080, 25.000],
  ["M9", 622.830, 25.000],
  ["M9", 616.580, 25.000],
  ["M9", 629.080, 125.000],
  ["M9", 622.830, 125.000],
  ["M9", 616.580, 125.000],
  ["M9", 629.080, 225.000],
  ["M9", 622.830, 225.000],
  ["M9", 616.580, 225.000],
  ["M9", 629.080, 325.000],
  ["M9", 622.830, 325.000],
  ["M9", 616.580, 325.000],
]
sources.VSS = [
  ["M9", 33.330, 75.000],
  ["M9", 27.080, 75.000],
  ["M9", 20.830, 75.000],
  ["M9", 14.580, 75.000],
  ["M9", 33.330, 175.000],
  ["M9", 27.080, 175.000],
  ["M9", 20.830, 175.000],
  ["M9", 14.580, 175.000],
  ["M9", 33.330, 275.000],
  ["M9", 27.080, 275.000],
  ["M9", 20.830, 275.000],
  ["M9", 14.580, 275.000],
  ["M9", 83.330, 25.000],
  ["M9", 77.080, 25.000],
  ["M9", 70.830, 25.000],
  ["M9", 64.580, 25.000],
  ["M9", 83.330, 125.000],
  ["M9", 77.080, 125.000],
  ["M9", 70.830, 125.000],
  ["M9", 64.580, 125.000],
  ["M9", 83.330, 225.000],
  ["M9", 77.080, 225.000],
  ["M9", 70.830, 225.000],
  ["M9", 64.580, 225.000],
  ["M9", 83.330, 325.000],
  ["M9", 77.080, 325.000],
  ["M9", 70.830, 325.000],
  ["M9", 64.580, 325.000],
  ["M9", 133.330, 75.000],
  ["M9", 127.080, 75.000],
  ["M9", 120.830, 75.000],
  ["M9", 114.580, 75.000],
  ["M9", 133.330, 175.000],
  ["M9", 127.080, 175.000],
  ["M9", 120.830, 175.000],
  ["M9", 114.580, 175.000],
  ["M9", 133.330, 275.000],
  ["M9", 127.080, 275.000],
  ["M9", 120.830, 275.000],
  ["M9", 114.580, 275.000],
  ["M9", 183.330, 25.000],
  ["M9", 177.080, 25.000],
  ["M9", 170.830, 25.000],
  ["M9", 164.580, 25.000],
  ["M9", 183.330, 125.000],
  ["M9", 177.080, 125.000],
  ["M9", 170.830, 125.000],
  ["M9", 164.580, 125.000],
  ["M9", 183.330, 225.000],
  ["M9", 177.080, 225.000],
  ["M9", 170.830, 225.000],
  ["M9", 164.580, 225.000],
  ["M9", 183.330, 325.000],
  ["M9", 177.080, 325.000],
  ["M9", 170.830, 325.000],
  ["M9", 164.580, 325.000],
  ["M9", 233.330, 75.000],
  ["M9", 227.080, 75.000],
  ["M9", 220.830, 75.000],
  ["M9", 214.580, 75.000],
  ["M9", 233.330, 175.000],
  ["M9", 227.080, 175.000],
  ["M9", 220.830, 175.000],
  ["M9", 214.580, 175.000],
  ["M9", 233.330, 275.000],
  ["M9", 227.080, 275.000],
  ["M9", 220.830, 275.000],
  ["M9", 214.580, 275.000],
  ["M9", 283.330, 25.000],
  ["M9", 277.080, 25.000],
  ["M9", 270.830, 25.000],
  ["M9", 264.580, 25.000],
  ["M9", 283.330, 125.000],
  ["M9", 277.080, 125.000],
  ["M9", 270.830, 125.000],
  ["M9", 264.580, 125.000],
  ["M9", 283.330, 225.000],
  ["M9", 277.080, 225.000],
  ["M9", 270.830, 225.000],
  ["M9", 264.580, 225.000],
  ["M9", 283.330, 325.000],
  ["M9", 277.080, 325.000],
  ["M9", 270.830, 325.000],
  ["M9", 264.580, 325.000],
  ["M9", 333.330, 75.000],
  ["M9", 327.080, 75.000],
  ["M9", 320.830, 75.000],
  ["M9", 314.580, 75.000],
  ["M9", 333.330, 175.000],
  ["M9", 327.080, 175.000],
  ["M9", 320.830, 175.000],
  ["M9", 314.580, 175.000],
  ["M9", 333.330, 275.000],
  ["M9", 327.080, 275.000],
  ["M9", 320.830, 275.000],
  ["M9", 314.580, 275.000],
  ["M9", 383.330, 25.000],
  ["M9", 377.080, 25.000],
  ["M9", 370.830, 25.000],
  ["M9", 364.580, 25.000],
  ["M9", 383.330, 125.000],
  ["M9", 377.080, 125.000],
  ["M9", 370.830, 125.000],
  ["M9", 364.580, 125.000],
  ["M9", 383.330, 225.000],
  ["M9", 377.080, 225.000],
  ["M9", 370.830, 225.000],
  ["M9", 364.580, 225.000],
  ["M9", 383.330, 325.000],
  ["M9", 377.080, 325.000],
  ["M9", 370.830, 325.000],
  ["M9", 364.580, 325.000],
  ["M9", 433.330, 75.000],
  ["M9", 427.080, 75.000],
  ["M9", 420.830, 75.000],
  ["M9", 414.580, 75.000],
  ["M9", 433.330, 175.000],
  ["M9", 427.080, 175.000],
  ["M9", 420.830, 175.000],
  ["M9", 414.580, 175.000],
  ["M9", 433.330, 275.000],
  ["M9", 427.080, 275.000],
  ["M9", 420.830, 275.000],
  ["M9", 414.580, 275.000],
  ["M9", 483.330, 25.000],
  ["M9", 477.080, 25.000],
  ["M9", 470.830, 25.000],
  ["M9", 464.580, 25.000],
  ["M9", 483.330, 125.000],
  ["M9", 477.080, 125.000],
  ["M9", 470.830, 125.000],
  ["M9", 464.580, 125.000],
  ["M9", 483.330, 225.000],
  ["M9", 477.080, 225.000],
  ["M9", 470.830, 225.000],
  ["M9", 464.580, 225.000],
  ["M9", 483.330, 325.000],
  ["M9", 477.080, 325.000],
  ["M9", 470.830, 325.000],
  ["M9", 464.580, 325.000],
  ["M9", 533.330, 75.000],
  ["M9", 527.080, 75.000],
  ["M9", 520.830, 75.000],
  ["M9", 514.580, 75.000],
  ["M9", 533.330, 175.000],
  ["M9", 527.080, 175.000],
  ["M9", 520.830, 175.000],
  ["M9", 514.580, 175.000],
  ["M9", 533.330, 275.000],
  ["M9", 527.080, 275.000],
  ["M9", 520.830, 275.000],
  ["M9", 514.580, 275.000],
  ["M9", 583.330, 25.000],
  ["M9", 577.080, 25.000],
  ["M9", 570.830, 25.000],
  ["M9", 564.580, 25.000],
  ["M9", 583.330, 125.000],
  ["M9", 577.080, 125.000],
  ["M9", 570.830, 125.000],
  ["M9", 564.580, 125.000],
  ["M9", 583.330, 225.000],
  ["M9", 577.080, 225.000],
  ["M9", 570.830, 225.000],
  ["M9", 564.580, 225.000],
  ["M9", 583.330, 325.000],
  ["M9", 577.080, 325.000],
  ["M9", 570.830, 325.000],
  ["M9", 564.580, 325.000],
  ["M9", 633.330, 75.000],
  ["M9", 627.080, 75.000],
  ["M9", 620.830, 75.000],
  ["M9", 614.580, 75.000],
  ["M9", 633.330, 175.000],
  ["M9", 627.080, 175.000],
  ["M9", 620.830, 175.000],
  ["M9", 614.580, 175.000],
  ["M9", 633.330, 275.000],
  ["M9", 627.080, 275.000],
  ["M9", 620.830, 275.000],
  ["M9", 614.580, 275.000],
]

# Scan ports: budgets of the test interface, the same in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.450]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "s_axis_feat_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "m_axis_hid_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
