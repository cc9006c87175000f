# Symi-DE sign-off settings of every revision

design = "design.json"

[routing]
top_supply_layer = "M8"   # straps on M7 and M8, block supply pins on M8

# scan, added after synthesis
# The flops take their scan twins before placement and the chains are
# stitched after global placement, so scan_en stays low in every comparison.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# ports that the formats leave constant or unread
[[allow]]
what = "constant_output"
names = [
  "dma_req_addr[0]", "dma_req_addr[1]", "dma_req_addr[2]", "dma_req_addr[3]", "dma_req_addr[4]",
  "dma_req_addr[5]", "dma_req_addr[48]", "dma_req_addr[49]", "dma_req_addr[50]", "dma_req_addr[51]",
  "dma_req_addr[52]", "dma_req_addr[53]", "dma_req_addr[54]", "dma_req_addr[55]", "dma_req_addr[56]",
  "dma_req_addr[57]", "dma_req_addr[58]", "dma_req_addr[59]", "dma_req_addr[60]", "dma_req_addr[61]",
  "dma_req_addr[62]", "dma_req_addr[63]"
]
reason = "descriptor reads are 64-byte aligned within the ring base's 48-bit address (interface specification, send-queue state word)"

[[allow]]
what = "constant_output"
names = [
  "ctx_req_addr[0]", "ctx_req_addr[1]", "ctx_req_addr[2]", "ctx_req_addr[3]"
]
reason = "context addresses are the base plus 16 times the context number, and the base's bits 3:0 are taken as zero (interface specification, packets)"

[[allow]]
what = "unread_input"
names = [
  "tx_cpl_data[8]", "tx_cpl_data[9]", "tx_cpl_data[10]", "tx_cpl_data[11]", "tx_cpl_data[12]",
  "tx_cpl_data[13]", "tx_cpl_data[14]", "tx_cpl_data[15]", "tx_cpl_data[16]", "tx_cpl_data[17]",
  "tx_cpl_data[18]", "tx_cpl_data[19]", "tx_cpl_data[20]", "tx_cpl_data[21]", "tx_cpl_data[22]",
  "tx_cpl_data[23]", "tx_cpl_data[24]", "tx_cpl_data[25]", "tx_cpl_data[26]", "tx_cpl_data[27]",
  "tx_cpl_data[28]", "tx_cpl_data[29]", "tx_cpl_data[30]", "tx_cpl_data[31]", "tx_cpl_data[32]",
  "tx_cpl_data[33]", "tx_cpl_data[34]", "tx_cpl_data[35]", "tx_cpl_data[36]", "tx_cpl_data[37]",
  "tx_cpl_data[38]", "tx_cpl_data[39]", "tx_cpl_data[40]", "tx_cpl_data[41]", "tx_cpl_data[42]",
  "tx_cpl_data[43]", "tx_cpl_data[44]", "tx_cpl_data[45]", "tx_cpl_data[46]", "tx_cpl_data[47]",
  "tx_cpl_data[48]", "tx_cpl_data[49]", "tx_cpl_data[50]", "tx_cpl_data[51]", "tx_cpl_data[52]",
  "tx_cpl_data[53]", "tx_cpl_data[54]", "tx_cpl_data[55]", "tx_cpl_data[56]", "tx_cpl_data[57]",
  "tx_cpl_data[58]", "tx_cpl_data[59]", "tx_cpl_data[60]", "tx_cpl_data[61]", "tx_cpl_data[62]",
  "tx_cpl_data[63]"
]
reason = "a completion carries the pending index in bits 7:0, and its other bits are ignored (interface specification, descriptor output and completions)"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host_intf.read_gray[*]_reg", "u_host_intf.u_write_pointer_sync.data_in[*]_reg"]
reason = "the doorbell FIFO's pointers cross in Gray code, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["core_request_reg", "core_answer_reg", "core_up_reg", "host_request_reg", "host_answer_reg"]
reason = "the reset handshake's levels, each held until the other domain's answer returns"

[[crossing]]
scheme = "qualified"
from = ["u_host_intf.entry[*][*]_reg"]
reason = "a FIFO word is written before the write pointer passes it and is read only once the synchronized pointer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_port_sync.stage_1_reg"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches the core registers only through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset.u_port_sync.stage_1_reg"]
modes = ["func"]
reason = "host_rst_n is asynchronous and reaches the host-side registers only through the host reset synchronizer"

# power, from the bench's workload run
# The memories' own power is an estimate at 900 MHz: 3 mW for each 256x64
# or 128x64 macro and 1.5 mW for each smaller one.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_32x46 = 1.5
macro_mw.fakeram7_64x28 = 1.5

# memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# scan ports in functional mode, where the specification gives none
# The chains are stitched, so scan_in and scan_out reach registers in every
# mode. The SDC gives them 40% of their chain's clock, as for the DMA ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# port budgets in scan shift, where the specification gives none
# Scan shift moves only the chains, at 100 MHz. The functional ports keep the
# shares of the shift period that the shift SDC gives them, at least 40%.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

# stop rules of a disable or a context-base packet, with busy queues or behind
# a stalled request port, full slots or busy tags, the window of a
# write-queue packet, and a write-queue packet right behind the disable
[[extra_bench]]
top = "symi_de_tb"
files = ["tb/symi_de_tb.sv"]
plusargs = [
  "+test=stop_clear",
  "+test=stop_busy",
  "+test=stop_port",
  "+test=stop_write",
  "+test=stop_slots",
  "+test=stop_tags",
  "+test=stop_base",
  "+test=stop_window",
  "+test=stop_rewind",
  "+test=stop_port +period_ns=1.111",
  "+test=stop_busy +period_ns=1.111",
  "+test=stop_window +period_ns=1.111"
]
