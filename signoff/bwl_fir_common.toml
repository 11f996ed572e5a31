# Settings shared by release 1.1, its ECO, the 1.25 GHz grade and the 16-tap derivative

# Scan ports in functional mode, where the specification gives them no budget. Each gets 100 ps outside
# the block, so the ends of the chains are timed as port registers in this mode too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Reset first, because test mode bypasses its synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode drives the sample clock reset straight from rst_n, and the tester holds rst_n steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously; two flip-flops with an asynchronous clear release it in the sample clock domain, and two with an asynchronous set carry it into the bus clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.switch_request*"]
reason = "the switch request is a level held until the acknowledge returns, sampled by a two-flop synchronizer on the sample clock"

[[crossing]]
scheme = "qualified"
from = ["*coef_shadow*"]
reason = "the shadow registers are loaded before the request rises and hold until the acknowledge falls; the active registers copy them only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch.switch_ack*"]
reason = "the acknowledge is a level held until the request falls, sampled by a two-flop synchronizer on the bus clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has the scan ports unconnected"

# Register port bits that never change
[[allow]]
what = "constant_output"
names = ["hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has a field in these bits, and ID has 0 there, so they always read 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, so only htrans[1] is decoded; a coefficient word has 28 bits, and bits 31:28 of a write are ignored"
