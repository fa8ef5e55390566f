# Kit, libraries and tool settings shared by every stage

DESIGN := nlc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

BUILD_DIR := build/$(DESIGN)
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs

NUM_THREADS ?= 4
OPENROAD := openroad -no_splash -exit -threads $(NUM_THREADS)
YOSYS := yosys

# ABC target, about two thirds of the period. ABC does not see clock to
# output, setup, uncertainty, derates or wires.
ABC_DELAY_PS := 600

# Macros
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# Standard cells, one set of Liberty files for each Vt and corner
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

# Synthesis maps to LVT at SS. SLVT is kept for repair, up to 25% of the cells.
SYNTH_LIBS := $(call cell_libs,LVT,SS)
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SS_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(call cell_libs,RVT,SS)
FF_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(call cell_libs,RVT,FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, and the platform bars the weak x1p and xp cells.
DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# Modes
MODES := func shift
SDC_func := constraints/func.sdc
SDC_shift := constraints/shift.sdc

# Content stamps
# A stamp lists the md5 of every prerequisite and the stage's settings, and
# keeps its date while that list stays the same, so a stage reruns when the
# content of its inputs changes and not when a file is only touched. The
# phony inputs-changed makes every stamp recipe run.
# $(call stamp,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out inputs-changed,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
