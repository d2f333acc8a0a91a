# ============================================================================
# views.mk : hand-off views of a routed database
# ============================================================================

.PHONY: views views-880

VIEWS_DIR       ?= $(BUILD_DIR)/views
VIEWS_880_DIR   ?= build/$(DESIGN)_880/views
VIEWS_CORNERS   := SS TT FF
VIEWS_ENV       := FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(FLOW_SCRIPTS) QT_QPA_PLATFORM=offscreen
# Revision B's constraints read revision A's
VIEWS_SDC_DEPS  := $(FUNC_SDC) $(SHIFT_SDC)

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# $(call views_rules,TARGET,ROUTED_DIR,VIEWS_DIR,FUNC_SDC,SHIFT_SDC)
define views_rules
$(1): $(3)/$(DESIGN).gds $(3)/$(DESIGN).v $(3)/$(DESIGN).lef \
      $(foreach corner,$(VIEWS_CORNERS),$(3)/$(DESIGN)_$(corner).lib $(3)/$(DESIGN)_$(corner).spef) \
      $(3)/$(DESIGN)_func.sdc $(3)/$(DESIGN)_shift.sdc

# Layout
$(3)/$(DESIGN).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlist
# A copy of 6_final.v, which the final stage writes from the same database as
# 6_final.odb. Fillers and taps stand in it as instances without pins.
$(3)/$(DESIGN).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# Parasitics
# The kit has a single set of extraction rules (rcx_patterns.rules), so the
# wire parasitics are the same pattern set at every corner: each corner's
# SPEF is the final stage's extraction under that corner's name.
$(3)/$(DESIGN)_%.spef: $(2)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Timing models, one corner a session
# write_timing_model sets the constraints' derates, loads and port delays
# aside, so the models carry no OCV margin. Every corner's SRAM arcs come
# from the macros' typical view.
$(3)/$(DESIGN)_%.lib: $(2)/6_final.odb $(2)/6_final.spef $(4) $(VIEWS_SDC_DEPS) \
                      $(FLOW_SCRIPTS)/timing_model.tcl $(FLOW_SCRIPTS)/libraries.tcl
	@mkdir -p $(3)/logs
	$(VIEWS_ENV) VIEWS_CORNER=$$* VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
	  VIEWS_SDC=$(4) VIEWS_LIB=$$@ \
	  $(OPENROAD) -log $(3)/logs/timing_model_$$*.log $(FLOW_SCRIPTS)/timing_model.tcl

# Mode constraints as write_sdc gives them, and the abstract beside the
# functional mode
$(3)/$(DESIGN)_func.sdc $(3)/$(DESIGN).lef &: $(2)/6_final.odb $(2)/6_final.spef $(4) $(VIEWS_SDC_DEPS) \
                                              $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/libraries.tcl
	@mkdir -p $(3)/logs
	$(VIEWS_ENV) FLOW_CORNERS="slow fast" VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
	  VIEWS_SDC=$(4) VIEWS_SDC_OUT=$(3)/$(DESIGN)_func.sdc VIEWS_LEF=$(3)/$(DESIGN).lef \
	  $(OPENROAD) -log $(3)/logs/views_func.log $(FLOW_SCRIPTS)/views.tcl

$(3)/$(DESIGN)_shift.sdc: $(2)/6_final.odb $(2)/6_final.spef $(5) $(VIEWS_SDC_DEPS) \
                          $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/libraries.tcl
	@mkdir -p $(3)/logs
	$(VIEWS_ENV) FLOW_CORNERS="slow fast" VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
	  VIEWS_SDC=$(5) VIEWS_SDC_OUT=$$@ \
	  $(OPENROAD) -log $(3)/logs/views_shift.log $(FLOW_SCRIPTS)/views.tcl
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# The routed files are named by absolute path. make then takes them as given
# and never reaches the stage rules and input sums behind 6_final.odb, so
# building the views can't start a rebuild of the flow.
$(eval $(call views_rules,views,$(abspath $(BUILD_DIR)),$(VIEWS_DIR),$(FUNC_SDC),$(SHIFT_SDC)))
$(eval $(call views_rules,views-880,$(abspath build/$(DESIGN)_880),$(VIEWS_880_DIR),flow/sdc/$(DESIGN)_880_func.sdc,flow/sdc/$(DESIGN)_880_shift.sdc))

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------
# Outline against the final DEF, each model's corner, pins against the
# netlist, and clock-to-output rising from FF to TT to SS
.PHONY: check-views check-views-880
check-views: views
	python3 scripts/check_views.py $(VIEWS_DIR) $(BUILD_DIR)/6_final.def $(DESIGN)

check-views-880: views-880
	python3 scripts/check_views.py $(VIEWS_880_DIR) build/$(DESIGN)_880/6_final.def $(DESIGN)
