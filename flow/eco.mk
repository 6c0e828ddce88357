# ============================================================================
# eco.mk : post-route ECO stages of prx_part and prx_top
# ============================================================================

# The ECO reads a level's routed base and writes the FLOW_VARIANT below,
# which ORFS then takes through its final report and GDS
FLOW_ECO_SAVED_GOAL := $(.DEFAULT_GOAL)
FLOW_ECO_VARIANT    ?= eco

$(FLOW_STAMPS)/eco.sha1: flow-always
	$(call flow_hash,$(FLOW_SCRIPTS)/eco.tcl)

# $(1) level, $(2) ORFS command, $(3) base results folder, $(4) ECO results folder
define flow_eco_stages
$(4)/6_1_fill.odb: $(3)/6_final.odb $(FLOW_STAMPS)/eco.sha1
	$(2) ECO_VARIANT=$(FLOW_ECO_VARIANT) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_eco run

$(4)/6_final.odb: $(4)/6_1_fill.odb
	$(2) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-6_final.sdc do-6_report

$(4)/6_final.gds: $(4)/6_final.odb
	$(2) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-gds

.PHONY: $(1)-eco
$(1)-eco: $(4)/6_final.gds
endef

$(eval $(call flow_eco_stages,prx_part,$$(FLOW_PART_ORFS),$(FLOW_PART_RESULT),\
  $(FLOW_BUILD)/results/asap7/prx_part/$(FLOW_ECO_VARIANT)))

$(eval $(call flow_eco_stages,prx_top,$$(FLOW_TOP_ORFS),$(FLOW_TOP_RESULT),\
  $(FLOW_BUILD)/results/asap7/prx_top/$(FLOW_ECO_VARIANT)))

# Leave the including Makefile's default goal alone
.DEFAULT_GOAL := $(FLOW_ECO_SAVED_GOAL)
