include = "signoff/limestone_rip.limits.toml"
design = "build/$eco_dir/src/design.json"
patience = 3

[vars]
eco_dir = "eco"

[files]
synth = "build/$eco_dir/flow/results/asap7/limestone_rip/base/1_2_yosys.v"
def = "build/$eco_dir/flow/results/asap7/limestone_rip/base/6_final.def"
gds = "build/$eco_dir/flow/results/asap7/limestone_rip/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/$eco_dir/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/$eco_dir/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/$eco_dir/src/tb/macros/fakeram7_256x34.v"]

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


[frozen]
start = "build/flow/results/asap7/limestone_rip/base/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
# frozen exceptions, written by eco/frozen_except.py from the ECO record (make eco-except)
except = [
  "_080317_",  # removed
  "_080337_",  # removed
  "_081076_",  # removed
  "_081077_",  # removed
  "_081078_",  # removed
  "_081079_",  # removed
  "_081080_",  # removed
  "_081081_",  # removed
  "_081293_",  # removed
  "_081294_",  # removed
  "_081324_",  # removed
  "_081325_",  # removed
  "_081326_",  # removed
  "_081327_",  # removed
  "_081328_",  # removed
  "_081329_",  # removed
  "_081330_",  # removed
  "_081331_",  # removed
  "_081332_",  # removed
  "_081333_",  # removed
  "_081334_",  # removed
  "_081335_",  # removed
  "_081336_",  # removed
  "_081783_",  # removed
  "_082272_",  # removed
  "_082292_",  # removed
  "_082316_",  # removed
  "_084261_",  # removed
  "_093930_",  # removed
  "_093932_",  # removed
  "_093933_",  # removed
  "_093934_",  # removed
  "_093935_",  # removed
  "_093936_",  # removed
  "_093938_",  # removed
  "_093942_",  # removed
  "_093943_",  # removed
  "_093944_",  # removed
  "_094323_",  # removed
  "_094324_",  # removed
  "_094325_",  # removed
  "_094326_",  # removed
  "_094328_",  # removed
  "_094555_",  # removed
  "_094556_",  # removed
  "_094557_",  # removed
  "_094558_",  # removed
  "_094559_",  # removed
  "_094560_",  # removed
  "_094561_",  # removed
  "_094562_",  # removed
  "_094563_",  # removed
  "_096703_",  # removed
  "_096704_",  # removed
  "_096705_",  # removed
  "_096706_",  # removed
  "_096707_",  # removed
  "_096708_",  # removed
  "_096709_",  # removed
  "_102971_",  # removed
  "_106554_",  # removed
  "_106774_",  # removed
  "_106776_",  # removed
  "_106784_",  # removed
  "_106785_",  # removed
  "_106787_",  # removed
  "_106788_",  # removed
  "_106789_",  # removed
  "_106791_",  # removed
  "_106954_",  # removed
  "_106955_",  # removed
  "_106956_",  # removed
  "_106957_",  # removed
  "_106958_",  # removed
  "_106959_",  # removed
  "_106960_",  # removed
  "_106961_",  # removed
  "_106962_",  # removed
  "_106963_",  # removed
  "_107238_",  # removed
  "_107239_",  # removed
  "_107240_",  # removed
  "_107247_",  # removed
  "_107248_",  # removed
  "_107249_",  # removed
  "_107250_",  # removed
  "_107251_",  # removed
  "_107252_",  # removed
  "_107253_",  # removed
  "_107254_",  # removed
  "_107255_",  # removed
  "_107351_",  # removed
  "_107352_",  # removed
  "_107353_",  # removed
  "_107354_",  # removed
  "_107355_",  # removed
  "_107356_",  # removed
  "_107357_",  # removed
  "_107358_",  # removed
  "_107359_",  # removed
  "_107360_",  # removed
  "_107361_",  # removed
  "_107362_",  # removed
  "_107363_",  # removed
  "_107364_",  # removed
  "_107365_",  # removed
  "_107366_",  # removed
  "_107367_",  # removed
  "_107582_",  # removed
  "_107667_",  # removed
  "_107668_",  # removed
  "_107669_",  # removed
  "_107670_",  # removed
  "_107671_",  # removed
  "_107672_",  # removed
  "_107673_",  # removed
  "_107674_",  # removed
  "_107693_",  # removed
  "_107694_",  # removed
  "_107695_",  # removed
  "_107697_",  # removed
  "_107698_",  # removed
  "_107699_",  # removed
  "_107700_",  # removed
  "_107703_",  # removed
  "_107704_",  # removed
  "_107705_",  # removed
  "_107706_",  # removed
  "_107707_",  # removed
  "_107708_",  # removed
  "_107709_",  # removed
  "_107710_",  # removed
  "_107711_",  # removed
  "_107712_",  # removed
  "_107713_",  # removed
  "_107714_",  # removed
  "_107716_",  # removed
  "_107717_",  # removed
  "_107718_",  # removed
  "_107719_",  # removed
  "_107722_",  # removed
  "_107723_",  # removed
  "_107724_",  # removed
  "_107725_",  # removed
  "_107726_",  # removed
  "_107727_",  # removed
  "_108314_",  # removed
  "_108315_",  # removed
  "_108479_",  # removed
  "_108995_",  # removed
  "_113917_",  # removed
  "_113918_",  # removed
  "_113919_",  # removed
  "_113920_",  # removed
  "_113921_",  # removed
  "_113922_",  # removed
  "_113923_",  # removed
  "_113924_",  # removed
  "_113925_",  # removed
  "_113926_",  # removed
  "_113927_",  # removed
  "_113928_",  # removed
  "_113986_",  # removed
  "_114066_",  # removed
  "_114067_",  # removed
  "_114070_",  # removed
  "_114071_",  # removed
  "_114082_",  # removed
  "_114083_",  # removed
  "_114088_",  # removed
  "_114089_",  # removed
  "_114090_",  # removed
  "_114091_",  # removed
  "_114092_",  # removed
  "_114093_",  # removed
  "_114197_",  # removed
  "_114198_",  # removed
  "_114199_",  # removed
  "_114200_",  # removed
  "_114201_",  # removed
  "_114202_",  # removed
  "_114203_",  # removed
  "_114206_",  # removed
  "_114207_",  # removed
  "_114208_",  # removed
  "_114780_",  # removed
  "_114781_",  # removed
  "load_slew40379",  # removed
  "load_slew40380",  # removed
  "load_slew40422",  # removed
  "load_slew40425",  # removed
  "load_slew40426",  # removed
  "load_slew40430",  # removed
  "load_slew40433",  # removed
  "load_slew40471",  # removed
  "load_slew40478",  # removed
  "load_slew40479",  # removed
  "load_slew40547",  # removed
  "load_slew40548",  # removed
  "load_slew40574",  # removed
  "load_slew40923",  # removed
  "load_slew40980",  # removed
  "load_slew41344",  # removed
  "rebuffer16276",  # removed
  "rebuffer16277",  # removed
  "rebuffer16419",  # removed
  "rebuffer16420",  # removed
  "rebuffer16577",  # removed
  "rebuffer16578",  # removed
  "rebuffer19144",  # removed
  "rebuffer1948",  # removed
  "rebuffer20773",  # removed
  "rebuffer22111",  # removed
  "rebuffer22113",  # removed
  "rebuffer2235",  # removed
  "rebuffer22491",  # removed
  "rebuffer22492",  # removed
  "rebuffer2252",  # removed
  "rebuffer2321",  # removed
  "rebuffer2334",  # removed
  "rebuffer23372",  # removed
  "rebuffer2338",  # removed
  "rebuffer2339",  # removed
  "rebuffer23398",  # removed
  "rebuffer23399",  # removed
  "rebuffer23400",  # removed
  "rebuffer23401",  # removed
  "rebuffer2341",  # removed
  "rebuffer2342",  # removed
  "rebuffer2345",  # removed
  "rebuffer2470",  # removed
  "rebuffer2511",  # removed
  "rebuffer2512",  # removed
  "rebuffer2516",  # removed
  "rebuffer2522",  # removed
  "rebuffer2523",  # removed
  "rebuffer2526",  # removed
  "rebuffer2528",  # removed
  "rebuffer2545",  # removed
  "rebuffer2548",  # removed
  "rebuffer2551",  # removed
  "rebuffer2552",  # removed
  "rebuffer2556",  # removed
  "rebuffer2557",  # removed
  "rebuffer2560",  # removed
  "rebuffer2601",  # removed
  "rebuffer2671",  # removed
  "rebuffer2672",  # removed
  "rebuffer2673",  # removed
  "rebuffer2675",  # removed
  "rebuffer2679",  # removed
  "rebuffer27623",  # removed
  "rebuffer32579",  # removed
  "rebuffer32580",  # removed
  "rebuffer33126",  # removed
  "rebuffer33174",  # removed
  "rebuffer33175",  # removed
  "rebuffer33195",  # removed
  "rebuffer33198",  # removed
  "rebuffer33202",  # removed
  "rebuffer33223",  # removed
  "rebuffer33224",  # removed
  "rebuffer33225",  # removed
  "rebuffer33226",  # removed
  "rebuffer33240",  # removed
  "rebuffer33247",  # removed
  "rebuffer33248",  # removed
  "rebuffer33249",  # removed
  "rebuffer33250",  # removed
  "rebuffer33259",  # removed
  "rebuffer33260",  # removed
  "rebuffer33271",  # removed
  "rebuffer33272",  # removed
  "rebuffer33273",  # removed
  "rebuffer33274",  # removed
  "rebuffer33275",  # removed
  "rebuffer33276",  # removed
  "rebuffer33285",  # removed
  "rebuffer33287",  # removed
  "rebuffer33288",  # removed
  "rebuffer33289",  # removed
  "rebuffer33290",  # removed
  "rebuffer33291",  # removed
  "rebuffer33292",  # removed
  "rebuffer33305",  # removed
  "rebuffer33516",  # removed
  "rebuffer34012",  # removed
  "rebuffer34013",  # removed
  "rebuffer34016",  # removed
  "rebuffer34018",  # removed
  "rebuffer34019",  # removed
  "rebuffer34875",  # removed
  "rebuffer34876",  # removed
  "rebuffer34884",  # removed
  "rebuffer34885",  # removed
  "rebuffer34896",  # removed
  "rebuffer34897",  # removed
  "rebuffer3499",  # removed
  "rebuffer3501",  # removed
  "rebuffer3502",  # removed
  "rebuffer3503",  # removed
  "rebuffer3539",  # removed
  "rebuffer37271",  # removed
  "rebuffer37272",  # removed
  "rebuffer37304",  # removed
  "rebuffer38159",  # removed
  "rebuffer38160",  # removed
  "rebuffer38392",  # removed
  "rebuffer38393",  # removed
  "rebuffer38394",  # removed
  "rebuffer38395",  # removed
  "rebuffer38396",  # removed
  "rebuffer38397",  # removed
  "rebuffer38603",  # removed
  "rebuffer38604",  # removed
  "rebuffer38605",  # removed
  "rebuffer38760",  # removed
  "rebuffer38761",  # removed
  "rebuffer38762",  # removed
  "rebuffer38884",  # removed
  "rebuffer38885",  # removed
  "rebuffer38886",  # removed
  "rebuffer38887",  # removed
  "rebuffer38888",  # removed
  "rebuffer39003",  # removed
  "rebuffer39004",  # removed
  "rebuffer39005",  # removed
  "rebuffer39117",  # removed
  "rebuffer42069",  # removed
  "rebuffer42070",  # removed
  "rebuffer42073",  # removed
  "rebuffer42075",  # removed
  "rebuffer42076",  # removed
  "rebuffer42157",  # removed
  "rebuffer42158",  # removed
  "rebuffer42159",  # removed
  "rebuffer42160",  # removed
  "rebuffer46936",  # removed
  "rebuffer47568",  # removed
  "rebuffer48986",  # removed
  "rebuffer48992",  # removed
  "rebuffer48993",  # removed
  "rebuffer49000",  # removed
  "rebuffer49017",  # removed
  "rebuffer49020",  # removed
  "rebuffer49021",  # removed
  "rebuffer49031",  # removed
  "rebuffer49035",  # removed
  "rebuffer49036",  # removed
  "rebuffer49037",  # removed
  "rebuffer4956",  # removed
  "rebuffer5136",  # removed
  "rebuffer5185",  # removed
  "rebuffer5189",  # removed
  "rebuffer52931",  # removed
  "rebuffer52938",  # removed
  "rebuffer53327",  # removed
  "rebuffer53387",  # removed
  "rebuffer53388",  # removed
  "rebuffer53389",  # removed
  "rebuffer54107",  # removed
  "rebuffer54108",  # removed
  "rebuffer7898",  # removed
  "rebuffer7899",  # removed
  "rebuffer7900",  # removed
  "rebuffer7901",  # removed
  "rebuffer7902",  # removed
  "rebuffer7903",  # removed
  "rebuffer7905",  # removed
  "rebuffer7906",  # removed
  "rebuffer8164",  # removed
  "rebuffer8165",  # removed
  "remap44363",  # removed
  "remap44364",  # removed
  "remap44740",  # removed
  "remap44923",  # removed
  "remap44924",  # removed
  "remap45236",  # removed
  "remap45391",  # removed
  "remap45704",  # removed
  "remap45705",  # removed
  "remap45767",  # removed
  "remap45768",  # removed
  "remap45935",  # removed
  "remap45936",  # removed
  "remap54570",  # removed
  "remap54637",  # removed
  "remap54638",  # removed
  "remap54909",  # removed
  "remap54910",  # removed
  "remap55182",  # removed
  "remap60623",  # removed
  "remap60624",  # removed
  "remap60750",  # removed
  "remap60751",  # removed
  "remap60752",  # removed
  "remap61136",  # removed
  "remap61137",  # removed
  "remap61154",  # removed
  "remap61155",  # removed
  "remap61162",  # removed
  "remap61163",  # removed
  "eco_clkbuf_0",  # added to the clock tree
  "eco_clockgate$_73",  # added to the clock tree
  "u_ahb_slave.wdata_q[16]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.level_q[0]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[1]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[2]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[3]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[4]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[5]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[6]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[7]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[8]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.level_q[9]$_DFF_P_",  # added to the clock tree
  "u_cold_queue.mark_clear_seen$_DFF_P_",  # added to the clock tree
  "u_cold_queue.mark_q[0]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[1]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[2]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[3]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[4]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[5]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[6]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[7]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[8]$_DFFE_PP_",  # added to the clock tree
  "u_cold_queue.mark_q[9]$_DFFE_PP_",  # added to the clock tree
  "u_csr_core.mark_clear_toggle_q$_DFFE_PP_",  # added to the clock tree
  "u_csr_core.request_wdata[16]$_DFFE_PP_",  # added to the clock tree
  "u_csr_core.word_select[14]$_DFFE_PP_",  # added to the clock tree
  "u_ahb_slave.hrdata_q[0]*",  # cone copied from the patched RTL
  "u_clock_control.cold_enable_q*",  # cone copied from the patched RTL
  "u_csr_core.decode_error*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[0]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[16]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[17]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[18]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[19]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[1]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[20]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[21]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[22]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[23]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[24]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[25]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[2]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[3]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[4]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[5]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[6]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[7]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[8]*",  # cone copied from the patched RTL
  "u_csr_core.rdata_q[9]*",  # cone copied from the patched RTL
  "u_ahb_slave.u_ack_sync.stage1*",  # scan input from a new flop
  "u_csr_core.budget_table[704]*",  # scan input from a new flop
]
# end of frozen exceptions
reason = "release 1.1 is a functional ECO on the routed database of release 1.0: the changed registers' cones are copied in from the patched RTL's synthesis, dead gates are swept, new cells are placed with every start cell locked and the changed nets are routed again"

# The ECO's own targets, derived in the release 1.1 run record from the size of the patch and from the
# way the ECO routes. No start cell is moved or resized.
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3800
