# Chip level, release 1.5: the frozen design of flow/aenc with the short fold
# patched into a copy of its sources (eco/)

include $(dir $(lastword $(MAKEFILE_LIST)))../aenc/config.mk
LEVEL_INCLUDES = $(PROJECT_ROOT)/flow/aenc/config.mk
VIEWS_DIR = $(PROJECT_ROOT)/build/aenc_eco/views

# Sources: the tree's, with the ECO's patches applied to a copy. Synthesis,
# equivalence and the simulations read the copy.
ECO_PATCHES = $(PROJECT_ROOT)/eco/short_fold.patch
ECO_SOURCE_DIR = $(PROJECT_ROOT)/build/aenc_eco/source
RTL_FILES := $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE_DIR)/%,$(call file_list,$(RTL_LIST)))

# Placement of the present RTL through the frozen design's floorplan, for CI.
# Its placed netlist is proved equal to the RTL in functional mode. scan_en
# reaches the scan flip-flops through its input pad, which the check reads as
# a box, so the pad's output is held at 0 in both designs. Stitching feeds
# the partition's scan inputs from the top's chain ends instead of the pads,
# so both designs hold them at 0 too. With scan_en low no flip-flop takes its
# scan input, and the scan shift test covers the chains.
EQ_STAGE = place
EQ_TIED_OUTPUTS = u_pad_scan_en/p2c=1'b0
EQ_HELD_PINS = u_core.u_quant/scan_in=4'b0000

# Patch of the frozen design's routed database (its eco stage) to the present
# RTL: the registers whose next state the short fold changed, the fold's z
# values and the sample pair and table word addresses
PATCH_BASE_LEVEL = aenc
PATCH_REGISTERS = 'u_core\.u_xform\.(zn_re_q|zn_im_q|zm_re_q|zm_im_q|rd_pair_q|tbl_addr_q)\[\d+\]'
PATCH_TWINS =
SCAN_CELLS = sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
