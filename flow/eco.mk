ECO_BUILD := build/eco
ECO_FLOW_SDC := constraints/jd_top_eco.flow.sdc
ECO_FUNC_SDC := constraints/jd_top_eco.func.sdc
ECO_ROUNDS := $(basename $(notdir $(sort $(wildcard eco/round_*.tcl))))
ECO_STARTS := base $(ECO_ROUNDS)
ECO_LAST := $(lastword $(ECO_STARTS))

.PHONY: eco-rounds eco-final eco-gds eco-handoff check-eco

eco-rounds: $(ECO_BUILD)/$(ECO_LAST).odb
eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final_func_timing.txt $(ECO_BUILD)/final_scan_timing.txt
eco-gds: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

# The rounds and the final stage of the 138 MHz stepping are defined once, in the make that builds
# the base; the round itself runs in a make of its own on the ECO folder.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# every round starts from a copy of the base stepping's final database
$(ECO_BUILD)/base.odb: $(FLOW_BUILD)/final.odb
	mkdir -p $(ECO_BUILD)
	cp $< $@

# round N repairs the database of round N-1 with the 138 MHz constraints and its own settings, and is
# timed again in both sign-off modes of the 138 MHz stepping
define eco_round
$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(2).odb eco/$(1).tcl FORCE
	$$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) ECO_INPUT=$(2) ECO_OUTPUT=$(1) ECO_SDC=$(ECO_FLOW_SDC) ECO_SETTINGS=eco/$(1).tcl ECO_REPORT_SDCS="$(ECO_FUNC_SDC) constraints/jd_top.scan.sdc" $(ECO_BUILD)/$(1).odb
endef
$(foreach index,$(shell seq 1 $(words $(ECO_ROUNDS))),$(eval $(call eco_round,$(word $(index),$(ECO_ROUNDS)),$(word $(index),$(ECO_STARTS)))))

# final database, DEF, netlist and parasitics of the last round
$(ECO_BUILD)/final.sig: $(ECO_BUILD)/$(ECO_LAST).odb $(FLOW_SCRIPTS)/finish_final.tcl $(FLOW_SETTINGS) FORCE
	$(stage_signature)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sig
	FLOW_BUILD=$(ECO_BUILD) FINAL_INPUT=$(ECO_LAST) $(BACKEND_RUN) -log $(ECO_BUILD)/final.log $(FLOW_SCRIPTS)/finish_final.tcl

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_fast.spef: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final_func_timing.txt $(ECO_BUILD)/final_func.sdc: $(ECO_BUILD)/final.odb $(FLOW_SCRIPTS)/final_report.tcl $(FLOW_SCRIPTS)/finish_report.tcl $(ECO_FUNC_SDC) $(FLOW_SDC)
	FLOW_BUILD=$(ECO_BUILD) FINAL_MODE=$(ECO_FUNC_SDC) FINAL_REPORT=final_func $(BACKEND_RUN) -log $(ECO_BUILD)/final_func_report.log $(FLOW_SCRIPTS)/final_report.tcl

$(ECO_BUILD)/final_scan_timing.txt $(ECO_BUILD)/final_scan.sdc: $(ECO_BUILD)/final.odb $(FLOW_SCRIPTS)/final_report.tcl $(FLOW_SCRIPTS)/finish_report.tcl constraints/jd_top.scan.sdc $(FLOW_SDC)
	FLOW_BUILD=$(ECO_BUILD) FINAL_MODE=scan $(BACKEND_RUN) -log $(ECO_BUILD)/final_scan_report.log $(FLOW_SCRIPTS)/final_report.tcl

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(FLOW_SCRIPTS)/final_gds.py
	$(final_gds)

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.gds $(FLOW_SCRIPTS)/final_picture.py
	klayout -zz -r $(FLOW_SCRIPTS)/final_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@

# hand-off views of the 138 MHz stepping, one corner a session
$(ECO_BUILD)/jd_top_%.lib: $(ECO_BUILD)/final.odb $(FLOW_SCRIPTS)/final_views.tcl $(FLOW_SCRIPTS)/abstract_keepout.tcl $(ECO_FUNC_SDC) $(FLOW_SDC)
	FLOW_BUILD=$(ECO_BUILD) VIEW_CORNER=$* VIEW_SDC=$(ECO_FUNC_SDC) $(BACKEND_RUN) -log $(ECO_BUILD)/views_$*.log $(FLOW_SCRIPTS)/final_views.tcl

$(ECO_BUILD)/jd_top.lef: $(ECO_BUILD)/jd_top_slow.lib

eco-handoff: $(foreach pair,$(HANDOFF_FILES),$(ECO_BUILD)/$(firstword $(subst :, ,$(pair))))
	mkdir -p $(HANDOFF)/jd_top_eco $(HANDOFF)/jd_top_eco/eco
	$(foreach pair,$(HANDOFF_FILES),cp $(ECO_BUILD)/$(firstword $(subst :, ,$(pair))) $(HANDOFF)/jd_top_eco/$(lastword $(subst :, ,$(pair)));)
	cp eco/*.tcl $(HANDOFF)/jd_top_eco/eco/
	ls -l $(HANDOFF)/jd_top_eco

# the project's own checks on the 138 MHz layout; the chains are those of the base
check-eco: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt
	status=0; \
	tests/scan/run.sh $(ECO_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt || status=1; \
	tests/xprop/run.sh $(ECO_BUILD)/final.v || status=1; \
	THREADS=$(THREADS) tests/antenna/run.sh $(ECO_BUILD)/final.gds || status=1; \
	CHECK_DB=$(ECO_BUILD)/final.odb CHECK_BASE=$(FLOW_BUILD)/final.odb CHECK_FINAL=1 openroad -no_init -no_splash -exit -threads $(BACKEND_THREADS) -log $(ECO_BUILD)/check_final_floorplan.log flow/scripts/check_floorplan.tcl || status=1; \
	exit $$status

endif
