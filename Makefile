# ============================================================================
# Makefile : athabasca from RTL to GDS, sign-off and checks
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

DESIGN        := athabasca
BUILD_DIR     := build/$(DESIGN)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_SCRIPTS  := flow/scripts
FUNC_SDC      := flow/sdc/athabasca_func.sdc
FLOW_SDC      := flow/sdc/athabasca_flow.sdc
SHIFT_SDC     := flow/sdc/athabasca_shift.sdc
RTL           := $(wildcard rtl/*.sv)

OPENROAD      := openroad -no_init -no_splash -threads 8 -exit
# Detailed routing runs alone and takes most of the flow's time: 1 h 26 min
# at 14 threads (run 032). Its memory grows with the routed wires rather
# than the threads (37 GB after the first pass, 43.8 GB at its peak), so the
# 48 GB machine needs a swap file beside it.
ROUTER        := openroad -no_init -no_splash -threads 14 -exit
STAGE_ENV     := BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
                 SDC_FILE=$(FLOW_SDC) QT_QPA_PLATFORM=offscreen
STAGE_DEPS    := $(FLOW_SCRIPTS)/libraries.tcl
TIMED_DEPS    := $(STAGE_DEPS) $(FUNC_SDC) $(FLOW_SDC)

export FLOW_HOME
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Input sums
# ----------------------------------------------------------------------------
# A stage depends on a sum of its scripts and constraints, which is rewritten
# only when their content changes. A fresh checkout, whose files all carry
# new dates, then rebuilds nothing that a kept build folder already holds.
# A stage's settings from the command line go into its sum as well.
SUMS          := $(BUILD_DIR)/sums

# PLACE_TIMING_DRIVEN=0, as CI runs it, turns off the timing-driven mode of
# global placement and the setup repair that follows it
PLACE_TIMING_DRIVEN ?= 1

define input_sum
$$(SUMS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(if $(3),; echo '$(3)'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call input_sum,synth,flow/config.mk $(FUNC_SDC) $(RTL)))
$(eval $(call input_sum,klayout,$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt))
$(eval $(call input_sum,floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,macro_place,$(FLOW_SCRIPTS)/macro_place.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,tapcell,$(FLOW_SCRIPTS)/tapcell.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,pdn,$(FLOW_SCRIPTS)/pdn.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,scan_swap,$(FLOW_SCRIPTS)/scan_swap.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,global_place,$(FLOW_SCRIPTS)/global_place.tcl $(TIMED_DEPS),PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)))
$(eval $(call input_sum,scan_stitch,$(FLOW_SCRIPTS)/scan_stitch.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,resize,$(FLOW_SCRIPTS)/resize.tcl $(TIMED_DEPS),PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)))
$(eval $(call input_sum,detail_place,$(FLOW_SCRIPTS)/detail_place.tcl $(TIMED_DEPS)))
$(eval $(call input_sum,cts,$(FLOW_SCRIPTS)/cts.tcl $(TIMED_DEPS)))
$(eval $(call input_sum,shift_repair,$(FLOW_SCRIPTS)/shift_repair.tcl $(STAGE_DEPS) $(SHIFT_SDC)))
$(eval $(call input_sum,global_route,$(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/clock_eco.tcl $(TIMED_DEPS)))
$(eval $(call input_sum,detail_route,$(FLOW_SCRIPTS)/detail_route.tcl $(TIMED_DEPS)))
# Revision B keeps revision A's clock tree, so the ECO stage's clock swaps
# work to revision B's clk period
ECO_SKEW_PERIODS := clk $(shell sed -n 's/^set period_b //p' flow/sdc/$(DESIGN)_880_func.sdc)
$(eval $(call input_sum,eco,$(FLOW_SCRIPTS)/eco_swap.tcl $(FLOW_SCRIPTS)/final_swaps.tcl $(TIMED_DEPS),ECO_SWAP_SKEW_PERIODS=$(ECO_SKEW_PERIODS)))
$(eval $(call input_sum,extract,$(FLOW_SCRIPTS)/extract.tcl $(STAGE_DEPS)))
$(eval $(call input_sum,final,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/final_swaps.tcl $(TIMED_DEPS)))

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan place cts route gds clock-report clock-report-final signoff picture four-state slvt-share ci ci-flow check-floorplan check-chains scan-shift scan-shift-bad clean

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

$(BUILD_DIR)/1_synth.v: $(SUMS)/synth.sum
	mkdir -p $(BUILD_DIR)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD_DIR)/logs/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(SUMS)/floorplan.sum
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/2_1_floorplan.odb $(SUMS)/macro_place.sum
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_2_macros.log $(FLOW_SCRIPTS)/macro_place.tcl

$(BUILD_DIR)/2_3_tapcell.odb: $(BUILD_DIR)/2_2_macros.odb $(SUMS)/tapcell.sum
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_3_tapcell.log $(FLOW_SCRIPTS)/tapcell.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_3_tapcell.odb $(SUMS)/pdn.sum
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/2_4_pdn.log $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place: $(BUILD_DIR)/3_place.odb

# Scan flops go in before global placement and are stitched by location
# after it, ahead of electrical and timing repair.
$(BUILD_DIR)/3_0_scan_swap.odb: $(BUILD_DIR)/2_floorplan.odb $(SUMS)/scan_swap.sum
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_0_scan_swap.log $(FLOW_SCRIPTS)/scan_swap.tcl

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/3_0_scan_swap.odb $(SUMS)/global_place.sum
	$(STAGE_ENV) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global_place.log $(FLOW_SCRIPTS)/global_place.tcl

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_global_place.odb $(SUMS)/scan_stitch.sum
	mkdir -p $(BUILD_DIR)/reports
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_2_scan_stitch.log $(FLOW_SCRIPTS)/scan_stitch.tcl

$(BUILD_DIR)/3_3_resize.odb: $(BUILD_DIR)/3_2_scan_stitch.odb $(SUMS)/resize.sum
	$(STAGE_ENV) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) -log $(BUILD_DIR)/logs/3_3_resize.log $(FLOW_SCRIPTS)/resize.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_3_resize.odb $(SUMS)/detail_place.sum
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/3_4_detail_place.log $(FLOW_SCRIPTS)/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------------
# From the trees on, setup is repaired at the slow corner and hold at both.
ROUTE_ENV     := $(STAGE_ENV) FLOW_CORNERS="slow fast"
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE    ?= python3

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_place.odb $(SUMS)/cts.sum
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/4_1_cts.log $(FLOW_SCRIPTS)/cts.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_cts.odb $(SUMS)/shift_repair.sum
	$(ROUTE_ENV) SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD_DIR)/logs/4_2_shift_repair.log \
	  $(FLOW_SCRIPTS)/shift_repair.tcl

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(SUMS)/global_route.sum
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt.log $(FLOW_SCRIPTS)/global_route.tcl

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(SUMS)/detail_route.sum
	$(ROUTE_ENV) $(ROUTER) -log $(BUILD_DIR)/logs/5_2_route.log $(FLOW_SCRIPTS)/detail_route.tcl

# Timing ECO on the routed database: a threshold-flavour round
# (eco_swap.tcl) on the routed database's extraction, read in a session of
# its own, since extract_parasitics drops the router's patches from the
# database it reads (run 023). The round changes only threshold flavours,
# whose cells have the same layout and pins, so no wire is routed again;
# its list of swaps is applied to the routed database by final_swaps.tcl.
# A second detailed route of the whole die (1 h 22 min in run 033) laid
# every wire anew and moved the slack that its repair had read (run 034).
$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb $(SUMS)/extract.sum
	$(STAGE_ENV) EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(BUILD_DIR)/logs/5_2_extract.log $(FLOW_SCRIPTS)/extract.tcl

$(BUILD_DIR)/5_3_eco_swaps.txt: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef $(SUMS)/eco.sum
	$(ROUTE_ENV) ECO_DB=$(BUILD_DIR)/5_2_route.odb ECO_SPEF=$(BUILD_DIR)/5_2_route.spef ECO_OUT=$(BUILD_DIR)/5_3_eco \
	  ECO_SWAP_SKEW_PERIODS="$(ECO_SKEW_PERIODS)" $(OPENROAD) -log $(BUILD_DIR)/logs/5_3_eco_swap.log $(FLOW_SCRIPTS)/eco_swap.tcl

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco_swaps.txt
	$(STAGE_ENV) SWAP_IN=$(BUILD_DIR)/5_2_route.odb SWAP_LIST=$< SWAP_OUT=$(BUILD_DIR)/5_3_eco \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/5_3_eco_apply.log $(FLOW_SCRIPTS)/final_swaps.tcl

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_3_eco.odb $(SUMS)/final.sum
	$(ROUTE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log $(FLOW_SCRIPTS)/final.tcl
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/logs/6_final_swaps.log $(FLOW_SCRIPTS)/final_swaps.tcl

# The technology file finds its LEFs relative to the DEF's folder, or the
# stream loses its vias with a warning only.
$(BUILD_DIR)/klayout.lyt: $(SUMS)/klayout.sum
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ --reference-dir $(BUILD_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# The SRAM views have no layout, so their cells stay empty in the stream.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log

# Insertion delay and skew of each sink group
clock-report: $(BUILD_DIR)/4_cts.odb
	$(STAGE_ENV) CLOCK_DB=$(BUILD_DIR)/4_cts.odb CLOCK_REPORT=$(BUILD_DIR)/reports/clock_4_cts.txt \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/clock_4_cts.log $(FLOW_SCRIPTS)/clock_report.tcl

clock-report-final: $(BUILD_DIR)/6_final.odb
	$(STAGE_ENV) CLOCK_DB=$(BUILD_DIR)/6_final.odb CLOCK_SPEF=$(BUILD_DIR)/6_final.spef \
	  CLOCK_REPORT=$(BUILD_DIR)/reports/clock_6_final.txt \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/clock_6_final.log $(FLOW_SCRIPTS)/clock_report.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# signoff-a: revision A from the sources to GDS, its whole sign-off and the
# project's own checks. signoff-b: revision B's ECO rounds on revision A's
# final database (scripts/rev_b.sh, each round but the last judged by
# sign-off's logic and timing groups), then the whole 880 MHz sign-off and
# the own checks on the kept round. signoff: both; both need only revision
# A's GDS, so 'SIGNOFF_JOBS=7 make -j2 signoff' judges them side by side
# (about 2 h each at -j 6 or 7, run 034). Each renews its rows of
# runs/signoff.csv (--record) unless SIGNOFF_ARGS is set.
.PHONY: signoff-a signoff-b
signoff: signoff-a signoff-b
signoff-a: $(BUILD_DIR)/6_final.gds
	bash scripts/signoff.sh a
signoff-b: $(BUILD_DIR)/6_final.gds
	bash scripts/rev_b.sh
	bash scripts/signoff.sh b

# Layout pictures for the run records, cut to a 16-colour palette
picture: runs/placed.png runs/routed.png

runs/routed.png: $(BUILD_DIR)/6_final.odb
	PICTURE_DB=$< PICTURE_PNG=$(BUILD_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(BUILD_DIR)/6_final.png -colors 16 PNG8:$@

runs/placed.png: $(BUILD_DIR)/3_place.odb
	convert $(BUILD_DIR)/3_place.png -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI stops at the legally placed database: each mode's constraints must
# match, the macros and supplies must be legal, and every chain must run
# from its input to its output. scripts/ci.sh builds it in
# build/ci/athabasca with PLACE_TIMING_DRIVEN=0.
ci-flow: $(BUILD_DIR)/3_place.odb
	$(STAGE_ENV) SDC_FILE=$(FUNC_SDC)  $(OPENROAD) -log $(BUILD_DIR)/logs/ci_func.log  $(FLOW_SCRIPTS)/ci_check.tcl
	$(STAGE_ENV) SDC_FILE=$(SHIFT_SDC) $(OPENROAD) -log $(BUILD_DIR)/logs/ci_shift.log $(FLOW_SCRIPTS)/ci_check.tcl
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(BUILD_DIR)/3_place.odb --chains

check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(BUILD_DIR)/3_place.odb

check-chains: $(BUILD_DIR)/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_DIR)/2_floorplan.odb --placed $(BUILD_DIR)/6_final.odb --chains

# SLVT share of the placed design
slvt-share: $(BUILD_DIR)/3_place.odb
	openroad -python -no_splash -exit scripts/slvt_share.py $(BUILD_DIR)/3_place.odb

# Shift through every scan chain of the stitched netlist (Icarus)
scan-shift:
	bash scripts/scan_shift.sh

# The same on a copy with two scan inputs of chain 7 swapped; it must fail
scan-shift-bad:
	! bash scripts/scan_shift.sh --bad

# No control output unknown after reset (Icarus)
four-state:
	bash scripts/four_state.sh

# Everything CI runs on a landing (.ci/run)
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD_DIR)

# Hand-off views of each revision, and revision B's ECO rounds
include flow/views.mk
include flow/rev_b.mk
