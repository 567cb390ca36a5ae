include = "signoff/chaco_cgra_s6.limits.toml"
design = "designs/chaco_cgra_s6.json"
# both clocks run in phase from the tester in shift; in func the constraints keep them apart
related_clocks = [["clk", "pclk"]]

[files]
synth = "build/chaco_cgra_s6/synth/chaco_cgra_s6.v"
def = "build/chaco_cgra_s6/layout/chaco_cgra_s6.def"
gds = "build/chaco_cgra_s6/layout/chaco_cgra_s6.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# presetn gates apb_pready, so it is timed as a pclk input from a register beside the block
[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 0.5]

# the chains carry no data in func, and the scan ports take the axi budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# shift: the scan ports take half the period, the other ports their share of it in func
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["done", "irq"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_bridge_pclk.req", "u_core.u_reg_bridge_pclk.hold", "u_core.u_reg_bridge_clk.ack", "u_core.u_reg_bridge_clk.confirm"]
reason = "request, acknowledge and link bring-up lines of the register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bridge_pclk.req_write", "u_core.u_reg_bridge_pclk.req_addr", "u_core.u_reg_bridge_pclk.req_wdata"]
reason = "loaded at the pclk edge where req rises and cleared only with req by a pclk reset; the clk half loads them once, when its synchronizer first shows req, within four clk cycles of the rise and before req can fall"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bridge_clk.ack_rdata", "u_core.u_reg_bridge_clk.ack_err"]
reason = "loaded only at the clk edge where ack rises and cleared by no reset; the pclk half reads them only on its synchronized ack, and the next load waits for a request that the pclk half raises only after it has seen ack low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously; it clears the clk reset synchronizer and the pclk half's capture of it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "outside pin, asserted asynchronously; the clk half's capture of it is cleared at once and released through two clk flops"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the burst length comes from axi_awlen, and axi_wlast is ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses and the two low address bits are ignored as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave forwards an access from its setup phase and answers in the access phase; a legal master always raises apb_penable in the cycle after setup, so its value adds nothing"

[[allow]]
what = "latch"
names = ["scan_lockup", "scan_lockup_return"]
reason = "lockup latches of scan chain 0 on each side of its pclk flops, open while their own clock is low, so that a shift between the clk and pclk trees keeps half a period for hold"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
