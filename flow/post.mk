# Clock tree, routing, finishing, GDS and hand-off views of nlc

PLACE_ODB ?= $(BUILD_DIR)/place.odb
CTS_FUNC_ODB := $(BUILD_DIR)/cts_func.odb
CTS_ODB := $(BUILD_DIR)/cts.odb
GRT_FUNC_ODB := $(BUILD_DIR)/grt_func.odb
GRT_ODB := $(BUILD_DIR)/grt.odb
ROUTE_ODB := $(BUILD_DIR)/route.odb
ECO_ODB := $(BUILD_DIR)/eco.odb
SETUP_VT_ODB := $(BUILD_DIR)/setup_vt.odb
FINAL_ODB := $(BUILD_DIR)/final.odb
FINAL_DEF := $(BUILD_DIR)/final.def
FINAL_NETLIST := $(BUILD_DIR)/final.v
FINAL_SPEF := $(BUILD_DIR)/final.spef
FINAL_GDS := $(BUILD_DIR)/final.gds
VIEW_DIR := $(BUILD_DIR)/views

# Clock tree
# Every clock cell is SLVT. With LVT the ten stages from the pin to the
# latest flop gave 383.1 ps after the tree (runs/clock-2.rst), and SLVT took
# it to 319.6 ps for a few dozen cells against the 25% share.
CTS_VT = SL
CTS_ROOT_BUF = BUFx24_ASAP7_75t_$(CTS_VT)
CTS_BUF_LIST = BUFx16f_ASAP7_75t_$(CTS_VT) BUFx24_ASAP7_75t_$(CTS_VT)
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 50
CTS_BUF_DISTANCE = 60
CTS_GATE_CELL = ICGx4_ASAP7_75t_$(CTS_VT)
CTS_MACRO_BUF = BUFx16f_ASAP7_75t_$(CTS_VT)
CTS_TUNE_BUF = BUFx4_ASAP7_75t_$(CTS_VT)
CTS_BALANCE_BUF = BUFx12_ASAP7_75t_$(CTS_VT)
TEST_NET_BUF = BUFx4_ASAP7_75t_L
SKEW_SCHEDULE = flow/skew_schedule.csv

# Timing repair
# On the first routed database, extracted hold at FF came out up to 15 ps
# below the global-route estimate (-9.8 ps against +5 ps) and setup at SS
# 2.5 ps below 0, so the repair keeps these margins.
SETUP_MARGIN = 5
HOLD_MARGIN = 15

# The scan flops may be upsized. scan.py puts in SDFHx1 for every flop, and
# on post-3 the worst setup path began at one that drove 88 loads through a
# buffer with a 77 ps edge.
REPAIR_DONT_USE = $(filter-out SDF*,$(DONT_USE)) SDFL*

# Routing
GRT_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25
ROUTE_THREADS ?= 8

# Fill
# Each Vt has its own implant, so every flavour in use needs its own fillers.
FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# Views
VIEW_CORNERS = SS TT FF
TT_LIBS = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(call cell_libs,RVT,TT)
GDS_FILES = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS = $(TECH_LEF) $(foreach flavour,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)

POST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(REPORT_DIR) \
  SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE="$(REPAIR_DONT_USE)" \
  SDC_func=$(SDC_func) SDC_shift=$(SDC_shift) SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

POST_INPUTS = flow/common.mk $(SDC_func) $(SDC_shift) /opt/signoff/sdc.tcl inputs-changed

.PHONY: cts grt route eco setup_vt final gds views post layout_image

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
setup_vt: $(SETUP_VT_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)
views: $(VIEW_DIR)/nlc.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/nlc_$(corner).lib) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/nlc_$(mode).sdc)
post: gds views

# Content stamps come from the stamp macro of common.mk.
$(BUILD_DIR)/cts.md5: $(PLACE_ODB) flow/cts.tcl $(SKEW_SCHEDULE) $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(CTS_ROOT_BUF) $(CTS_BUF_LIST) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_GATE_CELL) $(CTS_MACRO_BUF) $(CTS_TUNE_BUF) $(CTS_BALANCE_BUF) $(CTS_VT) $(TEST_NET_BUF) $(SETUP_MARGIN) $(HOLD_MARGIN) $(REPAIR_DONT_USE))

$(BUILD_DIR)/grt.md5: $(CTS_ODB) flow/route.tcl $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(GRT_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(REPAIR_DONT_USE))

$(BUILD_DIR)/route.md5: $(GRT_ODB) flow/route.tcl $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(ROUTE_THREADS))

$(BUILD_DIR)/eco.md5: $(ROUTE_ODB) flow/eco.tcl $(SKEW_SCHEDULE) $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(SETUP_MARGIN) $(HOLD_MARGIN) $(REPAIR_DONT_USE) $(ROUTE_THREADS))

$(BUILD_DIR)/setup_vt.md5: $(ECO_ODB) flow/setup_vt.tcl $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(SETUP_MARGIN))

$(BUILD_DIR)/final.md5: $(SETUP_VT_ODB) flow/finish.tcl $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(FILL_CELLS))

$(BUILD_DIR)/views.md5: $(FINAL_ODB) $(FINAL_SPEF) flow/views.tcl $(SKEW_SCHEDULE) $(POST_INPUTS)
	$(call stamp,$(shell openroad -version) $(VIEW_CORNERS))

# Clock trees and timing repair
# Each mode is repaired in a session of its own, functional mode first.
$(CTS_ODB): $(BUILD_DIR)/cts.md5
	@mkdir -p $(LOG_DIR)
	$(POST_ENV) CTS_STEP=tree CTS_INPUT=$(PLACE_ODB) CTS_OUTPUT=$(CTS_FUNC_ODB) SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  CTS_ROOT_BUF=$(CTS_ROOT_BUF) CTS_BUF_LIST="$(CTS_BUF_LIST)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) \
	  CTS_GATE_CELL=$(CTS_GATE_CELL) CTS_MACRO_BUF=$(CTS_MACRO_BUF) CTS_TUNE_BUF=$(CTS_TUNE_BUF) CTS_BALANCE_BUF=$(CTS_BALANCE_BUF) \
	  CTS_VT=$(CTS_VT) TEST_NET_BUF=$(TEST_NET_BUF) \
	  $(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || { tail -n 40 $(LOG_DIR)/cts.log; exit 1; }
	$(POST_ENV) CTS_STEP=shift CTS_INPUT=$(CTS_FUNC_ODB) CTS_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts_shift.log 2>&1 || { tail -n 40 $(LOG_DIR)/cts_shift.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORT_DIR)/cts_summary.txt

# Global route and repair on routed wires, one mode a session
$(GRT_ODB): $(BUILD_DIR)/grt.md5
	@mkdir -p $(LOG_DIR)
	$(POST_ENV) ROUTE_STEP=global ROUTE_INPUT=$(CTS_ODB) ROUTE_OUTPUT=$(GRT_FUNC_ODB) GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)" \
	  $(OPENROAD) flow/route.tcl > $(LOG_DIR)/grt.log 2>&1 || { tail -n 40 $(LOG_DIR)/grt.log; exit 1; }
	$(POST_ENV) ROUTE_STEP=shift ROUTE_INPUT=$(GRT_FUNC_ODB) ROUTE_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/route.tcl > $(LOG_DIR)/grt_shift.log 2>&1 || { tail -n 40 $(LOG_DIR)/grt_shift.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORT_DIR)/route_summary.txt

# Detailed route, the only step on more than four threads
$(ROUTE_ODB): $(BUILD_DIR)/route.md5
	@mkdir -p $(LOG_DIR)
	$(POST_ENV) ROUTE_STEP=detail ROUTE_INPUT=$(GRT_ODB) ROUTE_OUTPUT=$@.tmp \
	  openroad -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || { tail -n 40 $(LOG_DIR)/route.log; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $(REPORT_DIR)/route_summary.txt

# ECO on the routed database
# The SRAM tap drivers are sized on extracted wires in a session that writes
# only the sizes, a second one lists the shift-mode hold misses on the same
# wires, and a third applies both, repairs and routes again.
$(ECO_ODB): $(BUILD_DIR)/eco.md5
	@mkdir -p $(LOG_DIR)
	$(POST_ENV) ECO_STEP=measure ECO_INPUT=$(ROUTE_ODB) ECO_SIZES=$(REPORT_DIR)/eco_sizes.txt \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/eco_measure.log 2>&1 || { tail -n 40 $(LOG_DIR)/eco_measure.log; exit 1; }
	$(POST_ENV) ECO_STEP=shift ECO_INPUT=$(ROUTE_ODB) ECO_SIZES=$(REPORT_DIR)/eco_sizes.txt \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/eco_shift.log 2>&1 || { tail -n 40 $(LOG_DIR)/eco_shift.log; exit 1; }
	$(POST_ENV) ECO_STEP=edit ECO_INPUT=$(ROUTE_ODB) ECO_OUTPUT=$@.tmp ECO_SIZES=$(REPORT_DIR)/eco_sizes.txt \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  openroad -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || { tail -n 40 $(LOG_DIR)/eco.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORT_DIR)/eco_summary.txt $(REPORT_DIR)/eco_taps.txt $(REPORT_DIR)/eco_shift_hold.txt

# Setup on the extracted ECO database
# Combinational cells on paths under the setup margin at SS take their SLVT
# twins, which keep the routed wires. One session chooses them on extracted
# wires and a second one, which never extracts, applies them.
$(SETUP_VT_ODB): $(BUILD_DIR)/setup_vt.md5
	@mkdir -p $(LOG_DIR)
	$(POST_ENV) VT_STEP=measure VT_INPUT=$(ECO_ODB) SETUP_VT_TARGET=$(SETUP_MARGIN) \
	  $(OPENROAD) flow/setup_vt.tcl > $(LOG_DIR)/setup_vt.log 2>&1 || { tail -n 40 $(LOG_DIR)/setup_vt.log; exit 1; }
	$(POST_ENV) VT_STEP=apply VT_INPUT=$(ECO_ODB) VT_OUTPUT=$@.tmp \
	  $(OPENROAD) flow/setup_vt.tcl > $(LOG_DIR)/setup_vt_apply.log 2>&1 || { tail -n 40 $(LOG_DIR)/setup_vt_apply.log; exit 1; }
	mv $@.tmp $@
	@cat $(REPORT_DIR)/setup_vt.txt

# Fill, final database, DEF, netlist and extracted timing of each mode
$(FINAL_ODB): $(BUILD_DIR)/final.md5
	@mkdir -p $(LOG_DIR)
	$(POST_ENV) FINISH_STEP=fill FINISH_INPUT=$(SETUP_VT_ODB) FINAL_ODB=$@.tmp FINAL_DEF=$(FINAL_DEF) \
	  FINAL_NETLIST=$(FINAL_NETLIST) FINAL_SPEF=$(FINAL_SPEF) FILL_CELLS="$(FILL_CELLS)" \
	  $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/final.log 2>&1 || { tail -n 40 $(LOG_DIR)/final.log; exit 1; }
	for mode in $(MODES); do \
	  $(POST_ENV) FINISH_STEP=report REPORT_MODE=$$mode FINAL_ODB=$@.tmp FINAL_SPEF=$(FINAL_SPEF) \
	    $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/final_$$mode.log 2>&1 || { tail -n 40 $(LOG_DIR)/final_$$mode.log; exit 1; }; \
	done
	mv $@.tmp $@
	@cat $(foreach mode,$(MODES),$(REPORT_DIR)/final_$(mode).txt)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_ODB)

# GDS
# KLayout finds the LEFs relative to the DEF, so the technology file is
# written beside it. The fakeram macros have no layout in the kit. KLayout
# takes the format from the file's extension, so the partial file keeps it.
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/post.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR)

$(FINAL_GDS): $(FINAL_DEF) $(BUILD_DIR)/klayout.lyt $(GDS_FILES)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(@:.gds=.tmp.gds) \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -n 40 $(LOG_DIR)/gds.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# Hand-off views
# Each timing model is written in a session with its corner alone, because
# with several corners loaded the fast model takes the slow clock to output.
$(VIEW_DIR)/nlc.lef: $(BUILD_DIR)/views.md5
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(POST_ENV) VIEW_STEP=shared VIEW_CORNER=SS VIEW_LIBS="$(SS_LIBS)" VIEW_DIR=$(VIEW_DIR) FINAL_ODB=$(FINAL_ODB) \
	  FINAL_SPEF=$(FINAL_SPEF) FINAL_NETLIST=$(FINAL_NETLIST) SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	  $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_shared.log 2>&1 || { tail -n 40 $(LOG_DIR)/views_shared.log; exit 1; }
	@cat $(VIEW_DIR)/skew_schedule.csv

$(VIEW_DIR)/nlc_%.lib: $(BUILD_DIR)/views.md5
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(POST_ENV) VIEW_STEP=model VIEW_CORNER=$* VIEW_LIBS="$($*_LIBS)" VIEW_DIR=$(VIEW_DIR) FINAL_ODB=$(FINAL_ODB) \
	  FINAL_SPEF=$(FINAL_SPEF) \
	  $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -n 40 $(LOG_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/nlc_%.sdc: $(BUILD_DIR)/views.md5
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	$(POST_ENV) VIEW_STEP=sdc VIEW_MODE=$* VIEW_CORNER=SS VIEW_LIBS="$(SS_LIBS)" VIEW_DIR=$(VIEW_DIR) \
	  FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	  $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$*_sdc.log 2>&1 || { tail -n 40 $(LOG_DIR)/views_$*_sdc.log; exit 1; }

# Floorplan picture for the README
layout_image: $(FINAL_ODB)
	$(OPENROAD) -python scripts/layout_image.py --odb $< --output runs/nlc_layout.png
