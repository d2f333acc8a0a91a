# ============================================================================
# Makefile : synthesis, floorplan and placement of athabasca
# ============================================================================

DESIGN        := athabasca
BUILD_DIR     := build/$(DESIGN)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_SCRIPTS  := flow/scripts
FUNC_SDC      := flow/sdc/athabasca_func.sdc
SHIFT_SDC     := flow/sdc/athabasca_shift.sdc
RTL           := $(wildcard rtl/*.sv)

OPENROAD      := openroad -no_init -no_splash -threads 8 -exit
STAGE_ENV     := BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
                 SDC_FILE=$(FUNC_SDC) QT_QPA_PLATFORM=offscreen
STAGE_DEPS    := $(FLOW_SCRIPTS)/libraries.tcl
TIMED_DEPS    := $(STAGE_DEPS) $(FUNC_SDC)

export FLOW_HOME

.PHONY: all synth floorplan place picture four-state slvt-share ci ci-flow check-floorplan check-chains clean

all: place

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. Flops and ties stay RVT, and SLVT is kept for
# timing repair so that its share stays under the limit.
ORFS_WORK     := $(CURDIR)/$(BUILD_DIR)/orfs
ORFS_RESULTS  := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                  DFF*_ASAP7_75t_L *_ASAP7_75t_SL

synth: $(BUILD_DIR)/1_synth.v

# ORFS does not track its own configuration file, so a changed setting or
# source starts synthesis from a clean slate.
ORFS_MAKE     := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                 DONT_USE_CELLS="$(SYNTH_DONT_USE)"

$(BUILD_DIR)/1_synth.v: flow/config.mk $(FUNC_SDC) $(RTL)
	mkdir -p $(BUILD_DIR)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD_DIR)/logs/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(STAGE_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_SCRIPTS)/macro_place.tcl $(STAGE_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_2_macros.log $(FLOW_SCRIPTS)/macro_place.tcl

$(BUILD_DIR)/2_3_tapcell.odb: $(BUILD_DIR)/2_2_macros.odb $(FLOW_SCRIPTS)/tapcell.tcl $(STAGE_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_3_tapcell.log $(FLOW_SCRIPTS)/tapcell.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_3_tapcell.odb $(FLOW_SCRIPTS)/pdn.tcl $(STAGE_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_4_pdn.log $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)/global_place.tcl $(TIMED_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global_place.log $(FLOW_SCRIPTS)/global_place.tcl

$(BUILD_DIR)/3_2_resize.odb: $(BUILD_DIR)/3_1_global_place.odb $(FLOW_SCRIPTS)/resize.tcl $(TIMED_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_2_resize.log $(FLOW_SCRIPTS)/resize.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_2_resize.odb $(FLOW_SCRIPTS)/detail_place.tcl $(TIMED_DEPS)
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_3_detail_place.log $(FLOW_SCRIPTS)/detail_place.tcl

# Layout picture for the run records, cut to a 16-colour palette
picture: runs/placed.png

runs/placed.png: $(BUILD_DIR)/3_place.odb
	convert $(BUILD_DIR)/3_place.png -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI stops after global placement: each mode's constraints must match and
# cover every endpoint, and the macros and supplies must be legal.
ci-flow: $(BUILD_DIR)/3_1_global_place.odb
	$(STAGE_ENV) SDC_FILE=$(FUNC_SDC)  $(OPENROAD) -log $(BUILD_DIR)/logs/ci_func.log  $(FLOW_SCRIPTS)/ci_check.tcl
	$(STAGE_ENV) SDC_FILE=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD_DIR)/logs/ci_shift.log $(FLOW_SCRIPTS)/ci_check.tcl
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(BUILD_DIR)/3_1_global_place.odb

check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(BUILD_DIR)/3_place.odb

# Fails until scan is stitched
check-chains: $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(BUILD_DIR)/3_place.odb --chains

# SLVT share of the placed design
slvt-share: $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/slvt_share.py $(BUILD_DIR)/3_place.odb

# No control output unknown after reset (Icarus)
four-state:
	bash scripts/four_state.sh

# Everything CI runs on a landing (.ci/run)
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD_DIR)
