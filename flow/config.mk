export DESIGN_NAME = orvieto_bag
export DESIGN_NICKNAME = orvieto_bag
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(REPO_DIR)/flow

# SOURCES
# design.json lists the RTL in dependency order; the kit's SRAM models stay out.
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join('$(REPO_DIR)/' + f for f in json.load(open('$(REPO_DIR)/design.json'))['files'] if f.startswith('rtl/')))")
export SDC_FILE ?= $(REPO_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_AREA = 1
# Booth multipliers: 13% fewer cells and shorter multiply stages (trial synthesis record)
export SYNTH_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Core (1,182,925 um2 of cells after scan replacement + 639,589 um2 of macros)
# / 0.53 = 3,438,706 um2, die 1.6:1 (tools/outline.py): core 2360.64 x
# 1455.30 um (4918 sites by 385 rows). Its origin (20.16, 22.68) is on the
# site and row grid and on both track pitches, and the ring sits in the margin.
export CORE_AREA = 20.16 22.68 2380.80 1477.98
export DIE_AREA = 0 0 2400.96 1500.66
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
export FLOW_SDC = $(SDC_FILE)
# Estimates at the sign-off's RC corners in every stage (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# Sign-off read two-pin nets 11% over the slew limit where the flow's
# estimate met it (run route-2: _200691_/A 2.785 ns against 2.507 ns):
# repair_design aims 20% under the limit.
export SLEW_MARGIN = 20

# CLOCK TREE
# The tree plan (Orvieto-BAG plan, section "Clock trees"): sg13g2_buf_8 at
# the root and on the trunk, sg13g2_buf_2 at the leaves, clusters of at most
# 8 sinks (Liberty's fanout limit binds the tree too), a buffer every 250 um
# on the trunk. Timing is repaired in the hook, after the SDC is read again
# with the tree built. The bank gates join the register tree as sinks
# (-no_insertion_delay): with the builder's insertion delays they formed a
# macro tree with the SRAMs, and both trees were padded by about 0.5 ns
# (run cts-gates-1). The hook then rebuilds and balances the gated branches
# (flow/gate_tree.tcl, flow/gate_tap.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -distance_between_buffers 250 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 \
  -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.06

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pin_diodes.tcl
# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# RUN TIME
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# FINISH
# Extraction for the final report and the hand-off SPEF counts each via at
# the technology LEF's resistance (flow/cut_resistance.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cut_resistance.tcl
