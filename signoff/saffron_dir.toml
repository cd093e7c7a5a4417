include = "signoff/saffron_dir.limits.toml"
design = "$design_file"
patience = 4

# The function checks with the workload's rate check left out read another design file (make
# function-rate-unchecked).
[vars]
design_file = "design.json"
power_workload = "test=workload"

[files]
synth = "build/saffron_dir/1_synth/saffron_dir.v"
odb = "build/saffron_dir/6_final/saffron_dir.odb"
gds = "build/saffron_dir/6_final/saffron_dir.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saffron_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saffron_dir.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement, then stitched again along the clock tree"

# CROSSINGS
# The register port runs in cfg_clk and the core in clk (plan, "Clocks, resets and modes"). The
# four-phase handshake passes request and acknowledge through two-flop synchronisers; the captured
# command and the read data are held steady while the other side samples them.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.core_acknowledge"]
reason = "four-phase register handshake: request into clk and acknowledge into cfg_clk, each through a dir_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_registers.captured_write", "u_registers.captured_addr", "u_registers.captured_wdata"]
reason = "the command is captured in cfg_clk before request rises and held until the acknowledge returns; the core reads it only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_registers.cfg_rdata"]
reason = "read data is written in clk with the acknowledge and held until request falls; cfg_rdata loads it only once the synchronised acknowledge is high"

# Both resets assert asynchronously and release through their own synchronisers (plan, "Clocks,
# resets and modes"). The shift mode bypasses them, so the entries hold in the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stages"]
modes = ["func"]
reason = "core reset: asynchronous assertion, released through u_core_reset_sync in clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_register_reset_sync.release_stages", "u_handshake_reset_sync.release_stages"]
modes = ["func"]
reason = "register reset: released through u_register_reset_sync in cfg_clk and through u_handshake_reset_sync in clk for the core side of the handshake"

# UNREAD INPUTS AND CONSTANT OUTPUTS
# An ack names its agent, but a collector records only the agent's group of four (interface note,
# "Coarse predictor"), so the two low agent bits are not read.
[[allow]]
what = "unread_input"
names = ["ack*_agent[0]", "ack*_agent[1]"]
reason = "acks are recorded by group of four agents; agent bits 1 and 0 select within a group"

# No configuration register holds a bit above bit 4 (interface note, "Registers").
[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "write data above bit 4 is ignored: the widest register field is COARSE_MAX_GROUPS[4:0]"

# The collector ID field is five bits wide for up to 32 collectors; this build has 16.
[[allow]]
what = "constant_output"
names = ["mc0_collector[4]", "mc1_collector[4]"]
reason = "with COLLECTORS = 16 the top bit of a collector ID is always 0"

# POWER
[power]
workload = "$power_workload"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# The scan ports stay timed against clk in functional mode, and the functional ports against scan_clk in
# shift mode, where the functional clock and reset pins are plain inputs, so that no port is left
# without a budget in either mode.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["req*", "cpl*", "mc*", "ack*", "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata",
        "clk", "cfg_clk"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The tester changes a reset at least 1 ns after scan_clk (interface note, "Resets").
[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
input_ns = [1.0, 4.0]

# Hand-off views committed at release, written by the views stage (flow/views.tcl)
[[rebuilt]]
committed = "views/saffron_dir.lef"
built = "build/saffron_dir/views/saffron_dir.lef"

[[rebuilt]]
committed = "views/saffron_dir_*.lib"
built = "build/saffron_dir/views/saffron_dir_*.lib"

[[rebuilt]]
committed = "views/saffron_dir.pin*.csv"
built = "build/saffron_dir/views/saffron_dir.pin*.csv"
