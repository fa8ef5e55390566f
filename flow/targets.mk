# Clock, hold buffer, Vt and utilization targets of the routed nlc

# The database is a prerequisite, so one that the flow builds, such as
# $(GRT_ODB), is brought up to date first. Scratch databases are not.
TARGET_DIR ?= build/targets
TARGET_ODB ?= $(FINAL_ODB)
TARGET_SPEF ?= $(FINAL_SPEF)
TARGET_AREA_REPORT ?= $(BUILD_DIR)/synth_area.txt
TARGET_CORNERS = SS FF
TARGET_SCENES = $(foreach mode,$(MODES),$(foreach corner,$(TARGET_CORNERS),$(mode)_$(corner)))
TARGET_INPUTS = $(TARGET_ODB) $(TARGET_SPEF) scripts/clock_targets.tcl flow/common.mk $(SDC_func) $(SDC_shift) /opt/signoff/sdc.tcl

TARGET_BAD = tests/cases/targets_bad
TARGET_BAD_DIR = $(TARGET_DIR)/bad

.PHONY: targets targets-bad

# Clock arrival and slew, one mode and corner a session
# The stem is MODE_CORNER.
$(TARGET_DIR)/clock_%.txt: $(TARGET_INPUTS)
	@mkdir -p $(TARGET_DIR)/logs
	$(POST_ENV) TARGET_STEP=measure TARGET_MODE=$(word 1,$(subst _, ,$*)) TARGET_CORNER=$(word 2,$(subst _, ,$*)) \
	  TARGET_DIR=$(TARGET_DIR) TARGET_ODB=$(TARGET_ODB) TARGET_SPEF=$(TARGET_SPEF) \
	  $(OPENROAD) scripts/clock_targets.tcl > $(TARGET_DIR)/logs/clock_$*.log 2>&1 || { tail -n 20 $(TARGET_DIR)/logs/clock_$*.log; exit 1; }

targets: $(foreach scene,$(TARGET_SCENES),$(TARGET_DIR)/clock_$(scene).txt)
	@status=0; \
	TARGET_STEP=report TARGET_DIR=$(TARGET_DIR) SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  openroad -no_splash -exit scripts/clock_targets.tcl || status=1; \
	$(OPENROAD) -python scripts/cell_targets.py --db $(TARGET_ODB) --area-report $(TARGET_AREA_REPORT) || status=1; \
	exit $$status

# Bad inputs
# A schedule with a row out of range, a row without a reason and a row that
# matches no pin, a functional SDC with a clock slew limit that no tree
# meets, and an area report far from the outline's utilization must fail on
# every item in expected_failures.txt. Items that fail on the database
# anyway are not listed there.
$(TARGET_BAD_DIR)/clock_%.txt: $(TARGET_INPUTS) $(TARGET_BAD)/func.sdc
	@mkdir -p $(TARGET_BAD_DIR)/logs
	$(POST_ENV) TARGET_STEP=measure TARGET_MODE=$(word 1,$(subst _, ,$*)) TARGET_CORNER=$(word 2,$(subst _, ,$*)) \
	  TARGET_DIR=$(TARGET_BAD_DIR) TARGET_ODB=$(TARGET_ODB) TARGET_SPEF=$(TARGET_SPEF) SDC_func=$(TARGET_BAD)/func.sdc \
	  $(OPENROAD) scripts/clock_targets.tcl > $(TARGET_BAD_DIR)/logs/clock_$*.log 2>&1 || { tail -n 20 $(TARGET_BAD_DIR)/logs/clock_$*.log; exit 1; }

targets-bad: $(foreach scene,$(TARGET_SCENES),$(TARGET_BAD_DIR)/clock_$(scene).txt)
	! TARGET_STEP=report TARGET_DIR=$(TARGET_BAD_DIR) SKEW_SCHEDULE=$(TARGET_BAD)/skew_schedule.csv \
	  openroad -no_splash -exit scripts/clock_targets.tcl > $(TARGET_BAD_DIR)/report.log 2>&1
	! $(OPENROAD) -python scripts/cell_targets.py --db $(TARGET_ODB) --area-report $(TARGET_BAD)/synth_area.txt \
	  >> $(TARGET_BAD_DIR)/report.log 2>&1
	awk '/^FAIL / {sub(/^FAIL /, ""); sub(/: .*/, ""); print}' $(TARGET_BAD_DIR)/report.log | sort -u > $(TARGET_BAD_DIR)/failed.txt
	sort -u $(TARGET_BAD)/expected_failures.txt | comm -23 - $(TARGET_BAD_DIR)/failed.txt | tee $(TARGET_BAD_DIR)/missed.txt
	test ! -s $(TARGET_BAD_DIR)/missed.txt
	grep -F -f $(TARGET_BAD)/expected_failures.txt $(TARGET_BAD_DIR)/report.log
