# Hand-off set of nlc for the chip floorplan

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_RUN ?= unnamed
CHECK_DIR = $(BUILD_DIR)/model_check
STA = sta -no_splash -exit

HANDOFF_VIEWS = nlc.lef $(foreach corner,$(VIEW_CORNERS),nlc_$(corner).lib) $(foreach mode,$(MODES),nlc_$(mode).sdc)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) nlc.gds nlc.v nlc.spef pin_order.txt scan_chains.txt \
  skew_schedule.csv port_budgets.txt model_check.txt)
TARGET_CLOCKS = $(foreach scene,$(TARGET_SCENES),$(TARGET_DIR)/clock_$(scene).txt)

HANDOFF_BAD = tests/cases/handoff_bad
HANDOFF_BAD_DIR = $(CHECK_DIR)/bad

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/model_check.txt
	@sed -n '2,/^$$/p' $<

define copy
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@
endef

# Copies
# The abstract is checked on the way: outline, pins against the pin order,
# the keep-out open on M1 to M7, and the supply on M8 and M9.
$(HANDOFF_DIR)/nlc.lef: $(VIEW_DIR)/nlc.lef $(BUILD_DIR)/pin_order.txt scripts/handoff.py
	python3 scripts/handoff.py lef --lef $< --pin-order $(BUILD_DIR)/pin_order.txt --die $(PNR_DIE) --keepout $(PNR_KEEPOUT)
	$(copy)

$(addprefix $(HANDOFF_DIR)/,$(filter-out nlc.lef,$(HANDOFF_VIEWS))): $(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	$(copy)

$(HANDOFF_DIR)/nlc.gds: $(FINAL_GDS)
	$(copy)

$(HANDOFF_DIR)/nlc.v: $(FINAL_NETLIST)
	$(copy)

$(HANDOFF_DIR)/nlc.spef: $(FINAL_SPEF)
	$(copy)

$(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DIR)/%: $(BUILD_DIR)/%
	$(copy)

$(HANDOFF_DIR)/skew_schedule.csv: $(TARGET_DIR)/skew_schedule.csv
	$(copy)

# Skew schedule
# make targets writes the table with its report. The report fails while a
# clock target is missed, so only a missing table stops the hand-off here.
$(TARGET_DIR)/skew_schedule.csv: $(TARGET_CLOCKS) $(SKEW_SCHEDULE)
	rm -f $@
	TARGET_STEP=report TARGET_DIR=$(TARGET_DIR) SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  openroad -no_splash -exit scripts/clock_targets.tcl > $(TARGET_DIR)/report.log 2>&1 || grep "^FAIL " $(TARGET_DIR)/report.log
	test -s $@

# Port budgets from the written constraints of each mode
$(HANDOFF_DIR)/port_budgets.txt: $(foreach mode,$(MODES),$(VIEW_DIR)/nlc_$(mode).sdc) $(TARGET_CLOCKS) scripts/handoff.py
	@mkdir -p $(@D)
	python3 scripts/handoff.py budgets --sdc $(foreach mode,$(MODES),$(VIEW_DIR)/nlc_$(mode).sdc) \
	  --clocks $(TARGET_CLOCKS) --output $@

# Timing model against the block's own timing at SS
# The block's side reads the routed database and takes about a minute.
# The model's side runs in OpenSTA alone, since OpenROAD links no cell
# without a technology.
$(CHECK_DIR)/block.md5: $(FINAL_ODB) $(FINAL_SPEF) $(SDC_func) scripts/model_check.tcl flow/common.mk /opt/signoff/sdc.tcl inputs-changed
	$(call stamp,$(shell openroad -version))

$(CHECK_DIR)/block.txt: $(CHECK_DIR)/block.md5
	$(POST_ENV) CHECK_STEP=block BLOCK_FIGURES=$@.tmp FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	  $(OPENROAD) scripts/model_check.tcl > $(CHECK_DIR)/block.log 2>&1 || { tail -n 20 $(CHECK_DIR)/block.log; exit 1; }
	mv $@.tmp $@

$(CHECK_DIR)/model.txt: $(VIEW_DIR)/nlc_SS.lib $(SDC_func) scripts/model_check.tcl
	@mkdir -p $(@D)
	CHECK_STEP=model MODEL_LIB=$< MODEL_FIGURES=$@ SDC_func=$(SDC_func) \
	  $(STA) scripts/model_check.tcl > $(CHECK_DIR)/model.log 2>&1 || { tail -n 20 $(CHECK_DIR)/model.log; exit 1; }

$(HANDOFF_DIR)/model_check.txt: $(CHECK_DIR)/block.txt $(CHECK_DIR)/model.txt
	@mkdir -p $(@D)
	CHECK_STEP=compare BLOCK_FIGURES=$(CHECK_DIR)/block.txt MODEL_FIGURES=$(CHECK_DIR)/model.txt \
	  $(STA) scripts/model_check.tcl > $(CHECK_DIR)/compare.txt 2>&1 || { cat $(CHECK_DIR)/compare.txt; exit 1; }
	cp $(CHECK_DIR)/compare.txt $@

# Manifest
# Written on every call, because the commit and the run name can change
# while the files stay the same.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(FINAL_ODB) scripts/handoff.py inputs-changed
	python3 scripts/handoff.py manifest --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) --database $(FINAL_ODB) \
	  --clocks $(TARGET_CLOCKS) --rules $(PLATFORM_DIR)/rcx_patterns.rules

# Bad input
# The model with the setup of adc_valid 50 ps later must fail on exactly the
# checks in expected_failures.txt, against the block figures of the last
# make handoff.
handoff-bad: $(CHECK_DIR)/block.txt $(VIEW_DIR)/nlc_SS.lib
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	awk -f $(HANDOFF_BAD)/shift_setup.awk $(VIEW_DIR)/nlc_SS.lib > $(HANDOFF_BAD_DIR)/nlc_SS.lib
	! cmp -s $(VIEW_DIR)/nlc_SS.lib $(HANDOFF_BAD_DIR)/nlc_SS.lib
	CHECK_STEP=model MODEL_LIB=$(HANDOFF_BAD_DIR)/nlc_SS.lib MODEL_FIGURES=$(HANDOFF_BAD_DIR)/model.txt SDC_func=$(SDC_func) \
	  $(STA) scripts/model_check.tcl > $(HANDOFF_BAD_DIR)/model.log 2>&1
	! CHECK_STEP=compare BLOCK_FIGURES=$(CHECK_DIR)/block.txt MODEL_FIGURES=$(HANDOFF_BAD_DIR)/model.txt \
	  $(STA) scripts/model_check.tcl > $(HANDOFF_BAD_DIR)/compare.log 2>&1
	awk '/^FAIL / {sub(/^FAIL /, ""); sub(/: .*/, ""); print}' $(HANDOFF_BAD_DIR)/compare.log \
	  | diff - $(HANDOFF_BAD)/expected_failures.txt
	grep -E "^(FAIL|model check)" $(HANDOFF_BAD_DIR)/compare.log
