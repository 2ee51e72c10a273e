include model/model.mk
SHELL := /bin/bash
.DEFAULT_GOAL := flow

export BUILD_DIR ?= build/fkh
export NUM_THREADS ?= 4
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(BUILD_DIR)/lib
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export IMAGE ?= runs/img/place.png
export ROUTE_IMAGE ?= runs/img/route.png

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
LOG_DIR := $(BUILD_DIR)/logs

FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/fkh_func.sdc constraints/fkh_shift.sdc

SYNTH_INPUTS := $(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc_delay.script
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  $(wildcard flow/bumps.tcl)
SCAN_INPUTS := $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl
PLACE_INPUTS := $(BUILD_DIR)/2_2_scan.odb $(FLOW_COMMON) flow/place.tcl flow/stitch.tcl flow/scan_enable.tcl
REPAIR_INPUTS := $(BUILD_DIR)/3_1_place.odb $(FLOW_COMMON) flow/repair.tcl
DETAIL_INPUTS := $(BUILD_DIR)/3_2_repair.odb $(FLOW_COMMON) flow/detail.tcl flow/image.tcl
CTS_INPUTS := $(BUILD_DIR)/3_3_detail.odb $(FLOW_COMMON) flow/cts.tcl
CTS_REPAIR_INPUTS := $(BUILD_DIR)/4_1_cts.odb $(FLOW_COMMON) flow/cts_repair.tcl flow/shift_hold.tcl
GRT_INPUTS := $(BUILD_DIR)/4_2_cts_repair.odb $(FLOW_COMMON) flow/global_route.tcl flow/shift_hold.tcl
ROUTE_INPUTS := $(BUILD_DIR)/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl
ECO_INPUTS := $(BUILD_DIR)/5_2_route.odb $(FLOW_COMMON) flow/eco_extract.tcl flow/eco.tcl flow/eco_mode.tcl flow/eco_shift.tcl \
  flow/eco_route.tcl flow/eco_report.tcl scripts/route_watch.sh scripts/eco_route.sh
VT_INPUTS := $(BUILD_DIR)/5_3_eco.odb $(FLOW_COMMON) flow/eco_vt.tcl flow/eco_vt_route.tcl flow/eco_vt_check.tcl scripts/eco_route.sh
FILL_INPUTS := $(BUILD_DIR)/5_3_vt.odb $(FLOW_COMMON) flow/fill.tcl
FINAL_INPUTS := $(BUILD_DIR)/5_4_fill.odb $(FLOW_COMMON) flow/final.tcl flow/final_hold.tcl flow/route_image.tcl
GDS_INPUTS := $(BUILD_DIR)/6_final.def flow/gds.py

.PHONY: synth floorplan scan place repair detail cts cts-repair grt route eco eco-vt fill final gds flow ci early \
  check-floorplan check-floorplan-bad clean-flow FORCE \
  views lef liberty liberty-ss liberty-ff netlist spef sdc scan-shift signoff

synth: $(BUILD_DIR)/1_synth.stamp
floorplan: $(BUILD_DIR)/2_1_floorplan.stamp
scan: $(BUILD_DIR)/2_2_scan.stamp
place: $(BUILD_DIR)/3_1_place.stamp
repair: $(BUILD_DIR)/3_2_repair.stamp
detail: $(BUILD_DIR)/3_3_detail.stamp
cts: $(BUILD_DIR)/4_1_cts.stamp
cts-repair: $(BUILD_DIR)/4_2_cts_repair.stamp
grt: $(BUILD_DIR)/5_1_grt.stamp
route: $(BUILD_DIR)/5_2_route.stamp
eco: $(BUILD_DIR)/5_3_eco.stamp
eco-vt: $(BUILD_DIR)/5_3_vt.stamp
fill: $(BUILD_DIR)/5_4_fill.stamp
final: $(BUILD_DIR)/6_final.stamp
gds: $(BUILD_DIR)/6_gds.stamp
flow: detail

# input hashes
# Each stage depends on a file holding the sha256 of its inputs, which is rewritten only when
# that hash changes, so a stage is redone when the content of its inputs changes and never for
# a new date alone. A missing checkpoint forces its stage as well.
define input_hash
	@mkdir -p $(LOG_DIR)
	@{ echo "$(RTL_FILES)"; sha256sum $(2); } | sha256sum > $@.new
	@if [ ! -e $(1) ] || ! cmp -s $@.new $@; then mv $@.new $@; else rm $@.new; fi
endef

$(BUILD_DIR)/1_synth.hash: FORCE
	$(call input_hash,$(BUILD_DIR)/1_synth.v,$(SYNTH_INPUTS))

$(BUILD_DIR)/2_1_floorplan.hash: $(BUILD_DIR)/1_synth.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/2_1_floorplan.odb,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_2_scan.hash: $(BUILD_DIR)/2_1_floorplan.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/2_2_scan.odb,$(SCAN_INPUTS))

$(BUILD_DIR)/3_1_place.hash: $(BUILD_DIR)/2_2_scan.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/3_1_place.odb,$(PLACE_INPUTS))

$(BUILD_DIR)/3_2_repair.hash: $(BUILD_DIR)/3_1_place.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/3_2_repair.odb,$(REPAIR_INPUTS))

$(BUILD_DIR)/3_3_detail.hash: $(BUILD_DIR)/3_2_repair.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/3_3_detail.odb,$(DETAIL_INPUTS))

$(BUILD_DIR)/4_1_cts.hash: $(BUILD_DIR)/3_3_detail.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/4_1_cts.odb,$(CTS_INPUTS))

$(BUILD_DIR)/4_2_cts_repair.hash: $(BUILD_DIR)/4_1_cts.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/4_2_cts_repair.odb,$(CTS_REPAIR_INPUTS))

$(BUILD_DIR)/5_1_grt.hash: $(BUILD_DIR)/4_2_cts_repair.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/5_1_grt.odb,$(GRT_INPUTS))

$(BUILD_DIR)/5_2_route.hash: $(BUILD_DIR)/5_1_grt.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/5_2_route.odb,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_3_eco.hash: $(BUILD_DIR)/5_2_route.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/5_3_eco.odb,$(ECO_INPUTS))

$(BUILD_DIR)/5_3_vt.hash: $(BUILD_DIR)/5_3_eco.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/5_3_vt.odb,$(VT_INPUTS))

$(BUILD_DIR)/5_4_fill.hash: $(BUILD_DIR)/5_3_vt.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/5_4_fill.odb,$(FILL_INPUTS))

$(BUILD_DIR)/6_final.hash: $(BUILD_DIR)/5_4_fill.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/6_final.odb,$(FINAL_INPUTS))

$(BUILD_DIR)/6_gds.hash: $(BUILD_DIR)/6_final.stamp FORCE
	$(call input_hash,$(BUILD_DIR)/6_final.gds,$(GDS_INPUTS))

# libraries
# The kit ships most Liberty files compressed; an uncompressed copy in the build folder serves
# both Yosys and ABC.
$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,FF}_nldm_*.lib*; do \
	  case $$file in \
	    *.gz) gunzip -c $$file > $(LIB_DIR)/$$(basename $$file .gz) ;; \
	    *) ln -sf $$file $(LIB_DIR)/ ;; \
	  esac; \
	done
	touch $@

# stages
$(BUILD_DIR)/1_synth.stamp: $(BUILD_DIR)/1_synth.hash $(LIB_DIR)/.unpacked
	$(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl
	cp $< $@

$(BUILD_DIR)/2_1_floorplan.stamp: $(BUILD_DIR)/2_1_floorplan.hash
	$(OPENROAD) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl
	cp $< $@

$(BUILD_DIR)/2_2_scan.stamp: $(BUILD_DIR)/2_2_scan.hash
	$(OPENROAD) -log $(LOG_DIR)/2_2_scan.log flow/scan.tcl
	cp $< $@

$(BUILD_DIR)/3_1_place.stamp: $(BUILD_DIR)/3_1_place.hash
	$(OPENROAD) -log $(LOG_DIR)/3_1_place.log flow/place.tcl
	cp $< $@

$(BUILD_DIR)/3_2_repair.stamp: $(BUILD_DIR)/3_2_repair.hash
	$(OPENROAD) -log $(LOG_DIR)/3_2_repair.log flow/repair.tcl
	cp $< $@

# the layout picture is drawn by the GUI on an offscreen display
$(BUILD_DIR)/3_3_detail.stamp: $(BUILD_DIR)/3_3_detail.hash
	$(OPENROAD) -log $(LOG_DIR)/3_3_detail.log flow/detail.tcl
	@mkdir -p $(dir $(IMAGE))
	QT_QPA_PLATFORM=offscreen openroad -no_init -log $(LOG_DIR)/3_3_image.log flow/image.tcl
	test -s $(IMAGE)
	convert $(IMAGE) -colors 8 $(IMAGE)
	convert $(IMAGE) -resize 600x $(basename $(IMAGE))_small.png
	cp $< $@

$(BUILD_DIR)/4_1_cts.stamp: $(BUILD_DIR)/4_1_cts.hash
	$(OPENROAD) -log $(LOG_DIR)/4_1_cts.log flow/cts.tcl
	cp $< $@

# Each repair stage after the tree runs three sessions, since a session times one mode: the
# functional repair, hold repair in shift mode on its database, and the functional timing after.
$(BUILD_DIR)/4_2_cts_repair.stamp: $(BUILD_DIR)/4_2_cts_repair.hash
	$(OPENROAD) -log $(LOG_DIR)/4_2_cts_repair.log flow/cts_repair.tcl
	STAGE=4_2_cts_repair PARASITICS=placement INPUT_DB=$(BUILD_DIR)/4_2_cts_repair.odb OUTPUT_DB=$(BUILD_DIR)/4_2_cts_repair.odb \
	  $(OPENROAD) -log $(LOG_DIR)/4_2_cts_repair_shift.log flow/shift_hold.tcl
	STAGE=4_2_cts_repair PARASITICS=placement INPUT_DB=$(BUILD_DIR)/4_2_cts_repair.odb TIMING_MODE=func \
	  $(OPENROAD) -log $(LOG_DIR)/4_2_cts_repair_func.log flow/shift_hold.tcl
	cp $< $@

$(BUILD_DIR)/5_1_grt.stamp: $(BUILD_DIR)/5_1_grt.hash
	$(OPENROAD) -log $(LOG_DIR)/5_1_grt.log flow/global_route.tcl
	STAGE=5_1_grt PARASITICS=global_routing INPUT_DB=$(BUILD_DIR)/5_1_grt.odb OUTPUT_DB=$(BUILD_DIR)/5_1_grt.odb \
	  $(OPENROAD) -log $(LOG_DIR)/5_1_grt_shift.log flow/shift_hold.tcl
	STAGE=5_1_grt PARASITICS=global_routing INPUT_DB=$(BUILD_DIR)/5_1_grt.odb TIMING_MODE=func \
	  $(OPENROAD) -log $(LOG_DIR)/5_1_grt_func.log flow/shift_hold.tcl
	cp $< $@

$(BUILD_DIR)/5_2_route.stamp: $(BUILD_DIR)/5_2_route.hash
	$(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(OPENROAD) -log $(LOG_DIR)/5_2_route.log flow/detail_route.tcl
	cp $< $@

# ECO on the routed database
# Functional and shift mode are repaired in sessions of their own, since OpenSTA holds one mode
# at a time, and both are reported again on the routed result. The route is stopped when its
# markers climb. The full route of run r06 ended its first pass at 14,557 markers, so the
# ceiling is well above any ECO's first pass. ROUTE_LOCK names a lock file that keeps detailed
# routes on a shared machine one at a time.
ECO_MARKER_LIMIT ?= 20000
ROUTE_LOCK ?=
$(BUILD_DIR)/5_3_eco.stamp: $(BUILD_DIR)/5_3_eco.hash
	for round in 1 2; do \
	  export ECO_ROUND=$$round; \
	  $(OPENROAD) -log $(LOG_DIR)/5_3_eco_$${round}_extract.log flow/eco_extract.tcl && \
	  $(OPENROAD) -log $(LOG_DIR)/5_3_eco_$$round.log flow/eco.tcl && \
	  $(OPENROAD) -log $(LOG_DIR)/5_3_eco_$${round}_shift.log flow/eco_shift.tcl && \
	  scripts/eco_route.sh $$round $(LOG_DIR)/5_3_eco_$${round}_route.log $(ECO_MARKER_LIMIT) \
	    $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(OPENROAD) flow/eco_route.tcl && \
	  grep -h "Number of violations" $(LOG_DIR)/5_3_eco_$${round}_route.log >> $(BUILD_DIR)/reports/5_3_eco_$${round}_summary.txt \
	  || exit 1; \
	done
	ECO_ROUND=2 ECO_MODE=func $(OPENROAD) -log $(LOG_DIR)/5_3_eco_func_after.log flow/eco_report.tcl
	ECO_ROUND=2 ECO_MODE=shift $(OPENROAD) -log $(LOG_DIR)/5_3_eco_shift_after.log flow/eco_report.tcl
	cp $< $@

# hold by threshold flavour on the routed database, then delay cells where that is not enough
# (flow/eco_vt.tcl), routed with the data nets (flow/eco_vt_route.tcl) and timed again in both
# modes (flow/eco_vt_check.tcl)
$(BUILD_DIR)/5_3_vt.stamp: $(BUILD_DIR)/5_3_vt.hash
	$(OPENROAD) -log $(LOG_DIR)/5_3_vt.log flow/eco_vt.tcl
	scripts/eco_route.sh vt $(LOG_DIR)/5_3_vt_route.log $(ECO_MARKER_LIMIT) \
	  $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(OPENROAD) flow/eco_vt_route.tcl
	TIMING_MODE=func $(OPENROAD) -log $(LOG_DIR)/5_3_vt_func.log flow/eco_vt_check.tcl
	TIMING_MODE=shift $(OPENROAD) -log $(LOG_DIR)/5_3_vt_shift.log flow/eco_vt_check.tcl
	cp $< $@

$(BUILD_DIR)/5_4_fill.stamp: $(BUILD_DIR)/5_4_fill.hash
	$(OPENROAD) -log $(LOG_DIR)/5_4_fill.log flow/fill.tcl
	cp $< $@

$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/6_final.hash
	$(OPENROAD) -log $(LOG_DIR)/6_final.log flow/final.tcl
	$(OPENROAD) -log $(LOG_DIR)/6_final_hold.log flow/final_hold.tcl
	@mkdir -p $(dir $(ROUTE_IMAGE))
	QT_QPA_PLATFORM=offscreen openroad -no_init -log $(LOG_DIR)/6_final_image.log flow/route_image.tcl
	test -s $(ROUTE_IMAGE)
	convert $(ROUTE_IMAGE) -colors 8 $(ROUTE_IMAGE)
	cp $< $@

# layout stream
# The kit has no layout for the SRAMs, which stay empty cells in the stream.
KIT_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
stream_gds = klayout -zz -rd def_file=$(1)/6_final.def -rd gds_file=$(1)/6_final.gds -rd top=fkh \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(KIT_LEFS))" \
  -rd cell_gds="$(KIT_GDS)" -rd empty_cells='fake(ram|regfile)_.*' \
  -r flow/gds.py > $(1)/logs/6_gds.log 2>&1 || { tail $(1)/logs/6_gds.log; exit 1; }
$(BUILD_DIR)/6_gds.stamp: $(BUILD_DIR)/6_gds.hash
	$(call stream_gds,$(BUILD_DIR))
	cp $< $@

include flow/handoff.mk

# scan shift through every chain of the final netlist
scan-shift: $(BUILD_DIR)/6_final.stamp
	scripts/scan_shift.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/scan_shift

# sign-off of the level: the whole signoff run and the own checks on the final database, for
# release 1.1 and then for the release 1.2 ECO, whose sign-off runs even if release 1.1's fails
signoff: $(BUILD_DIR)/6_gds.stamp views eco-views
	status=0; \
	scripts/signoff_level.sh $(BUILD_DIR) || status=1; \
	ECO=1 BASE_DIR=$(BUILD_DIR) scripts/signoff_level.sh $(ECO_DIR) || status=1; \
	exit $$status

signoff-base: $(BUILD_DIR)/6_gds.stamp views
	scripts/signoff_level.sh $(BUILD_DIR)

signoff-eco: eco-views
	ECO=1 BASE_DIR=$(BUILD_DIR) scripts/signoff_level.sh $(ECO_DIR)

# checks
ci:
	scripts/flow_ci.sh

early: $(BUILD_DIR)/3_1_place.stamp
	signoff run signoff/fkh.toml --early $(BUILD_DIR)/3_1_place.odb --out build/signoff/early

check-floorplan: $(BUILD_DIR)/3_1_place.stamp
	PLACED_DB=$(BUILD_DIR)/3_1_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with a turned bank, swapped pins and an unscanned flop.
check-floorplan-bad: $(BUILD_DIR)/3_1_place.stamp
	$(OPENROAD) -log $(LOG_DIR)/floorplan_bad.log tests/cases/floorplan_bad.tcl
	! PLACED_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/*.stamp $(BUILD_DIR)/*.hash $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports $(LOG_DIR) \
	  $(BUILD_DIR)/6_final.* $(BUILD_DIR)/5_3_eco_*.spef $(BUILD_DIR)/scan_chains.txt $(VIEW_DIR)

# release 1.2 ECO: the frozen RTL with the patches in eco/ applied, in a copy
ECO_DIR ?= build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $$patch || exit 1; done

# no key SRAM clock edge while scan_en is high; the frozen RTL must fail it
eco-scan-clock: eco-rtl
	scripts/eco_scan_clock.sh $(ECO_DIR)/rtl $(ECO_DIR)/scan_clock

eco-scan-clock-bad:
	! scripts/eco_scan_clock.sh rtl $(ECO_DIR)/scan_clock_bad

# The ECO stages on release 1.1's routed database, each redone when the content of its inputs
# changes, as the flow's are: the gates and their placement (flow/eco_gates.tcl), the route of
# the touched nets, fill, and the flow's own final stage and stream on the ECO's folder.
ECO_START := $(BUILD_DIR)/6_final
ECO_GATES_INPUTS := $(ECO_START).odb $(ECO_START).spef $(FLOW_COMMON) flow/eco_mode.tcl flow/eco_gates.tcl \
  flow/eco_base_markers.tcl
ECO_ROUTE_INPUTS := $(ECO_DIR)/5_1_gates.odb flow/settings.tcl flow/common.tcl flow/eco_gates_route.tcl \
  scripts/eco_route.sh scripts/route_watch.sh
ECO_FILL_INPUTS := $(ECO_DIR)/5_2_gates.odb flow/settings.tcl flow/common.tcl flow/eco_gates_fill.tcl
ECO_FINAL_INPUTS := $(ECO_DIR)/5_4_fill.odb $(FLOW_COMMON) flow/final.tcl flow/final_hold.tcl flow/route_image.tcl \
  flow/eco_gates_report.tcl
ECO_GDS_INPUTS := $(ECO_DIR)/6_final.def flow/gds.py
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_ROUTE_IMAGE ?= runs/img/eco_route.png

eco_hash = @mkdir -p $(ECO_LOG_DIR); { echo "$(ECO_RTL_FILES)"; sha256sum $(2); } | sha256sum > $@.new; \
  if [ ! -e $(1) ] || ! cmp -s $@.new $@; then mv $@.new $@; else rm $@.new; fi

$(ECO_DIR)/5_1_gates.hash: $(BUILD_DIR)/6_final.stamp FORCE
	$(call eco_hash,$(ECO_DIR)/5_1_gates.odb,$(ECO_GATES_INPUTS))
$(ECO_DIR)/5_2_gates.hash: $(ECO_DIR)/5_1_gates.stamp FORCE
	$(call eco_hash,$(ECO_DIR)/5_2_gates.odb,$(ECO_ROUTE_INPUTS))
$(ECO_DIR)/5_4_fill.hash: $(ECO_DIR)/5_2_gates.stamp FORCE
	$(call eco_hash,$(ECO_DIR)/5_4_fill.odb,$(ECO_FILL_INPUTS))
$(ECO_DIR)/6_final.hash: $(ECO_DIR)/5_4_fill.stamp FORCE
	$(call eco_hash,$(ECO_DIR)/6_final.odb,$(ECO_FINAL_INPUTS))
$(ECO_DIR)/6_gds.hash: $(ECO_DIR)/6_final.stamp FORCE
	$(call eco_hash,$(ECO_DIR)/6_final.gds,$(ECO_GDS_INPUTS))

# The router's own markers on the start database are taken in a session beside the edit.
$(ECO_DIR)/5_1_gates.stamp: $(ECO_DIR)/5_1_gates.hash
	BUILD_DIR=$(ECO_DIR) START_DB=$(ECO_START).odb $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) \
	  $(OPENROAD) -log $(ECO_LOG_DIR)/5_0_base_markers.log flow/eco_base_markers.tcl > /dev/null & base=$$!; \
	BUILD_DIR=$(ECO_DIR) START_DB=$(ECO_START).odb START_SPEF=$(ECO_START).spef \
	  $(OPENROAD) -log $(ECO_LOG_DIR)/5_1_gates.log flow/eco_gates.tcl; status=$$?; \
	wait $$base || status=1; \
	test -s $(ECO_DIR)/reports/5_0_base_drc.rpt || status=1; \
	exit $$status
	cp $< $@

$(ECO_DIR)/5_2_gates.stamp: $(ECO_DIR)/5_2_gates.hash
	BUILD_DIR=$(ECO_DIR) scripts/eco_route.sh gates $(ECO_LOG_DIR)/5_2_gates_route.log $(ECO_MARKER_LIMIT) \
	  $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(OPENROAD) flow/eco_gates_route.tcl
	cp $< $@

$(ECO_DIR)/5_4_fill.stamp: $(ECO_DIR)/5_4_fill.hash
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_LOG_DIR)/5_4_fill.log flow/eco_gates_fill.tcl
	cp $< $@

# The flow's final stage, on the ECO's folder; then the SRAM clock pin report of release 1.1
# and of the ECO at SS and at FF, a corner a session.
$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/6_final.hash
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_LOG_DIR)/6_final.log flow/final.tcl
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_LOG_DIR)/6_final_hold.log flow/final_hold.tcl
	@mkdir -p $(dir $(ECO_ROUTE_IMAGE))
	BUILD_DIR=$(ECO_DIR) ROUTE_IMAGE=$(ECO_ROUTE_IMAGE) QT_QPA_PLATFORM=offscreen openroad -no_init \
	  -log $(ECO_LOG_DIR)/6_final_image.log flow/route_image.tcl
	test -s $(ECO_ROUTE_IMAGE)
	convert $(ECO_ROUTE_IMAGE) -colors 8 $(ECO_ROUTE_IMAGE)
	for corner in SS FF; do \
	  for side in before:$(ECO_START) after:$(ECO_DIR)/6_final; do \
	    BUILD_DIR=$(ECO_DIR) DB=$${side#*:}.odb SPEF=$${side#*:}.spef CORNER=$$corner \
	      OUT=$(ECO_DIR)/reports/eco_sram_clock_$${side%%:*}_$$corner.txt \
	      $(OPENROAD) -log $(ECO_LOG_DIR)/eco_sram_clock_$${side%%:*}_$$corner.log flow/eco_gates_report.tcl || exit 1; \
	  done; \
	done
	cp $(BUILD_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	cp $< $@

$(ECO_DIR)/6_gds.stamp: $(ECO_DIR)/6_gds.hash
	$(call stream_gds,$(ECO_DIR))
	cp $< $@

# the patched RTL, synthesised by the flow's own synthesis in the ECO's folder, for sign-off's
# equivalence check of the ECO netlist
eco-synth: eco-rtl
	$(MAKE) synth BUILD_DIR=$(ECO_DIR) LIB_DIR=$(LIB_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-gates: $(ECO_DIR)/6_gds.stamp eco-synth
eco-views: eco-gates
	$(MAKE) views BUILD_DIR=$(ECO_DIR) LIB_DIR=$(LIB_DIR)

# no key SRAM clock edge while scan_en is high, on the ECO's final netlist
eco-scan-clock-netlist: $(ECO_DIR)/6_final.stamp
	scripts/eco_scan_clock.sh $(ECO_DIR)/rtl $(ECO_DIR)/scan_clock_netlist $(ECO_DIR)/6_final.v

.PHONY: eco-rtl eco-scan-clock eco-scan-clock-bad eco-synth eco-gates eco-views eco-scan-clock-netlist signoff-base signoff-eco
