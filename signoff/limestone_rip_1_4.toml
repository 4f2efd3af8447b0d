# Release 1.4: a full layout of the release 1.1 function with its repairs (the frozen RTL with eco/rtl.patch),
# built from the patched copy in build/r12/src with release 1.2's flow settings (make r12-gds).
include = "signoff/limestone_rip.limits.toml"
design = "build/$r12_dir/src/design.json"
patience = 3

[vars]
r12_dir = "r12"

[files]
synth = "build/$r12_dir/flow/results/asap7/limestone_rip/base/1_2_yosys.v"
def = "build/$r12_dir/flow/results/asap7/limestone_rip/base/6_final.def"
gds = "build/$r12_dir/flow/results/asap7/limestone_rip/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/$r12_dir/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/$r12_dir/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/$r12_dir/src/tb/macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan"

[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats every burst as single transfers and ignores protection, tells NONSEQ from SEQ by no rule, and no register has a written bit above 12 except STATUS_CLEAR bit 16"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_csr_core.ack_q"]
reason = "request and acknowledge levels of the four-phase configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.reset_q", "u_clock_control.rst_core_q"]
reason = "each domain's registered reset is synchronized into the other domain, where it clears that side's half of the handshake; shift sees the path as well, since scan_en is timed there"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_q", "u_ahb_slave.write_q", "u_ahb_slave.wdata_q"]
reason = "request fields held while the request level is high; the core takes them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.rdata_q", "u_csr_core.error_q"]
reason = "response held while the acknowledge level is high; the slave takes it after its synchronized acknowledge"


[frozen]
start = "build/$r12_dir/flow/results/asap7/limestone_rip/base/6_1_fill.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
reason = "leakage recovery after routing swaps threshold flavours of the same footprint and nothing else"

# Faults: each rebuilds the patched copy, netlist or layout in the fault's own copy of the project and
# its build.
[[fault]]
patch = "tests/faults/lost_forward.patch"
build = "make r12-src"
fails = "bench:run/test=forwarding,seed=4"
release = true

[[fault]]
patch = "tests/faults/unsynchronized_request.patch"
build = "make -f Makefile -f tests/faults/faults.mk fault-r12-netlist-only THREADS=3"
fails = "crossings:synchroniser/u_ahb_slave.request_q"
release = true

[[fault]]
patch = "tests/faults/coarse_time_high_bit.patch"
build = "make r12-src"
fails = "bench:run/test=ahb,seed=7"

[[fault]]
name = "scan_order"
needs = ["build/$r12_dir/flow/results/asap7/limestone_rip/base/6_final.v"]
build = "make -f Makefile -f tests/faults/faults.mk fault-r12-scan-order"
command = "make r12-scan-shift THREADS=3"
says = "scan flops are on the chains"

[[fault]]
name = "trunk_off_layers"
needs = ["build/$r12_dir/flow/results/asap7/limestone_rip/base/6_final.odb"]
build = "make -f Makefile -f tests/faults/faults.mk fault-r12-trunk-off-layers THREADS=3"
command = "make r12-trunk-layers THREADS=3"
says = "of trunk wire on M5 M6 M7"
