# Creedite-EXU lane partition: macros, modes, port budgets and inserted scan, shared by every release

[[macro]]
name = "fakeregfile_32x46"
model = ["model/exu_fault_pkg.sv", "model/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/exu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_lane/shift.sdc"]

# Port budgets that the limits leave to the specification. Scan ports are timed in shift mode only.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other lane port faces a register of the top, so each side takes about a third of the period.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Drivers and loads of the ports, from the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the flow after synthesis"
