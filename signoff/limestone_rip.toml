include = "signoff/limestone_rip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/limestone_rip/base/1_2_yosys.v"
def = "build/flow/results/asap7/limestone_rip/base/6_final.def"
gds = "build/flow/results/asap7/limestone_rip/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan"

[frozen]
start = "build/flow/results/asap7/limestone_rip/base/6_1_fill.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
reason = "leakage recovery after routing swaps threshold flavours of the same footprint and nothing else"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats every burst as single transfers and ignores protection, tells NONSEQ from SEQ by no rule, and no register is wider than 12 bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_csr_core.ack_q"]
reason = "request and acknowledge levels of the four-phase configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.reset_q", "u_clock_control.rst_core_q"]
modes = ["func"]
reason = "each domain's registered reset is synchronized into the other domain, where it clears that side's half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_q", "u_ahb_slave.write_q", "u_ahb_slave.wdata_q"]
reason = "request fields held while the request level is high; the core takes them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.rdata_q", "u_csr_core.error_q"]
reason = "response held while the acknowledge level is high; the slave takes it after its synchronized acknowledge"

[[fault]]
patch = "tests/faults/lost_forward.patch"
fails = "bench:run/test=forwarding,seed=4"
release = true

[[fault]]
patch = "tests/faults/unsynchronized_request.patch"
build = "make -f Makefile -f tests/faults/faults.mk fault-netlist-only THREADS=3"
fails = "crossings:synchroniser/u_ahb_slave.request_q"
release = true

[[fault]]
name = "scan_order"
needs = ["build/flow/results/asap7/limestone_rip/base/6_final.v"]
build = "make -f Makefile -f tests/faults/faults.mk fault-scan-order"
command = "make scan-shift THREADS=3"
says = "scan flops are on the chains"

[[fault]]
name = "trunk_off_layers"
needs = ["build/flow/results/asap7/limestone_rip/base/6_final.odb"]
build = "make -f Makefile -f tests/faults/faults.mk fault-trunk-off-layers THREADS=3"
command = "make trunk-layers THREADS=3"
says = "of trunk wire on M5 M6 M7"
