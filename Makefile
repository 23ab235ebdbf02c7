DESIGN := sado_gmp
THREADS ?= 8
export DESIGN THREADS

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# the platform's cell views, as sign-off reads them
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export SRAM_LIB_TYP := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export SRAM_LIB_FAST := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# sources
RTL_FILES ?= rtl/gmp_pkg.sv $(filter-out rtl/gmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
export SDC_FUNC := constraints/$(DESIGN).func.sdc
export SDC_SHIFT := constraints/$(DESIGN).shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(DESIGN).common.sdc

# stage scripts
FLOW_DIR ?= flow
FLOORPLAN_TCL ?= $(FLOW_DIR)/floorplan.tcl
PDN_TCL ?= $(FLOW_DIR)/pdn.tcl
GLOBAL_PLACE_TCL ?= $(FLOW_DIR)/global_place.tcl
DETAIL_PLACE_TCL ?= $(FLOW_DIR)/detail_place.tcl
PICTURE_TCL ?= $(FLOW_DIR)/picture.tcl
FLOORPLAN_CHECK_TCL ?= scripts/check_floorplan.tcl
CHECKS := flow/checks.tcl
# settings and procedures that the stage scripts share
STAGE_SHARED := $(sort $(CHECKS) $(filter-out $(FLOORPLAN_TCL) $(PDN_TCL) $(GLOBAL_PLACE_TCL) $(DETAIL_PLACE_TCL) \
  $(PICTURE_TCL) $(FLOORPLAN_CHECK_TCL) flow/mode_check.tcl flow/netlist.tcl,$(wildcard $(FLOW_DIR)/*.tcl)))

# build
export BUILD_DIR := build/$(DESIGN)
export NETLIST := $(BUILD_DIR)/1_synth.v
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# the placed layout that the early sign-off and the floorplan check read
PLACED ?= 5_place
export PLACED_DB := $(BUILD_DIR)/$(PLACED).odb
PLACED_DEF := $(BUILD_DIR)/$(PLACED).def

include tools/tools.mk

comma := ,

# run a step with its output in a log, and show the end of the log if it fails
define logged
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
@echo "$(1): started"
@start=$$SECONDS; \
  if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
    echo "$(1): done in $$((SECONDS - start)) s"; \
  else \
    tail -n 60 $(LOG_DIR)/$(1).log; \
    echo "$(1): failed after $$((SECONDS - start)) s, see $(LOG_DIR)/$(1).log"; \
    exit 1; \
  fi
endef

.PHONY: all synth constraints floorplan pdn gpl place picture equivalence early check-floorplan check-floorplan-bad bench ci signoff versions clean
all: place

# synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	$(call logged,1_synth,$(SYNTH_RUN))
	@grep -h -E '^(cells|registers|area|worst slack)' $(REPORT_DIR)/synth_results.rpt

# both modes read cleanly on the netlist
constraints: $(REPORT_DIR)/constraints.ok
$(REPORT_DIR)/constraints.ok: $(NETLIST) $(SDC_FILES) $(CHECKS) flow/mode_check.tcl
	$(call logged,1_constraints_func,SDC=$(SDC_FUNC) $(PNR_RUN) flow/mode_check.tcl)
	$(call logged,1_constraints_shift,SDC=$(SDC_SHIFT) $(PNR_RUN) flow/mode_check.tcl)
	@touch $@

# layout
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(REPORT_DIR)/constraints.ok $(NETLIST) $(SDC_FILES) $(FLOORPLAN_TCL) $(STAGE_SHARED)
	$(call logged,2_floorplan,$(PNR_RUN) $(FLOORPLAN_TCL))

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(SDC_FILES) $(PDN_TCL) $(STAGE_SHARED)
	$(call logged,3_pdn,$(PNR_RUN) $(PDN_TCL))

gpl: $(BUILD_DIR)/4_gpl.def
$(BUILD_DIR)/4_gpl.odb $(BUILD_DIR)/4_gpl.def &: $(BUILD_DIR)/3_pdn.odb $(SDC_FILES) $(GLOBAL_PLACE_TCL) $(STAGE_SHARED)
	$(call logged,4_gpl,$(PNR_RUN) $(GLOBAL_PLACE_TCL))

place: $(BUILD_DIR)/5_place.def
$(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.def &: $(BUILD_DIR)/4_gpl.odb $(SDC_FILES) $(DETAIL_PLACE_TCL) $(STAGE_SHARED)
	$(call logged,5_place,$(PNR_RUN) $(DETAIL_PLACE_TCL))

picture: $(REPORT_DIR)/$(PLACED).png
$(REPORT_DIR)/$(PLACED).png: $(PLACED_DEF) $(PICTURE_TCL)
	$(call logged,picture,PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PICTURE_TCL))

$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb flow/netlist.tcl
	$(call logged,$*_netlist,NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/netlist.tcl)

# equivalence of the last netlist of the CI flow against the RTL
EQUIV_NETLIST ?= $(BUILD_DIR)/4_gpl.v
equivalence: $(REPORT_DIR)/equivalence.ok
$(REPORT_DIR)/equivalence.ok: $(EQUIV_NETLIST) $(NETLIST) $(RTL_FILES) $(EQUIV_DEPS)
	@rm -f $@
	$(call logged,equivalence,$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --stages $(BUILD_DIR)/synth_stages --work $(BUILD_DIR)/equivalence $(RTL_FILES))
	@grep -E '^equivalence: .* domain' $(LOG_DIR)/equivalence.log
	@touch $@

# sign-off
early: $(PLACED_DEF)
	$(call logged,early,signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF))
	@grep -E '^SIGNOFF ' $(LOG_DIR)/early.log

check-floorplan: $(PLACED_DB) $(FLOORPLAN_CHECK_TCL)
	$(call logged,check_floorplan,$(PNR_RUN) $(FLOORPLAN_CHECK_TCL))

# the floorplan check must fail on a layout with a macro turned the wrong way
BAD_FLOORPLAN := tests/cases/floorplan_wrong_orientation
check-floorplan-bad: $(FLOORPLAN_CHECK_TCL)
	@mkdir -p $(LOG_DIR)
	@if PLACED_DEF=$(BAD_FLOORPLAN)/sado_gmp.def $(PNR_RUN) $(FLOORPLAN_CHECK_TCL) > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan_bad: the check passed a bad layout"; exit 1; \
	fi
	@grep -F -x -f $(BAD_FLOORPLAN)/expected.txt $(LOG_DIR)/check_floorplan_bad.log

# the bench with its mutants; the mutant runs take most of the time, so they get most of the cores
SIGNOFF_JOBS ?= 12
bench:
	$(call logged,bench,signoff run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)mutants --out build/signoff/bench -j $(SIGNOFF_JOBS))
	@grep -E '^SIGNOFF ' $(LOG_DIR)/bench.log

# the whole sign-off on what is built so far; routing comes later
signoff: $(BUILD_DIR)/5_place.def
	$(call logged,signoff,signoff run $(SIGNOFF_CONFIG))
	@grep -E '^SIGNOFF ' $(LOG_DIR)/signoff.log

# what CI runs: every step is run and counted, and any failure fails the target
CI_STEPS := bench gpl equivalence early check-floorplan check-floorplan-bad
ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  if [[ $$placed == no && $$step != bench ]]; then \
	    echo "ci step $$step: failed (the flow did not reach global placement)"; \
	    failed=$$((failed + 1)); \
	  elif $(MAKE) --no-print-directory $$step PLACED=4_gpl; then \
	    echo "ci step $$step: passed"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci step $$step: failed"; \
	    failed=$$((failed + 1)); \
	    if [[ $$step == gpl ]]; then placed=no; fi; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
