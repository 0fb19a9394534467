FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_TOP ?= retry_decoder
FLOW_RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
FLOW_MACROS := fakeram7_2048x39 fakeram_256x128 fakeram7_64x256 fakeram7_64x28
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_OUT := $(FLOW_BUILD)/layout
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_EQ := $(FLOW_BUILD)/eqcheck
SLVT_PRICE ?= 0.04

export PLATFORM_DIR DESIGN_TOP

# A stage reruns when the content of its inputs changes, not their dates. Each stage depends on a stamp that
# holds its inputs' checksums, and the stamp is rewritten only when they differ.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FLOW_ENV := FLOW_DIR=flow FLOW_OUT=$(FLOW_OUT) FLOW_HOOKS=tools/hooks THREADS=$(FLOW_THREADS)
LAYPNR := laypnr -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan grid scan_swap place flow_reports flow_pictures flow_check floorplan_cases eqcheck flow_ci

synth: $(FLOW_BUILD)/synth/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
grid: $(FLOW_OUT)/grid.odb
scan_swap: $(FLOW_OUT)/scan_swap.odb
place: $(FLOW_OUT)/stitched.def

$(eval $(call content_stamp,$(FLOW_STAMPS)/synth.sha,$(FLOW_RTL) constraints/func.sdc tools/synth.tcl))
$(FLOW_BUILD)/synth/synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS) $(@D)
	RTL_FILES="$(FLOW_RTL)" SDC_FILE=constraints/func.sdc SYNTH_OUT=$(@D) MACROS="$(FLOW_MACROS)" \
	  THREADS=$(FLOW_THREADS) SLVT_PRICE=$(SLVT_PRICE) gatesyn tools/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@! grep -E 'SDC-002' $(FLOW_LOGS)/synth.log
	@tail -1 $(@D)/units.rpt

$(eval $(call content_stamp,$(FLOW_STAMPS)/floorplan.sha,$(FLOW_BUILD)/synth/synth.v constraints/func.sdc flow/floorplan.tcl flow/pins.tsv flow/settings.tcl flow/load.tcl))
$(FLOW_OUT)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_LOGS) $(@D)
	$(FLOW_ENV) NETLIST=$(FLOW_BUILD)/synth/synth.v SDC_FILE=constraints/func.sdc $(LAYPNR) flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/floorplan.log; exit 1; }
	@cat $(@D)/outline.rpt

$(eval $(call content_stamp,$(FLOW_STAMPS)/grid.sha,$(FLOW_OUT)/floorplan.odb flow/grid.tcl))
$(FLOW_OUT)/grid.odb: $(FLOW_STAMPS)/grid.sha
	$(FLOW_ENV) $(LAYPNR) flow/grid.tcl > $(FLOW_LOGS)/grid.log 2>&1 || { tail -20 $(FLOW_LOGS)/grid.log; exit 1; }

$(eval $(call content_stamp,$(FLOW_STAMPS)/scan_swap.sha,$(FLOW_OUT)/grid.odb flow/scan_swap.tcl))
$(FLOW_OUT)/scan_swap.odb: $(FLOW_STAMPS)/scan_swap.sha
	$(FLOW_ENV) $(LAYPNR) flow/scan_swap.tcl > $(FLOW_LOGS)/scan_swap.log 2>&1 || { tail -20 $(FLOW_LOGS)/scan_swap.log; exit 1; }
	@cat $(@D)/scan_swap.rpt

$(eval $(call content_stamp,$(FLOW_STAMPS)/place.sha,$(FLOW_OUT)/scan_swap.odb constraints/func.sdc flow/place.tcl flow/port_buffers.tcl tools/hooks/place.tcl))
$(FLOW_OUT)/global_place.odb: $(FLOW_STAMPS)/place.sha
	$(FLOW_ENV) SDC_FILE=constraints/func.sdc $(LAYPNR) flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/place.log; exit 1; }

$(eval $(call content_stamp,$(FLOW_STAMPS)/stitch.sha,$(FLOW_OUT)/global_place.odb flow/scan_stitch.tcl))
$(FLOW_OUT)/stitched.def: $(FLOW_STAMPS)/stitch.sha
	$(FLOW_ENV) SDC_FILE=constraints/func.sdc $(LAYPNR) flow/scan_stitch.tcl > $(FLOW_LOGS)/scan_stitch.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/scan_stitch.log; exit 1; }
	@cat $(@D)/scan_chains.rpt

flow_reports: $(FLOW_OUT)/stitched.def flow/report_place.tcl
	$(FLOW_ENV) SDC_FILE=constraints/func.sdc REPORT_DIR=$(FLOW_REPORTS) $(LAYPNR) flow/report_place.tcl \
	  > $(FLOW_LOGS)/report_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/report_place.log; exit 1; }
	@cat $(FLOW_REPORTS)/timing_summary.rpt $(FLOW_REPORTS)/cells.rpt

flow_pictures: $(FLOW_OUT)/stitched.def flow/picture.tcl
	for stage in floorplan stitched; do \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=flow FLOW_OUT=$(FLOW_OUT) PICTURE_DEF=$(FLOW_OUT)/$$stage.def \
	    PICTURE_PNG=$(FLOW_OUT)/$$stage.png openroad -exit flow/picture.tcl > $(FLOW_LOGS)/picture_$$stage.log 2>&1 || exit 1; \
	done

# A constraint that matches nothing is only a warning in the layout tool, and an unconstrained endpoint only a
# line of check_setup, so both are read off the logs and reports here.
flow_check: flow_reports
	@! grep -E '\[WARNING STA-[0-9]+\].*not found' $(FLOW_LOGS)/*.log
	@test ! -s $(FLOW_REPORTS)/check_setup.rpt || { cat $(FLOW_REPORTS)/check_setup.rpt; exit 1; }
	@awk '/^slvt_share_pct/ { share = $$2 } END { if (share == "" || share > 28) { print "SLVT share " share "% over 28%"; exit 1 } }' \
	  $(FLOW_REPORTS)/cells.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(FLOW_OUT)/stitched.def --settings flow/settings.tcl \
	  --start $(FLOW_OUT)/floorplan.def

eqcheck: $(FLOW_OUT)/stitched.def $(FLOW_BUILD)/synth/synth.v
	rm -rf $(FLOW_EQ) && mkdir -p $(FLOW_EQ)/in
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(shell PLATFORM_DIR=$(PLATFORM_DIR) python3 tools/flow_libs.py),--lib $(lib)) --remove-port scan_out \
	  --findings $(FLOW_EQ)/in/ref.found -o $(FLOW_EQ)/in/ref.v $(FLOW_RTL) > $(FLOW_LOGS)/reference.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/reference.log; exit 1; }
	python3 tools/eqcheck_job.py --netlist $(FLOW_OUT)/stitched.v --synth $(FLOW_BUILD)/synth --out $(FLOW_EQ) --threads $(FLOW_THREADS)
	cd $$(realpath $(FLOW_EQ)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(FLOW_EQ)/run.log

# the floorplan check must pass its good case and fail each bad one
floorplan_cases:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --cases tests/cases/floorplan

flow_ci: floorplan_cases flow_check eqcheck
