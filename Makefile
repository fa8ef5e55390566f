# Madrona-NLC implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := timing

include flow/common.mk

export DESIGN FLOW_HOME PLATFORM_DIR NUM_THREADS
export SYNTH_LIBS SYNTH_DFF_LIB MACRO_LIBS SS_LIBS DONT_USE ABC_DELAY_PS

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST := $(BUILD_DIR)/synth.v
SYNTH_AREA := $(BUILD_DIR)/synth_area.txt
PLACE_ODB := $(BUILD_DIR)/place.odb
TIMING_ODB ?= $(PLACE_ODB)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: synth timing early ci-flow ci test bench signoff clean inputs-changed

inputs-changed: ;

# Synthesis
synth: $(SYNTH_NETLIST)

$(BUILD_DIR)/synth.md5: $(RTL) flow/synth.tcl flow/common.mk $(SYNTH_LIBS) $(MACRO_LIBS) inputs-changed
	$(call stamp,$(shell $(YOSYS) -V) $(DONT_USE) $(ABC_DELAY_PS))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.md5
	@mkdir -p $(LOG_DIR)
	SYNTH_RTL="$(RTL)" SYNTH_NETLIST=$@ SYNTH_AREA=$(SYNTH_AREA) TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -n 40 $(LOG_DIR)/synth.log; exit 1; }
	@sed -n '1,9p' $(SYNTH_AREA)

$(SYNTH_AREA): $(SYNTH_NETLIST)

# Floorplan, power grid, placement and scan
include flow/pnr.mk

# Clock tree, routing, GDS and hand-off views
include flow/post.mk
include flow/targets.mk
include flow/handoff.mk

# Own simulations of reset and scan shift
include flow/checks.mk

# Timing at placement
TIMING_SUMMARIES := $(foreach mode,$(MODES),$(REPORT_DIR)/$(mode)_summary.txt)

timing: $(TIMING_SUMMARIES)
	@cat $^
	@untimed=$$(cat $(foreach mode,$(MODES),$(REPORT_DIR)/$(mode)_unconstrained.txt) | sort | uniq -c | awk '$$1 == $(words $(MODES)) {print $$2}'); \
	if [ -n "$$untimed" ]; then \
	  echo "endpoints that no mode times:"; \
	  echo "$$untimed" | head -n 50; \
	  exit 1; \
	fi

.PRECIOUS: $(REPORT_DIR)/%_timing.md5

$(REPORT_DIR)/%_timing.md5: $(TIMING_ODB) constraints/%.sdc flow/timing.tcl flow/common.mk $(SS_LIBS) $(MACRO_LIBS) /opt/signoff/sdc.tcl inputs-changed
	$(call stamp,$(shell openroad -version))

$(REPORT_DIR)/%_summary.txt: $(REPORT_DIR)/%_timing.md5
	@mkdir -p $(LOG_DIR)
	MODE=$* ODB=$(TIMING_ODB) SDC=constraints/$*.sdc REPORT_DIR=$(REPORT_DIR) \
	  $(OPENROAD) flow/timing.tcl > $(LOG_DIR)/timing_$*.log 2>&1 || { tail -n 40 $(LOG_DIR)/timing_$*.log; exit 1; }

# Sign-off checks before routing
early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB)

# Continuous integration
ci-flow: timing check_floorplan early

test:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The bench and the flow to placement share no file, so they run side by
# side on separate cores.
ci: test fourstate
	$(MAKE) -j2 --output-sync=recurse bench ci-flow

# Sign-off of the routed block with the project's own checks. The whole run
# renews the figures in runs/signoff.csv.
# Every check runs, and the target fails at the end if one of them failed.
signoff: post
	@status=0; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
