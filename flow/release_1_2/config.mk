# Flow settings of release 1.2: release 1.0's settings, with the changes below. Each change names the
# report line that justifies it in the release 1.2 run record (runs/release_1_2.rst).
include $(PROJECT_DIR)/flow/config.mk

# scan_en: the shift mode of sign-off times it against both clocks, and a change at the fabric clock's
# registers missed hold into the core's gated registers by up to 185 ps at SS (release 1.3 record)
export FLOW_SCAN_FREE = both

# SRAM clocks: a buffer hung on a tap 116 um from the cold queue's first SRAM and moved halfway gave
# 61.7 ps at the SRAM's clock pin once routed (release 1.3 record), so far taps get a repeater halfway
export SRAM_CLOCK_REPEATERS = 1

# pins: every signal pin at release 1.0's position and layer, from the committed pin table, ahead of
# the timing-driven placement; the edge regions of flow/pins.tcl are not needed
export PRE_IO_PLACEMENT_TCL =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/release_1_2/place_skip_io.tcl

# placement: the timing-driven placement's repair added 16% of the cell area (GPL-0107) and kept 22,000
# buffers and inverters, of which 14,000 sat on paths with 100 ps of setup slack or more at the end of
# attempts 1 to 3 (release 1.2 record, diagnosis). Kept only at overflow 0.2 and below (attempts 1 to 3),
# it came at 0.2 with the same area; kept not at all (attempt 4), the resize put in 14,159 buffers for
# slew and the tree's setup repair 19,096, so placement keeps its repair at 0.2 and below.
export GPL_KEEP_OVERFLOW = 0.2

# hold: the second hold pass, at the slow corner's derate, padded 1,502 ends that met hold narrowly
# (RSZ-9495) after global routing; just under 0 it mends only what misses there
export HOLD_SECOND_PASS_MARGIN = -0.1

# setup: leakage recovery keeps 14 ps in hand (release 1.0: 10 ps), and starts from 16 ps, for the
# 16 ps goal at sign-off, which read 2.9 to 6 ps more than the flow's extraction in earlier runs
export LEAKAGE_RECOVERY_FLOOR  = 14
export LEAKAGE_RECOVERY_TARGET = 16

# hold after global routing alone: on attempt 1 the hold cells put in after the tree, on placement's
# estimated wires, padded data ends by 16 ps (median) whose hold slack at the end was 38 ps, and SRAM
# write-data ends by 29 ps whose slack was 44 ps (release 1.2 record, diagnosis of run 38)
export HOLD_REPAIR_AFTER_CTS = 0

# placement density: the cells and macros fill 62% of the core, and at a density of 0.62 the cells
# spread evenly over all of it (layout picture); at 0.75 the placed wire fell by 8.5% (791,490 to
# 725,972 um) and the tree's setup repair put in 1,000 fewer buffers (trial of attempt 2)
export PLACE_DENSITY = 0.75

# flavours ahead of hold repair: on attempt 2 hold repair after global routing still put in 3,344 cells,
# while leakage recovery later slows most data cells anyway (94,859 cells in attempt 1); cells with
# setup slack to spare take the slower flavour on the global routes first (flavour_before_hold.tcl)
export FLAVOUR_BEFORE_HOLD = 1

# hold margin: at 10 ps the worst fast-corner hold ended at 9.7 to 9.9 ps in attempts 1 to 3 (sign-off
# 9.45 to 9.67 ps, scan hops from a flop's QN to the next SI), under the 12 ps goal; at 13 ps (attempt 5)
# it ended at 11.89 ps in the flow, for 71 more hold cells than at 10 ps; 16 ps
export HOLD_SLACK_MARGIN = 16

# setup repair after the tree and on the global routes: sizes, pin swaps and faster flavours first, and
# buffers only where these fall short (SETUP_SIZES_FIRST). On attempts 1 to 5 the repair after the tree
# put in 6,494 to 7,514 buffers in one pass for 243 to 277 failing ends (the enables of clock gates and
# SRAM addresses), while the block uses 1% SLVT against its 25% cap and its idle ratio is 7.3% against 15%.
export SETUP_SIZES_FIRST = 1

# area and power: giving the setup slack beyond the target to area and power (set_opt_config
# -spend_slack, SPEND_SLACK=1 in attempt 7) saved 86 um2 and 433 cells against attempt 6 but built a
# tree of 3,388 cells against 2,863 and read 122.36 mW against 121.97 at sign-off; it is left off
export SPEND_SLACK = 0

# clock tree: leaf clusters of up to 24 sinks (attempt 8, run 45) built 2,609 clock cells against 2,863
# and cut the cells' power at SS by 1.25 mW against release 1.1, but its sign-off run read setup +12.0 ps
# and hold +11.7 ps against +18.6 and +14.3 ps on attempt 6 (run 43), under the 16 and 12 ps goals; the
# tree builder's own clusters stay, and release 1.2's settings are attempt 6's
