include model/model.mk
SHELL := /bin/bash
.DEFAULT_GOAL := flow

export BUILD_DIR ?= build/fkh
export NUM_THREADS ?= 4
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(BUILD_DIR)/lib
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export IMAGE ?= runs/img/place.png

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
LOG_DIR := $(BUILD_DIR)/logs

FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/fkh_func.sdc constraints/fkh_shift.sdc

SYNTH_INPUTS := $(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc_delay.script
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
SCAN_INPUTS := $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl
PLACE_INPUTS := $(BUILD_DIR)/2_2_scan.odb $(FLOW_COMMON) flow/place.tcl
REPAIR_INPUTS := $(BUILD_DIR)/3_1_place.odb $(FLOW_COMMON) flow/repair.tcl
DETAIL_INPUTS := $(BUILD_DIR)/3_2_repair.odb $(FLOW_COMMON) flow/detail.tcl flow/image.tcl

.PHONY: synth floorplan scan place repair detail flow ci early check-floorplan check-floorplan-bad clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.stamp
floorplan: $(BUILD_DIR)/2_1_floorplan.stamp
scan: $(BUILD_DIR)/2_2_scan.stamp
place: $(BUILD_DIR)/3_1_place.stamp
repair: $(BUILD_DIR)/3_2_repair.stamp
detail: $(BUILD_DIR)/3_3_detail.stamp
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
	rm -rf $(BUILD_DIR)/*.stamp $(BUILD_DIR)/*.hash $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports $(LOG_DIR)
