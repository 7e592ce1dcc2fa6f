# Creedite-EXU top level: the SRAM model, modes, port budgets, power and crossings, shared by every release

[[macro]]
name = "fakeregfile_32x46"
model = ["model/exu_fault_pkg.sv", "model/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/exu_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_cluster/shift.sdc"]

# Port budgets that the limits leave to the specification
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The power manager sits beside the issue port on the north edge and gets its budget.
[[timing.port]]
name = "pm_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.375]

# In functional mode the scan ports keep the budget of their clock's interface: the core chains that of the
# issue port beside them on the north edge, the ring chain the ring's.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "refill_in_*"
modes = ["shift"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "refill_out_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

# Drivers and loads of the ports, from the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, "g_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the flow after synthesis. Each lane's scan inputs are rewired to the end of the top's segment of their chain, and with scan_en low they reach only the lane's scan multiplexers, which the lane's own run proves with scan_en low"

# Clock-domain crossings between core_clk and ring_clk, and the two asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous core reset, sampled by a three-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "asynchronous ring reset, sampled by a synchronizer in ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.cfg_req", "u_ring.u_node.count_ack", "u_ring.u_shadow.cfg_ack", "u_ring.u_shadow.cfg_loaded", "u_ring.u_shadow.count_req"]
reason = "request, acknowledge and loaded flags of the configuration and count handshakes, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.send_sleep_en", "u_ring.u_node.send_miss_weight", "u_ring.u_node.send_break_even", "u_ring.u_node.send_ramp", "u_ring.u_node.send_clear", "u_ring.u_node.send_epoch"]
reason = "configuration held by the ring node from the request's rise to the acknowledge, and loaded into the shadow on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_shadow.count_value", "u_ring.u_shadow.count_epoch"]
reason = "error count held by the core side from its request's rise to the acknowledge, and taken by the ring node on the synchronized request"

# Reserved bits of the issue word
[[allow]]
what = "unread_input"
names = ["iss_op[74]", "iss_op[75]", "iss_op[76]", "iss_op[77]", "iss_op[78]", "iss_op[79]", "iss_op[80]", "iss_op[81]", "iss_op[82]", "iss_op[83]", "iss_op[84]", "iss_op[85]", "iss_op[86]", "iss_op[87]", "iss_op[88]", "iss_op[89]", "iss_op[90]", "iss_op[91]", "iss_op[92]", "iss_op[93]", "iss_op[94]", "iss_op[95]"]
reason = "bits 74 to 95 of the issue word are reserved, and the sequencer ignores them"
