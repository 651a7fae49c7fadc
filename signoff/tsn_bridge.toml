include = "signoff/tsn_bridge.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tsn_bridge.synth.v"
def = "build/route/tsn_bridge.final.def"
gds = "build/route/tsn_bridge.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_bridge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsn_bridge.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# release 1.1: power and area recovered on the released outline and pins
# (release 1.0, run 007: 87.08 mW at the workload, 91,942 placed cells)
[[goal]]
figure = "power_mw"
max = 65.0

# release 1.8: room for the stored window lengths that an exact time left
# before each gate closes needs (requirement 6; a trial layout of release
# 1.7 with them had 87,042 placed cells)
[[goal]]
figure = "placed_cells"
max = 90000

[[mutants.keep]]
module = "clock_gate"
reason = "a wrapper around one kit clock-gate cell, with no logic of its own to mutate"

[[mutants.keep]]
module = "clock_mux"
reason = "a wrapper around one kit multiplexer cell on a clock, with no logic of its own to mutate"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are added by the layout flow; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, open while the launching clock is low"

[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are whole words, so the byte address bits are ignored, and the slave starts a transfer from psel so that a setup phase lost to the host reset synchronizer is not missed"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cross_req", "u_regs.cross_ack", "u_rx_fifo_a.rd_gray", "u_rx_fifo_a.wr_gray", "u_rx_fifo_b.rd_gray", "u_rx_fifo_b.wr_gray"]
reason = "the APB request and acknowledge levels, and the Gray-coded pointers of the receive FIFOs, each through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "presetn", "u_core_reset.held"]
reason = "both resets assert asynchronously and release through their reset synchronizers; the synchronized core reset also tells the APB side through two flops that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cross_write", "u_apb.cross_wdata", "u_apb.cross_addr"]
to = ["u_regs.write_q", "u_regs.wdata_q", "u_regs.addr_q"]
reason = "held APB access, taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_err", "u_regs.cross_rdata"]
to = ["u_apb.pslverr", "u_apb.prdata"]
reason = "held answer of the core, taken by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo_a.storage", "u_rx_fifo_b.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
