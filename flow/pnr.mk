# Floorplan, power grid, scan and placement of nlc

NUM_THREADS ?= 4
PNR_BUILD ?= $(BUILD_DIR)
SYNTH_NETLIST ?= $(PNR_BUILD)/synth.v
SYNTH_AREA ?= $(PNR_BUILD)/synth_area.txt
PNR_TOP_RTL ?= rtl/nlc.sv
PNR_SDC ?= constraints/func.sdc
PNR_SHIFT_SDC ?= constraints/shift.sdc
OPENROAD ?= openroad -no_splash -exit -threads $(NUM_THREADS)

# Floorplan
PNR_UTILIZATION = 0.53
PNR_ASPECT = 1.6
# Outline fixed at RTL freeze: 9,125.1 um2 of cells and 12,449.7 um2 of
# macros at 53% and 1.6:1
PNR_DIE = 256.608 160.380
PNR_KEEPOUT = 30 24
PIN_LAYERS = M4
TAP_DISTANCE = 25

# Placement
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.60
PLACE_PAD = 0
PNR_SCAN_CHAINS = 16

# Slow-corner views for timing-driven placement, from common.mk
PNR_LIBERTY = $(SS_LIBS) $(MACRO_LIBS)

PNR_LOGS = $(PNR_BUILD)/logs

.PHONY: floorplan place_global place check_floorplan check_floorplan_bad place_image

floorplan: $(PNR_BUILD)/floorplan.odb
place_global: $(PNR_BUILD)/place_global.odb
place: $(PNR_BUILD)/place.odb

# Content stamps come from the stamp macro of common.mk.
$(PNR_BUILD)/floorplan.md5: $(SYNTH_NETLIST) $(SYNTH_AREA) $(PNR_TOP_RTL) flow/floorplan.py flow/pdn.tcl inputs-changed
	$(call stamp,$(PNR_UTILIZATION) $(PNR_ASPECT) $(PNR_DIE) $(PNR_KEEPOUT) $(PIN_LAYERS) $(TAP_DISTANCE))

$(PNR_BUILD)/place_global.md5: $(PNR_BUILD)/floorplan.odb $(PNR_SDC) $(PNR_SHIFT_SDC) flow/place.tcl flow/scan.py inputs-changed
	$(call stamp,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(PLACE_PAD) $(PNR_SCAN_CHAINS) $(PNR_LIBERTY) $(DONT_USE))

$(PNR_BUILD)/place.md5: $(PNR_BUILD)/place_global.odb $(PNR_SDC) flow/place.tcl inputs-changed
	$(call stamp,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PNR_LIBERTY) $(DONT_USE))

# Floorplan and power grid
$(PNR_BUILD)/floorplan.odb: $(PNR_BUILD)/floorplan.md5
	@mkdir -p $(PNR_LOGS)
	$(OPENROAD) -python flow/floorplan.py \
	  --netlist $(SYNTH_NETLIST) --area-report $(SYNTH_AREA) --top-rtl $(PNR_TOP_RTL) \
	  --utilization $(PNR_UTILIZATION) --aspect $(PNR_ASPECT) --die $(PNR_DIE) --keepout $(PNR_KEEPOUT) \
	  --pin-layers $(PIN_LAYERS) --tap-distance $(TAP_DISTANCE) --pdn flow/pdn.tcl \
	  --pin-order $(PNR_BUILD)/pin_order.txt --macro-table $(PNR_BUILD)/macros.txt \
	  --output $@.tmp > $(PNR_LOGS)/floorplan.log 2>&1
	mv $@.tmp $@

# Global placement, then scan
$(PNR_BUILD)/place_global.odb: $(PNR_BUILD)/place_global.md5
	@mkdir -p $(PNR_LOGS)
	PLACE_STEP=global PLACE_INPUT=$(PNR_BUILD)/floorplan.odb PLACE_OUTPUT=$(PNR_BUILD)/place_global_noscan.odb \
	  PLACE_LIBERTY="$(PNR_LIBERTY)" PLACE_SDC=$(PNR_SDC) \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  PLACE_DENSITY=$(PLACE_DENSITY) PLACE_PAD=$(PLACE_PAD) PLACE_DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) flow/place.tcl > $(PNR_LOGS)/place_global.log 2>&1
	$(OPENROAD) -python flow/scan.py --input $(PNR_BUILD)/place_global_noscan.odb \
	  --chains $(PNR_SCAN_CHAINS) --chain-file $(PNR_BUILD)/scan_chains.txt \
	  --liberty $(PNR_LIBERTY) --sdc $(PNR_SHIFT_SDC) --dont-use "$(DONT_USE)" \
	  --output $@.tmp > $(PNR_LOGS)/scan.log 2>&1
	mv $@.tmp $@

# Detailed placement
$(PNR_BUILD)/place.odb: $(PNR_BUILD)/place.md5
	@mkdir -p $(PNR_LOGS)
	PLACE_STEP=detail PLACE_INPUT=$(PNR_BUILD)/place_global.odb PLACE_OUTPUT=$@.tmp \
	  PLACE_LIBERTY="$(PNR_LIBERTY)" PLACE_SDC=$(PNR_SDC) \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
	  PLACE_REPORT=$(PNR_BUILD)/place_displacement.rpt PLACE_DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) flow/place.tcl > $(PNR_LOGS)/place.log 2>&1
	mv $@.tmp $@

# Checks
CHECK_DB ?= $(PNR_BUILD)/place.odb

check_floorplan: $(CHECK_DB)
	$(OPENROAD) -python scripts/check_floorplan.py --db $(CHECK_DB) \
	  --settings flow/pnr.mk --area-report $(SYNTH_AREA)

# The bad cases must fail, and on every item that they are meant to break.
check_floorplan_bad: $(CHECK_DB)
	! $(OPENROAD) -python scripts/check_floorplan.py --db $(CHECK_DB) \
	  --settings tests/cases/floorplan_bad/settings.mk --area-report $(SYNTH_AREA) \
	  > $(PNR_LOGS)/check_floorplan_bad.log 2>&1
	! $(OPENROAD) -python scripts/check_floorplan.py --db tests/cases/floorplan_bad/macro_turned.def \
	  --settings flow/pnr.mk >> $(PNR_LOGS)/check_floorplan_bad.log 2>&1
	for item in $$(cat tests/cases/floorplan_bad/expected_failures.txt); do \
	  grep -q "^FAIL $$item:" $(PNR_LOGS)/check_floorplan_bad.log || { echo "missing FAIL $$item"; exit 1; }; \
	done

place_image: $(PNR_BUILD)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --db $< --settings flow/pnr.mk \
	  --area-report $(SYNTH_AREA) --image runs/nlc_place.png
