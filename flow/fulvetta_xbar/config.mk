# Fulvetta-XBAR top, synthesis settings

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/fulvetta_xbar

export DESIGN_NAME = fulvetta_xbar
export DESIGN_NICKNAME = fulvetta_xbar
export PLATFORM = sky130hd

# design sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/fulvetta_xbar.sdc
export SYNTH_HDL_FRONTEND = slang

# The port agent is hardened on its own and placed four times, so the top sees only its abstract.
export SYNTH_BLACKBOXES = port_agent

# macros
SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PARTITION_LEF ?= $(PROJECT_DIR)/build/port_agent/port_agent.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(PARTITION_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Use the run-time copy of the SRAM Liberty, because the kit's 0.04 ns pin slew limit is met by no cell.
export ADDITIONAL_LIBS = $(TOP_BUILD)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib

# mapping for speed at the slow corner
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/fulvetta_xbar/synth_hook.tcl

# Keep out the gates whose largest size still gives an output slew over the repair's 0.35 ns at ss
# with one small load. repair_design cannot fix such a driver, so it put up to 31 buffers in a row
# behind each, and the ordering point's tag search lost 1.1 ns at global route.
export DONT_USE_CELLS += \
    sky130_fd_sc_hd__a2111oi_* sky130_fd_sc_hd__o41ai_* sky130_fd_sc_hd__nor4_* sky130_fd_sc_hd__nor4b_* \
    sky130_fd_sc_hd__nor4bb_* sky130_fd_sc_hd__o311ai_* sky130_fd_sc_hd__a311oi_*
