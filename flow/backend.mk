BACKEND_THREADS ?= 8
export BACKEND_THREADS
BACKEND_RUN := nice openroad -no_init -no_splash -exit
HANDOFF := build/handoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# databases and constraints of a timing ECO round, named anew by a later round
ECO_INPUT ?= route
ECO_OUTPUT ?= eco
ECO_SDC ?= constraints/jd_top.flow.sdc
export ECO_INPUT ECO_OUTPUT ECO_SDC

# the repaired database timed again in both sign-off modes and at the other core period
ECO_REPORT_SDCS ?= constraints/jd_top.func.sdc constraints/jd_top.scan.sdc \
  $(filter-out $(ECO_SDC),constraints/jd_top.flow.sdc constraints/jd_top_eco.flow.sdc)

# A stage runs again only when the sha256 of its inputs changes.
define stage_signature
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: cts route eco final gds handoff correlate check-scan check-xprop check-antenna backend-clean

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/$(ECO_OUTPUT).odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_func_timing.txt $(FLOW_BUILD)/final_scan_timing.txt $(FLOW_BUILD)/final_func_7246_timing.txt
gds: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png

# clock tree and repair at both corners
$(FLOW_BUILD)/cts.sig: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/cts_tree.tcl $(FLOW_SCRIPTS)/finish_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(stage_signature)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sig
	$(BACKEND_RUN) -log $(FLOW_BUILD)/cts.log $(FLOW_SCRIPTS)/cts_tree.tcl

# global route, repair and antennas
$(FLOW_BUILD)/grt.sig: $(FLOW_BUILD)/cts.odb $(FLOW_SCRIPTS)/route_global.tcl $(FLOW_SCRIPTS)/route_repair.tcl $(FLOW_SCRIPTS)/finish_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(stage_signature)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.sig
	$(BACKEND_RUN) -log $(FLOW_BUILD)/grt.log $(FLOW_SCRIPTS)/route_global.tcl
	$(BACKEND_RUN) -log $(FLOW_BUILD)/grt_repair.log $(FLOW_SCRIPTS)/route_repair.tcl

# detailed route and fill
$(FLOW_BUILD)/route.sig: $(FLOW_BUILD)/grt.odb $(FLOW_SCRIPTS)/route_detail.tcl $(FLOW_SETTINGS) FORCE
	$(stage_signature)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.sig
	$(BACKEND_RUN) -log $(FLOW_BUILD)/route.log $(FLOW_SCRIPTS)/route_detail.tcl

# timing repair on the extracted routed database, with the changed cells placed and their nets
# routed again, then electrical passes on the extraction of each routing until no driver within the
# share is left to size
ECO_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,eco_parasitics.tcl extract_corners.tcl eco_repair.tcl eco_place.tcl eco_route.tcl eco_report.tcl eco_electrical.tcl finish_report.tcl)

$(FLOW_BUILD)/$(ECO_OUTPUT).sig: $(FLOW_BUILD)/$(ECO_INPUT).odb $(ECO_SCRIPTS) $(FLOW_SETTINGS) $(ECO_SETTINGS) $(ECO_SDC) $(FLOW_SDC) FORCE
	$(stage_signature)

# A placed database saved under the same signature is routed again without a new repair.
$(FLOW_BUILD)/$(ECO_OUTPUT).odb: $(FLOW_BUILD)/$(ECO_OUTPUT).sig
	if ! cmp -s $< $(FLOW_BUILD)/$(ECO_OUTPUT)_placed.sig; then \
	  $(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_parasitics.log $(FLOW_SCRIPTS)/eco_parasitics.tcl && \
	  $(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT).log $(FLOW_SCRIPTS)/eco_repair.tcl; \
	fi
	$(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_route.log $(FLOW_SCRIPTS)/eco_route.tcl
	$(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_report.log $(FLOW_SCRIPTS)/eco_report.tcl
	pass=1; while true; do \
	  ECO_PASS=$$pass $(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_electrical_$$pass.log $(FLOW_SCRIPTS)/eco_electrical.tcl || exit 1; \
	  test -f $(FLOW_BUILD)/$(ECO_OUTPUT)_electrical.todo || break; \
	  ECO_ROUTE_FROM=$(ECO_OUTPUT)_electrical $(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_route_$$pass.log $(FLOW_SCRIPTS)/eco_route.tcl || exit 1; \
	  $(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_report_$$pass.log $(FLOW_SCRIPTS)/eco_report.tcl || exit 1; \
	  pass=$$((pass + 1)); \
	done
	$(foreach sdc,$(ECO_REPORT_SDCS),ECO_REPORT_SDC=$(sdc) $(BACKEND_RUN) -log $(FLOW_BUILD)/$(ECO_OUTPUT)_report_$(subst .,_,$(notdir $(basename $(sdc)))).log $(FLOW_SCRIPTS)/eco_report.tcl;)

# final database, DEF, netlist and parasitics, from the repaired database
$(FLOW_BUILD)/final.sig: $(FLOW_BUILD)/eco.odb $(FLOW_SCRIPTS)/finish_final.tcl $(FLOW_SETTINGS) FORCE
	$(stage_signature)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sig
	$(BACKEND_RUN) -log $(FLOW_BUILD)/final.log $(FLOW_SCRIPTS)/finish_final.tcl

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final_%_timing.txt $(FLOW_BUILD)/final_%.sdc: $(FLOW_BUILD)/final.odb $(FLOW_SCRIPTS)/final_report.tcl $(FLOW_SCRIPTS)/finish_report.tcl constraints/jd_top.%.sdc $(FLOW_SDC)
	FINAL_MODE=$* $(BACKEND_RUN) -log $(FLOW_BUILD)/final_$*_report.log $(FLOW_SCRIPTS)/final_report.tcl

# the same layout against the 138 MHz constraints, for the margin that the ECO rounds start from
$(FLOW_BUILD)/final_func_7246_timing.txt: $(FLOW_BUILD)/final.odb $(FLOW_SCRIPTS)/final_report.tcl $(FLOW_SCRIPTS)/finish_report.tcl constraints/jd_top_eco.func.sdc constraints/jd_top.common.sdc
	FINAL_MODE=constraints/jd_top_eco.func.sdc FINAL_REPORT=final_func_7246 $(BACKEND_RUN) -log $(FLOW_BUILD)/final_func_7246_report.log $(FLOW_SCRIPTS)/final_report.tcl

# GDS from the final DEF and the kit's cell layouts
define final_gds
	klayout -zz -r $(FLOW_SCRIPTS)/final_gds.py \
	  -rd design=jd_top \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(sram).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(sram).gds)" \
	  -rd def_file=$(dir $@)final.def \
	  -rd out_file=$@ 2>&1 | tee $(dir $@)final_gds.log
	@! grep -E "ERROR|Warning.*(via|VIA)" $(dir $@)final_gds.log
endef

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_SCRIPTS)/final_gds.py
	$(final_gds)

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds $(FLOW_SCRIPTS)/final_picture.py
	klayout -zz -r $(FLOW_SCRIPTS)/final_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@

# hand-off views, one corner a session
$(FLOW_BUILD)/jd_top_%.lib: $(FLOW_BUILD)/final.odb $(FLOW_SCRIPTS)/final_views.tcl $(FLOW_SCRIPTS)/abstract_keepout.tcl constraints/jd_top.func.sdc $(FLOW_SDC)
	VIEW_CORNER=$* $(BACKEND_RUN) -log $(FLOW_BUILD)/views_$*.log $(FLOW_SCRIPTS)/final_views.tcl

$(FLOW_BUILD)/jd_top.lef: $(FLOW_BUILD)/jd_top_slow.lib

HANDOFF_FILES := final.gds:jd_top.gds final.v:jd_top.v jd_top.lef:jd_top.lef \
  jd_top_slow.lib:jd_top_slow.lib jd_top_fast.lib:jd_top_fast.lib \
  final_slow.spef:jd_top_slow.spef final_fast.spef:jd_top_fast.spef \
  final_func.sdc:jd_top.func.sdc final_scan.sdc:jd_top.scan.sdc

handoff: $(foreach pair,$(HANDOFF_FILES),$(FLOW_BUILD)/$(firstword $(subst :, ,$(pair)))) eco-handoff
	mkdir -p $(HANDOFF)/jd_top
	$(foreach pair,$(HANDOFF_FILES),cp $(FLOW_BUILD)/$(firstword $(subst :, ,$(pair))) $(HANDOFF)/jd_top/$(lastword $(subst :, ,$(pair)));)
	ls -l $(HANDOFF)/jd_top

# wire estimates at placement and global route against the extraction, on the databases that
# stand in the build folder (WIRE_RC names another file of wire figures to compare)
correlate:
	CORRELATE_STAGE=place $(BACKEND_RUN) -log $(FLOW_BUILD)/correlate_place.log $(FLOW_SCRIPTS)/correlate_stage.tcl
	CORRELATE_STAGE=grt $(BACKEND_RUN) -log $(FLOW_BUILD)/correlate_grt.log $(FLOW_SCRIPTS)/correlate_stage.tcl
	$(BACKEND_RUN) -log $(FLOW_BUILD)/correlate_nets.log $(FLOW_SCRIPTS)/correlate_nets.tcl

# project checks on the final netlist
check-scan: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt
	tests/scan/run.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt

check-xprop: $(FLOW_BUILD)/final.v
	tests/xprop/run.sh $(FLOW_BUILD)/final.v

# antennas in the GDS, macros included, which check_antennas does not see
check-antenna: $(FLOW_BUILD)/final.gds
	THREADS=$(THREADS) tests/antenna/run.sh $(FLOW_BUILD)/final.gds

backend-clean:
	rm -f $(addprefix $(FLOW_BUILD)/,cts.* cts_* grt.* grt_* route.* route_* eco.* eco_* final.* final_* views_* jd_top.lef jd_top_*.lib)
	rm -rf $(HANDOFF)
