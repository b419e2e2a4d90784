FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(PROJECT_DIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

RESULTS = $(WORK_HOME)/results/asap7/potoroo_dnr/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/asap7/potoroo_dnr/$(FLOW_VARIANT)
LOGS    = $(WORK_HOME)/logs/asap7/potoroo_dnr/$(FLOW_VARIANT)
STAMPS  = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS from its own config, so the lists
# are passed on the command line. DFFHQx4 has no scan twin and Yosys would map
# every flop to it. Synthesis may not use scan flops or SLVT. After the scan
# swap, repair may size SDFHx1 up and pick SLVT on critical paths.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF* *_ASAP7_75t_SL

ORFS = mkdir -p $(WORK_HOME) && cd $(WORK_HOME) && $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: yosys synth floorplan place cts route eco final checks check_floorplan check_sdc \
  check_layout slice_report spare_report place_report cts_report unit_report clock_report hold_compare \
  clean FORCE

# A stage's stamp is touched only after the stage and its checks pass.
yosys:     $(STAMPS)/yosys.done
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
final:     $(STAMPS)/final.done

# INPUT DIGESTS
# A stage is redone when the digest of its inputs changes, never for a date
# alone: each .hash file is rewritten only when its content differs.
config_section = awk '/^\# [A-Z ]+$$/ { keep = index("$(1)", substr($$0, 3)) > 0 } keep' $(FLOW_DIR)/config.mk

define digest
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(STAMPS)/yosys.hash: FORCE
	$(call digest,cat $(VERILOG_FILES); \
	  $(call config_section,DESIGN|MACROS|LIBRARIES AND CORNERS|SYNTHESIS); \
	  echo '$(SYNTH_DONT_USE)')

# The flow reads its own SDC and the files that it sources, not the mode or
# view SDCs beside them.
FLOW_SDC_FILES = $(addprefix $(PROJECT_DIR)/constraints/,potoroo_dnr_flow.sdc clocks.tcl ports.tcl \
  scan_chains.tcl scan_chains.tsv crossings.tcl)

$(STAMPS)/sdc.hash: FORCE
	$(call digest,cat $(FLOW_SDC_FILES); echo '$(DONT_USE_CELLS)')

$(STAMPS)/floorplan.hash: FORCE
	$(call digest,cat $(addprefix $(FLOW_DIR)/,floorplan_prepare.tcl floorplan.tcl scan_swap.tcl \
	  sdc_refresh.tcl pdn.tcl); \
	  $(call config_section,FLOORPLAN))

$(STAMPS)/place.hash: FORCE
	$(call digest,cat $(addprefix $(FLOW_DIR)/,slice.tcl global_place_post.tcl spares.tcl \
	  clock_domain.tcl scan_stitch.tcl place_repair.tcl hold_margin.tcl slice_report.tcl) \
	  $(addprefix $(PROJECT_DIR)/constraints/,scan_chains.tcl scan_chains.tsv); \
	  $(call config_section,PLACEMENT))

$(STAMPS)/cts.hash: FORCE
	$(call digest,cat $(addprefix $(FLOW_DIR)/,cts_setup.tcl cts_repair.tcl clock_hold.tcl \
	  hold_margin.tcl scan_reorder.tcl); \
	  $(call config_section,CLOCK TREE))

$(STAMPS)/route.hash: FORCE
	$(call digest,cat $(FLOW_DIR)/layer_rc.tcl; $(call config_section,ROUTING))

$(STAMPS)/eco.hash: FORCE
	$(call digest,cat $(FLOW_DIR)/eco_find.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_constraints.tcl \
	  $(FLOW_DIR)/clock_hold.tcl $(FLOW_DIR)/hold_margin.tcl $(FLOW_DIR)/clock_domain.tcl; \
	  $(call config_section,ECO))

# STAGES
$(STAMPS)/yosys.done: $(STAMPS)/yosys.hash
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/synth.done: $(STAMPS)/yosys.done $(STAMPS)/sdc.hash
	cp $(PROJECT_DIR)/constraints/potoroo_dnr_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-2_1_floorplan
	rm -f $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/sdc_refresh.tcl RUN_LOG_NAME_STEM=2_1_sdc_refresh \
	  SDC_STAGE=2_1_floorplan > /dev/null
	grep -q create_clock $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(MAKE) -f $(FLOW_DIR)/flow.mk check_floorplan check_layout CHECK_STAGE=2_floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-place
	cp $(RESULTS)/scan_chains.txt $(RESULTS)/scan_chains_place.txt
	$(MAKE) -f $(FLOW_DIR)/flow.mk checks CHECK_STAGE=3_place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-cts
	bash $(PROJECT_DIR)/tests/units/scan_listing_compare.sh $(RESULTS)/scan_chains_place.txt \
	  $(RESULTS)/scan_chains.txt
	$(MAKE) -f $(FLOW_DIR)/flow.mk check_layout slice_report spare_report CHECK_STAGE=4_cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.hash
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk slice_report spare_report CHECK_STAGE=5_route_routed
	touch $@

# Violations left after routing are repaired on the routed database, never
# by another run of the flow. eco_find.tcl times 5_route_routed.odb as
# sign-off does and writes the edits; eco.tcl makes them, with incremental
# global and detailed routing, into 5_route.odb, which the finish reads.
# With nothing to edit the database is copied. eco_find.tcl then reports on
# the result.
ECO_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" run

$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.hash
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_DIR)/eco_find.tcl RUN_LOG_NAME_STEM=5_4_eco_find \
	  ECO_DB=5_route_routed.odb ECO_STEM=5_eco_find > /dev/null
	cat $(REPORTS)/5_eco_find.rpt
	if [ -s $(RESULTS)/5_eco_find_patch.tcl ]; then \
	  $(ECO_RUN) RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco > /dev/null; \
	else \
	  cp $(RESULTS)/5_route_routed.odb $(RESULTS)/5_route.odb; \
	fi
	$(ECO_RUN) RUN_SCRIPT=$(FLOW_DIR)/eco_find.tcl RUN_LOG_NAME_STEM=5_6_eco_check \
	  ECO_DB=5_route.odb ECO_STEM=5_eco_check > /dev/null
	cat $(REPORTS)/5_eco_check.rpt
	$(MAKE) -f $(FLOW_DIR)/flow.mk slice_report spare_report CHECK_STAGE=5_route
	touch $@

# The stock finish stops at the report, so the GDS is streamed here.
$(STAMPS)/final.done: $(STAMPS)/eco.done
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-finish do-gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk check_layout slice_report spare_report CHECK_STAGE=6_final
	touch $@

# CHECKS
# Each check writes a report whose last line must read CHECK PASS. A check
# that stops early leaves no such line, so it fails too.
CHECK_STAGE ?= 3_place
run_check = rm -f $(REPORTS)/$(1).rpt; \
  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/checks/$(2).tcl RUN_LOG_NAME_STEM=$(1) \
    CHECK_STAGE=$(CHECK_STAGE) CHECK_REPORT=$(REPORTS)/$(1).rpt $(3) > /dev/null; \
  awk '/^SDC CHECK BEGIN/ { on = 1 } on && /WARNING|ERROR|Warning|Error/ { print; bad = 1 } \
    /^SDC CHECK END/ { on = 0 } END { exit bad }' $(LOGS)/$(1).log && \
  { grep '^FAIL' $(REPORTS)/$(1).rpt; tail -n 40 $(REPORTS)/$(1).rpt; } 2>/dev/null && \
  test "$$(tail -n 1 $(REPORTS)/$(1).rpt 2>/dev/null)" = "CHECK PASS"

checks: check_floorplan check_layout check_sdc slice_report spare_report

check_floorplan:
	@$(call run_check,check_floorplan_$(CHECK_STAGE),floorplan)

# Slice registers within SLICE_TOLERANCE_UM of the sites that slice.tcl gave.
slice_report:
	@$(call run_check,slice_$(CHECK_STAGE),slice)

check_layout:
	@$(call run_check,check_layout_$(CHECK_STAGE),layout)

# Spares against the list that spares.tcl wrote at global placement.
spare_report:
	@$(call run_check,spares_$(CHECK_STAGE),spares,$(if $(SPARE_USED),SPARE_USED=$(abspath $(SPARE_USED))) \
	  $(if $(SPARE_LIST),SPARE_LIST=$(abspath $(SPARE_LIST))))

check_sdc:
	@$(call run_check,check_sdc_func_$(CHECK_STAGE),sdc,CHECK_MODE=func)
	@$(call run_check,check_sdc_shift_$(CHECK_STAGE),sdc,CHECK_MODE=shift)
	@$(call run_check,check_sdc_flow_$(CHECK_STAGE),sdc,CHECK_MODE=flow)

# REPORTS
stage_timing = for mode in func flow; do for corner in slow fast; do \
	  $(call run_check,timing_$${mode}_$${corner}_$(1),timing_report, \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_STAGE=$(1)) | head -n 6 || exit 1; \
	done; done

place_report:
	@$(call stage_timing,3_place)

cts_report:
	@$(call stage_timing,4_cts)

# Insertion, skew and the SRAM clock pins' distance from the mean at SS, and
# clock pin slew at every corner, judged against these limits in ps. The slew
# limit is sign-off's for ASAP7 at TT.
CLOCK_STAGE ?= 4_cts
CLOCK_MAX_INSERTION_PS ?= 350
CLOCK_MAX_SKEW_PS ?= 80
CLOCK_MAX_SLEW_PS ?= 60
CLOCK_MAX_SRAM_OFFSET_PS ?= 30

clock_report:
	@rm -f $(REPORTS)/clock_$(CLOCK_STAGE).rpt; \
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE) \
	  CHECK_STAGE=$(CLOCK_STAGE) CHECK_REPORT=$(REPORTS)/clock_$(CLOCK_STAGE).rpt \
	  CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) \
	  CLOCK_MAX_SLEW_PS=$(CLOCK_MAX_SLEW_PS) CLOCK_MAX_SRAM_OFFSET_PS=$(CLOCK_MAX_SRAM_OFFSET_PS) > /dev/null; \
	cat $(REPORTS)/clock_$(CLOCK_STAGE).rpt 2>/dev/null; \
	test "$$(tail -n 1 $(REPORTS)/clock_$(CLOCK_STAGE).rpt 2>/dev/null)" = "CHECK PASS"

# The flow's hold estimate after the tree against sign-off's extracted hold
# slack at FF, endpoint by endpoint, from which the hold margin is set.
SIGNOFF_TIMING ?= $(PROJECT_DIR)/build/signoff/potoroo_dnr/timing
hold_compare:
	@$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/hold_slack_dump.tcl RUN_LOG_NAME_STEM=hold_slack_4_cts \
	  CHECK_DB=$(RESULTS)/4_cts.odb CHECK_REPORT=$(REPORTS)/hold_slack_4_cts.tsv > /dev/null
	@python3 $(PROJECT_DIR)/scripts/hold_margin_compare.py $(REPORTS)/hold_slack_4_cts.tsv \
	  $(SIGNOFF_TIMING)/func/FF/sta.tsv

# Cells of the flow's own netlist, counted by unit.
unit_report:
	@$(call run_check,units_$(CHECK_STAGE),unit_cells,CHECK_STAGE=$(CHECK_STAGE))

clean:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) \
	  $(WORK_HOME)/objects/asap7/potoroo_dnr/$(FLOW_VARIANT)
