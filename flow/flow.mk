# ============================================================================
# flow.mk : ORFS stages of prx_part and prx_top
# ============================================================================

FLOW_SAVED_GOAL := $(.DEFAULT_GOAL)
FLOW_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT       := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS    := $(FLOW_DIR)/scripts
FLOW_BUILD      ?= $(FLOW_ROOT)/build/flow
FLOW_CORES      ?= 8
# Detailed routing is most of a level's run and its result depends on the
# thread count, so it gets a pinned count of its own
FLOW_ROUTE_CORES ?= 10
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
# The top's through-bus registers are released before resizing, the nets
# behind its clock gates go on the default rule before global routing, and the
# forwarded shift clock is tapped from the core tree after it is built
FLOW_TOP_ORFS    = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/prx_top/config.mk \
                   PRE_RESIZE_TCL=$(FLOW_SCRIPTS)/prx_top_release.tcl \
                   PRE_GLOBAL_ROUTE_TCL=$(FLOW_SCRIPTS)/prx_top_grt.tcl \
                   FORWARDED_CLOCK_PORT=scan_clk_out PART_VIEWS=$(FLOW_PART_ABSTRACT_DIR)
FLOW_PART_RESULT = $(FLOW_BUILD)/results/asap7/prx_part/base
FLOW_TOP_RESULT  = $(FLOW_BUILD)/results/asap7/prx_top/base
FLOW_PART_ECO    = $(FLOW_BUILD)/results/asap7/prx_part/eco
FLOW_TOP_ECO     = $(FLOW_BUILD)/results/asap7/prx_top/eco

FLOW_LIB_SOURCES  = $(wildcard $(FLOW_ROOT)/rtl/lib/*.sv)
FLOW_PART_SOURCES = $(FLOW_LIB_SOURCES) $(wildcard $(FLOW_PART_RTL)/*.sv)
FLOW_TOP_SOURCES  = $(FLOW_PART_SOURCES) $(wildcard $(FLOW_TOP_RTL)/*.sv)
FLOW_PART_CONSTRAINTS = $(wildcard $(FLOW_ROOT)/constraints/prx_part_* $(FLOW_ROOT)/constraints/prx_names.tcl)
FLOW_TOP_CONSTRAINTS  = $(wildcard $(FLOW_ROOT)/constraints/prx_top_* $(FLOW_ROOT)/constraints/prx_names.tcl)

# ============================================================================
# Content stamps
# ============================================================================
# A stage depends on a stamp that holds its inputs' hashes and is rewritten
# only when they change, so a new checkout over a kept build folder redoes
# only the stages whose inputs differ.

FLOW_STAMPS = $(FLOW_BUILD)/stamps
flow_hash = @mkdir -p $(@D); cd $(FLOW_ROOT) && sha1sum $(sort $(patsubst $(FLOW_ROOT)/%,%,$(1))) > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: flow-always
flow-always:

# The floorplan check also judges the whole block's outline: from the
# partition, with the top's synthesized area, and on the top, with the
# partition's final database
FLOW_CHECK_INPUTS_prx_part = $(FLOW_TOP_RESULT)/1_2_yosys.v
FLOW_CHECK_ARGS_prx_part   = --block $(FLOW_BUILD)/reports/asap7/prx_top/base/synth_stat.txt
FLOW_CHECK_ARGS_prx_top    = --block $(FLOW_PART_RESULT)/6_final.odb

# Scripts that a level's own global-route and ECO steps source, and those of
# its ECO alone
FLOW_LEVEL_INPUTS_prx_top  = $(FLOW_SCRIPTS)/clock_gated.tcl
FLOW_ECO_INPUTS_prx_top    = $(FLOW_SCRIPTS)/prx_top_finish.tcl $(FLOW_SCRIPTS)/prx_top_hold.tcl

# ============================================================================
# Stages of one level
# ============================================================================
# $(1) level, $(2) ORFS command, $(3) results folder, $(4) floorplan
# dependencies, $(5) macro script, $(6) grid and pin scripts

define flow_level_stages
$(FLOW_STAMPS)/$(1)-floorplan.sha1: flow-always
	$$(call flow_hash,$(FLOW_DIR)/common.mk $(FLOW_DIR)/$(1)/config.mk $(FLOW_SCRIPTS)/scan_replace.tcl \
	  $(FLOW_SCRIPTS)/scan_util.tcl $(FLOW_SCRIPTS)/stage_setup.tcl $(FLOW_TRACKS) $(4))

$(FLOW_STAMPS)/$(1)-macro.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/macro_util.tcl $(5))

$(FLOW_STAMPS)/$(1)-pdn.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/pin_util.tcl $(6))

$(FLOW_STAMPS)/$(1)-stitch.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_util.tcl)

$(FLOW_STAMPS)/$(1)-cts.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/cts_post.tcl $(FLOW_SCRIPTS)/sram_clock.tcl \
	  $(FLOW_SCRIPTS)/clock_balance.tcl)

$(FLOW_STAMPS)/$(1)-grt.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/grt_post.tcl $(FLOW_SCRIPTS)/clock_arrivals.tcl \
	  $(wildcard $(FLOW_SCRIPTS)/$(1)_grt.tcl) $(FLOW_LEVEL_INPUTS_$(1)))

$(FLOW_STAMPS)/$(1)-place-report.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/place_report.tcl)

$(FLOW_STAMPS)/$(1)-final-report.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/final_report.tcl)

$(3)/2_1_floorplan.odb: $(3)/1_synth.odb $(FLOW_STAMPS)/$(1)-floorplan.sha1
	$(2) do-2_1_floorplan

$(3)/2_2_floorplan_macro.odb: $(3)/2_1_floorplan.odb $(FLOW_STAMPS)/$(1)-macro.sha1
	$(2) do-2_2_floorplan_macro

$(3)/2_3_floorplan_tapcell.odb: $(3)/2_2_floorplan_macro.odb
	$(2) do-2_3_floorplan_tapcell

$(3)/2_4_floorplan_pdn.odb: $(3)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/$(1)-pdn.sha1
	$(2) do-2_4_floorplan_pdn

$(3)/2_floorplan.odb: $(3)/2_4_floorplan_pdn.odb
	$(2) do-2_floorplan do-2_floorplan.sdc

$(3)/3_1_place_gp_skip_io.odb: $(3)/2_floorplan.odb
	$(2) do-3_1_place_gp_skip_io

$(3)/3_2_place_iop.odb: $(3)/3_1_place_gp_skip_io.odb
	$(2) do-3_2_place_iop

$(3)/3_3_place_gp.odb: $(3)/3_2_place_iop.odb $(FLOW_STAMPS)/$(1)-stitch.sha1
	$(2) do-3_3_place_gp

$(FLOW_STAMPS)/$(1)-detail-place.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/keepout_remove.tcl $(wildcard $(FLOW_SCRIPTS)/$(1)_release.tcl))

$(3)/3_place.odb: $(3)/3_3_place_gp.odb $(FLOW_STAMPS)/$(1)-detail-place.sha1
	$(2) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(3)/4_cts.odb: $(3)/3_place.odb $(FLOW_STAMPS)/$(1)-cts.sha1
	$(2) do-4_1_cts do-4_cts

$(3)/5_1_grt.odb: $(3)/4_cts.odb $(FLOW_STAMPS)/$(1)-grt.sha1
	$(2) do-5_1_grt

$(3)/5_route.odb: $(3)/5_1_grt.odb
	$(2) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(3)/6_final.odb: $(3)/5_route.odb
	$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(3)/6_final.gds: $(3)/6_final.odb
	$(2) do-gds

# Timing, congestion, supplies and pictures, in a session of its own
$(FLOW_BUILD)/$(1)/place_report.txt: $(3)/3_3_place_gp.odb $(FLOW_STAMPS)/$(1)-place-report.sha1
	QT_QPA_PLATFORM=offscreen $(2) PLACE_REPORT_DIR=$(FLOW_BUILD)/$(1) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report run

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-report $(1)-check
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-final-report
$(1)-floorplan: $(3)/2_floorplan.odb
$(1)-place: $(3)/3_3_place_gp.odb
$(1)-cts: $(3)/4_cts.odb
$(1)-grt: $(3)/5_1_grt.odb
$(1)-route: $(3)/5_route.odb
$(1)-final: $(3)/6_final.odb
$(1)-gds: $(3)/6_final.gds
$(1)-final-report: $(FLOW_BUILD)/$(1)/final_report.txt

# Routed timing at both corners, area, hold buffers and picture
$(FLOW_BUILD)/$(1)/final_report.txt: $(3)/6_final.odb $(FLOW_STAMPS)/$(1)-final-report.sha1
	QT_QPA_PLATFORM=offscreen $(2) PLACE_REPORT_DIR=$(FLOW_BUILD)/$(1) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/final_report.tcl RUN_LOG_NAME_STEM=6_9_final_report run

$(1)-report: $(FLOW_BUILD)/$(1)/place_report.txt
$(1)-check: $(FLOW_BUILD)/$(1)/place_report.txt $$(FLOW_CHECK_INPUTS_$(1))
	$(FLOW_PYTHON) $(FLOW_DIR)/check_floorplan.py --level $(1) --odb $(3)/3_3_place_gp.odb \
	  --scan-map $(3)/scan_chains.json --report $$< \
	  --log $(FLOW_BUILD)/logs/asap7/$(1)/base/1_synth.log \
	  --log $(FLOW_BUILD)/logs/asap7/$(1)/base/3_9_place_report.log $$(FLOW_CHECK_ARGS_$(1))
endef

# ============================================================================
# Partition
# ============================================================================

$(FLOW_STAMPS)/prx_part-synth.sha1: flow-always
	$(call flow_hash,$(FLOW_PART_SOURCES) $(FLOW_PART_CONSTRAINTS) $(FLOW_DIR)/synth.mk \
	  $(FLOW_SCRIPTS)/synth_arrays.tcl)

$(FLOW_PART_RESULT)/1_synth.odb: $(FLOW_STAMPS)/prx_part-synth.sha1
	$(FLOW_PART_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth

prx_part-synth: $(FLOW_PART_RESULT)/1_synth.odb

$(eval $(call flow_level_stages,prx_part,$$(FLOW_PART_ORFS),$(FLOW_PART_RESULT),\
  $(FLOW_SCRIPTS)/part_outline.tcl,$(FLOW_SCRIPTS)/part_macros.tcl,\
  $(FLOW_SCRIPTS)/part_pdn.tcl $(FLOW_SCRIPTS)/part_pins.tcl))

# Abstract for the top, from the partition's ECO variant, which is the one
# signed off; an earlier base stage may stand in while the top's placement
# is judged (FLOW_PART_ABSTRACT_SOURCE=4_cts FLOW_PART_ABSTRACT_VARIANT=base)
FLOW_PART_ABSTRACT_SOURCE  ?= 6_final
FLOW_PART_ABSTRACT_VARIANT ?= eco
FLOW_PART_ABSTRACT_DIR      = $(FLOW_BUILD)/results/asap7/prx_part/$(FLOW_PART_ABSTRACT_VARIANT)
FLOW_PART_ABSTRACT = $(FLOW_PART_ABSTRACT_DIR)/prx_part.lef \
                     $(FLOW_PART_ABSTRACT_DIR)/prx_part_slow.lib \
                     $(FLOW_PART_ABSTRACT_DIR)/prx_part_fast.lib \
                     $(FLOW_PART_ABSTRACT_DIR)/prx_part_typ.lib

$(FLOW_STAMPS)/abstract.sha1: flow-always
	$(call flow_hash,$(FLOW_SCRIPTS)/abstract.tcl)

# One session a corner. The typical view serves sign-off at TT only; the
# SRAMs' views are typical already.
flow_abstract = $(1) CORNERS=slow ABSTRACT_SOURCE=$(2) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl \
	  RUN_LOG_NAME_STEM=7_abstract_slow run && \
	$(1) CORNERS=fast ABSTRACT_SOURCE=$(2) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl \
	  RUN_LOG_NAME_STEM=7_abstract_fast run && \
	$(1) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=$(2) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typ run

$(FLOW_PART_ABSTRACT) &: $(FLOW_PART_ABSTRACT_DIR)/$(FLOW_PART_ABSTRACT_SOURCE).odb $(FLOW_STAMPS)/abstract.sha1
	$(call flow_abstract,$(FLOW_PART_ORFS) FLOW_VARIANT=$(FLOW_PART_ABSTRACT_VARIANT),$(FLOW_PART_ABSTRACT_SOURCE))

# The partition's GDS as the top merges it, with via cells of its own names
FLOW_PART_MERGE_GDS = $(FLOW_PART_ABSTRACT_DIR)/prx_part_merge.gds

$(FLOW_STAMPS)/gds-via-prefix.sha1: flow-always
	$(call flow_hash,$(FLOW_SCRIPTS)/gds_via_prefix.py)

$(FLOW_PART_MERGE_GDS): $(FLOW_PART_ABSTRACT_DIR)/6_final.gds $(FLOW_STAMPS)/gds-via-prefix.sha1
	klayout -b -r $(FLOW_SCRIPTS)/gds_via_prefix.py -rd in_file=$< -rd out_file=$@ -rd prefix=prx_part_

.PHONY: prx_part-abstract
prx_part-abstract: $(FLOW_PART_ABSTRACT) $(FLOW_PART_MERGE_GDS)

# ============================================================================
# Top
# ============================================================================

# The partition is a black box here, so the top synthesizes without its views
$(FLOW_STAMPS)/prx_top-synth.sha1: flow-always
	$(call flow_hash,$(FLOW_TOP_SOURCES) $(FLOW_TOP_CONSTRAINTS) $(FLOW_DIR)/synth.mk \
	  $(FLOW_DIR)/prx_top/config.mk $(FLOW_SCRIPTS)/synth_blackbox.tcl $(FLOW_SCRIPTS)/synth_arrays.tcl)

$(FLOW_TOP_RESULT)/1_2_yosys.v: $(FLOW_STAMPS)/prx_top-synth.sha1
	$(FLOW_TOP_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys

$(FLOW_TOP_RESULT)/1_synth.odb: $(FLOW_TOP_RESULT)/1_2_yosys.v $(FLOW_PART_ABSTRACT) $(FLOW_PART_MERGE_GDS)
	$(FLOW_TOP_ORFS) do-1_synth

prx_top-synth: $(FLOW_TOP_RESULT)/1_2_yosys.v

$(eval $(call flow_level_stages,prx_top,$$(FLOW_TOP_ORFS),$(FLOW_TOP_RESULT),\
  $(FLOW_SCRIPTS)/top_outline.tcl,$(FLOW_SCRIPTS)/top_macros.tcl,\
  $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/top_pins.tcl $(FLOW_SCRIPTS)/top_thru.tcl))

# ============================================================================
# ECO after routing
# ============================================================================
# Timing repair on the routed base, written as the variant eco with its own
# GDS, netlist, SPEF and final report. The base stages are left as they are.
# ECO_ROUNDS on the command line overrides the script's number of rounds.
# Only ORFS's do- targets and run may be given the variant: a file target
# such as drc finds no stages below 6_1_fill there and rebuilds the level
# from synthesis over the ECO's results.

# Both levels' ECOs route every signal net again, since the router stalled
# on the changed nets alone: the partition at 456 violations from its 4th
# to its 64th iteration (R45), the top at 509 and then 659 violations in
# the spine, each for 61 iterations (R47). Both levels size the drivers of nets
# near the slew limit, and split long nets whose far loads break it while
# their driver switches fast, as net13015 did in R45's sign-off run. Slew
# is repaired to 12% under the Liberty's 320 ps, since sign-off's FF
# extraction read one such load 12% over the flow's (_082529_/A1 of R45, 305.6
# ps in the flow, 343.1 ps at FF); the top takes the same margin untried. A split buffer is a BUFx12f, since a
# BUFx4f behind 87 loads took 138 ps and left the partition's mbist path at
# -3.3 ps (R46), and the partition gets a third round for what the second
# round's splits cost. The top's ECO first brings the
# partitions' clock pins to the core registers' mean on extracted
# parasitics, a BUFx4 and its wire (about 28 ps at SS) at a time. It also
# judges hold in the test modes, each in a session of its own, and repairs
# setup to 35 ps, since the reroute cost 23 to 25 ps against the repair's
# own timing in both rounds of R42.
FLOW_ECO_ARGS_prx_part = ECO_FULL_REROUTE=1 ECO_ROUNDS=3 ECO_SLEW_LIMIT='320 12' \
                         ECO_SLEW_BUFFER=BUFx12f_ASAP7_75t_L

# The top runs one round: in R49 its first round met setup (+25.8 ps at SS)
# and hold (+3.7 ps at FF) after the reroute, and a second round, which
# would judge the round's 6 test-mode delay cells in their modes' own
# sessions, costs another whole detailed route (40 minutes); the sign-off
# run judges those modes.
# The gated clock nets are sized to 65 ps at SS, which is about 54 ps at TT
# on their wires, under sign-off's 60 ps. Hold is repaired to 15 ps, not the
# flow's 10: the reroute cost 6 ps of hold at FF in R49, and the partition's
# view, which is the late path at the greater pin capacitances, reads the
# crossings out of the partitions about 3 ps later than flat timing does.
FLOW_ECO_ARGS_prx_top = ECO_LEVEL_TCL=prx_top_eco.tcl ECO_ROUNDS=1 ECO_PART_CLOCK_STEP=28 ECO_FULL_REROUTE=1 \
                        ECO_GATED_SLEW=65 HOLD_SLACK_MARGIN=15 \
                        ECO_TEST_MODES='shift constraints/prx_top_shift.sdc \
                          capture constraints/prx_top_capture.sdc' \
                        ECO_SLEW_LIMIT='320 12' ECO_SLEW_BUFFER=BUFx12f_ASAP7_75t_L \
                        ECO_SETUP_MARGIN=35 \
                        FINISH_GATED_SLEW=$(FLOW_FINISH_GATED_SLEW) FINISH_SLEW_LIMIT='320 5' FINISH_PASSES=1 \
                        FINISH_FULL_REROUTE=1 HOLD_STEP_MARGIN=3

# The top's routed ECO result is judged again on its own extraction and
# mended in place (prx_top_finish.tcl): gated clock leaves to 57 ps at SS,
# 5% under sign-off's 60 ps at TT, since a wire-dominated leaf reads nearly
# the same at both corners, and signal slew to 5% under the Liberty's
# 320 ps. The extraction is the one sign-off makes, so the margins cover only
# the stage's own reroute. It runs one pass and routes every signal net
# again, as the ECO does, since its detailed route of the changed nets alone
# had not ended after 25 minutes at 4 threads on R50's ECO result, nor after
# 66 minutes at 8 threads on R51's, where it was stopped.
FLOW_FINISH_GATED_SLEW ?= 57
FLOW_ECO_FINISH_prx_top = $(FLOW_SCRIPTS)/prx_top_finish.tcl

# Its full reroute moves hold once more, so a last step judges hold in the
# test modes on the routed wires, a session for each mode and corner, puts
# delay cells ahead of each endpoint under 3 ps (a BUFx2, about 12 ps at FF,
# for each 12 ps short of it) and routes only those nets
# (prx_top_hold.tcl)
FLOW_ECO_HOLD_prx_top = $(FLOW_SCRIPTS)/prx_top_hold.tcl

# $(1) level, $(2) ORFS command, $(3) base results folder, $(4) ECO results folder
define flow_level_eco
$(FLOW_STAMPS)/$(1)-eco.sha1: flow-always
	$$(call flow_hash,$(FLOW_SCRIPTS)/eco.tcl $(wildcard $(FLOW_SCRIPTS)/$(1)_eco.tcl) $(FLOW_LEVEL_INPUTS_$(1)) \
	  $(FLOW_ECO_INPUTS_$(1)))
	$(if $(FLOW_ECO_ARGS_$(1)),@echo "$(FLOW_ECO_ARGS_$(1))" | sha1sum > $$@.args; \
	  if ! cmp -s $$@.args $$@.settings; then mv $$@.args $$@.settings; touch $$@; else rm -f $$@.args; fi)

$(4)/6_final.odb $(4)/6_final.gds &: $(3)/6_final.odb $(FLOW_STAMPS)/$(1)-eco.sha1
	$(2) FLOW_VARIANT=eco ECO_BASE_VARIANT=base RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl \
	  $(FLOW_ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_0_eco run
	$(if $(FLOW_ECO_FINISH_$(1)),$(2) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_ECO_FINISH_$(1)) \
	  $(FLOW_ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_0_finish run)
	$(if $(FLOW_ECO_HOLD_$(1)),$(2) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_ECO_HOLD_$(1)) \
	  $(FLOW_ECO_ARGS_$(1)) RUN_LOG_NAME_STEM=6_0_hold run)
	$(2) FLOW_VARIANT=eco do-6_report do-gds

$(FLOW_BUILD)/$(1)/eco/final_report.txt: $(4)/6_final.odb $(FLOW_STAMPS)/$(1)-final-report.sha1
	QT_QPA_PLATFORM=offscreen $(2) FLOW_VARIANT=eco PLACE_REPORT_DIR=$(FLOW_BUILD)/$(1)/eco \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/final_report.tcl RUN_LOG_NAME_STEM=6_9_final_report run

.PHONY: $(1)-eco $(1)-eco-final-report
$(1)-eco: $(4)/6_final.odb $(4)/6_final.gds
$(1)-eco-final-report: $(FLOW_BUILD)/$(1)/eco/final_report.txt
endef

$(eval $(call flow_level_eco,prx_part,$$(FLOW_PART_ORFS),$(FLOW_PART_RESULT),$(FLOW_PART_ECO)))
$(eval $(call flow_level_eco,prx_top,$$(FLOW_TOP_ORFS),$(FLOW_TOP_RESULT),$(FLOW_TOP_ECO)))

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, abstract LEF, Liberty and SPEF per corner, netlist and the mode SDCs
# of both levels, written from the databases that the sign-off
# configurations name (the top's ECO variant), then read back once. The
# databases, their runs and commits and both folders are variables, so a
# kept build can be handed off as well.

handoff_signoff_file = $(FLOW_ROOT)/$(shell sed -n '/^\[files\]/,/^\[/s/^$(2) *= *"\(.*\)"/\1/p' \
                       $(FLOW_ROOT)/signoff/$(1).toml)

HANDOFF_DIR         ?= $(FLOW_ROOT)/build/handoff
HANDOFF_WORK        ?= $(HANDOFF_DIR)_work
HANDOFF_CORES       ?= 1
HANDOFF_STA         ?= $(shell command -v sta)
HANDOFF_PART_ODB    ?= $(call handoff_signoff_file,prx_part,odb)
HANDOFF_PART_GDS    ?= $(call handoff_signoff_file,prx_part,gds)
HANDOFF_TOP_ODB     ?= $(call handoff_signoff_file,prx_top,odb)
HANDOFF_TOP_GDS     ?= $(call handoff_signoff_file,prx_top,gds)
HANDOFF_COMMIT      ?= $(shell git -C $(FLOW_ROOT) describe --always --dirty)
HANDOFF_PART_RUN    ?= unnamed
HANDOFF_PART_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_RUN     ?= unnamed
HANDOFF_TOP_COMMIT  ?= $(HANDOFF_COMMIT)

HANDOFF_RECORDS = $(HANDOFF_WORK)/records.txt
HANDOFF_ORFS    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
                  WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff NUM_CORES=$(HANDOFF_CORES) \
                  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RECORDS=$(HANDOFF_RECORDS)

HANDOFF_PART_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/prx_part/config.mk HANDOFF_ODB=$(HANDOFF_PART_ODB) \
                    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# The top's views and checks time the partition on its hand-off views
HANDOFF_TOP_ORFS  = $(HANDOFF_ORFS) DESIGN_CONFIG=$(FLOW_DIR)/prx_top/config.mk HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
                    LEVEL_SLOW_LIBS='$$(ADDITIONAL_LIBS) $(HANDOFF_DIR)/prx_part/prx_part_SS.lib' \
                    LEVEL_FAST_LIBS='$$(ADDITIONAL_LIBS) $(HANDOFF_DIR)/prx_part/prx_part_FF.lib' \
                    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(HANDOFF_DIR)/prx_part/prx_part_TT.lib'

# $(1) level, $(2) its ORFS command, $(3) database, $(4) GDS. The flow's
# abstract script finds the database, its SDC and the hand-off SPEF under
# their stage names in the work folder. Each Liberty view has a session of
# its own, because with several corners loaded the fast view takes the
# slow clock-to-output and hides hold misses at the level above.
define flow_handoff
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/results/asap7/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/results/asap7/$(1)/handoff
	ln -s $(3) $(HANDOFF_WORK)/results/asap7/$(1)/handoff/6_final.odb
	ln -s $(basename $(3)).sdc $(HANDOFF_WORK)/results/asap7/$(1)/handoff/6_final.sdc
	ln -s $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(HANDOFF_WORK)/results/asap7/$(1)/handoff/6_final.spef
	cp $(4) $(HANDOFF_DIR)/$(1)/$(1).gds
	printf '%s\t%s\t%s\n' $(1).gds "cp of the flow's GDS (do-gds)" $(4) >> $(HANDOFF_RECORDS)
	$(2) HANDOFF_STEP=netlist RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff.tcl RUN_LOG_NAME_STEM=handoff_netlist run
	$(2) HANDOFF_STEP=liberty CORNERS=slow ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff.tcl \
	  RUN_LOG_NAME_STEM=handoff_liberty_slow run
	$(2) HANDOFF_STEP=liberty CORNERS=fast ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff.tcl \
	  RUN_LOG_NAME_STEM=handoff_liberty_fast run
	$(2) HANDOFF_STEP=liberty CORNERS=typ ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff.tcl \
	  RUN_LOG_NAME_STEM=handoff_liberty_typ run
	for mode in func shift capture mbist; do \
	  $(2) HANDOFF_STEP=sdc HANDOFF_MODE=$$mode CORNERS='slow fast typ' RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode run || exit 1; \
	done
endef

# $(1) level, $(2) its ORFS command. The timing read-back runs in OpenSTA
# alone, a session for each mode and corner, through the flow's run target
# for its library lists.
define flow_handoff_check
	$(2) HANDOFF_CHECK=views RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_check.tcl RUN_LOG_NAME_STEM=check_views run
	for mode in func shift capture mbist; do for corner in SS FF TT; do \
	  $(2) HANDOFF_CHECK=timing HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner OPENROAD_EXE=$(HANDOFF_STA) \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_check.tcl RUN_LOG_NAME_STEM=check_timing_$${mode}_$$corner run \
	    || exit 1; \
	done; done
endef

# The partition's layout in the top's GDS must be the one handed off, with
# its via cells renamed as the top's merge renames them. The flow's merge
# draws every standard cell that both levels use twice over itself, so
# duplicates are ignored, and the top's own M7 to M9 layers are left out of
# the layer tables, since the partition has none.
HANDOFF_GDS_LAYERS = 0-69/*;88-255/*

.PHONY: handoff
handoff: $(HANDOFF_PART_ODB) $(HANDOFF_PART_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS)
	rm -f $(HANDOFF_DIR)/manifest.txt $(HANDOFF_RECORDS)
	mkdir -p $(HANDOFF_WORK)
	$(call flow_handoff,prx_part,$(HANDOFF_PART_ORFS),$(HANDOFF_PART_ODB),$(HANDOFF_PART_GDS))
	$(call flow_handoff,prx_top,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS))
	$(call flow_handoff_check,prx_part,$(HANDOFF_PART_ORFS))
	$(call flow_handoff_check,prx_top,$(HANDOFF_TOP_ORFS))
	klayout -b -r $(FLOW_SCRIPTS)/gds_via_prefix.py -rd in_file=$(HANDOFF_DIR)/prx_part/prx_part.gds \
	  -rd out_file=$(HANDOFF_WORK)/prx_part_merge.gds -rd prefix=prx_part_
	strmcmp -1 -m 10 -am '$(HANDOFF_GDS_LAYERS)' -as -bm '$(HANDOFF_GDS_LAYERS)' -bs -ta prx_part -tb prx_part \
	  $(HANDOFF_DIR)/prx_top/prx_top.gds $(HANDOFF_WORK)/prx_part_merge.gds
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RECORDS=$(HANDOFF_RECORDS) HANDOFF_CHECK=manifest \
	  HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_PART_RUN='$(HANDOFF_PART_RUN)' HANDOFF_PART_COMMIT=$(HANDOFF_PART_COMMIT) \
	  HANDOFF_TOP_RUN='$(HANDOFF_TOP_RUN)' HANDOFF_TOP_COMMIT=$(HANDOFF_TOP_COMMIT) tclsh $(FLOW_SCRIPTS)/handoff_check.tcl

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
