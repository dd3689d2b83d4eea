include = ["signoff/fse.limits.toml", "signoff/fse.power.toml"]
design = "design.json"

# Double every tool's time-out for a flat block of this size
patience = 2

# Build folder, which a run may name with -D build=FOLDER
[vars]
build = "build/fse"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_shift.sdc"]

# Ports
# Drive every input from a BUFx2 and load every output with 5 fF, in both modes.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Give the scan ports half the scan period outside the block.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray", "*rd_gray"]
reason = "Gray pointers of the ingress FIFO, each bit through its own fse_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*req_toggle", "*ack_toggle"]
reason = "request and acknowledge toggles of the ring bridge, each through an fse_sync"

[[crossing]]
scheme = "qualified"
from = ["*req_frame", "*rsp_data"]
reason = "request frame and response data of the ring bridge, held stable until the toggle that follows them has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*u_sync_*.meta"]
reason = "status flags and the resets carried into partner domains, each through its own fse_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tcp_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters through asynchronous-assert reset synchronizers of fse_reset_sync"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after synthesis"

# Registers named by element
[[retimed]]
registers = ["u_parse.u_delimiter.s5_code*", "u_parse.u_delimiter.wait_code*", "u_parse.u_delimiter.s6_code*"]
reason = "these are unpacked arrays of the field_tag_e enum, whose flops synthesis names by element and bit (s5_code[3][2]) where the RTL's reading numbers the bits flat (s5_code[17]), so the rtl check pairs none of their 480 flops; the flow proves the routed netlist equal to the RTL (make equivalence)"

[[retimed]]
registers = ["u_ring.u_core.count_low*", "u_ring.u_core.count_high*"]
reason = "the ring's event counters are unpacked arrays of 16-bit halves, whose flops synthesis names by element and bit (count_low[3][2]) where the RTL's reading numbers the bits flat, so the rtl check pairs none of their 384 flops and leaves count_full, which reads them, unproved; the flow proves the routed netlist equal to the RTL (make equivalence)"

# Power
[power]
workload = "test=workload"
