# Chip floorplan rules, read by the top and by the partition, whose outline
# follows from the hub that the top's macro columns leave

export AENC_PLAN = $(PROJECT_ROOT)/flow/aenc/plan.tcl
# The north row's gaps carry only the north pads' 15 signals down to the
# core, on Metal2 and Metal4; the supply straps pass above on TopMetal1 and
# TopMetal2. Fifteen tracks at 0.48 um on one layer with clearance to both
# strips need 8 um.
export AENC_STRIP_GAP = 8
export AENC_CORRIDOR = 90
export AENC_CAPTURE_ROWS = 10
# Trimmed capture bands (F5: S0's; F4: those above and below the partition)
# and the least west channel of F5
export AENC_TRIM_BAND_ROWS = 5
export AENC_WEST_CHANNEL = 100
# The 48 capture registers of a strip need 806 um of row, a little more
# than the strip is wide
export AENC_CAPTURE_REGION_ROWS = 2
export AENC_DIE_STEP = 10
# Rectangles: the height that the utilization sets, to about one row
export AENC_HEIGHT_STEP = 2
export AENC_ARRANGEMENT ?= F5
# Die width where an arrangement sets it (um); empty: the north row sets it
export AENC_DIE_WIDTH ?= 3090

# Strips of the west column and the band store of the east column
export AENC_STRIP_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
export AENC_BAND_LEF = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# Files that the plan reads, for the stage hashes
AENC_PLAN_MK := $(lastword $(MAKEFILE_LIST))
AENC_PLAN_FILES = $(AENC_PLAN_MK) $(AENC_PLAN) $(AENC_STRIP_LEF) $(AENC_BAND_LEF)
