FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WORK := $(CURDIR)/build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
RESULTS := $(WORK)/results/ihp-sg13g2/orvieto_bag/base
REPORTS := $(WORK)/reports/ihp-sg13g2/orvieto_bag/base
LOGS := $(WORK)/logs/ihp-sg13g2/orvieto_bag/base
STAMPS := $(WORK)/stamps
OPENROAD ?= openroad

# STAGE INPUTS
# A stamp named after a hash of its inputs' content marks a finished stage.
# A new hash cleans the stage in ORFS and runs it again, whatever the dates.
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/flow.sdc
# Each stage hashes its own section of flow/config.mk and its own hooks.
section = sed -n '/^\# $(1)/,/^\# $(2)/p' flow/config.mk
FLOORPLAN_SCRIPTS := check_constraints scan_replace pins macro_plan macro_place check_macros tapcell pdn check_supplies tracks fastroute layer_rc rc_corner
PLACE_SCRIPTS := global_place_pre global_place_post capture_flops spare_cells scan_stitch place_repair check_supplies
CTS_SCRIPTS := cts_prepare clock_ctrl_place cts_repair gate_tree gate_tap clock_fanout clock_leg clock_latency scan_select
ROUTE_SCRIPTS := route_layers pin_diodes macro_plan
ECO_SCRIPTS := eco_extract eco eco_parasitics rc_corner cut_resistance layer_rc fastroute route_layers clock_fanout clock_leg net_signature scan_select
FINISH_SCRIPTS := cut_resistance
hooks = $(foreach name,$(1),flow/$(name).tcl)
# Synthesis reads flow/config.mk only up to its floorplan section.
# Of design.json only the file list counts, so bench settings do not resynthesize.
SYNTH_KEY := $(shell (echo $(RTL); cat $(RTL) $(SDC); sed -n '1,/^\# FLOORPLAN/p' flow/config.mk) | sha256sum | cut -c1-16)
FLOORPLAN_KEY := $(shell (echo $(SYNTH_KEY); $(call section,FLOORPLAN,PLACEMENT); cat $(call hooks,$(FLOORPLAN_SCRIPTS))) | sha256sum | cut -c1-16)
PLACE_KEY := $(shell (echo $(FLOORPLAN_KEY); $(call section,PLACEMENT,CLOCK TREE); cat $(call hooks,$(PLACE_SCRIPTS))) | sha256sum | cut -c1-16)
CTS_KEY := $(shell (echo $(PLACE_KEY); $(call section,CLOCK TREE,ROUTING); cat $(call hooks,$(CTS_SCRIPTS))) | sha256sum | cut -c1-16)
ROUTE_KEY := $(shell (echo $(CTS_KEY); $(call section,ROUTING,RUN TIME); cat $(call hooks,$(ROUTE_SCRIPTS))) | sha256sum | cut -c1-16)
ECO_KEY := $(shell (echo $(ROUTE_KEY); cat $(call hooks,$(ECO_SCRIPTS))) | sha256sum | cut -c1-16)
FINISH_KEY := $(shell (echo $(ECO_KEY); sed -n '/^\# FINISH/,$$p' flow/config.mk; cat $(call hooks,$(FINISH_SCRIPTS))) | sha256sum | cut -c1-16)

SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECKER_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: final check-antenna-gds check-antenna-gds-bad power-whole port-slacks controller-gate-paths check-spares check-spares-place check-spares-bad check-signoff-verdict check-timing-model check-timing-model-bad check-scan-enable check-scan-enable-bad check-shift-proof check-shift-proof-place check-shift-proof-bad all synth floorplan place cts grt route eco finish handoff check-clock-table check-tm2 check-utilization check-clock-table-bad check-tm2-bad check-utilization-bad sim-scan sim-xstate sim-clock-ctrl sim-clock-ctrl-typ sim-clock-ctrl-slow sim-clock-ctrl-fast sim-synth sim-bad sim-clock-ctrl-bad signoff image-final timing-final ci-flow check-floorplan check-floorplan-bad image timing-place clean eco-patch eco-spares check-eco-patch-bad

all: ci-flow

# SYNTHESIS
$(STAMPS)/synth.$(SYNTH_KEY):
	rm -f $(STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS) && touch $@

synth: $(STAMPS)/synth.$(SYNTH_KEY)

# FLOORPLAN, MACROS, PINS AND GRID
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/finish.*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)

# GLOBAL AND DETAILED PLACEMENT
$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/finish.*
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

place: $(STAMPS)/place.$(PLACE_KEY)

# CLOCK TREE AND REPAIR
$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -f $(STAMPS)/cts.* $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/finish.*
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

cts: $(STAMPS)/cts.$(CTS_KEY)

# GLOBAL ROUTE, ANTENNAS
$(STAMPS)/grt.$(ROUTE_KEY): $(STAMPS)/cts.$(CTS_KEY)
	rm -f $(STAMPS)/grt.* $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/finish.*
	$(ORFS) clean_route
	$(ORFS) do-grt
	touch $@

grt: $(STAMPS)/grt.$(ROUTE_KEY)

# DETAILED ROUTE, FILL CELLS
$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/grt.$(ROUTE_KEY)
	rm -f $(STAMPS)/route.* $(STAMPS)/eco.* $(STAMPS)/finish.*
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(STAMPS)/route.$(ROUTE_KEY)

# ECO ON THE ROUTED DATABASE
# flow/eco.tcl reads the routed, filled database (5_3_fillcell.odb, which no
# later step writes), mends timing, slew, capacitance and clock fanout at the
# sign-off's RC corners, and writes 5_4_eco.odb, which replaces 5_route.odb,
# the finish stage's input. Its parasitics before the ECO come from a session
# of their own (flow/eco_extract.tcl), since extraction re-encodes the wires
# that the ECO's detailed route must read back.
orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
eco_env = ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(RESULTS)/5_4_eco.odb FLOW_SDC=$(CURDIR)/$(SDC) \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TECH_LEF="$(call orfs_value,TECH_LEF)" \
  RCX_RULES="$(call orfs_value,RCX_RULES)" PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
  FLOW_DIR=$(CURDIR)/flow REPORT_DIR=$(REPORTS)/eco THREADS=$(NUM_CORES) \
  MIN_ROUTING_LAYER="$(call orfs_value,MIN_ROUTING_LAYER)" MAX_ROUTING_LAYER="$(call orfs_value,MAX_ROUTING_LAYER)" \
  FILL_CELLS="$(call orfs_value,FILL_CELLS)" DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)"
$(STAMPS)/eco.$(ECO_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	rm -f $(STAMPS)/eco.* $(STAMPS)/finish.* $(RESULTS)/5_4_eco.odb
	mkdir -p $(REPORTS)/eco $(LOGS)
	$(eco_env) $(OPENROAD) -no_splash -exit flow/eco_extract.tcl > $(LOGS)/5_4_eco_extract.log 2>&1 \
	  || { tail -20 $(LOGS)/5_4_eco_extract.log; exit 1; }
	$(eco_env) $(OPENROAD) -no_splash -exit flow/eco.tcl > $(LOGS)/5_4_eco.log 2>&1 || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }
	grep -E "^== |: setup WNS" $(LOGS)/5_4_eco.log
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	touch $@

eco: $(STAMPS)/eco.$(ECO_KEY)

# METAL FILL, FINAL REPORT, GDS
$(STAMPS)/finish.$(FINISH_KEY): $(STAMPS)/eco.$(ECO_KEY)
	rm -f $(STAMPS)/finish.*
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

finish: $(STAMPS)/finish.$(FINISH_KEY)

# RELEASE VIEWS
# The released block is this flow's own database, synthesis to GDS.
FINAL := $(RESULTS)
final_stamp = $(STAMPS)/finish.$(FINISH_KEY)
final: $(final_stamp)

# CHECKS
check-floorplan: place
	$(OPENROAD) -python -exit -no_splash tools/check_floorplan.py --settings flow/config.mk \
	  --odb $(RESULTS)/3_place.odb --start-odb $(RESULTS)/2_floorplan.odb --require-chains

# A bad case must fail: its target passes only when the checker exits 1 and
# names every fault planted in the case's expected_faults.txt.
define bad_case
	@set +e; $(OPENROAD) -python -exit -no_splash tools/check_floorplan.py \
	  --settings tests/cases/$(1)/config.mk $(2) \
	  $(foreach lef,$(CHECKER_LEFS),--lef $(lef)) \
	  --def tests/cases/$(1)/floorplan.def > $(WORK)/$(1).log 2>&1; \
	status=$$?; cat $(WORK)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "$(1): checker exit $$status, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qF "FAIL $$fault:" $(WORK)/$(1).log || { echo "$(1): no failure '$$fault'"; exit 1; }; \
	done < tests/cases/$(1)/expected_faults.txt; echo "$(1): the checker fails as expected"
endef

check-floorplan-bad:
	mkdir -p $(WORK)
	$(call bad_case,floorplan_bad,)
	$(call bad_case,scan_bad,--require-chains)

# SHIFT-MODE PROOF
# A flop is clocked by scan_clk only while its SCE is 1 (tools/shift_proof.py),
# which makes the hold false paths of constraints/shift.sdc false.
SHIFT_PROOF = $(OPENROAD) -python -exit -no_splash tools/shift_proof.py

check-shift-proof: final
	$(SHIFT_PROOF) --odb $(FINAL)/6_final.odb

check-shift-proof-place: place
	$(SHIFT_PROOF) --odb $(RESULTS)/3_place.odb

check-shift-proof-bad:
	mkdir -p $(WORK)
	@set +e; $(SHIFT_PROOF) $(foreach lef,$(CHECKER_LEFS),--lef $(lef)) --def tests/cases/shift_bad/floorplan.def \
	  > $(WORK)/shift_bad.log 2>&1; status=$$?; cat $(WORK)/shift_bad.log; \
	if [ $$status -ne 1 ]; then echo "shift_bad: exit $$status, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qF "FAIL $$fault:" $(WORK)/shift_bad.log || { echo "shift_bad: no failure '$$fault'"; exit 1; }; \
	done < tests/cases/shift_bad/expected_faults.txt; echo "shift_bad: the proof fails as expected"

# PLACED TIMING
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

timing-place: place
	ODB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc REPORT=$(REPORTS)/3_place_timing_func_slow.rpt \
	  SLOW_LIBS="$(SLOW_LIBS)" $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/report_placed_timing.tcl
	cat $(REPORTS)/3_place_timing_func_slow.rpt

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF, the SDC of every mode and the
# list of spare cells (checked as in check-spares).
# The SPEF is the flow's own extraction with the kit's nominal rules.
HANDOFF := $(CURDIR)/build/handoff
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FAST_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_NAMES),$(SRAM_LIB)/$(m)_fast_1p32V_m55C.lib)

# Six sessions, one a mode and corner, side by side (about 1.4 GB each).
handoff: final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@pids=; for mode in func shift capture; do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  CORNER=$$corner MODE=$$mode LIBS="$$libs" ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef \
	    HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -no_splash -threads 2 -exit flow/handoff.tcl \
	    > $(HANDOFF)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $(HANDOFF)/*.log; do echo "$$(basename $$log .log): $$(tr '\n' ' ' < $$log)"; done; \
	[ $$failed -eq 0 ] || { echo "a hand-off session failed"; exit 1; }
	cp $(FINAL)/6_final.gds $(HANDOFF)/orvieto_bag.gds
	@# The list is a view, so a fault (exit 1) is left to check-spares; a run
	@# that cannot read its inputs (exit 2) or writes no list stops the hand-off.
	@$(SPARES) $(call spare_lists,$(FINAL)) --odb $(FINAL)/6_final.odb --csv $(HANDOFF)/orvieto_bag_spares.csv \
	  > $(HANDOFF)/spares.log 2>&1; status=$$?; tail -n 3 $(HANDOFF)/spares.log; \
	  [ $$status -le 1 ] && [ -s $(HANDOFF)/orvieto_bag_spares.csv ] || { echo "spare list not written"; exit 1; }
	ls -l $(HANDOFF)

# SCAN ENABLE
# The shift mode holds scan_en high, so its paths to every SCE pin and clock
# select are timed here at the slow and fast corners, with the flow's
# extraction at the sign-off's RC corners. The bad case shifts at 8 ns.
SCAN_ENABLE := $(WORK)/scan_enable
scan_enable_check = CORNER=$(1) ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef \
  FLOW_DIR=$(CURDIR)/flow WORK_DIR=$(SCAN_ENABLE) SDC=$(2)

check-scan-enable: final
	mkdir -p $(SCAN_ENABLE)
	@pids=; for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  $(call scan_enable_check,$$corner,constraints/shift.sdc) LIBS="$$libs" \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit tools/check_scan_enable.tcl \
	    > $(SCAN_ENABLE)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow fast; do grep -E '^(PASS|FAIL|CANNOT|scan_en|select|SCE)' $(SCAN_ENABLE)/$$corner.log; done; \
	exit $$failed

check-scan-enable-bad: final
	$(call expect_faults,scan_enable_bad,$(call scan_enable_check,slow,tests/cases/scan_enable_bad/shift.sdc) \
	  LIBS="$(SLOW_LIBS)" $(OPENROAD) -no_init -no_splash -threads 2 -exit tools/check_scan_enable.tcl)

# TIMING MODEL AGAINST THE ROUTED DESIGN
# Sample ports of every interface and clock, timed on the routed database and
# through the hand-off model at the same corner, in func and shift. The bad
# case reads the fast model against the slow design and must fail.
MODEL_CHECK := $(WORK)/timing_model
model_check = STEP=$(1) MODE=$(2) CORNER=$(3) WORK_DIR=$(MODEL_CHECK) FLOW_DIR=$(CURDIR)/flow \
  ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef MODEL=$(HANDOFF)/orvieto_bag_$(2)_$(4).lib

check-timing-model: final
	mkdir -p $(MODEL_CHECK)
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  [ -f $(HANDOFF)/orvieto_bag_$$view.lib ] || { echo "no $(HANDOFF)/orvieto_bag_$$view.lib: run make handoff"; exit 1; }; \
	done
	@pids=; for mode in func shift; do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  $(call model_check,design,$${mode},$${corner},$${corner}) LIBS="$$libs" \
	    $(OPENROAD) -no_splash -threads 2 -exit tools/check_timing_model.tcl \
	    > $(MODEL_CHECK)/design_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -n 5 $(MODEL_CHECK)/design_*.log; exit 1; }; \
	for mode in func shift; do for corner in slow fast; do \
	  $(call model_check,model,$${mode},$${corner},$${corner}) sta -no_splash -exit tools/check_timing_model.tcl \
	    > $(MODEL_CHECK)/model_$${mode}_$$corner.log 2>&1 || failed=1; \
	  cat $(MODEL_CHECK)/model_$${mode}_$$corner.log; \
	done; done; exit $$failed

check-timing-model-bad: final
	mkdir -p $(MODEL_CHECK)
	@[ -f $(HANDOFF)/orvieto_bag_func_fast.lib ] || { echo "no $(HANDOFF)/orvieto_bag_func_fast.lib: run make handoff"; exit 1; }
	$(call model_check,design,func,slow,fast) LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD) -no_splash -threads 2 -exit tools/check_timing_model.tcl > $(MODEL_CHECK)/design_bad.log 2>&1
	$(call expect_faults,timing_model_bad,$(call model_check,model,func,slow,fast) sta -no_splash -exit tools/check_timing_model.tcl)

# ROUTED TIMING
# A quick look with the flow's own extraction, one session per mode and
# corner; the sign-off extracts each corner again and is the judge.
timing-final: final
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    CORNER=$$corner LIBS="$$libs" ODB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef \
	      SDC=constraints/$$mode.sdc REPORT=$(REPORTS)/6_timing_$${mode}_$$corner.rpt \
	      $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/report_routed_timing.tcl || exit 1; \
	    head -8 $(REPORTS)/6_timing_$${mode}_$$corner.rpt; \
	  done; \
	done

# LAYOUT CHECKS OF THE PROJECT
# Targets that signoff does not measure: insertion delay and skew per
# domain, mode and corner, the slew at every pin of the clock trees at the
# typical corner, the TopMetal2 spacing rule TM2.bR, utilization.
SPEF_DIR ?=

check-clock-table: final
	ODB=$(FINAL)/6_final.odb SPEF_DIR=$(SPEF_DIR) OUT_DIR=$(REPORTS)/clock_table THREADS=$(NUM_CORES) \
	  $(OPENROAD) -no_init -no_splash -exit tools/clock_table.tcl > $(REPORTS)/clock_table.rpt; \
	  status=$$?; cat $(REPORTS)/clock_table.rpt; exit $$status

check-tm2: final
	python3 tools/tm2_spacing.py --gds $(FINAL)/6_final.gds

# ANTENNAS ON THE GDS
# The kit's antenna deck, and beside it a copy that counts each diode and
# drain only from the layer that joins it to the gate (tools/antenna_gds.py),
# over the macros' own metal and gates, which check_antennas does not see.
check-antenna-gds: final
	python3 tools/antenna_gds.py --gds $(FINAL)/6_final.gds --topcell orvieto_bag \
	  --out $(WORK)/antenna_gds --threads $(NUM_CORES)

check-utilization: final
	$(OPENROAD) -python -exit -no_splash tools/utilization.py \
	  --start $(RESULTS)/2_floorplan.odb --odb $(FINAL)/6_final.odb

# A bad case must fail: exit 1 and exactly the faults in its expected_faults.txt
define expect_faults
	@set +e; [ -s tests/cases/$(1)/expected_faults.txt ] || { echo "$(1): no expected_faults.txt"; exit 1; }; \
	mkdir -p $(WORK)/$(1); $(2) > $(WORK)/$(1)/check.log 2>&1; status=$$?; cat $(WORK)/$(1)/check.log; \
	if [ $$status -ne 1 ]; then echo "$(1): check exit $$status, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qF -- "FAIL $$fault:" $(WORK)/$(1)/check.log || { echo "$(1): no failure '$$fault'"; exit 1; }; \
	done < tests/cases/$(1)/expected_faults.txt; \
	found=$$(grep -c '^FAIL ' $(WORK)/$(1)/check.log); expected=$$(grep -c . tests/cases/$(1)/expected_faults.txt); \
	if [ $$found -ne $$expected ]; then echo "$(1): $$found failures, expected $$expected"; exit 1; fi; \
	echo "$(1): the check fails as expected"
endef

check-clock-table-bad:
	python3 tests/cases/clock_table_bad/make_def.py $(WORK)/clock_table_bad/design.def
	$(call expect_faults,clock_table_bad,DEF=$(WORK)/clock_table_bad/design.def SDC_DIR=tests/cases/clock_table_bad \
	  OUT_DIR=$(WORK)/clock_table_bad THREADS=$(NUM_CORES) $(OPENROAD) -no_init -no_splash -exit tools/clock_table.tcl)

check-tm2-bad:
	python3 tests/cases/tm2_bad/make_gds.py $(WORK)/tm2_bad/tm2_bad.gds
	$(call expect_faults,tm2_bad,python3 tools/tm2_spacing.py --gds $(WORK)/tm2_bad/tm2_bad.gds)

check-antenna-gds-bad:
	python3 tests/cases/antenna_bad/make_gds.py $(WORK)/antenna_bad/antenna_bad.gds
	$(call expect_faults,antenna_bad,python3 tools/antenna_gds.py --gds $(WORK)/antenna_bad/antenna_bad.gds \
	  --topcell antenna_bad --out $(WORK)/antenna_bad --threads 4)

check-utilization-bad:
	python3 tests/cases/utilization_bad/make_def.py $(WORK)/utilization_bad/floorplan.def
	$(call expect_faults,utilization_bad,$(OPENROAD) -python -exit -no_splash tools/utilization.py \
	  $(foreach lef,$(CHECKER_LEFS),--lef $(lef)) --start $(WORK)/utilization_bad/floorplan.def)

# SPARE CELLS
# Every spare of the flow's list by group: present, of its master, near its
# group's point, on the supply nets and dont_touch; while unused, also tied
# low, with open outputs, and on its domain's clock, reset, scan enable and
# chain. The flops become dont_touch only in the ECO's final database, so
# the placed one is checked with --before-tree. The bad case is a DEF,
# which carries no dont_touch, so that rule is not tried there.
SPARES = $(OPENROAD) -python -exit -no_splash tools/spare_cells.py
spare_lists = --list $(1)/spare_cells.json --chains $(1)/scan_chains.json
SPARE_CASE := tests/cases/spare_bad

check-spares: final
	$(SPARES) $(call spare_lists,$(FINAL)) --odb $(FINAL)/6_final.odb

check-spares-place: place
	$(SPARES) $(call spare_lists,$(RESULTS)) --odb $(RESULTS)/3_place.odb --before-tree

check-spares-bad:
	python3 $(SPARE_CASE)/make_def.py $(WORK)/spare_bad/design.def $(WORK)/spare_bad/start.def
	$(call expect_faults,spare_bad,$(SPARES) --list $(SPARE_CASE)/spare_cells.json \
	  --chains $(SPARE_CASE)/scan_chains.json $(foreach lef,$(CHECKER_LEFS),--lef $(lef)) \
	  --def $(WORK)/spare_bad/design.def --used $(SPARE_CASE)/used.json --start $(WORK)/spare_bad/start.def)

# The bad case patches one changed and one new register but also inverts an
# output, which no patch of registers can repair.
check-eco-patch-bad:
	$(call expect_faults,eco_patch_bad,python3 tools/eco_patch.py --top eco_case \
	  --old tests/cases/eco_patch_bad/old.v --new tests/cases/eco_patch_bad/new.v --build $(WORK)/eco_patch_bad)

# METAL-ONLY ECO PATCH
# The patch takes this clone's synthesized netlist to the routed netlist of a
# release, given as ECO_OLD (its 6_final.v). The spare list beside it names
# the spare flops, which the new netlist lacks.
ECO_SPARES ?= $(dir $(or $(ECO_IN),$(ECO_OLD)))spare_cells.json
eco_spares_env = FLOW_DIR=$(CURDIR)/flow FLOW_SDC=$(CURDIR)/$(SDC) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  TECH_LEF="$(call orfs_value,TECH_LEF)" RCX_RULES="$(call orfs_value,RCX_RULES)" \
  PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" \
  MIN_ROUTING_LAYER="$(call orfs_value,MIN_ROUTING_LAYER)" MAX_ROUTING_LAYER="$(call orfs_value,MAX_ROUTING_LAYER)"

eco-patch: synth
	@test -n "$(ECO_OLD)" || { echo "eco-patch: give ECO_OLD, the routed netlist of the release"; exit 1; }
	python3 tools/eco_patch.py --old $(ECO_OLD) --new $(RESULTS)/1_2_yosys.v --build $(WORK)/eco_patch \
	  $(if $(wildcard $(ECO_SPARES)),--spares $(ECO_SPARES))

# The patch goes onto the spare cells of ECO_IN, the release's routed and
# filled database, whose netlist ECO_OLD must be. Only connections and wires
# change. ECO_ROUTE=0 tries the connections alone on an unrouted database,
# timed on the placement estimate. Not part of make signoff.
ECO_PATCH ?= $(WORK)/eco_patch/eco_patch.json
ECO_SPARES_DIR ?= $(WORK)/eco_spares
ECO_OUT ?= $(ECO_SPARES_DIR)/eco_spares.odb
ECO_ROUTE ?= 1

eco-spares:
	@test -n "$(ECO_IN)" || { echo "eco-spares: give ECO_IN, the routed and filled database of the release"; exit 1; }
	mkdir -p $(ECO_SPARES_DIR)
	ECO_IN=$(ECO_IN) PATCH=$(ECO_PATCH) SPARES=$(ECO_SPARES) ECO_OUT=$(ECO_OUT) ECO_ROUTE=$(ECO_ROUTE) \
	  USED_OUT=$(ECO_SPARES_DIR)/spares_used.json REPORT_DIR=$(ECO_SPARES_DIR) THREADS=$(NUM_CORES) \
	  $(eco_spares_env) $(OPENROAD) -no_splash -exit flow/eco_spares.tcl > $(ECO_SPARES_DIR)/eco_spares.log 2>&1 \
	  || { tail -20 $(ECO_SPARES_DIR)/eco_spares.log; exit 1; }
	grep -E '^(Spares|Instances|Netlist|Antenna|DRC|slow|fast)' $(ECO_SPARES_DIR)/eco_spares.log

# NETLIST SIMULATIONS
# Icarus runs of the final netlist: scan shift through every chain, four-state
# reset, and the clock controllers through shift, capture and back.
SIM := $(WORK)/netlist_sim
SIM_NETLIST ?= $(FINAL)/6_final.v
SIM_SPEF ?= $(FINAL)/6_final.spef

sim-scan: final
	python3 tools/scan_shift_sim.py --netlist $(SIM_NETLIST) --chains $(FINAL)/scan_chains.json \
	  --work $(SIM)/scan_shift

sim-xstate: final
	python3 tools/xstate_sim.py --netlist $(SIM_NETLIST) --work $(SIM)/xstate

# The clock controllers at the three corners, each with its corner's Liberty
# and RC (maximum RC at slow, minimum at fast, from the nominal SPEF through
# flow/rc_corner.tcl), run side by side: Icarus uses one core each. The
# target fails if any corner fails or cannot run.
SIM_CORNERS := typ slow fast
clock_ctrl_sim = python3 tools/clock_ctrl_sim.py --netlist $(SIM_NETLIST) --spef $(SIM_SPEF) \
  --corner $(1) --work $(SIM)/clock_ctrl_$(1)

sim-clock-ctrl: final
	mkdir -p $(SIM) && rm -f $(SIM)/clock_ctrl_*.status
	@set +e; for corner in $(SIM_CORNERS); do \
	  ( $(call clock_ctrl_sim,$$corner) > $(SIM)/clock_ctrl_$$corner.log 2>&1; \
	    echo $$? > $(SIM)/clock_ctrl_$$corner.status ) & \
	done; wait; failed=0; \
	for corner in $(SIM_CORNERS); do cat $(SIM)/clock_ctrl_$$corner.log; done; \
	for corner in $(SIM_CORNERS); do \
	  status=$$(cat $(SIM)/clock_ctrl_$$corner.status 2>/dev/null || echo 2); \
	  echo "clock controllers at $$corner: exit $$status; $$(grep '^sweep at ' $(SIM)/clock_ctrl_$$corner.log)"; \
	  case $$status in 0) ;; 1) [ $$failed = 2 ] || failed=1 ;; *) failed=2 ;; esac; \
	done; exit $$failed

sim-clock-ctrl-typ sim-clock-ctrl-slow sim-clock-ctrl-fast: sim-clock-ctrl-%: final
	$(call clock_ctrl_sim,$*)

# The synthesized netlist has no clock tree, so its controllers run without
# delays: an unbuffered tree root would swallow every pulse.
sim-synth: synth
	python3 tools/xstate_sim.py --netlist $(RESULTS)/1_2_yosys.v --work $(SIM)/xstate_synth
	python3 tools/clock_ctrl_sim.py --netlist $(RESULTS)/1_2_yosys.v --delays none --work $(SIM)/clock_ctrl_synth

# A bad case must fail: its run passes only when the script exits 1 and the
# log matches every line (an extended regular expression) of its expected file.
define sim_bad_case
	@set +e; $(3) --work $(SIM)/$(1) > $(SIM)/$(1).log 2>&1; \
	status=$$?; cat $(SIM)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "$(1): exit $$status, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qE -- "$$fault" $(SIM)/$(1).log || { echo "$(1): no failure '$$fault'"; exit 1; }; \
	done < $(2); echo "$(1): the simulation fails as expected"
endef

SCAN_CASE := tests/cases/scan_shift_bad

# The planted controller faults need only the synthesized netlist in zero
# delay, so that these cases can run right after synthesis.
sim-bad: synth
	mkdir -p $(SIM)
	python3 tools/scan_shift_sim.py --netlist $(SCAN_CASE)/orvieto_bag.v \
	  --chains $(SCAN_CASE)/scan_chains.json --work $(SIM)/scan_shift_good
	$(call sim_bad_case,scan_wrong_length,$(SCAN_CASE)/wrong_length.expected,\
	  python3 tools/scan_shift_sim.py --netlist $(SCAN_CASE)/orvieto_bag.v \
	  --chains $(SCAN_CASE)/wrong_length.json)
	$(call sim_bad_case,scan_swapped_pair,$(SCAN_CASE)/swapped_pair.expected,\
	  python3 tools/scan_shift_sim.py --netlist $(SCAN_CASE)/orvieto_bag.v \
	  --chains $(SCAN_CASE)/swapped_pair.json)
	$(call sim_bad_case,xstate_bad,tests/cases/xstate_bad/expected_faults.txt,\
	  python3 tools/xstate_sim.py --netlist tests/cases/xstate_bad/orvieto_bag.v)
	$(call sim_bad_case,clock_ctrl_bad,tests/cases/clock_ctrl_bad/expected_faults.txt,\
	  python3 tools/clock_ctrl_sim.py --netlist $(RESULTS)/1_2_yosys.v --delays none \
	  --patch tests/cases/clock_ctrl_bad/patch.json)

# The same faults in the final netlist, with the delays of the tree at the
# slow corner (maximum RC).
sim-clock-ctrl-bad: final
	mkdir -p $(SIM)
	$(call sim_bad_case,clock_ctrl_bad_final,tests/cases/clock_ctrl_bad/expected_faults.txt,\
	  python3 tools/clock_ctrl_sim.py --netlist $(SIM_NETLIST) --spef $(SIM_SPEF) --corner slow \
	  --patch tests/cases/clock_ctrl_bad/patch.json)

# SIGN-OFF
# The signoff command judges the routed block; the project's own checks
# cover what it does not measure. Every step runs, and the summary lists
# each step's result. The target fails unless the verdict is SIGNOFF PASS
# and every own check passes.
SIGNOFF_OUT := build/signoff/orvieto_bag
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=
OWN_CHECKS := check-signoff-verdict check-timing-model check-timing-model-bad check-scan-enable check-scan-enable-bad sim-scan sim-xstate sim-clock-ctrl check-tm2 check-antenna-gds check-utilization check-shift-proof check-shift-proof-bad \
  check-floorplan-bad check-clock-table-bad check-tm2-bad check-antenna-gds-bad check-utilization-bad sim-bad sim-clock-ctrl-bad \
  check-spares check-spares-bad

# The verdict line goes on after its first two words ("SIGNOFF PASS
# orvieto_bag: 30 passed; ..."), so only those two are compared.
verdict_passes = [ "$$(tail -n 1 $(1) | cut -d ' ' -f 1-2)" = "SIGNOFF PASS" ]

# The verdict test: the passing case must pass, every other case must fail.
VERDICT_CASES := tests/cases/signoff_verdict

check-signoff-verdict:
	@failed=0; for case in pass open fail partial; do \
	  if $(call verdict_passes,$(VERDICT_CASES)/$$case.txt); then result=pass; else result=fail; fi; \
	  expected=fail; [ $$case = pass ] && expected=pass; \
	  echo "verdict case $$case: $$result, expected $$expected"; \
	  [ $$result = $$expected ] || failed=1; \
	done; exit $$failed

signoff: handoff
	mkdir -p build/logs
	@set +e; failed=0; summary=build/logs/signoff_summary.txt; : > $$summary; \
	signoff run signoff/orvieto_bag.toml $(SIGNOFF_ARGS) > build/logs/signoff_run.log 2>&1; \
	verdict=$$(tail -n 1 build/logs/signoff_run.log); echo "signoff run: $$verdict" >> $$summary; \
	$(call verdict_passes,build/logs/signoff_run.log) || failed=1; \
	$(MAKE) --no-print-directory check-clock-table SPEF_DIR=$(SIGNOFF_OUT)/parasitics > build/logs/check-clock-table.log 2>&1; \
	status=$$?; echo "check-clock-table: exit $$status" >> $$summary; [ $$status -eq 0 ] || failed=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/logs/$$check.log 2>&1; status=$$?; \
	  echo "$$check: exit $$status" >> $$summary; [ $$status -eq 0 ] || failed=1; \
	done; \
	cat $$summary; exit $$failed

# REPORTED FIGURES
# Figures of the records with no limit of their own, so make signoff does not
# run them. Neither target runs a stage first: after a flow change the stage
# keys move, and a finish prerequisite would rebuild the block before reporting
# on the database at hand.

# The sign-off's power check over the whole workload run, the figure of
# releases 1.1 to 1.3.1, on the database that the sign-off configuration
# names. The sign-off itself takes the steady output.
WHOLE_OUT := build/signoff/orvieto_bag_whole

power-whole:
	signoff run signoff/orvieto_bag_whole.toml --only power -j $(NUM_CORES) --out $(WHOLE_OUT)
	python3 tools/power_figures.py --run whole --signoff $(WHOLE_OUT)

# Worst port slacks under the neighbours' charges in func mode, one session a
# corner on the sign-off's SPEF. RESULTS= and SPEF_DIR= read another build.
PORT_SLACKS := $(WORK)/port_slacks
PORT_SPEF_DIR = $(or $(SPEF_DIR),$(SIGNOFF_OUT)/parasitics)
PORT_GROUPS := tnr dmd_pilot dmd_out apb_in apb_out

port-slacks:
	mkdir -p $(PORT_SLACKS)
	@pids=; for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  spef="$$(echo $(PORT_SPEF_DIR)/$${corner}_*.spef)"; \
	  CORNER=$$corner LIBS="$$libs" ODB=$(FINAL)/6_final.odb SPEF="$$spef" SDC=constraints/func.sdc \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit tools/port_slacks.tcl \
	    > $(PORT_SLACKS)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in slow fast; do \
	  log=$(PORT_SLACKS)/$$corner.log; \
	  grep -qE '^CHARGE tuner [0-9.]+ back_end [0-9.]+$$' $$log || { echo "$$corner: no CHARGE line with two charges in $$log"; failed=1; }; \
	  for group in $(PORT_GROUPS); do \
	    grep -qE "^PORT $$group setup -?[0-9.]+ hold -?[0-9.]+$$" $$log || { echo "$$corner: no PORT $$group line with two slacks in $$log"; failed=1; }; \
	  done; \
	done; [ $$failed -eq 0 ] || { tail -n 5 $(PORT_SLACKS)/slow.log $(PORT_SLACKS)/fast.log; exit 1; }; \
	echo "port slacks, func mode (ns)"; \
	printf '%-16s %10s %10s %10s %10s\n' group "slow setup" "slow hold" "fast setup" "fast hold"; \
	for group in $(PORT_GROUPS); do \
	  printf '%-16s' $$group; \
	  for corner in slow fast; do \
	    set -- $$(grep "^PORT $$group " $(PORT_SLACKS)/$$corner.log); printf ' %10s %10s' $$4 $$6; \
	  done; echo; \
	done; \
	for corner in slow fast; do \
	  set -- $$(grep '^CHARGE ' $(PORT_SLACKS)/$$corner.log); echo "charge at $$corner: tuner $$3, back end $$5"; \
	done

# The clock-gating check at the GATE pin of each clock controller's gate in
# capture mode, at the slow and fast corners, on the sign-off's parasitics,
# with the cells of each path (tools/controller_gate_paths.tcl). A reported
# figure, beside the clock controller simulation on the same database.
GATE_PATHS := $(WORK)/controller_gate_paths

controller-gate-paths:
	mkdir -p $(GATE_PATHS)
	@failed=0; for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  spef="$$(echo $(PORT_SPEF_DIR)/$${corner}_*.spef)"; \
	  CORNER=$$corner LIBS="$$libs" ODB=$(FINAL)/6_final.odb SPEF="$$spef" SDC=constraints/capture.sdc \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit tools/controller_gate_paths.tcl \
	    > $(GATE_PATHS)/capture_$$corner.rpt 2>&1 || failed=1; \
	  for domain in core adc apb; do \
	    grep -qE "^GATE $$domain hold -?[0-9.]+ setup -?[0-9.]+$$" $(GATE_PATHS)/capture_$$corner.rpt \
	      || { echo "$$corner: no GATE $$domain line with two slacks"; failed=1; }; \
	  done; \
	  echo "capture, $$corner corner (ns):"; grep '^GATE ' $(GATE_PATHS)/capture_$$corner.rpt; \
	done; [ $$failed -eq 0 ] || { tail -n 5 $(GATE_PATHS)/capture_*.rpt; exit 1; }

# LAYOUT IMAGES
image: runs/img/placed.png

image-final: runs/img/final.png

runs/img/final.png: $(final_stamp) flow/scripts/layout_shapes.py flow/scripts/placed_image.py
	mkdir -p $(dir $@)
	$(OPENROAD) -python -exit -no_splash flow/scripts/layout_shapes.py $(FINAL)/6_final.odb $(WORK)/final_shapes.json
	klayout -b -r flow/scripts/placed_image.py -rd shapes=$(WORK)/final_shapes.json -rd image=$(CURDIR)/$@

runs/img/placed.png: $(STAMPS)/place.$(PLACE_KEY) flow/scripts/layout_shapes.py flow/scripts/placed_image.py
	mkdir -p $(dir $@)
	$(OPENROAD) -python -exit -no_splash flow/scripts/layout_shapes.py $(RESULTS)/3_place.odb $(WORK)/placed_shapes.json
	klayout -b -r flow/scripts/placed_image.py -rd shapes=$(WORK)/placed_shapes.json -rd image=$(CURDIR)/$@

ci-flow: check-signoff-verdict place check-floorplan check-shift-proof-place check-shift-proof-bad check-floorplan-bad check-clock-table-bad check-tm2-bad check-antenna-gds-bad check-utilization-bad check-spares-place check-spares-bad sim-bad

clean:
	rm -rf $(WORK)
