HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_SCRIPTS := $(HANDOFF_PROJECT)/flow/handoff

FLOW_HOME       ?= /opt/orfs/flow

# VARIANTS
# base is the five-tap block (release 1.4), judged as a drop-in for release
# 1.2, against the table that release 1.2.1 was judged against too. t9 is the
# nine-tap derivative, with the same ports, clocks and modes on an outline of
# its own, so no earlier release is a drop-in reference for it.
HANDOFF_VARIANT ?= base
ifeq ($(HANDOFF_VARIANT),base)
HANDOFF_DIR       ?= build/handoff
HANDOFF_REFERENCE ?= $(HANDOFF_SCRIPTS)/reference_1_2.tsv
HANDOFF_CHANGES   ?= $(HANDOFF_PROJECT)/doc/generated/changes_1_2.rst
else ifeq ($(HANDOFF_VARIANT),t9)
HANDOFF_DIR       ?= build/handoff_t9
HANDOFF_REFERENCE ?= none
else
$(error HANDOFF_VARIANT is base or t9, not '$(HANDOFF_VARIANT)')
endif

HANDOFF_RESULTS ?= build/flow/results/asap7/potoroo_dnr/$(HANDOFF_VARIANT)
HANDOFF_REPORTS ?= build/flow/reports/asap7/potoroo_dnr/$(HANDOFF_VARIANT)
HANDOFF_ODB     ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF     ?= $(HANDOFF_ODB:.odb=.def)
HANDOFF_GDS     ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SLICE_SITES  ?= $(HANDOFF_RESULTS)/slice_sites.txt
HANDOFF_SLICE_REPORT ?= $(HANDOFF_REPORTS)/3_slice_distance.rpt
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS  = ss tt ff

.PHONY: handoff handoff-check handoff-reference handoff-changes handoff-t9 handoff-check-t9

# PLATFORM FILES
# Library lists are asked of ORFS with the flow's own configuration, so that
# the views read exactly the cells and flavors that the flow used.
handoff_orfs_var = $(wordlist 2,100000,$(shell MAKEFLAGS= make -s --no-print-directory \
  -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(HANDOFF_PROJECT)/build/flow \
  DESIGN_CONFIG=$(HANDOFF_PROJECT)/flow/config.mk print-$(1)))
HANDOFF_LIBS_ss = $(call handoff_orfs_var,WC_NLDM_LIB_FILES) $(call handoff_orfs_var,ADDITIONAL_LIBS)
HANDOFF_LIBS_tt = $(call handoff_orfs_var,TC_NLDM_LIB_FILES) $(call handoff_orfs_var,ADDITIONAL_LIBS)
HANDOFF_LIBS_ff = $(call handoff_orfs_var,BC_NLDM_LIB_FILES) $(call handoff_orfs_var,ADDITIONAL_LIBS)
HANDOFF_LEFS    = $(call handoff_orfs_var,TECH_LEF) $(call handoff_orfs_var,SC_LEF) \
  $(call handoff_orfs_var,ADDITIONAL_LEFS)

HANDOFF_ENV = PROJECT_DIR=$(HANDOFF_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/potoroo_dnr.spef
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

HANDOFF_SDC_SOURCES = $(addprefix $(HANDOFF_PROJECT)/constraints/,clocks.tcl ports.tcl scan_chains.tcl \
  scan_chains.tsv crossings.tcl)
# The modes of the sign-off configuration, each with constraints/potoroo_dnr_<mode>.sdc
HANDOFF_MODES = func shift

HANDOFF_FUNC_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/potoroo_dnr_$(corner).lib)
HANDOFF_SHIFT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/potoroo_dnr_shift_$(corner).lib)
HANDOFF_PLAIN_SDC  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/potoroo_dnr_$(mode).sdc)
HANDOFF_ARRIVALS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/arrival_$(corner).tsv)

HANDOFF_VIEWS = \
  $(HANDOFF_DIR)/gds/potoroo_dnr.gds \
  $(HANDOFF_DIR)/lef/potoroo_dnr.lef \
  $(HANDOFF_FUNC_LIBS) \
  $(HANDOFF_SHIFT_LIBS) \
  $(HANDOFF_DIR)/verilog/potoroo_dnr.v \
  $(HANDOFF_DIR)/spef/potoroo_dnr.spef \
  $(HANDOFF_PLAIN_SDC) \
  $(HANDOFF_DIR)/sdc/budgets.rst \
  $(HANDOFF_DIR)/slice/slice.tcl

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/doc/pin_table.rst

# GDS
$(HANDOFF_DIR)/gds/potoroo_dnr.gds: $(HANDOFF_GDS) $(HANDOFF_SCRIPTS)/gds_macros.py
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds_macros.py $@ $(FLOW_HOME)/platforms/asap7 $(@D)/macros.txt

# LEF
$(HANDOFF_DIR)/lef/potoroo_dnr.lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/lef.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/lef.tcl > $(@D)/lef.log 2>&1 || { tail $(@D)/lef.log; exit 1; }

# SPEF
$(HANDOFF_DIR)/spef/potoroo_dnr.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/spef.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/spef.tcl > $(@D)/spef.log 2>&1 || { tail $(@D)/spef.log; exit 1; }

# LIBERTY
# One session a corner and mode, with only that corner's libraries loaded.
# The shift models add the scan_en arcs, which scan_en = 0 removes in func.
# The setup and hold values are measured with the block's derates first, in
# a session of their own, and liberty.tcl puts them into the written model.
HANDOFF_LIB_INPUTS = $(HANDOFF_DIR)/spef/potoroo_dnr.spef $(HANDOFF_SCRIPTS)/liberty.tcl \
  $(HANDOFF_SCRIPTS)/constraint_arcs.tcl $(HANDOFF_PROJECT)/constraints/potoroo_dnr_views.sdc $(HANDOFF_SDC_SOURCES)

$(HANDOFF_FUNC_LIBS): $(HANDOFF_DIR)/lib/potoroo_dnr_%.lib: $(HANDOFF_LIB_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraint_arcs.tcl > $(@D)/constraints_$*.log 2>&1 || { tail $(@D)/constraints_$*.log; exit 1; }
	$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/liberty.tcl > $(@D)/liberty_$*.log 2>&1 || { tail $(@D)/liberty_$*.log; exit 1; }

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/lib/potoroo_dnr_shift_%.lib: $(HANDOFF_LIB_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/constraint_arcs.tcl > $(@D)/constraints_shift_$*.log 2>&1 || { tail $(@D)/constraints_shift_$*.log; exit 1; }
	$(HANDOFF_ENV) HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/liberty.tcl > $(@D)/liberty_shift_$*.log 2>&1 || { tail $(@D)/liberty_shift_$*.log; exit 1; }

# NETLIST
$(HANDOFF_DIR)/verilog/potoroo_dnr.v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/netlist.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail $(@D)/netlist.log; exit 1; }

# SDC
# The mean clock arrival that the port budgets count from, and plain SDC
# files of the modes in the sign-off configuration, written by OpenSTA from
# the project SDC. The SS session writes them, since only the reference
# registers depend on the corner.
$(HANDOFF_ARRIVALS): $(HANDOFF_DIR)/sdc/arrival_%.tsv: $(HANDOFF_DIR)/spef/potoroo_dnr.spef \
  $(HANDOFF_SCRIPTS)/arrival.tcl $(HANDOFF_PROJECT)/constraints/potoroo_dnr_func.sdc $(HANDOFF_SDC_SOURCES)
	mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/arrival.tcl > $(@D)/arrival_$*.log 2>&1 || { tail $(@D)/arrival_$*.log; exit 1; }

$(HANDOFF_PLAIN_SDC): $(HANDOFF_DIR)/sdc/potoroo_dnr_%.sdc: $(HANDOFF_ARRIVALS) $(HANDOFF_SCRIPTS)/sdc.tcl \
  $(HANDOFF_PROJECT)/constraints/potoroo_dnr_%.sdc $(HANDOFF_SDC_SOURCES)
	$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_CORNER=ss HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIB_FILES="$(HANDOFF_LIBS_ss)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail $(@D)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/sdc/budgets.rst: $(HANDOFF_ARRIVALS) $(HANDOFF_SCRIPTS)/budget_table.tcl $(HANDOFF_SDC_SOURCES)
	PROJECT_DIR=$(HANDOFF_PROJECT) tclsh $(HANDOFF_SCRIPTS)/budget_table.tcl $(@D)

# SLICE PLACEMENT
$(HANDOFF_DIR)/slice/slice.tcl: $(HANDOFF_PROJECT)/flow/slice.tcl $(HANDOFF_SLICE_SITES) \
  $(HANDOFF_SLICE_REPORT)
	mkdir -p $(@D)
	cp $(HANDOFF_SLICE_SITES) $(HANDOFF_SLICE_REPORT) $(@D)
	cp $(HANDOFF_PROJECT)/flow/slice.tcl $@

# PIN MAP
$(HANDOFF_DIR)/doc/pin_table.rst: $(HANDOFF_ODB) $(HANDOFF_PROJECT)/scripts/pin_table.tcl
	mkdir -p $(@D)
	PIN_TABLE_ODB=$(HANDOFF_ODB) PIN_TABLE_OUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/pin_table.tcl \
	  > $(@D)/pin_table.log 2>&1 || { tail $(@D)/pin_table.log; exit 1; }

# CHECK
# The check judges the views in HANDOFF_DIR as they stand and builds none.
# The reference table holds what the block must keep to stay a drop-in for
# the released views. With HANDOFF_REFERENCE=none the check has no reference
# part, and asking for one fails.
HANDOFF_CHECK_PARTS ?=
handoff-check:
	HANDOFF_CHECK_PARTS="$(HANDOFF_CHECK_PARTS)" \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) HANDOFF_PYTHON=$(HANDOFF_PYTHON) \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS_ss="$(HANDOFF_LIBS_ss)" \
	  HANDOFF_LIBS_tt="$(HANDOFF_LIBS_tt)" HANDOFF_LIBS_ff="$(HANDOFF_LIBS_ff)" \
	  $(HANDOFF_ENV) bash $(HANDOFF_PROJECT)/scripts/handoff_check.sh

# REFERENCE
# Written once from a release's views, and committed. The variant picks the
# table; release 1.2's was written from its views with
#   make handoff-reference HANDOFF_RELEASE_VIEWS=build/handoff HANDOFF_RELEASE="release 1.2, commit f86c20b"
ifeq ($(HANDOFF_REFERENCE),none)
handoff-reference handoff-changes:
	@echo "variant $(HANDOFF_VARIANT) has no drop-in reference, so no reference table or change list"; exit 1
else
handoff-reference:
	test -n "$(HANDOFF_RELEASE_VIEWS)" && test -n "$(HANDOFF_RELEASE)"
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/reference.py write $(HANDOFF_RELEASE_VIEWS) \
	  --release "$(HANDOFF_RELEASE)" --out $(HANDOFF_REFERENCE)

# CHANGE LIST
# The port arcs that moved against the reference, for the integration notes.
# It is read from the variant's own views, which are brought up to date first.
handoff-changes: $(HANDOFF_DIR)/lef/potoroo_dnr.lef $(HANDOFF_DIR)/verilog/potoroo_dnr.v \
  $(HANDOFF_ARRIVALS) $(HANDOFF_FUNC_LIBS)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/reference.py changes $(HANDOFF_REFERENCE) $(HANDOFF_DIR) \
	  --out $(HANDOFF_CHANGES)
endif

# NINE-TAP DERIVATIVE
# The slice view and the pin map come from the derivative's own results and
# reports, and the LEF part takes its die from the derivative's DEF.
handoff-t9 handoff-check-t9:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(@:-t9=) HANDOFF_VARIANT=t9
