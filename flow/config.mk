# ============================================================================
# config.mk : ORFS synthesis settings for athabasca
# ============================================================================

export DESIGN_NAME     = athabasca
export DESIGN_NICKNAME = athabasca
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_VIEWS  := fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/rtl/, \
                              athabasca_pkg.sv \
                              launch_pkg.sv \
                              clock_gate.sv \
                              sync_2ff.sv \
                              reset_sync.sv \
                              sram_sp_256x64.sv \
                              sram_sp_64x256.sv \
                              sram_1r1w_128x64.sv \
                              find_first_set.sv \
                              allocator.sv \
                              ingress_port.sv \
                              ingress_pick.sv \
                              payload_store.sv \
                              spill_path.sv \
                              bank_arbiter.sv \
                              credit_fifo.sv \
                              release_table.sv \
                              launch_queue.sv \
                              launch_head.sv \
                              launch_stream.sv \
                              staged_stream.sv \
                              launch_expander.sv \
                              apb_regs.sv \
                              tex_pipe.sv \
                              athabasca.sv)
export SDC_FILE           = $(PROJECT_ROOT)/flow/sdc/athabasca_func.sdc

# Macros are black boxes seen through their LEF and Liberty views
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# RVT comes first, so flops, ties and clock buffers are RVT. LVT and SLVT
# stay available to the mapper and to timing repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# The stock full-adder map builds ripple chains of FAx1 that set the period,
# so adders go through ABC with the rest of the logic. ABC_AREA selects the
# script built on ABC's delay-driven map, which gives faster logic here than
# the default one, and -noabc leaves the first gate mapping to that script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

export SYNTH_HIERARCHICAL = 0
