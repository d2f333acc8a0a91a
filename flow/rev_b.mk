# ============================================================================
# rev_b.mk : revision B, timing ECO rounds at 880 MHz on revision A's final
#            database
# ============================================================================
# Included by the Makefile. Revision A's function, macros, pins, grid,
# clock tree and wires stay as they are: a round swaps standard cells
# between threshold flavours of the same cell (below), fills and extracts.
# Round 1 starts from revision A's 6_final.odb; round N from round N-1's.
# build/athabasca_880/6_final.* are the last round's files (REVB_ROUNDS),
# which signoff/athabasca_880.toml judges.
#
# A round's repair reads the extraction of the database it starts from (the
# final stage's, for each corner) and the 880 MHz flow constraints. Rounds
# that added and moved cells (the former ECO stage, with a full global
# route and a detailed route of every net) read setup -15.4 ps after their
# route where their estimates had read +10.1 ps (run 034): the router lays
# every net anew, so a round's estimates do not hold after it.

REVB_DIR     := build/$(DESIGN)_880
REVB_SDC     := flow/sdc/$(DESIGN)_880_flow.sdc
REVB_ROUNDS  ?= 1
REVB_SDC_DEPS := $(REVB_SDC) flow/sdc/$(DESIGN)_880_func.sdc

$(eval $(call input_sum,revb_sdc,$(REVB_SDC_DEPS)))
$(eval $(call input_sum,eco_swap,$(FLOW_SCRIPTS)/eco_swap.tcl $(FLOW_SCRIPTS)/final_swaps.tcl $(STAGE_DEPS)))

.PHONY: rev-b clock-report-880
rev-b: $(REVB_DIR)/6_final.gds

# Clock report of the kept round at 880 MHz (clock_report.tcl, as
# clock-report-final for revision A)
clock-report-880: $(REVB_DIR)/6_final.odb
	mkdir -p $(REVB_DIR)/reports $(REVB_DIR)/logs
	BUILD_DIR=$(REVB_DIR) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
	  SDC_FILE=$(REVB_SDC) CLOCK_DB=$(REVB_DIR)/6_final.odb CLOCK_SPEF=$(REVB_DIR)/6_final.spef \
	  CLOCK_REPORT=$(REVB_DIR)/reports/clock_6_final.txt \
	  $(OPENROAD) -log $(REVB_DIR)/logs/clock_6_final.log $(FLOW_SCRIPTS)/clock_report.tcl

# The final stage writes its extraction beside the database
$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb ;

# $(call revb_round,N,START_DIR)
# A round is a threshold-flavour ECO (eco_swap.tcl): the extraction of the
# database it starts from is repaired by swaps between the R, L and SL
# flavours of the same cell, which keep every wire, so the round routes
# nothing. final_swaps.tcl applies the swaps to the database in a session
# of its own; the final stage then fills, extracts and swaps the drivers of
# slow edges, as for revision A.
define revb_round
$(REVB_DIR)/r$(1)/5_3_eco_swaps.txt: $(2)/6_final.odb $(2)/6_final.spef $(SUMS)/eco_swap.sum $(SUMS)/revb_sdc.sum
	mkdir -p $(REVB_DIR)/r$(1)/logs
	BUILD_DIR=$(REVB_DIR)/r$(1) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
	  SDC_FILE=$(REVB_SDC) FLOW_CORNERS="slow fast" \
	  ECO_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_OUT=$(REVB_DIR)/r$(1)/5_3_eco \
	  $(OPENROAD) -log $(REVB_DIR)/r$(1)/logs/5_3_eco_swap.log $(FLOW_SCRIPTS)/eco_swap.tcl

$(REVB_DIR)/r$(1)/5_3_eco.odb: $(REVB_DIR)/r$(1)/5_3_eco_swaps.txt
	BUILD_DIR=$(REVB_DIR)/r$(1) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
	  SWAP_IN=$(2)/6_final.odb SWAP_LIST=$(REVB_DIR)/r$(1)/5_3_eco_swaps.txt SWAP_OUT=$(REVB_DIR)/r$(1)/5_3_eco \
	  $(OPENROAD) -log $(REVB_DIR)/r$(1)/logs/5_3_eco_apply.log $(FLOW_SCRIPTS)/final_swaps.tcl

$(REVB_DIR)/r$(1)/6_final.spef: $(REVB_DIR)/r$(1)/6_final.odb ;
$(REVB_DIR)/r$(1)/6_final.odb: $(REVB_DIR)/r$(1)/5_3_eco.odb $(SUMS)/final.sum
	BUILD_DIR=$(REVB_DIR)/r$(1) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
	  SDC_FILE=$(REVB_SDC) FLOW_CORNERS="slow fast" \
	  $(OPENROAD) -log $(REVB_DIR)/r$(1)/logs/6_final.log $(FLOW_SCRIPTS)/final.tcl
	BUILD_DIR=$(REVB_DIR)/r$(1) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(REVB_DIR)/r$(1)/logs/6_final_swaps.log $(FLOW_SCRIPTS)/final_swaps.tcl
endef

$(eval $(call revb_round,1,$(BUILD_DIR)))
$(eval $(call revb_round,2,$(REVB_DIR)/r1))
$(eval $(call revb_round,3,$(REVB_DIR)/r2))

# The last round's database, netlist, extraction and DEF
REVB_LAST := $(REVB_DIR)/r$(REVB_ROUNDS)
$(REVB_DIR)/6_final.odb: $(REVB_LAST)/6_final.odb
	cp $(REVB_LAST)/6_final.odb $(REVB_LAST)/6_final.def $(REVB_LAST)/6_final.v $(REVB_LAST)/6_final.spef $(REVB_DIR)/

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(REVB_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REVB_DIR)/6_gds.log
