# ============================================================================
# flow.mk : ORFS stages of prx_part and prx_top
# ============================================================================

FLOW_SAVED_GOAL := $(.DEFAULT_GOAL)
FLOW_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT       := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS    := $(FLOW_DIR)/scripts
FLOW_BUILD      ?= $(FLOW_ROOT)/build/flow
FLOW_CORES      ?= 8
FLOW_HOME       ?= /opt/orfs/flow
FLOW_PYTHON     ?= python3

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS from a config, so
# they go on the command line. DFFHQx4 has no scan twin. Synthesis must not
# pick scan or gating cells, but after the scan swap the resizer may size the
# SDFH flops: a weak SDFHx1 driving a long wire cost 235 ps of clock-to-output.
FLOW_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4*
FLOW_DONT_USE_SYNTH = $(FLOW_DONT_USE) SDF* ICG*
FLOW_TRACKS   = $(FLOW_SCRIPTS)/make_tracks.tcl

# Sources; the RTL folders may point at a stand-in
FLOW_PART_RTL ?= $(FLOW_ROOT)/rtl/part
FLOW_TOP_RTL  ?= $(FLOW_ROOT)/rtl/top
FLOW_PART_SDC ?= $(FLOW_ROOT)/constraints/prx_part_flow.sdc
FLOW_TOP_SDC  ?= $(FLOW_ROOT)/constraints/prx_top_flow.sdc

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' MAKE_TRACKS=$(FLOW_TRACKS) \
       PART_RTL=$(FLOW_PART_RTL) TOP_RTL=$(FLOW_TOP_RTL) \
       PART_SDC=$(FLOW_PART_SDC) TOP_SDC=$(FLOW_TOP_SDC)

FLOW_PART_ORFS   = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/prx_part/config.mk
FLOW_TOP_ORFS    = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/prx_top/config.mk
FLOW_PART_RESULT = $(FLOW_BUILD)/results/asap7/prx_part/base
FLOW_TOP_RESULT  = $(FLOW_BUILD)/results/asap7/prx_top/base

FLOW_LIB_SOURCES  = $(wildcard $(FLOW_ROOT)/rtl/lib/*.sv)
FLOW_PART_SOURCES = $(FLOW_LIB_SOURCES) $(wildcard $(FLOW_PART_RTL)/*.sv)
FLOW_TOP_SOURCES  = $(FLOW_PART_SOURCES) $(wildcard $(FLOW_TOP_RTL)/*.sv)

# ============================================================================
# Stages of one level
# ============================================================================
# $(1) level, $(2) ORFS command, $(3) results folder, $(4) floorplan
# dependencies, $(5) macro script, $(6) grid and pin scripts

define flow_level_stages
$(3)/2_1_floorplan.odb: $(3)/1_synth.odb $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(1)/config.mk \
    $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SCRIPTS)/scan_util.tcl $(FLOW_TRACKS) $(4)
	$(2) do-2_1_floorplan

$(3)/2_2_floorplan_macro.odb: $(3)/2_1_floorplan.odb $(FLOW_SCRIPTS)/macro_util.tcl $(5)
	$(2) do-2_2_floorplan_macro

$(3)/2_3_floorplan_tapcell.odb: $(3)/2_2_floorplan_macro.odb
	$(2) do-2_3_floorplan_tapcell

$(3)/2_4_floorplan_pdn.odb: $(3)/2_3_floorplan_tapcell.odb $(FLOW_SCRIPTS)/pin_util.tcl $(6)
	$(2) do-2_4_floorplan_pdn

$(3)/2_floorplan.odb: $(3)/2_4_floorplan_pdn.odb
	$(2) do-2_floorplan do-2_floorplan.sdc

$(3)/3_1_place_gp_skip_io.odb: $(3)/2_floorplan.odb
	$(2) do-3_1_place_gp_skip_io

$(3)/3_2_place_iop.odb: $(3)/3_1_place_gp_skip_io.odb
	$(2) do-3_2_place_iop

$(3)/3_3_place_gp.odb: $(3)/3_2_place_iop.odb $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_util.tcl
	$(2) do-3_3_place_gp

# Timing, congestion, supplies and pictures, in a session of its own
$(FLOW_BUILD)/$(1)/place_report.txt: $(3)/3_3_place_gp.odb $(FLOW_SCRIPTS)/place_report.tcl \
    $(FLOW_SCRIPTS)/layer_rc.tcl
	QT_QPA_PLATFORM=offscreen $(2) PLACE_REPORT_DIR=$(FLOW_BUILD)/$(1) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report run

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-report $(1)-check
$(1)-floorplan: $(3)/2_floorplan.odb
$(1)-place: $(3)/3_3_place_gp.odb
$(1)-report: $(FLOW_BUILD)/$(1)/place_report.txt
$(1)-check: $(FLOW_BUILD)/$(1)/place_report.txt
	$(FLOW_PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(1) --odb $(3)/3_3_place_gp.odb \
	  --scan-map $(3)/scan_chains.json --report $$< \
	  --log $(FLOW_BUILD)/logs/asap7/$(1)/base/1_synth.log \
	  --log $(FLOW_BUILD)/logs/asap7/$(1)/base/3_9_place_report.log
endef

# ============================================================================
# Partition
# ============================================================================

$(FLOW_PART_RESULT)/1_synth.odb: $(FLOW_PART_SOURCES) $(FLOW_PART_SDC) $(FLOW_DIR)/synth.mk
	$(FLOW_PART_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth

prx_part-synth: $(FLOW_PART_RESULT)/1_synth.odb

$(eval $(call flow_level_stages,prx_part,$$(FLOW_PART_ORFS),$(FLOW_PART_RESULT),\
  $(FLOW_SCRIPTS)/part_outline.tcl,$(FLOW_SCRIPTS)/part_macros.tcl,\
  $(FLOW_SCRIPTS)/part_pdn.tcl $(FLOW_SCRIPTS)/part_pins.tcl))

# Abstract for the top: one session a corner, or the fast view gets the
# slow corner's clock-to-output
FLOW_PART_ABSTRACT = $(FLOW_PART_RESULT)/prx_part.lef \
                     $(FLOW_PART_RESULT)/prx_part_slow.lib \
                     $(FLOW_PART_RESULT)/prx_part_fast.lib

$(FLOW_PART_ABSTRACT) &: $(FLOW_PART_RESULT)/3_3_place_gp.odb
	$(FLOW_PART_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS=slow do-generate_abstract
	$(FLOW_PART_ORFS) ABSTRACT_SOURCE=3_3_place_gp CORNERS=fast do-generate_abstract

.PHONY: prx_part-abstract
prx_part-abstract: $(FLOW_PART_ABSTRACT)

# ============================================================================
# Top
# ============================================================================

# The partition is a black box here, so the top synthesizes without its views
$(FLOW_TOP_RESULT)/1_2_yosys.v: $(FLOW_TOP_SOURCES) $(FLOW_TOP_SDC) $(FLOW_DIR)/synth.mk \
    $(FLOW_DIR)/prx_top/config.mk $(FLOW_SCRIPTS)/synth_blackbox.tcl
	$(FLOW_TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys

$(FLOW_TOP_RESULT)/1_synth.odb: $(FLOW_TOP_RESULT)/1_2_yosys.v $(FLOW_PART_ABSTRACT)
	$(FLOW_TOP_ORFS) do-1_synth

prx_top-synth: $(FLOW_TOP_RESULT)/1_2_yosys.v

$(eval $(call flow_level_stages,prx_top,$$(FLOW_TOP_ORFS),$(FLOW_TOP_RESULT),\
  $(FLOW_SCRIPTS)/top_outline.tcl,$(FLOW_SCRIPTS)/top_macros.tcl $(FLOW_SCRIPTS)/top_regions.tcl,\
  $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/top_pins.tcl))

# ============================================================================
# CI: the partition through global placement, with its checks
# ============================================================================

.PHONY: flow-ci
flow-ci: prx_part-check

.PHONY: flow-clean
flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# Leave the including Makefile's default goal alone
.DEFAULT_GOAL := $(FLOW_SAVED_GOAL)
