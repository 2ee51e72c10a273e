# hand-off views, power reports and IR maps, all from the final database of BUILD_DIR
FINAL := $(BUILD_DIR)/6_final
VIEW_DIR ?= $(BUILD_DIR)/views
HANDOFF_DIR := $(BUILD_DIR)/handoff
POWER_DIR := $(BUILD_DIR)/power
SIGNOFF_DIR ?= build/signoff/fkh
RUN_NAME ?= $(notdir $(abspath $(BUILD_DIR)))
IR_IMAGE_DIR ?= runs/img
STA := sta -no_init -threads $(NUM_THREADS) -exit

# port budgets of the integration notes
PERIOD_PS := 909
SETUP_UNCERTAINTY_PS := 27
INPUT_DELAY_PS := 410
OUTPUT_DELAY_PS := 360
PORT_LOAD_FF := 4.0
BUDGET_TOLERANCE_PS := 5

# static drop limit at the measured full-load power: 2.4% of 0.63 V
SUPPLY_V := 0.63
IR_LIMIT_MV := 15.12

.PHONY: views gds-view lef liberty liberty-ss liberty-ff netlist spef spef-ss spef-ff sdc sdc-func sdc-shift \
  liberty-budget-bad liberty-reset-bad reset-paths reset-paths-bad views-bad power-reports ir-maps pin-map

views: gds-view lef liberty netlist spef sdc
gds-view: $(VIEW_DIR)/fkh.gds
lef: $(VIEW_DIR)/fkh.lef
liberty: liberty-ss liberty-ff
liberty-ss: $(VIEW_DIR)/fkh_ss.lib
liberty-ff: $(VIEW_DIR)/fkh_ff.lib
netlist: $(VIEW_DIR)/fkh.v
spef: spef-ss spef-ff
spef-ss: $(VIEW_DIR)/fkh_ss.spef
spef-ff: $(VIEW_DIR)/fkh_ff.spef
sdc: sdc-func sdc-shift
sdc-func: $(VIEW_DIR)/fkh_func.sdc
sdc-shift: $(VIEW_DIR)/fkh_shift.sdc

# The views read the final database as the flow left it; they never start the flow.
$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(FINAL).gds $(BUILD_DIR)/scan_chains.txt:
	@echo "$@ is missing: build it with make final gds BUILD_DIR=$(BUILD_DIR)"
	@exit 1

# Each view is written, then read back by the tool that consumes it; a view that fails its
# read-back is removed, so that make builds it again.
define read_back
	@mkdir -p $(HANDOFF_DIR)
	$(1) > $(HANDOFF_DIR)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(2).log; rm -f $@; exit 1; }
	@grep -h "^PASS" $(HANDOFF_DIR)/$(2).log
endef

# layout: the stream of the flow, which sign-off's DRC and LVS read
$(VIEW_DIR)/fkh.gds: $(FINAL).gds $(FINAL).def scripts/check_gds.py
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL).gds $@
	$(call read_back,klayout -zz -rd gds=$@ -rd def_file=$(FINAL).def -rd top=fkh -r scripts/check_gds.py,gds)

# abstract
$(VIEW_DIR)/fkh.lef: $(FINAL).odb flow/views.tcl scripts/check_lef.tcl
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW=lef VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -log $(LOG_DIR)/view_lef.log flow/views.tcl
	$(call read_back,LEF=$@ DB=$(FINAL).odb $(OPENROAD) scripts/check_lef.tcl,lef)

# timing models, one corner a session
# The models are written from a copy of the functional constraints without a driving cell on
# the clock port, and held to the port budgets at the mean clock arrival of the same corner.
budget_check = NETLIST=$(FINAL).v PERIOD_PS=$(PERIOD_PS) ARRIVAL_PS=$$(cat $(HANDOFF_DIR)/arrival_$(1).txt) \
  INPUT_DELAY_PS=$(INPUT_DELAY_PS) OUTPUT_DELAY_PS=$(OUTPUT_DELAY_PS) UNCERTAINTY_PS=$(SETUP_UNCERTAINTY_PS) \
  LOAD_FF=$(PORT_LOAD_FF) TOLERANCE_PS=$(BUDGET_TOLERANCE_PS) $(STA) scripts/check_liberty.tcl

$(HANDOFF_DIR)/fkh_func_model.sdc: constraints/fkh_func.sdc scripts/model_sdc.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/model_sdc.py $< $@

$(VIEW_DIR)/fkh_%.lib: $(FINAL).odb $(VIEW_DIR)/fkh_%.spef $(HANDOFF_DIR)/fkh_func_model.sdc $(LIB_DIR)/.unpacked \
  flow/settings.tcl flow/views.tcl scripts/check_liberty.tcl
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	VIEW=liberty VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VIEW_DIR=$(VIEW_DIR) MODEL_SDC=$(HANDOFF_DIR)/fkh_func_model.sdc \
	  SPEF=$(VIEW_DIR)/fkh_$*.spef ARRIVAL_FILE=$(HANDOFF_DIR)/arrival_$*.txt \
	  $(OPENROAD) -log $(LOG_DIR)/view_$*.log flow/views.tcl
	$(call read_back,LIB=$@ WRAPPER=$(HANDOFF_DIR)/fkh_model_$*.v $(call budget_check,$*),liberty_$*)

# The check must fail on a model whose descriptor setup no longer fits the input budget.
liberty-budget-bad: $(VIEW_DIR)/fkh_ss.lib
	python3 tests/cases/liberty_budget_bad.py $< $(HANDOFF_DIR)/fkh_ss_bad.lib
	! LIB=$(HANDOFF_DIR)/fkh_ss_bad.lib WRAPPER=$(HANDOFF_DIR)/fkh_model_bad.v $(call budget_check,ss)

# It must fail as well on a model without the arc from rst_n to desc_ready.
liberty-reset-bad: $(VIEW_DIR)/fkh_ss.lib
	python3 tests/cases/liberty_reset_bad.py $< $(HANDOFF_DIR)/fkh_ss_reset_bad.lib
	! LIB=$(HANDOFF_DIR)/fkh_ss_reset_bad.lib WRAPPER=$(HANDOFF_DIR)/fkh_model_reset_bad.v $(call budget_check,ss) \
	  > $(HANDOFF_DIR)/liberty_reset_bad.log 2>&1
	grep "has no arc from rst_n to desc_ready" $(HANDOFF_DIR)/liberty_reset_bad.log

# the fall of rst_n to desc_ready and res_valid, in both modes at SS, TT and FF; TT's cells are
# unpacked apart, since synthesis reads every Liberty file in LIB_DIR
reset-paths: $(FINAL).v $(FINAL).spef $(LIB_DIR)/.unpacked scripts/reset_paths.tcl
	@mkdir -p $(BUILD_DIR)/lib_tt $(BUILD_DIR)/reports
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do \
	  case $$file in \
	    *.gz) gunzip -c $$file > $(BUILD_DIR)/lib_tt/$$(basename $$file .gz) ;; \
	    *) ln -sf $$file $(BUILD_DIR)/lib_tt/ ;; \
	  esac; \
	done
	set -o pipefail; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    LIB_DIR=$$([ $$corner = TT ] && echo $(BUILD_DIR)/lib_tt || echo $(LIB_DIR)) CORNER=$$corner \
	      SDC=constraints/fkh_$$mode.sdc NETLIST=$(FINAL).v SPEF=$(FINAL).spef $(STA) scripts/reset_paths.tcl \
	      > $(BUILD_DIR)/reports/reset_paths_$${mode}_$$corner.log 2>&1 || { tail $(BUILD_DIR)/reports/reset_paths_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "rst_n to" $(BUILD_DIR)/reports/reset_paths_$${mode}_$$corner.log; \
	  done; \
	done | tee $(BUILD_DIR)/reports/reset_paths.txt

# The same report must fail without the clear arc search.
reset-paths-bad: $(FINAL).v $(FINAL).spef $(LIB_DIR)/.unpacked scripts/reset_paths.tcl
	@mkdir -p $(BUILD_DIR)/reports
	grep -v "sta_preset_clear_arcs_enabled" constraints/fkh_func.sdc > $(BUILD_DIR)/reports/fkh_func_no_clear_arcs.sdc
	! CORNER=SS SDC=$(BUILD_DIR)/reports/fkh_func_no_clear_arcs.sdc NETLIST=$(FINAL).v SPEF=$(FINAL).spef \
	  $(STA) scripts/reset_paths.tcl > $(BUILD_DIR)/reports/reset_paths_bad.log 2>&1
	grep "no path from rst_n to desc_ready" $(BUILD_DIR)/reports/reset_paths_bad.log

# Every other read-back must fail on a broken copy of its view.
views-bad: views
	tests/cases/views_bad.sh $(BUILD_DIR) $(VIEW_DIR) $(HANDOFF_DIR)/bad

# final netlist with its scan chains
$(VIEW_DIR)/fkh.v: $(FINAL).v $(BUILD_DIR)/scan_chains.txt $(LIB_DIR)/.unpacked scripts/check_netlist.tcl
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL).v $@
	cp $(BUILD_DIR)/scan_chains.txt $(VIEW_DIR)/fkh_scan_chains.txt
	$(call read_back,NETLIST=$@ CHAINS=$(VIEW_DIR)/fkh_scan_chains.txt $(STA) scripts/check_netlist.tcl,netlist)

# parasitics
# The kit has one set of extraction rules, so both corners get the same extraction.
$(VIEW_DIR)/fkh_%.spef: $(FINAL).spef $(FINAL).v $(LIB_DIR)/.unpacked scripts/check_spef.tcl
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL).spef $@
	$(call read_back,SPEF=$@ CORNER=$(shell echo $* | tr a-z A-Z) NETLIST=$(FINAL).v $(STA) scripts/check_spef.tcl,spef_$*)

# constraints of each mode, written out with the reference pins resolved, so that they need
# none of sign-off's helpers
$(VIEW_DIR)/fkh_%.sdc: constraints/fkh_%.sdc $(FINAL).v $(FINAL).spef $(LIB_DIR)/.unpacked scripts/sdc_view.tcl
	@mkdir -p $(VIEW_DIR) $(HANDOFF_DIR)
	SDC=$< OUT=$@ SUMMARY_FILE=$(HANDOFF_DIR)/summary_$*.txt NETLIST=$(FINAL).v SPEF=$(FINAL).spef \
	  $(STA) scripts/sdc_view.tcl > $(HANDOFF_DIR)/sdc_$*_write.log 2>&1 || { tail $(HANDOFF_DIR)/sdc_$*_write.log; exit 1; }
	$(call read_back,SDC=$@ SUMMARY_FILE=$(HANDOFF_DIR)/summary_$*.txt NETLIST=$(FINAL).v SPEF=$(FINAL).spef \
	  $(STA) scripts/sdc_view.tcl,sdc_$*)

# pin map of the integration notes
pin-map: $(FINAL).odb scripts/pin_map.tcl
	@mkdir -p $(VIEW_DIR)
	DB=$(FINAL).odb VIEW_DIR=$(VIEW_DIR) RUN_NAME=$(RUN_NAME) PIN_MAP_DOC=doc/integration.rst $(OPENROAD) scripts/pin_map.tcl

# power of the three bench runs at SS, from the routed netlist and its parasitics
power-reports: $(POWER_DIR)/power_reports.txt
$(POWER_DIR)/power_reports.txt: $(FINAL).v $(FINAL).odb $(FINAL).spef scripts/power.sh scripts/power.tcl \
  scripts/power_reports.py tb/fkh_power_dump.sv
	scripts/power.sh $(FINAL).v $(FINAL).odb $(FINAL).spef $(POWER_DIR) $(RUN_NAME)

# IR maps of both rails at full-load power
# Sign-off's node voltages are drawn where its ir check has run; otherwise the flow's own
# analysis runs, with a flat toggle rate and fixed SRAM power, and is an estimate.
ir-maps: $(FINAL).odb $(FINAL).def $(FINAL).spef scripts/ir_map.py scripts/bump_sources.py
	@mkdir -p $(IR_IMAGE_DIR) $(BUILD_DIR)/reports
	if [ -s $(SIGNOFF_DIR)/ir/VDD.voltage.csv ] && [ -s $(SIGNOFF_DIR)/ir/VSS.voltage.csv ]; then \
	  for net in VDD VSS; do cp $(SIGNOFF_DIR)/ir/$$net.voltage.csv $(BUILD_DIR)/reports/ir_$$net.csv; done; \
	  origin="the sign-off ir check at $$(grep -h 'Total power' $(SIGNOFF_DIR)/ir/VDD.log | awk '{printf "%.1f mW", $$4 * 1000}')"; \
	else \
	  python3 scripts/bump_sources.py signoff/fkh.bumps.toml $(SUPPLY_V) $(BUILD_DIR)/reports && \
	  IR_DB=$(FINAL).odb SPEF=$(FINAL).spef IR_NO_IMAGES=1 $(OPENROAD) -log $(LOG_DIR)/ir_maps.log scripts/ir_maps.tcl && \
	  origin="the flow's own analysis, an estimate" || exit 1; \
	fi; \
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py $(BUILD_DIR)/reports/ir_$$net.csv $$net $(SUPPLY_V) $(IR_LIMIT_MV) signoff/fkh.bumps.toml \
	    $$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print ($$7 - $$3) / units, ($$8 - $$4) / units}' $(FINAL).def) \
	    "$$net static drop, run $(RUN_NAME), full load at SS, from $$origin" $(IR_IMAGE_DIR)/ir_$$net.png || exit 1; \
	done
