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

# revision: base, or cnd for the ΣCnD revision, built as an ECO in the base's outline
REVISION ?= base
ifeq ($(REVISION),base)
REVISION_NAME := $(DESIGN)
else ifeq ($(REVISION),cnd)
REVISION_NAME := $(DESIGN)_cnd
else
$(error REVISION must be base or cnd, not $(REVISION))
endif
BASE_DIR := build/$(DESIGN)

# sources
RTL_FILES ?= rtl/gmp_pkg.sv $(filter-out rtl/gmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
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
SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
FLOORPLAN_CHECK_TCL ?= scripts/check_floorplan.tcl
CHECKS := flow/checks.tcl
# settings and procedures that the stage scripts share
STAGE_SHARED := $(CHECKS) $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/place_common.tcl

# build
export BUILD_DIR := build/$(REVISION_NAME)
export NETLIST := $(BUILD_DIR)/1_synth.v
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
SIGNOFF_CONFIG := signoff/$(REVISION_NAME).toml

# the placed layout that the early sign-off and the floorplan check read
PLACED ?= 5_place
export PLACED_DB := $(BUILD_DIR)/$(PLACED).odb
PLACED_DEF := $(BUILD_DIR)/$(PLACED).def

include tools/tools.mk

ifeq ($(REVISION),cnd)
include eco/revision.mk
endif
export RTL_FILES

comma := ,
space := $(subst ,, )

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

.PHONY: all synth constraints floorplan pdn gpl scan place picture equivalence early check-floorplan check-floorplan-bad \
  floorplan-fit-bad scan-shift scan-shift-bad xcheck xcheck-bad ring-reset ring-reset-bad cm-check cm-check-bad dpll-check dpll-check-bad \
  cm-held cm-held-bad dpll-forward dpll-forward-bad jc-increment cts route finish eco gds bench ci signoff feed-points feed-points-bad signoff-main signoff-quick signoff-rtl signoff-extra-rules check-route-overflow check-route-overflow-bad \
  handoff clock-report clock-report-bad handoff-save check-frozen check-frozen-bad signoff-cnd versions clean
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

# it must stop on a netlist that has outgrown the fixed core: a copy of the flow whose core has 280 of the 348 rows
floorplan-fit-bad: $(NETLIST) $(REPORT_DIR)/constraints.ok $(FLOORPLAN_TCL) $(STAGE_SHARED)
	@rm -rf $(BUILD_DIR)/floorplan_fit_bad
	@mkdir -p $(BUILD_DIR)/floorplan_fit_bad $(LOG_DIR)
	@cp -r $(FLOW_DIR) $(BUILD_DIR)/floorplan_fit_bad/flow
	@sed -i 's/^set row_count 348$$/set row_count 280/' $(BUILD_DIR)/floorplan_fit_bad/flow/settings.tcl
	@grep -q -x 'set row_count 280' $(BUILD_DIR)/floorplan_fit_bad/flow/settings.tcl
	@if BUILD_DIR=$(BUILD_DIR)/floorplan_fit_bad $(PNR_RUN) $(BUILD_DIR)/floorplan_fit_bad/flow/floorplan.tcl \
	    > $(LOG_DIR)/floorplan_fit_bad.log 2>&1; then \
	  echo "floorplan_fit_bad: the floorplan took a core too small for the netlist"; exit 1; \
	fi
	@grep -F 'floorplan: the scan netlist fills' $(LOG_DIR)/floorplan_fit_bad.log

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(SDC_FILES) $(PDN_TCL) $(STAGE_SHARED)
	$(call logged,3_pdn,$(PNR_RUN) $(PDN_TCL))

gpl: $(BUILD_DIR)/4_gpl.def
$(BUILD_DIR)/4_gpl.odb $(BUILD_DIR)/4_gpl.def &: $(BUILD_DIR)/3_pdn.odb $(SDC_FILES) $(GLOBAL_PLACE_TCL) $(STAGE_SHARED)
	$(call logged,4_gpl,$(PNR_RUN) $(GLOBAL_PLACE_TCL))

# scan chains, stitched by location after global placement
SCAN_CHAINS := $(REPORT_DIR)/scan_chains.tsv
scan: $(BUILD_DIR)/4_scan.def
$(BUILD_DIR)/4_scan.odb $(BUILD_DIR)/4_scan.def $(SCAN_CHAINS) &: $(BUILD_DIR)/4_gpl.odb $(SDC_FILES) $(SCAN_STITCH_TCL) $(STAGE_SHARED)
	$(call logged,4_scan,$(PNR_RUN) $(SCAN_STITCH_TCL))
	@tail -n 3 $(REPORT_DIR)/scan_chains.rpt

place: $(BUILD_DIR)/5_place.def
$(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.def &: $(BUILD_DIR)/4_scan.odb $(SDC_FILES) $(DETAIL_PLACE_TCL) $(STAGE_SHARED) $(LAYOUT_OPTIONS)
	$(call logged,5_place,$(PNR_RUN) $(DETAIL_PLACE_TCL))

# clock trees, routing, fill, the ECO stage and the GDS
CTS_TCL ?= $(FLOW_DIR)/cts.tcl
ROUTE_TCL ?= $(FLOW_DIR)/route.tcl
FINISH_TCL ?= $(FLOW_DIR)/finish.tcl
ECO_TCL ?= $(FLOW_DIR)/eco.tcl
BACK_SHARED := $(FLOW_DIR)/settings_back.tcl $(FLOW_DIR)/back_common.tcl $(LAYOUT_OPTIONS)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
PYTHON_EXE ?= /opt/eda/bin/python3
# layouts that the kit ships empty inside the SRAM
GDS_ALLOW_EMPTY := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)

cts: $(BUILD_DIR)/6_cts.odb
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb $(SDC_FILES) $(CTS_TCL) $(STAGE_SHARED) $(BACK_SHARED)
	$(call logged,6_cts,$(PNR_RUN) $(CTS_TCL))

route: $(BUILD_DIR)/7_route.def
$(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.def &: $(BUILD_DIR)/6_cts.odb $(SDC_FILES) $(ROUTE_TCL) $(STAGE_SHARED) $(BACK_SHARED)
	$(call logged,7_route,$(PNR_RUN) $(ROUTE_TCL))

finish: $(BUILD_DIR)/8_final.def
$(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final.def $(BUILD_DIR)/8_final.v &: $(BUILD_DIR)/7_route.odb $(SDC_FILES) $(FINISH_TCL) $(STAGE_SHARED) $(BACK_SHARED)
	$(call logged,8_final,$(PNR_RUN) $(FINISH_TCL))

eco: $(BUILD_DIR)/9_eco.def
$(BUILD_DIR)/9_eco.odb $(BUILD_DIR)/9_eco.def $(BUILD_DIR)/9_eco.v &: $(BUILD_DIR)/8_final.odb $(SDC_FILES) $(ECO_TCL) $(STAGE_SHARED) $(BACK_SHARED)
	$(call logged,9_eco,$(PNR_RUN) $(ECO_TCL))

gds: $(BUILD_DIR)/9_eco.gds
$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.def flow/gds.py
	$(call logged,$*_gds,$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)

picture: $(REPORT_DIR)/$(PLACED).png
$(REPORT_DIR)/$(PLACED).png: $(PLACED_DEF) $(PICTURE_TCL)
	$(call logged,picture,PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PICTURE_TCL))

$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb flow/netlist.tcl
	$(call logged,$*_netlist,NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/netlist.tcl)

# equivalence of the last netlist of the CI flow against the RTL
EQUIV_NETLIST ?= $(BUILD_DIR)/4_scan.v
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

# the floorplan check must fail on a layout with a macro turned the wrong way, and on a scan chain link through one
# inverter
BAD_FLOORPLANS := tests/cases/floorplan_wrong_orientation tests/cases/scan_chain_inverted
check-floorplan-bad: $(FLOORPLAN_CHECK_TCL) $(foreach case,$(BAD_FLOORPLANS),$(case)/sado_gmp.def $(case)/expected.txt)
	@mkdir -p $(LOG_DIR)
	@for case in $(BAD_FLOORPLANS); do \
	  name=$$(basename $$case); \
	  if PLACED_DEF=$$case/sado_gmp.def $(PNR_RUN) $(FLOORPLAN_CHECK_TCL) > $(LOG_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -q -F -- "$$line" $(LOG_DIR)/$$name.log || { echo "$$name: no line with: $$line"; exit 1; }; \
	  done < $$case/expected.txt; \
	  echo "$$name: failed as expected"; \
	done

# shift a pattern through every chain of the stitched netlist
SCAN_NETLIST ?= $(BUILD_DIR)/4_scan.v
SCAN_SHIFT_RUN = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
  --liberty $(LIB_TYP) --model $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
  --model $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v --jobs $(THREADS)
SCAN_SHIFT_DEPS := $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py scripts/liberty_models.py

SCAN_SHIFT_OK := $(REPORT_DIR)/scan_shift.$(basename $(notdir $(SCAN_NETLIST))).ok
scan-shift: $(SCAN_SHIFT_OK)
$(SCAN_SHIFT_OK): $(SCAN_SHIFT_DEPS)
	@rm -f $@
	$(call logged,scan_shift,SIM_RUN='$(SCAN_SHIFT_SIM)' $(SCAN_SHIFT_RUN) --work $(BUILD_DIR)/scan_shift)
	@grep -E '^(FAIL|scan shift: )' $(LOG_DIR)/scan_shift.log
	@touch $@

# the shift simulation must fail on a copy of the netlist in which chains 0 and 1 trade a link
BAD_SCAN := tests/cases/scan_shift_swapped_links
scan-shift-bad: $(SCAN_SHIFT_DEPS) $(BAD_SCAN)/swap.txt $(BAD_SCAN)/expected.txt
	@mkdir -p $(LOG_DIR)
	@if SIM_RUN='$(SCAN_SHIFT_SIM)' $(SCAN_SHIFT_RUN) --work $(BUILD_DIR)/scan_shift_bad --swap $$(cat $(BAD_SCAN)/swap.txt) \
	    > $(LOG_DIR)/scan_shift_bad.log 2>&1; then \
	  echo "scan_shift_bad: the simulation passed a netlist with swapped links"; exit 1; \
	fi
	@while read -r line; do \
	  grep -F -- "$$line" $(LOG_DIR)/scan_shift_bad.log || { echo "scan_shift_bad: no line with: $$line"; exit 1; }; \
	done < $(BAD_SCAN)/expected.txt

# no control output unknown after reset, in four states
xcheck: $(REPORT_DIR)/xcheck.ok
$(REPORT_DIR)/xcheck.ok: $(RTL_FILES) tests/xcheck_tb.sv scripts/xcheck.sh tools/tools.mk
	@rm -f $@
	$(call logged,xcheck,SIM_RUN='$(XCHECK_SIM)' scripts/xcheck.sh $(BUILD_DIR)/xcheck)
	@grep -E '^(XCHECK|xcheck:)' $(LOG_DIR)/xcheck.log
	@touch $@

# the check must fail when either reset is never asserted
xcheck-bad: $(RTL_FILES) tests/xcheck_tb.sv scripts/xcheck.sh
	@mkdir -p $(LOG_DIR)
	@for case in tests/cases/xcheck_*; do \
	  name=$$(basename $$case); \
	  if SIM_RUN='$(XCHECK_SIM)' scripts/xcheck.sh $(BUILD_DIR)/$$name $$(cat $$case/plusargs.txt) > $(LOG_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed"; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -q -F -- "$$line" $(LOG_DIR)/$$name.log || { echo "$$name: no line with: $$line"; exit 1; }; \
	  done < $$case/expected.txt; \
	  echo "$$name: failed as expected"; \
	done

# the ring side reads the core reset only through ring_clk flops
RING_RESET_FILES := rtl/gmp_sync.sv rtl/gmp_ring_slave.sv tests/ring_reset_tb.sv
ring-reset: $(RING_RESET_FILES) tools/tools.mk
	$(call logged,ring_reset,$(UNIT_SIM) --top ring_reset_tb $(RING_RESET_FILES))
	@grep -E '^RING_RESET' $(LOG_DIR)/ring_reset.log | tail -n 1 | grep -q '^RING_RESET PASS' || \
	  { grep -E '^RING_RESET' $(LOG_DIR)/ring_reset.log; echo "ring_reset: no pass line"; exit 1; }

# it must fail when the handshake reads the caught flag directly
BAD_RING := tests/cases/ring_reset_unsynchronized
ring-reset-bad: $(RING_RESET_FILES) $(BAD_RING)/edit.sed $(BAD_RING)/expected.txt tools/tools.mk
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/ring_reset_bad
	@sed -f $(BAD_RING)/edit.sed rtl/gmp_ring_slave.sv > $(BUILD_DIR)/ring_reset_bad/gmp_ring_slave.sv
	@$(UNIT_SIM) --top ring_reset_tb rtl/gmp_sync.sv $(BUILD_DIR)/ring_reset_bad/gmp_ring_slave.sv tests/ring_reset_tb.sv \
	  > $(LOG_DIR)/ring_reset_bad.log 2>&1 || true
	@if grep -q '^RING_RESET PASS' $(LOG_DIR)/ring_reset_bad.log; then \
	  echo "ring_reset_bad: the check passed"; exit 1; \
	fi
	@while read -r line; do \
	  grep -q -F -- "$$line" $(LOG_DIR)/ring_reset_bad.log || { echo "ring_reset_bad: no line with: $$line"; exit 1; }; \
	done < $(BAD_RING)/expected.txt
	@echo "ring_reset_bad: failed as expected"

# the Cm generator against the Cm rule of the interface specification, with clients that run at full rate above
# half fill and then slow by 1% or stop, on 1, 2, 4 and 8 slots
CELL_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CM_CHECK_FILES := rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv rtl/gmp_cm_gen.sv tests/cm_gen_tb.sv
cm-check: $(REPORT_DIR)/cm_check.ok
$(REPORT_DIR)/cm_check.ok: $(CM_CHECK_FILES) tools/tools.mk
	@rm -f $@
	$(call logged,cm_check,$(UNIT_SIM) --top cm_gen_tb +define+FUNCTIONAL $(CELL_MODELS) $(CM_CHECK_FILES))
	@grep -E '^(ERROR|channel|cm check: )' $(LOG_DIR)/cm_check.log
	@grep -q -x 'cm check: PASS' $(LOG_DIR)/cm_check.log
	@touch $@

# it must fail on a copy of the generator that carries the whole excess of a clamped Cm in R
BAD_CM := tests/cases/cm_gen_old_residual
cm-check-bad: $(CM_CHECK_FILES) $(BAD_CM)/old_residual.patch $(BAD_CM)/expected.txt
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/cm_check_bad
	@cp rtl/gmp_cm_gen.sv $(BUILD_DIR)/cm_check_bad/gmp_cm_gen.sv
	@patch --quiet $(BUILD_DIR)/cm_check_bad/gmp_cm_gen.sv $(BAD_CM)/old_residual.patch
	@if $(UNIT_SIM) --top cm_gen_tb +define+FUNCTIONAL $(CELL_MODELS) rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv \
	    $(BUILD_DIR)/cm_check_bad/gmp_cm_gen.sv tests/cm_gen_tb.sv \
	    > $(LOG_DIR)/cm_check_bad.log 2>&1; then \
	  echo "cm_check_bad: the check passed a generator that winds R up"; exit 1; \
	fi
	@while read -r line; do \
	  grep -F -- "$$line" $(LOG_DIR)/cm_check_bad.log || { echo "cm_check_bad: no line with: $$line"; exit 1; }; \
	done < $(BAD_CM)/expected.txt

# the revision's byte detector at 0.50001 words a cycle with no data counted: its error follows the NCO's own
# count within 1 byte; the patched copy comes from the revision's source target
DPLL_SOURCE = build/$(DESIGN)_cnd/src/rtl
DPLL_CHECK_FILES = $(CELL_MODELS) $(DPLL_SOURCE)/gmp_pkg.sv $(DPLL_SOURCE)/gmp_clock_gate.sv
dpll-check: tests/dpll_detector_tb.sv tools/tools.mk
	@$(MAKE) --no-print-directory build/$(DESIGN)_cnd/src/sources.mk REVISION=cnd
	$(call logged,dpll_check,$(UNIT_SIM) --top dpll_detector_tb +define+FUNCTIONAL $(DPLL_CHECK_FILES) \
	  $(DPLL_SOURCE)/gmp_dpll.sv tests/dpll_detector_tb.sv)
	@grep -E '^(ERROR|channel|detector error|dpll check: )' $(LOG_DIR)/dpll_check.log
	@grep -q -x 'dpll check: PASS' $(LOG_DIR)/dpll_check.log

# it must fail on a copy that takes the phase one edge ahead of the fill
BAD_DPLL := tests/cases/dpll_detector_skewed
dpll-check-bad: tests/dpll_detector_tb.sv $(BAD_DPLL)/edit.sed $(BAD_DPLL)/expected.txt tools/tools.mk
	@$(MAKE) --no-print-directory build/$(DESIGN)_cnd/src/sources.mk REVISION=cnd
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/dpll_check_bad
	@sed -f $(BAD_DPLL)/edit.sed $(DPLL_SOURCE)/gmp_dpll.sv > $(BUILD_DIR)/dpll_check_bad/gmp_dpll.sv
	@! cmp -s $(DPLL_SOURCE)/gmp_dpll.sv $(BUILD_DIR)/dpll_check_bad/gmp_dpll.sv || \
	  { echo "dpll_check_bad: the edit changed nothing"; exit 1; }
	@if $(UNIT_SIM) --top dpll_detector_tb +define+FUNCTIONAL $(DPLL_CHECK_FILES) $(BUILD_DIR)/dpll_check_bad/gmp_dpll.sv \
	    tests/dpll_detector_tb.sv > $(LOG_DIR)/dpll_check_bad.log 2>&1; then \
	  echo "dpll_check_bad: the check passed a detector with its terms a cycle apart"; exit 1; \
	fi
	@while IFS= read -r line; do \
	  grep -F -- "$$line" $(LOG_DIR)/dpll_check_bad.log || { echo "dpll_check_bad: no line with: $$line"; exit 1; }; \
	done < $(BAD_DPLL)/expected.txt

# the Cm generator in a closed loop with a cycle model of the mapper store and of a constant-rate client that starts
# after its channel or pauses for a period, on 1 to 8 slots at 50% to 95% of the full rate: the client must be free
# within the specification's bound and settle near its rate at half fill, in the base and in the ΣCnD revision
CM_HELD_BASE := rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv rtl/gmp_cm_gen.sv
cm-held: $(CM_HELD_BASE) tests/cm_held_tb.sv tools/tools.mk
	@$(MAKE) --no-print-directory build/$(DESIGN)_cnd/src/sources.mk REVISION=cnd
	$(call logged,cm_held,$(UNIT_SIM) --top cm_held_tb +define+FUNCTIONAL $(CELL_MODELS) $(CM_HELD_BASE) tests/cm_held_tb.sv)
	$(call logged,cm_held_cnd,$(UNIT_SIM) --top cm_held_tb +define+FUNCTIONAL $(CELL_MODELS) $(DPLL_SOURCE)/gmp_pkg.sv \
	  $(DPLL_SOURCE)/gmp_clock_gate.sv $(DPLL_SOURCE)/gmp_cm_gen.sv tests/cm_held_tb.sv)
	@grep -E '^(ERROR|late start|pause|cm held check: )' $(LOG_DIR)/cm_held.log $(LOG_DIR)/cm_held_cnd.log
	@grep -q -x 'cm held check: PASS' $(LOG_DIR)/cm_held.log
	@grep -q -x 'cm held check: PASS' $(LOG_DIR)/cm_held_cnd.log

# it must fail on a copy of the generator that leaves out the held bytes, and on one that counts them in every
# window, as a bursty client's store then runs empty
BAD_HELD := tests/cases/cm_held_ignored tests/cases/cm_held_any_window
cm-held-bad: $(CM_HELD_BASE) tests/cm_held_tb.sv $(addsuffix /edit.sed,$(BAD_HELD)) $(addsuffix /expected.txt,$(BAD_HELD)) tools/tools.mk
	@mkdir -p $(LOG_DIR)
	@for case in $(BAD_HELD); do \
	  name=$$(basename $$case); \
	  mkdir -p $(BUILD_DIR)/$$name; \
	  sed -f $$case/edit.sed rtl/gmp_cm_gen.sv > $(BUILD_DIR)/$$name/gmp_cm_gen.sv; \
	  ! cmp -s rtl/gmp_cm_gen.sv $(BUILD_DIR)/$$name/gmp_cm_gen.sv || { echo "$$name: the edit changed nothing"; exit 1; }; \
	  if $(UNIT_SIM) --top cm_held_tb +define+FUNCTIONAL $(CELL_MODELS) rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv \
	      $(BUILD_DIR)/$$name/gmp_cm_gen.sv tests/cm_held_tb.sv > $(LOG_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad generator"; exit 1; \
	  fi; \
	  while IFS= read -r line; do \
	    grep -F -- "$$line" $(LOG_DIR)/$$name.log || { echo "$$name: no line with: $$line"; exit 1; }; \
	  done < $$case/expected.txt; \
	done

# clock recovery's feed-forward on lines valid on 4 of 7 cycles, 7 of 20 and every cycle, with the loop filter's
# terms negligible: each channel sends n·Cm/16 words a line period within 2, in the base and in the ΣCnD revision
DPLL_FORWARD_BASE := rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv rtl/gmp_dpll.sv
dpll-forward: $(DPLL_FORWARD_BASE) tests/dpll_forward_tb.sv tools/tools.mk
	@$(MAKE) --no-print-directory build/$(DESIGN)_cnd/src/sources.mk REVISION=cnd
	$(call logged,dpll_forward,$(UNIT_SIM) --top dpll_forward_tb +define+FUNCTIONAL $(CELL_MODELS) $(DPLL_FORWARD_BASE) \
	  tests/dpll_forward_tb.sv)
	$(call logged,dpll_forward_cnd,$(UNIT_SIM) --top dpll_forward_tb +define+FUNCTIONAL +define+CND $(DPLL_CHECK_FILES) \
	  $(DPLL_SOURCE)/gmp_dpll.sv tests/dpll_forward_tb.sv)
	@grep -E '^(ERROR|valid|dpll forward check: )' $(LOG_DIR)/dpll_forward.log $(LOG_DIR)/dpll_forward_cnd.log
	@grep -q -x 'dpll forward check: PASS' $(LOG_DIR)/dpll_forward.log
	@grep -q -x 'dpll forward check: PASS' $(LOG_DIR)/dpll_forward_cnd.log

# it must fail on a copy that adds the feed-forward in every cycle
BAD_FORWARD := tests/cases/dpll_forward_every_cycle
dpll-forward-bad: $(DPLL_FORWARD_BASE) tests/dpll_forward_tb.sv $(BAD_FORWARD)/edit.sed $(BAD_FORWARD)/expected.txt tools/tools.mk
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/dpll_forward_bad
	@sed -f $(BAD_FORWARD)/edit.sed rtl/gmp_dpll.sv > $(BUILD_DIR)/dpll_forward_bad/gmp_dpll.sv
	@! cmp -s rtl/gmp_dpll.sv $(BUILD_DIR)/dpll_forward_bad/gmp_dpll.sv || { echo "dpll_forward_bad: the edit changed nothing"; exit 1; }
	@if $(UNIT_SIM) --top dpll_forward_tb +define+FUNCTIONAL $(CELL_MODELS) rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv \
	    $(BUILD_DIR)/dpll_forward_bad/gmp_dpll.sv tests/dpll_forward_tb.sv > $(LOG_DIR)/dpll_forward_bad.log 2>&1; then \
	  echo "dpll_forward_bad: the check passed a feed-forward added in every cycle"; exit 1; \
	fi
	@while IFS= read -r line; do \
	  grep -F -- "$$line" $(LOG_DIR)/dpll_forward_bad.log || { echo "dpll_forward_bad: no line with: $$line"; exit 1; }; \
	done < $(BAD_FORWARD)/expected.txt

# the Cm coding of ITU-T G.709 Annex D with the unit's own patterns: the JC check against the model's sink, the
# JC insertion against the model's coding
JC_INCREMENT_FILES := rtl/gmp_pkg.sv rtl/gmp_clock_gate.sv rtl/gmp_slot_ranks.sv rtl/gmp_jc_check.sv \
  rtl/gmp_jc_insert.sv model/gmp_model_pkg.sv tests/jc_increment_tb.sv
CELL_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
jc-increment: $(JC_INCREMENT_FILES) tools/tools.mk
	$(call logged,jc_increment,$(UNIT_SIM) --top jc_increment_tb +define+FUNCTIONAL $(CELL_MODELS) $(JC_INCREMENT_FILES))
	@grep -E '^(JC_INCREMENT|increment|decrement|new value|receive|transmit)' $(LOG_DIR)/jc_increment.log
	@grep -q '^JC_INCREMENT PASS' $(LOG_DIR)/jc_increment.log

# the bench with its coverage and mutants; the mutant runs take most of the time, so they get most of the cores
SIGNOFF_JOBS ?= 12
bench:
	$(call logged,bench,signoff run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/signoff/bench -j $(SIGNOFF_JOBS))
	@grep -E '^SIGNOFF ' $(LOG_DIR)/bench.log

# the hand-off views, which the rebuilt check holds to the kept ones, the whole sign-off on the routed layout after
# the ECO stage, then the project's own checks: the scan shift on the final netlist and the floorplan check on the
# detailed placement, which fill and hold buffers would confuse, and last the ΣCnD revision's sign-off; every step
# runs, and any failure fails the target
FINAL := 9_eco
signoff: $(BUILD_DIR)/$(FINAL).gds $(BUILD_DIR)/$(FINAL).def $(BUILD_DIR)/$(FINAL).v
	@failed=0; \
	for step in handoff feed-points feed-points-bad signoff-main scan-shift xcheck ring-reset cm-check dpll-check cm-held dpll-forward jc-increment \
	    check-floorplan floorplan-fit-bad clock-report-bad mutant-proofs check-route-overflow check-route-overflow-bad \
	    signoff-cnd; do \
	  if $(MAKE) --no-print-directory $$step PLACED=5_place SCAN_NETLIST=$(BUILD_DIR)/$(FINAL).v; then \
	    echo "signoff step $$step: passed"; \
	  else \
	    echo "signoff step $$step: failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[[ $$failed -eq 0 ]]

# the revision's srams and grid below TopMetal1 against the base's routed layout
FROZEN_CHECK := python3 scripts/check_frozen.py --macro $(SRAM)
ifeq ($(REVISION),cnd)
check-frozen: $(BUILD_DIR)/$(FINAL).def $(BASE_DIR)/$(FINAL).def scripts/check_frozen.py
	$(call logged,check_frozen,$(FROZEN_CHECK) --base $(BASE_DIR)/$(FINAL).def --revision $(BUILD_DIR)/$(FINAL).def)
	@grep -E '^(pass|FAIL|frozen check)' $(LOG_DIR)/check_frozen.log
else
check-frozen:
	@echo "check-frozen: the base is held to nothing, so give REVISION=cnd"; exit 1
endif

# it must fail on a copy of the base's layout with one sram moved by a site and one Metal5 strap by a track
BAD_FROZEN := tests/cases/frozen_sram_and_strap_moved
check-frozen-bad: $(BASE_DIR)/$(FINAL).def scripts/check_frozen.py $(BAD_FROZEN)/edit.sed $(BAD_FROZEN)/expected.txt
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/check_frozen_bad
	@sed -f $(BAD_FROZEN)/edit.sed $(BASE_DIR)/$(FINAL).def > $(BUILD_DIR)/check_frozen_bad/$(FINAL).def
	@if $(FROZEN_CHECK) --base $(BASE_DIR)/$(FINAL).def --revision $(BUILD_DIR)/check_frozen_bad/$(FINAL).def \
	    > $(LOG_DIR)/check_frozen_bad.log 2>&1; then \
	  echo "check_frozen_bad: the check passed a moved sram and strap"; exit 1; \
	fi
	@while IFS= read -r line; do \
	  grep -F -x -- "$$line" $(LOG_DIR)/check_frozen_bad.log || { echo "check_frozen_bad: no line: $$line"; exit 1; }; \
	done < $(BAD_FROZEN)/expected.txt
	@rm -f $(BUILD_DIR)/check_frozen_bad/$(FINAL).def

# global routing ends without overflow after repair
check-route-overflow: $(BUILD_DIR)/7_route.def scripts/check_route_overflow.py
	python3 scripts/check_route_overflow.py --report $(REPORT_DIR)/7_route.rpt --congestion $(REPORT_DIR)/7_congestion.rpt

# it must fail on the route stage's reports of layout r16, as the flow wrote them, which overflow by 11 tracks on 10
# gcell edges
BAD_OVERFLOW := tests/cases/route_overflow_r16
check-route-overflow-bad: scripts/check_route_overflow.py $(BAD_OVERFLOW)/7_route.rpt $(BAD_OVERFLOW)/7_congestion.rpt \
    $(BAD_OVERFLOW)/expected.txt
	@mkdir -p $(LOG_DIR)
	@if python3 scripts/check_route_overflow.py --report $(BAD_OVERFLOW)/7_route.rpt \
	    --congestion $(BAD_OVERFLOW)/7_congestion.rpt > $(LOG_DIR)/check_route_overflow_bad.log 2>&1; then \
	  echo "check_route_overflow_bad: the check passed an overflowing route"; exit 1; \
	fi
	@diff $(BAD_OVERFLOW)/expected.txt $(LOG_DIR)/check_route_overflow_bad.log

# the static drop's feed points in the configuration match the routed straps
feed-points: $(BUILD_DIR)/$(FINAL).def scripts/ir_sources.py
	python3 scripts/ir_sources.py --def $< --config $(SIGNOFF_CONFIG) --check

# it must fail with the chip's straps at another phase
feed-points-bad: $(BUILD_DIR)/$(FINAL).def scripts/ir_sources.py
	@if python3 scripts/ir_sources.py --def $< --config $(SIGNOFF_CONFIG) --offsets 0 75 --check; then \
	  echo "feed_points_bad: the check passed feed points of another phase"; exit 1; \
	fi

# the checks that a run without the rtl check takes, for runs while working
SIGNOFF_CHECKS := lock design bench coverage mutants gatesim size equiv structure crossings frozen placement macros grid \
  routing antenna power ir drc lvs corners parasitics slack clocks electrical sdc constrained exceptions rebuilt levels \
  goals faults record
# RECORD=--record renews runs/signoff.csv with this run's figures, after a change that moves them
RECORD ?=
# the base's main run keeps the default folder, build/signoff/sado_gmp
SIGNOFF_OUT := $(if $(filter cnd,$(REVISION)),--out build/signoff/$(REVISION_NAME))
# the whole sign-off in one run, whose verdict alone can read SIGNOFF PASS; the rtl check reads the RTL flat in
# about 27 GB, and beside two mutant proofs it ran out of memory on a 47 GB machine (r07, r09, r10), so the run
# gets two jobs
signoff-main: $(BUILD_DIR)/$(FINAL).gds $(BUILD_DIR)/$(FINAL).def
	$(call logged,signoff,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OUT) -j 2 $(RECORD))
	@grep -E '^SIGNOFF ' $(LOG_DIR)/signoff.log
	@grep -q '^SIGNOFF PASS ' $(LOG_DIR)/signoff.log

# every check but rtl, for a quicker look while working
signoff-quick: $(BUILD_DIR)/$(FINAL).gds $(BUILD_DIR)/$(FINAL).def
	$(call logged,signoff_quick,signoff run $(SIGNOFF_CONFIG) --only $(subst $(space),$(comma),$(strip $(SIGNOFF_CHECKS))) --out build/signoff/$(REVISION_NAME).quick -j 6)
	@grep -E '^SIGNOFF ' $(LOG_DIR)/signoff_quick.log

# the rtl check gives no figure, so its run records nothing
signoff-rtl: $(BUILD_DIR)/$(FINAL).gds $(BUILD_DIR)/$(FINAL).def
	$(call logged,signoff_rtl,signoff run $(SIGNOFF_CONFIG) --only rtl --out build/signoff/$(REVISION_NAME).rtl -j 1)
	@grep -E '^SIGNOFF ' $(LOG_DIR)/signoff_rtl.log

# the kit's extra rule decks, which the sign-off configuration leaves out as at a release of over 10,000 cells: the
# drc check alone, on a copy of the configuration written into the build folder with them turned on and the run
# named after the revision; about 105 minutes on four jobs with both revisions side by side, and up to 5 GB a
# job (r18)
EXTRA_RULES_CONFIG := build/signoff/$(REVISION_NAME).extra_rules.toml
EXTRA_RULES_JOBS ?= 4
signoff-extra-rules: $(BUILD_DIR)/$(FINAL).gds $(BUILD_DIR)/$(FINAL).def
	@mkdir -p build/signoff $(LOG_DIR)
	@awk -v run='$(REVISION_NAME)' 'BEGIN { print "name = \"" run "\"" } /^\[/ { table = 1 } \
	  !table && /^name = / { next } /^extra_rules = false$$/ { print "extra_rules = true"; next } { print }' \
	  $(SIGNOFF_CONFIG) > $(EXTRA_RULES_CONFIG)
	@grep -q -x 'extra_rules = true' $(EXTRA_RULES_CONFIG) || \
	  { echo "signoff_extra_rules: $(SIGNOFF_CONFIG) has no line 'extra_rules = false' to turn on"; exit 1; }
	$(call logged,signoff_extra_rules,signoff run $(EXTRA_RULES_CONFIG) --only drc --out build/signoff/$(REVISION_NAME).extra_rules -j $(EXTRA_RULES_JOBS))
	@grep -E '^(PASS|FAIL|ERROR|SIGNOFF) |note: ' $(LOG_DIR)/signoff_extra_rules.log
	@if grep -q "extra rules were not run" $(LOG_DIR)/signoff_extra_rules.log; then \
	  echo "signoff_extra_rules: the run left the extra rules out"; exit 1; fi
	@grep -q '^PASS  drc ' $(LOG_DIR)/signoff_extra_rules.log

# the ΣCnD revision's sign-off, kept apart from the base's: its hand-off views, its sign-off run, the scan shift on its
# final netlist, the four-state check of its patched RTL, the floorplan check and the frozen checks; every step runs,
# and any failure fails the target
CND_DIR := build/$(DESIGN)_cnd
CND_STEPS := handoff feed-points feed-points-bad signoff-main scan-shift xcheck check-floorplan check-frozen \
  check-frozen-bad check-route-overflow
signoff-cnd:
	@$(MAKE) --no-print-directory gds REVISION=cnd
	@failed=0; \
	for step in $(CND_STEPS); do \
	  if $(MAKE) --no-print-directory $$step REVISION=cnd PLACED=5_place SCAN_NETLIST=$(CND_DIR)/$(FINAL).v; then \
	    echo "signoff-cnd step $$step: passed"; \
	  else \
	    echo "signoff-cnd step $$step: failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[[ $$failed -eq 0 ]]

# what CI runs: every step is run and counted, and any failure fails the target
CI_STEPS := bench gpl scan equivalence early check-floorplan check-floorplan-bad floorplan-fit-bad scan-shift scan-shift-bad xcheck xcheck-bad \
  ring-reset ring-reset-bad cm-check cm-check-bad dpll-check dpll-check-bad cm-held cm-held-bad dpll-forward dpll-forward-bad \
  check-route-overflow-bad
ci:
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  if [[ $$placed == no && $$step != bench && $$step != xcheck* && $$step != ring-reset* && $$step != cm-check* && $$step != dpll-check* && $$step != cm-held* && $$step != dpll-forward* && $$step != check-floorplan-bad && $$step != check-route-overflow-bad ]]; then \
	    echo "ci step $$step: failed (the flow did not reach global placement)"; \
	    failed=$$((failed + 1)); \
	  elif $(MAKE) --no-print-directory $$step PLACED=4_scan; then \
	    echo "ci step $$step: passed"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "ci step $$step: failed"; \
	    failed=$$((failed + 1)); \
	    if [[ $$step == gpl || $$step == scan ]]; then placed=no; fi; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]

# views of the routed block for the chip; BUILD_DIR=build/NAME takes another revision's layout, whose views go to
# build/handoff/NAME and, by handoff-save, to handoff/NAME
HANDOFF_DIR := build/handoff/$(notdir $(BUILD_DIR))
HANDOFF_KEPT := handoff/$(notdir $(BUILD_DIR))
HANDOFF_DB := $(BUILD_DIR)/$(FINAL).odb
HANDOFF_SHARED := $(FLOW_DIR)/handoff_common.tcl $(FLOW_DIR)/settings_handoff.tcl $(FLOW_DIR)/platform.tcl \
  $(FLOW_DIR)/settings_back.tcl
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) $(PNR_RUN)
VIEW_CORNERS := slow typ fast
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
LIB_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
SDC_VIEWS := $(HANDOFF_DIR)/$(DESIGN).func.sdc $(HANDOFF_DIR)/$(DESIGN).shift.sdc
KEPT_VIEWS := $(HANDOFF_DIR)/$(DESIGN).pins.csv $(HANDOFF_DIR)/$(DESIGN).lef $(LIB_VIEWS)
# the timing views and the clock report read the functional constraints without the inputs' driving cell, which
# the timing model would count into every arc
VIEW_WORK := $(BUILD_DIR)/views
MODEL_SDC := $(VIEW_WORK)/$(DESIGN).func.sdc
CLOCK_REPORT := $(HANDOFF_DIR)/clock_report.txt

handoff: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).v $(KEPT_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS) $(CLOCK_REPORT)
	@echo "handoff: views in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/$(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(BUILD_DIR)/$(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(SPEF_VIEWS) &: $(HANDOFF_DB) $(FLOW_DIR)/handoff_spef.tcl $(HANDOFF_SHARED)
	@mkdir -p $(HANDOFF_DIR)
	$(call logged,handoff_spef,$(HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl)

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).pins.csv &: $(HANDOFF_DB) $(FLOW_DIR)/handoff_abstract.tcl $(HANDOFF_SHARED)
	@mkdir -p $(HANDOFF_DIR)
	$(call logged,handoff_abstract,$(HANDOFF_RUN) $(FLOW_DIR)/handoff_abstract.tcl)

$(HANDOFF_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc constraints/$(DESIGN).common.sdc $(SPEF_VIEWS) $(HANDOFF_DB) \
    $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_SHARED)
	$(call logged,handoff_sdc_$*,VIEW_SDC=$< $(HANDOFF_RUN) $(FLOW_DIR)/handoff_sdc.tcl)

$(MODEL_SDC): $(HANDOFF_DIR)/$(DESIGN).func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one corner a session, since with several loaded the model writer gives every view the slow clock-to-output
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODEL_SDC) $(HANDOFF_DB) $(FLOW_DIR)/handoff_timing.tcl $(HANDOFF_SHARED)
	$(call logged,handoff_lib_$*,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) $(HANDOFF_RUN) $(FLOW_DIR)/handoff_timing.tcl)

# clock insertion delay and spread at each corner
clock-report: $(CLOCK_REPORT)
$(CLOCK_REPORT): $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/clock_$(corner).txt)
	awk 'FNR > 1 || NR == 1' $^ > $@
	@cat $@

$(VIEW_WORK)/clock_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODEL_SDC) $(HANDOFF_DB) $(FLOW_DIR)/clock_report.tcl $(HANDOFF_SHARED)
	$(call logged,clock_report_$*,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) CLOCK_REPORT=$@ $(HANDOFF_RUN) $(FLOW_DIR)/clock_report.tcl)

# the report must fail on parasitics cut off halfway, and on a clock that reaches no register
BAD_CLOCKS := $(BUILD_DIR)/clock_report_bad
clock-report-bad: $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(MODEL_SDC) $(HANDOFF_DB) $(FLOW_DIR)/clock_report.tcl $(HANDOFF_SHARED)
	@mkdir -p $(BAD_CLOCKS)/cut $(BAD_CLOCKS)/stray $(LOG_DIR)
	@head -c $$(($$(stat -c %s $<) / 2)) $< > $(BAD_CLOCKS)/cut/$(DESIGN)_slow.spef
	@if HANDOFF_DIR=$(BAD_CLOCKS)/cut HANDOFF_DB=$(HANDOFF_DB) VIEW_CORNER=slow VIEW_SDC=$(MODEL_SDC) \
	    CLOCK_REPORT=$(BAD_CLOCKS)/cut/clock_report.txt $(PNR_RUN) $(FLOW_DIR)/clock_report.tcl > $(LOG_DIR)/clock_report_cut.log 2>&1; then \
	  echo "clock_report_bad: the report passed parasitics cut off halfway"; exit 1; \
	fi
	@grep -m 1 -i -E 'spef.*error|without parasitics' $(LOG_DIR)/clock_report_cut.log
	@ln -sf $(abspath $<) $(BAD_CLOCKS)/stray/$(DESIGN)_slow.spef
	@{ cat $(MODEL_SDC); echo 'create_clock -name stray -period 10.0 [get_ports {pass_in[0]}]'; } > $(BAD_CLOCKS)/stray/func.sdc
	@if HANDOFF_DIR=$(BAD_CLOCKS)/stray HANDOFF_DB=$(HANDOFF_DB) VIEW_CORNER=slow VIEW_SDC=$(BAD_CLOCKS)/stray/func.sdc \
	    CLOCK_REPORT=$(BAD_CLOCKS)/stray/clock_report.txt $(PNR_RUN) $(FLOW_DIR)/clock_report.tcl > $(LOG_DIR)/clock_report_stray.log 2>&1; then \
	  echo "clock_report_bad: the report passed a clock without registers"; exit 1; \
	fi
	@grep -m 1 'reaches no register' $(LOG_DIR)/clock_report_stray.log

# copies the views that the repository keeps; the rebuilt check of sign-off holds them to the ones just built
handoff-save: $(KEPT_VIEWS)
	@mkdir -p $(HANDOFF_KEPT)
	cp $^ $(HANDOFF_KEPT)/

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)
