FLOW_BUILD ?= build/flow
export FLOW_BUILD
FLOW_SCRIPTS := flow/scripts
FLOW_SETTINGS := flow/settings.tcl flow/scripts/load.tcl flow/scripts/wire_rc.tcl
FLOW_SDC := constraints/jd_top.common.sdc constraints/jd_top.flow.sdc
MODE_SDC := constraints/jd_top.func.sdc constraints/jd_top.scan.sdc
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads 8

ifneq ($(wildcard design.json),)
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
FLOW_RTL ?= rtl/jd_pkg.sv $(filter-out rtl/jd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SRAM_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef)

ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/jd_top/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/jd_top/base
ORFS_RUN := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(CURDIR) \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))"

# A stage runs again only when the sha256 of its inputs changes. Each signature file is rewritten
# only then, so a rebuilt input with the same content leaves the later stages alone.
define signature
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan place ci-flow flow-check check-sdc check-floorplan flow-congestion flow-picture flow-clean FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place_timing.txt $(FLOW_BUILD)/place.png

# synthesis
$(FLOW_BUILD)/synth.sig: $(FLOW_RTL) flow/config.mk $(FLOW_SCRIPTS)/synth_tables.tcl $(FLOW_SDC) FORCE
	$(signature)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.sig
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS) $(ORFS_WORK)/logs $(ORFS_WORK)/objects
	TMPDIR=/tmp $(ORFS_RUN) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, scan replacement and power grid
$(FLOW_BUILD)/floorplan.sig: $(FLOW_BUILD)/synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(signature)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(FLOW_BUILD)/scan.sig: $(FLOW_BUILD)/floorplan.odb $(FLOW_SCRIPTS)/scan_replace.tcl $(FLOW_SETTINGS) FORCE
	$(signature)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/scan.log $(FLOW_SCRIPTS)/scan_replace.tcl

$(FLOW_BUILD)/pdn.sig: $(FLOW_BUILD)/scan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(signature)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/pdn.log $(FLOW_SCRIPTS)/pdn.tcl

# placement
$(FLOW_BUILD)/gplace.sig: $(FLOW_BUILD)/pdn.odb $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(signature)

$(FLOW_BUILD)/gplace.odb: $(FLOW_BUILD)/gplace.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/gplace.log $(FLOW_SCRIPTS)/global_place.tcl

$(FLOW_BUILD)/stitch.sig: $(FLOW_BUILD)/gplace.odb $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SETTINGS) FORCE
	$(signature)

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/stitch.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/stitch.log $(FLOW_SCRIPTS)/scan_stitch.tcl

$(FLOW_BUILD)/place.sig: $(FLOW_BUILD)/stitch.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(signature)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/place.log $(FLOW_SCRIPTS)/detail_place.tcl

$(FLOW_BUILD)/place_timing.sig: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/report_timing.tcl $(FLOW_SETTINGS) $(MODE_SDC) $(FLOW_SDC) FORCE
	$(signature)

$(FLOW_BUILD)/place_timing.txt: $(FLOW_BUILD)/place_timing.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/place_timing.log $(FLOW_SCRIPTS)/report_timing.tcl

flow-picture: $(FLOW_BUILD)/place.png
$(FLOW_BUILD)/place_picture.sig: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/write_def.tcl $(FLOW_SCRIPTS)/layout_picture.py FORCE
	$(signature)

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place_picture.sig
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/place_def.log $(FLOW_SCRIPTS)/write_def.tcl
	klayout -zz -r $(FLOW_SCRIPTS)/layout_picture.py -rd layout=$(FLOW_BUILD)/place.def -rd png=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)"

# checks for CI: every mode's constraints and the floorplan and scan targets on the placed design
check-sdc: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/check_sdc.tcl $(MODE_SDC) $(FLOW_SDC)
	for mode in flow func scan; do \
	  SDC_MODE=$$mode $(OPENROAD_RUN) -log $(FLOW_BUILD)/check_$$mode.log $(FLOW_SCRIPTS)/check_sdc.tcl || exit 1; \
	  if grep -E '\[(WARNING|ERROR) STA-' $(FLOW_BUILD)/check_$$mode.log; then echo "$$mode: constraints name objects that do not exist"; exit 1; fi; \
	done

check-floorplan: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/check_floorplan.tcl
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/check_floorplan.log $(FLOW_SCRIPTS)/check_floorplan.tcl

flow-check: check-sdc check-floorplan

ci-flow: flow-check

# global route of the placed design for its congestion map, outside CI (15 to 20 minutes)
flow-congestion: $(FLOW_BUILD)/place.odb $(FLOW_SCRIPTS)/congestion.tcl
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/congestion.log $(FLOW_SCRIPTS)/congestion.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.sig $(FLOW_BUILD)/*.log $(FLOW_BUILD)/orfs
