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

.PHONY: yosys patch metal_eco synth floorplan place cts route eco final checks check_floorplan check_sdc \
  check_layout slice_report spare_report place_report cts_report unit_report clock_report hold_compare \
  eco_nets eco_screen clean FORCE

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

# METAL REVISION
# FLOW_VARIANT=m1: release 1.2's final database, rewired from its spare cells
# by flow/metal_eco.tcl. The patch is eco/patch.v mapped by Yosys onto the
# spare masters only.
BASE_RESULTS  = $(WORK_HOME)/results/asap7/potoroo_dnr/base
SPARE_MASTERS = INVx1_ASAP7_75t_L,NAND2x1_ASAP7_75t_L,NOR2x1_ASAP7_75t_L,AOI22x1_ASAP7_75t_L,\
  OAI22x1_ASAP7_75t_L,XOR2x1_ASAP7_75t_L,BUFx4_ASAP7_75t_L
SPARE_LIBS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,INVBUF_LVT_SS_nldm_220122.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz)
ECO_LIST     ?= check

patch:     $(STAMPS)/patch.done
rewired:   $(STAMPS)/rewired.done
metal_eco: $(STAMPS)/metal_eco.done

$(STAMPS)/patch.hash: FORCE
	$(call digest,cat $(addprefix $(PROJECT_DIR)/eco/,patch.v patch.tcl spare_lib.py patch_table.py); \
	  echo '$(SPARE_MASTERS)')

$(STAMPS)/patch.done: $(STAMPS)/patch.hash
	mkdir -p $(RESULTS) $(WORK_HOME)/tmp
	python3 $(PROJECT_DIR)/eco/spare_lib.py $(RESULTS)/spare_cells.lib '$(SPARE_MASTERS)' $(SPARE_LIBS)
	cd $(RESULTS) && PATCH_RTL=$(PROJECT_DIR)/eco/patch.v TMPDIR=$(WORK_HOME)/tmp \
	  yosys -q -l eco_patch.log -c $(PROJECT_DIR)/eco/patch.tcl
	python3 $(PROJECT_DIR)/eco/patch_table.py $(RESULTS)/eco_patch.json access_error_patch > $(RESULTS)/eco_patch.tsv
	touch $@

# Release 1.2's final DEF stands for its database in the digest, since the
# DEF repeats byte for byte from a clean build.
$(STAMPS)/metal_eco.hash: FORCE
	$(call digest,cat $(addprefix $(FLOW_DIR)/,metal_eco.tcl eco_held_route.tcl eco_splice.tcl eco_check.tcl eco_wires.tcl) \
	  $(PROJECT_DIR)/scripts/eco_net_compare.py $(PROJECT_DIR)/eco/spares_excluded.tsv $(BASE_RESULTS)/6_final.def; \
	  echo 'ECO_SLEW_PS=$(ECO_SLEW_PS) ECO_SCREEN_ROUNDS=$(ECO_SCREEN_ROUNDS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS)')

# Placement estimate above which a patch net's loads go behind a spare
# buffer: 90% of the Liberty slew limit at SS (320 ps).
ECO_SLEW_PS ?= 288
# Rounds of spare assignment and pin access screen before the route.
ECO_SCREEN_ROUNDS ?= 4
ECO_EXCLUDE = $(RESULTS)/spares_excluded.tsv
ECO_RUN_M1 = $(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" run RUN_SCRIPT=$(FLOW_DIR)/metal_eco.tcl \
  ECO_PATCH=$(RESULTS)/eco_patch.tsv ECO_SPARE_EXCLUDE=$(ECO_EXCLUDE) ECO_SLEW_PS=$(ECO_SLEW_PS)
ECO_HELD = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_held_route.tcl \
  ECO_PATCHED_DEF=$(RESULTS)/6_0_patched.def ECO_ROUTED_NETS=$(RESULTS)/6_0_routed_nets.tsv \
  ECO_USED_SPARES=$(RESULTS)/used_spares.tsv ECO_SPARE_EXCLUDE=$(ECO_EXCLUDE) \
  ECO_SCREEN=$(REPORTS)/6_0_eco_screen.tsv ECO_WIRES=$(RESULTS)/6_0_held_wires.txt \
  ECO_DRC=$(REPORTS)/6_0_eco_drc.rpt ECO_ROUTE_SUMMARY=$(REPORTS)/6_0_eco_route.txt

# The held route. metal_eco.tcl rewires the spares (6_0_rewired.odb, for the
# checks of function) and removes the touched nets' wires (6_0_patched.odb
# and its DEF). eco_held_route.tcl screens the used spares' pins against the
# held wires: a spare with a pin that cannot be reached joins the list of
# excluded spares, with the screen's reason, and the assignment is made
# again, for at most ECO_SCREEN_ROUNDS rounds. The list that the last round
# used is compared with eco/spares_excluded.tsv (ECO_LIST=update rewrites it).
$(STAMPS)/rewired.done: $(STAMPS)/patch.done $(STAMPS)/metal_eco.hash
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/6_0_base.odb
	cp $(addprefix $(BASE_RESULTS)/,slice_sites.txt spare_cells.txt scan_chains.txt) $(RESULTS)/
	for stage in 6_0_base 6_1_fill 5_route; do cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/$$stage.sdc; done
	rm -f $(RESULTS)/6_0_rewired.odb $(RESULTS)/6_0_patched.* $(REPORTS)/6_0_eco_screen*.tsv \
	  $(LOGS)/6_0_rewire_*.log $(LOGS)/6_0_screen_*.log
	awk '!/^#/' $(PROJECT_DIR)/eco/spares_excluded.tsv > $(ECO_EXCLUDE).rows
	{ head -n 1 $(PROJECT_DIR)/eco/spares_excluded.tsv; cat $(ECO_EXCLUDE).rows; } > $(ECO_EXCLUDE)
	for round in $$(seq 1 $(ECO_SCREEN_ROUNDS)); do \
	  $(ECO_RUN_M1) RUN_LOG_NAME_STEM=6_0_rewire_$$round ECO_STOP=patched > /dev/null || exit 1; \
	  rm -f $(REPORTS)/6_0_eco_screen.tsv; \
	  $(ECO_HELD) RUN_LOG_NAME_STEM=6_0_screen_$$round ECO_HELD_STOP=screen > /dev/null; \
	  cp $(REPORTS)/6_0_eco_screen.tsv $(REPORTS)/6_0_eco_screen_$$round.tsv; \
	  awk -F '\t' -v round=$$round '$$2 == "used" && $$4 ~ /^unreachable/ { \
	    print $$1 "\t" "screen round " round ": " $$4 }' $(REPORTS)/6_0_eco_screen.tsv > $(ECO_EXCLUDE).new; \
	  if [ ! -s $(ECO_EXCLUDE).new ]; then \
	    grep -q 'FLW-1006' $(LOGS)/6_0_screen_$$round.log || exit 1; \
	    cat $(REPORTS)/6_0_eco_screen.tsv; exit 0; fi; \
	  cat $(ECO_EXCLUDE).new >> $(ECO_EXCLUDE); \
	done; \
	echo "Used spares still unreachable after $(ECO_SCREEN_ROUNDS) rounds"; exit 1
	touch $@

# The route of the touched nets with every other wire held, then the splice
# of their wiring into 6_0_patched.odb (6_1_fill.odb) with corner patches,
# and the router's check with every net regular (flow/eco_check.tcl). A
# marker on a net with new wiring sends it to the next round and releases the held signal net that it meets, so that the
# router sees both as regular nets; one against a clock or supply net, which
# are never released, gives a routing blockage instead. Each round starts
# from the last one's splice and routes only the nets of its markers, for
# at most ECO_ROUTE_ROUNDS rounds; then the finish.
ECO_ROUTE_ROUNDS ?= 8
$(STAMPS)/metal_eco.done: $(STAMPS)/rewired.done
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_fill.odb $(RESULTS)/6_0_held_wires*.txt $(REPORTS)/6_0_eco_check* \
	  $(REPORTS)/6_0_eco_patches* $(LOGS)/6_0_held_route_*.log $(LOGS)/6_0_splice_*.log $(LOGS)/6_0_check_*.log
	printf '# layer, box (database units), reason; written by flow/flow.mk from the checks after the splice\n' \
	  > $(RESULTS)/6_0_eco_blockages.tsv
	printf '# held net released, reason; written by flow/flow.mk from the checks after the splice\n' \
	  > $(RESULTS)/6_0_released_nets.tsv
	cp $(RESULTS)/6_0_patched.odb $(RESULTS)/6_0_round.odb
	cp $(RESULTS)/6_0_patched.def $(RESULTS)/6_0_round.def
	cp $(RESULTS)/6_0_routed_nets.tsv $(RESULTS)/6_0_route_list.tsv
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  cat $(RESULTS)/6_0_routed_nets.tsv $(RESULTS)/6_0_released_nets.tsv > $(RESULTS)/6_0_new_nets.tsv; \
	  $(ECO_HELD) ECO_PATCHED_DEF=$(RESULTS)/6_0_round.def ECO_ROUTED_NETS=$(RESULTS)/6_0_route_list.tsv \
	    ECO_BLOCKAGES=$(RESULTS)/6_0_eco_blockages.tsv RUN_LOG_NAME_STEM=6_0_held_route_$$round > /dev/null || exit 1; \
	  cat $(REPORTS)/6_0_eco_route.txt; \
	  cp $(RESULTS)/6_0_held_wires.txt $(RESULTS)/6_0_held_wires_$$round.txt; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_splice.tcl RUN_LOG_NAME_STEM=6_0_splice_$$round \
	    ECO_INPUT_ODB=6_0_round.odb ECO_ROUTED_NETS=$(RESULTS)/6_0_route_list.tsv \
	    ECO_NEW_NETS=$(RESULTS)/6_0_new_nets.tsv ECO_WIRES=$(RESULTS)/6_0_held_wires.txt \
	    ECO_PATCHES=$(REPORTS)/6_0_eco_patches_$$round.tsv > /dev/null || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_check.tcl RUN_LOG_NAME_STEM=6_0_check_$$round \
	    ECO_ROUTED_NETS=$(RESULTS)/6_0_route_list.tsv ECO_NEW_NETS=$(RESULTS)/6_0_new_nets.tsv \
	    ECO_WIRES=$(RESULTS)/6_0_held_wires.txt ECO_CHECK=$(REPORTS)/6_0_eco_check_$$round.rpt \
	    ECO_CHECK_BLOCKAGES=$(REPORTS)/6_0_eco_check_blockages_$$round.tsv \
	    ECO_CHECK_RELEASE=$(REPORTS)/6_0_eco_check_release_$$round.tsv \
	    ECO_CHECK_REROUTE=$(REPORTS)/6_0_eco_check_reroute_$$round.tsv > /dev/null || exit 1; \
	  grep -h 'FLW-1037' $(LOGS)/6_0_splice_$$round.log || exit 1; \
	  grep -h 'FLW-1036' $(LOGS)/6_0_check_$$round.log || exit 1; \
	  awk -F '\t' -v round=$$round '!/^#/ { print $$1 "\t" $$2 "\t" $$3 "\t" $$4 "\t" $$5 "\t" \
	    "round " round ": " $$6 ", " $$7 ", " $$8 }' $(REPORTS)/6_0_eco_check_blockages_$$round.tsv \
	    > $(RESULTS)/6_0_eco_blockages.new; \
	  awk -F '\t' -v round=$$round '!/^#/ { print $$1 "\t" "round " round ": " $$2 }' \
	    $(REPORTS)/6_0_eco_check_release_$$round.tsv > $(RESULTS)/6_0_released_nets.new; \
	  awk -F '\t' -v round=$$round '!/^#/ { print $$1 "\t" "round " round ": " $$2 }' \
	    $(REPORTS)/6_0_eco_check_reroute_$$round.tsv > $(RESULTS)/6_0_reroute.new; \
	  if [ ! -s $(RESULTS)/6_0_reroute.new ]; then break; fi; \
	  if [ $$round = $(ECO_ROUTE_ROUNDS) ]; then echo "Markers on new wiring after $$round rounds"; exit 1; fi; \
	  cat $(RESULTS)/6_0_eco_blockages.new >> $(RESULTS)/6_0_eco_blockages.tsv; \
	  cat $(RESULTS)/6_0_released_nets.new >> $(RESULTS)/6_0_released_nets.tsv; \
	  cat $(RESULTS)/6_0_reroute.new $(RESULTS)/6_0_released_nets.new > $(RESULTS)/6_0_route_list.tsv; \
	  cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_0_round.odb; \
	  mv $(RESULTS)/6_0_round_out.def $(RESULTS)/6_0_round.def; \
	done
	if [ "$(ECO_LIST)" = update ]; then cp $(RESULTS)/used_spares.tsv $(PROJECT_DIR)/eco/used_spares.tsv; \
	  cp $(ECO_EXCLUDE) $(PROJECT_DIR)/eco/spares_excluded.tsv; fi
	diff $(PROJECT_DIR)/eco/used_spares.tsv $(RESULTS)/used_spares.tsv
	diff $(PROJECT_DIR)/eco/spares_excluded.tsv $(ECO_EXCLUDE)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" do-6_final.sdc do-6_report do-gds
	awk '!/^#/' $(RESULTS)/6_0_released_nets.tsv > $(REPORTS)/6_0_eco_released_nets.tsv
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk eco_nets > $(REPORTS)/6_eco_nets.rpt; status=$$?; \
	  cat $(REPORTS)/6_eco_nets.rpt; exit $$status
	$(MAKE) -f $(FLOW_DIR)/flow.mk check_layout slice_report spare_report CHECK_STAGE=6_final \
	  SPARE_LIST=$(BASE_RESULTS)/spare_cells.txt SPARE_USED=$(PROJECT_DIR)/eco/used_spares.tsv
	touch $@

# The pin access screen alone, on the patched DEF of the last assignment.
eco_screen:
	@$(ECO_HELD) RUN_LOG_NAME_STEM=6_0_screen_check ECO_HELD_STOP=screen > /dev/null; status=$$?; \
	  cat $(REPORTS)/6_0_eco_screen.tsv; grep -h 'FLW-100[67]' $(LOGS)/6_0_screen_check.log; exit $$status

# The revision's nets against release 1.2's final DEF: only the touched
# nets and the held nets released for a spare's access may have new wiring.
eco_nets:
	@python3 $(PROJECT_DIR)/scripts/eco_net_compare.py $(BASE_RESULTS)/6_final.def $(RESULTS)/6_final.def \
	  $(REPORTS)/6_0_eco_nets.txt $(REPORTS)/6_0_eco_released_nets.tsv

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
