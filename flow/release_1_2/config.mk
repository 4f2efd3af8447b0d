# Flow settings of release 1.2: release 1.0's settings, with the changes below. Each change names the
# report line that justifies it in the release 1.2 run record (runs/release_1_2.rst).
include $(PROJECT_DIR)/flow/config.mk

# pins: every signal pin at release 1.0's position and layer, from the committed pin table, ahead of
# the timing-driven placement; the edge regions of flow/pins.tcl are not needed
export PRE_IO_PLACEMENT_TCL =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/release_1_2/place_skip_io.tcl

# placement: the timing-driven placement's first repair, at overflow 0.3 on a half-spread placement,
# added 16% of the cell area (GPL-0107), and at the end of release 1.0's layout 70% of the buffers that
# placement kept sat on paths with 100 ps of setup slack or more (release 1.2 record, diagnosis). Only the
# repair at overflow 0.18 and below is kept; setup repair after detailed placement mends what misses.
export GPL_KEEP_OVERFLOW = 0.2

# hold: the second hold pass, at the slow corner's derate, padded 1,502 ends that met hold narrowly
# (RSZ-9495) after global routing; just under 0 it mends only what misses there
export HOLD_SECOND_PASS_MARGIN = -0.1

# setup: leakage recovery keeps 14 ps in hand (release 1.0: 10 ps), and starts from 16 ps, for the
# 16 ps goal at sign-off, which read 2.9 to 6 ps more than the flow's extraction in earlier runs
export LEAKAGE_RECOVERY_FLOOR  = 14
export LEAKAGE_RECOVERY_TARGET = 16
