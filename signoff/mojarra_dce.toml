include = "signoff/mojarra_dce.limits.toml"
design = "design.json"

# flow work folder of the routed block, and the variant judged: make signoff builds the flow in
# build/flow_full as the variant base, and the timing ECO (make eco) writes the variant eco from it
[vars]
flow_work = "build/flow_full"
variant = "eco"

[files]
synth = "$flow_work/results/asap7/mojarra_dce/base/1_2_yosys.v"
odb = "$flow_work/results/asap7/mojarra_dce/$variant/6_final.odb"
gds = "$flow_work/results/asap7/mojarra_dce/$variant/6_final.gds"

# project models of the macros: plain overwrite, unknown read data after a deselected cycle
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is inserted on the database after synthesis and held off in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after global placement"

# lock-up latches where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lock-up latch holds scan data for half a cycle where a chain passes from one clock to the other"

# event FIFO pointers and reset handshake, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.write_gray", "u_event_fifo.read_gray", "u_event_fifo.write_pointer[6]", "u_event_fifo.read_pointer[6]",
        "u_event_fifo.write_reset", "u_event_fifo.read_request_q", "u_event_fifo.read_reset_q"]
gated_by = ["u_core_reset_sync.reset_n_out", "u_event_fifo.u_mgmt_reset_sync.reset_n_out"]
reason = "Gray-coded FIFO pointers and the FIFO reset handshake, each synchronizer cleared by its receiving domain's own reset; synthesis merges the Gray pointer's top bit with the binary pointer's, which is equal, and names the write side's reset register write_reset after the port that it drives"

# reset pins, asserted asynchronously and released through the reset synchronizer of their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each pin resets its own domain through its own reset synchronizer and reaches the other side of the event FIFO only through the handshake's synchronizers"

# scan ports in functional mode: held by scan_en = 0, timed on core_clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# rec_ready, a status output timed with the record interface's outside budget
[[timing.port]]
name = "rec_ready"
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 5.0

# clock and reset pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift, where the functional budgets are kept or widened
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# output bits that no record or response defines
[[allow]]
what = "constant_output"
names = ["act_data[88]", "act_data[89]", "act_data[90]", "act_data[91]", "act_data[92]", "act_data[93]", "act_data[94]", "act_data[95]", "act_kind[1]"]
reason = "the interface defines act_data up to bit 87 and act_kind values 0 and 1 only, and a field that it does not list is 0 on an output"
