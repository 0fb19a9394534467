ROUTE_BUILD ?= build/route
ROUTE_THREADS ?= 4
ROUTE_LOGS := $(ROUTE_BUILD)/logs
ROUTE_VIEWS := $(ROUTE_BUILD)/views
ROUTE_STAMPS := $(ROUTE_BUILD)/stamps
ROUTE_ENV := FLOW_DIR=flow FLOW_OUT=$(ROUTE_BUILD) FLOW_HOOKS=tools/hooks THREADS=$(ROUTE_THREADS) SDC_FILE=constraints/func.sdc
ROUTE_PNR := laypnr -threads $(ROUTE_THREADS) -exit
ROUTE_CORNERS := slow typical fast
ROUTE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ROUTE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SIGNOFF_ROUTE_CONFIG ?= signoff/retry_decoder.toml

.PHONY: spare_cells cts groute droute eco gds views layout_picture route signoff_timing

spare_cells: $(ROUTE_BUILD)/spares.odb
cts: $(ROUTE_BUILD)/cts.odb
groute: $(ROUTE_BUILD)/groute.odb
droute: $(ROUTE_BUILD)/route.odb
eco: $(ROUTE_BUILD)/final.def $(ROUTE_BUILD)/reports/final_hold.rpt $(ROUTE_BUILD)/reports/port_budgets.rpt
gds: $(ROUTE_BUILD)/final.gds
views: $(foreach corner,$(ROUTE_CORNERS),$(ROUTE_VIEWS)/$(DESIGN_TOP)_$(corner).lib $(ROUTE_VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
  $(foreach kind,v lef,$(ROUTE_VIEWS)/$(DESIGN_TOP).$(kind)) $(foreach mode,func shift,$(ROUTE_VIEWS)/$(DESIGN_TOP)_$(mode).sdc)
layout_picture: doc/layout.png
route: eco gds views layout_picture

# The placement stays as it is: every later stage works on a copy.
$(eval $(call content_stamp,$(ROUTE_STAMPS)/placed.sha,$(FLOW_OUT)/stitched.def $(FLOW_OUT)/stitched.odb))
$(ROUTE_BUILD)/placed.odb: $(ROUTE_STAMPS)/placed.sha
	@mkdir -p $(ROUTE_LOGS)
	cp $(FLOW_OUT)/stitched.odb $@

# spare cells for metal-only changes, placed before the clock tree so that their flops join it
$(eval $(call content_stamp,$(ROUTE_STAMPS)/spares.sha,$(ROUTE_BUILD)/placed.odb flow/spares.tcl flow/settings.tcl flow/load.tcl))
$(ROUTE_BUILD)/spares.odb: $(ROUTE_STAMPS)/spares.sha
	$(ROUTE_ENV) $(ROUTE_PNR) flow/spares.tcl > $(ROUTE_LOGS)/spares.log 2>&1 || { tail -20 $(ROUTE_LOGS)/spares.log; exit 1; }
	@grep -E '^(groups|spare area|largest distance from)' $(ROUTE_BUILD)/reports/spares.rpt

$(eval $(call content_stamp,$(ROUTE_STAMPS)/cts.sha,$(ROUTE_BUILD)/spares.odb constraints/func.sdc flow/cts.tcl flow/port_buffers.tcl flow/corners.tcl flow/summary.tcl tools/hooks/cts.tcl))
$(ROUTE_BUILD)/cts.odb: $(ROUTE_STAMPS)/cts.sha
	rm -f $(ROUTE_BUILD)/summary.txt
	$(ROUTE_ENV) $(ROUTE_PNR) flow/cts.tcl > $(ROUTE_LOGS)/cts.log 2>&1 || { tail -20 $(ROUTE_LOGS)/cts.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/groute.sha,$(ROUTE_BUILD)/cts.odb flow/groute.tcl tools/hooks/groute.tcl))
$(ROUTE_BUILD)/groute.odb: $(ROUTE_STAMPS)/groute.sha
	$(ROUTE_ENV) $(ROUTE_PNR) flow/groute.tcl > $(ROUTE_LOGS)/groute.log 2>&1 || { tail -20 $(ROUTE_LOGS)/groute.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/droute.sha,$(ROUTE_BUILD)/groute.odb flow/droute.tcl flow/notch.tcl tools/hooks/droute.tcl))
$(ROUTE_BUILD)/route.odb: $(ROUTE_STAMPS)/droute.sha
	$(ROUTE_ENV) $(ROUTE_PNR) flow/droute.tcl > $(ROUTE_LOGS)/droute.log 2>&1 || { tail -20 $(ROUTE_LOGS)/droute.log; exit 1; }

# Parasitics of a routed database come from OpenROAD's extraction, which sign-off runs too: laypnr's own read the
# clock trunks up to a tenth light and the SRAM clock pins up to 12 ps early. One file serves every corner.
ROUTE_EXTRACT := openroad -no_splash -threads $(ROUTE_THREADS) -exit
$(ROUTE_BUILD)/route.def: $(ROUTE_BUILD)/route.odb ;

$(eval $(call content_stamp,$(ROUTE_STAMPS)/route_spef.sha,$(ROUTE_BUILD)/route.def flow/extract.tcl))
$(ROUTE_BUILD)/route.spef: $(ROUTE_STAMPS)/route_spef.sha
	$(ROUTE_ENV) EXTRACT_DEF=$(ROUTE_BUILD)/route.def EXTRACT_SPEF=$@ $(ROUTE_EXTRACT) flow/extract.tcl \
	  > $(ROUTE_LOGS)/extract_route.log 2>&1 || { tail -20 $(ROUTE_LOGS)/extract_route.log; exit 1; }

# two ECO rounds, the second on the extraction of the first
ECO_INPUTS := flow/eco.tcl flow/hold.tcl flow/notch.tcl flow/port_buffers.tcl flow/port_budgets.tcl constraints/func.sdc tools/hooks/eco.tcl
$(eval $(call content_stamp,$(ROUTE_STAMPS)/eco.sha,$(ROUTE_BUILD)/route.odb $(ROUTE_BUILD)/route.spef $(ECO_INPUTS)))
$(ROUTE_BUILD)/eco.def: $(ROUTE_STAMPS)/eco.sha
	$(ROUTE_ENV) ECO_ROUND=1 $(ROUTE_PNR) flow/eco.tcl > $(ROUTE_LOGS)/eco.log 2>&1 || { tail -20 $(ROUTE_LOGS)/eco.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/eco_spef.sha,$(ROUTE_BUILD)/eco.def flow/extract.tcl))
$(ROUTE_BUILD)/eco.spef: $(ROUTE_STAMPS)/eco_spef.sha
	$(ROUTE_ENV) EXTRACT_DEF=$(ROUTE_BUILD)/eco.def EXTRACT_SPEF=$@ $(ROUTE_EXTRACT) flow/extract.tcl \
	  > $(ROUTE_LOGS)/extract_eco.log 2>&1 || { tail -20 $(ROUTE_LOGS)/extract_eco.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/eco2.sha,$(ROUTE_BUILD)/eco.def $(ROUTE_BUILD)/eco.spef $(ECO_INPUTS)))
$(ROUTE_BUILD)/final.def: $(ROUTE_STAMPS)/eco2.sha
	$(ROUTE_ENV) ECO_ROUND=2 $(ROUTE_PNR) flow/eco.tcl > $(ROUTE_LOGS)/eco2.log 2>&1 || { tail -20 $(ROUTE_LOGS)/eco2.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/final_spef.sha,$(ROUTE_BUILD)/final.def flow/extract.tcl))
$(ROUTE_BUILD)/final.spef: $(ROUTE_STAMPS)/final_spef.sha
	$(ROUTE_ENV) EXTRACT_DEF=$(ROUTE_BUILD)/final.def EXTRACT_SPEF=$@ $(ROUTE_EXTRACT) flow/extract.tcl \
	  > $(ROUTE_LOGS)/extract_final.log 2>&1 || { tail -20 $(ROUTE_LOGS)/extract_final.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/eco_timing.sha,$(ROUTE_BUILD)/final.def $(ROUTE_BUILD)/final.spef constraints/func.sdc flow/eco_timing.tcl flow/port_budgets.tcl tools/hooks/timing.tcl))
$(ROUTE_BUILD)/reports/final_hold.rpt: $(ROUTE_STAMPS)/eco_timing.sha
	for corner in slow fast; do \
	  $(ROUTE_ENV) TIMING_CORNER=$$corner $(ROUTE_PNR) flow/eco_timing.tcl > $(ROUTE_LOGS)/eco_timing_$$corner.log 2>&1 \
	    || { tail -20 $(ROUTE_LOGS)/eco_timing_$$corner.log; exit 1; }; \
	done
	@grep -E '^(droute|eco|eco2) ' $(ROUTE_BUILD)/summary.txt

# The repair's view of the port budgets, with both corners loaded, against sessions of one corner on the same
# routed database; the final timing's figures stand beside them.
$(eval $(call content_stamp,$(ROUTE_STAMPS)/route_ports.sha,$(ROUTE_BUILD)/route.def $(ROUTE_BUILD)/route.spef constraints/func.sdc flow/port_timing.tcl flow/port_budgets.tcl tools/hooks/timing.tcl))
$(ROUTE_BUILD)/reports/route_ports_%.tsv: $(ROUTE_STAMPS)/route_ports.sha
	$(ROUTE_ENV) TIMING_CORNER=$* TIMING_DB=$(ROUTE_BUILD)/route.odb TIMING_SPEF=$(ROUTE_BUILD)/route.spef PORTS_TSV=$@ \
	  $(ROUTE_PNR) flow/port_timing.tcl > $(ROUTE_LOGS)/route_ports_$*.log 2>&1 || { tail -20 $(ROUTE_LOGS)/route_ports_$*.log; exit 1; }

$(ROUTE_BUILD)/reports/port_budgets.rpt: $(ROUTE_BUILD)/eco.def $(ROUTE_BUILD)/reports/final_hold.rpt \
  $(foreach corner,slow fast,$(ROUTE_BUILD)/reports/route_ports_$(corner).tsv) scripts/compare_port_slacks.py
	python3 scripts/compare_port_slacks.py --repair $(ROUTE_BUILD)/reports/eco_repair_ports.tsv \
	  --single $(foreach corner,slow fast,$(ROUTE_BUILD)/reports/route_ports_$(corner).tsv) \
	  --final $(foreach corner,slow fast,$(ROUTE_BUILD)/reports/final_ports_$(corner).tsv) --summary $@.new
	mv $@.new $@

$(eval $(call content_stamp,$(ROUTE_STAMPS)/gds.sha,$(ROUTE_BUILD)/final.def scripts/merge_gds.py))
$(ROUTE_BUILD)/final.gds: $(ROUTE_STAMPS)/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ROUTE_BUILD)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) $(foreach gds,$(ROUTE_CELL_GDS),--gds $(gds)) \
	  --black-box '^fakeram' --top $(DESIGN_TOP) --out $@ > $(ROUTE_LOGS)/gds.log 2>&1 || { tail -20 $(ROUTE_LOGS)/gds.log; exit 1; }
	@tail -1 $(ROUTE_LOGS)/gds.log

# Every view comes from a session with one corner, and from the constraints without the input driver, which
# would otherwise be counted into every arc of the timing model.
$(ROUTE_VIEWS)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ROUTE_VIEWS)/views_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call content_stamp,$(ROUTE_STAMPS)/views.sha,$(ROUTE_BUILD)/final.def $(ROUTE_BUILD)/final.spef constraints/func.sdc flow/views.tcl))
$(ROUTE_VIEWS)/$(DESIGN_TOP)_%.lib: $(ROUTE_STAMPS)/views.sha $(ROUTE_VIEWS)/views.sdc
	$(ROUTE_ENV) VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(ROUTE_VIEWS)/views.sdc $(ROUTE_PNR) flow/views.tcl \
	  > $(ROUTE_LOGS)/views_$*.log 2>&1 || { tail -20 $(ROUTE_LOGS)/views_$*.log; exit 1; }

# the netlist, the func constraints and the abstract come from the typical session, each SPEF from its own
$(ROUTE_VIEWS)/$(DESIGN_TOP).v $(ROUTE_VIEWS)/$(DESIGN_TOP).lef $(ROUTE_VIEWS)/$(DESIGN_TOP)_func.sdc: $(ROUTE_VIEWS)/$(DESIGN_TOP)_typical.lib ;
$(ROUTE_VIEWS)/$(DESIGN_TOP)_%.spef: $(ROUTE_VIEWS)/$(DESIGN_TOP)_%.lib ;

$(ROUTE_VIEWS)/$(DESIGN_TOP)_shift.sdc: $(ROUTE_VIEWS)/$(DESIGN_TOP)_typical.lib $(ROUTE_VIEWS)/views_shift.sdc flow/views.tcl
	$(ROUTE_ENV) VIEW_CORNER=typical VIEW_MODE=shift VIEW_SDC=$(ROUTE_VIEWS)/views_shift.sdc $(ROUTE_PNR) flow/views.tcl \
	  > $(ROUTE_LOGS)/views_shift.log 2>&1 || { tail -20 $(ROUTE_LOGS)/views_shift.log; exit 1; }

$(eval $(call content_stamp,$(ROUTE_STAMPS)/picture.sha,$(ROUTE_BUILD)/final.def scripts/layout_picture.py))
$(ROUTE_BUILD)/layout.png: $(ROUTE_STAMPS)/picture.sha
	$(PYTHON_EXE) scripts/layout_picture.py --def $(ROUTE_BUILD)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) --macro '^fakeram' --top $(DESIGN_TOP) --width 1000 --out $@ \
	  > $(ROUTE_LOGS)/picture.log 2>&1 || { tail -20 $(ROUTE_LOGS)/picture.log; exit 1; }

doc/layout.png: $(ROUTE_BUILD)/layout.png
	cp $< $@

signoff_timing: $(ROUTE_BUILD)/final.gds
	signoff run $(SIGNOFF_ROUTE_CONFIG) --only slack,electrical,clocks,parasitics,corners -j 4 --out $(ROUTE_BUILD)/signoff_timing

# the routed netlist against the RTL, as the placed one in flow_ci
ROUTE_EQ := $(ROUTE_BUILD)/eqcheck
.PHONY: eqcheck_routed
eqcheck_routed: $(ROUTE_VIEWS)/$(DESIGN_TOP)_typical.lib
	rm -rf $(ROUTE_EQ) && mkdir -p $(ROUTE_EQ)/in
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(shell PLATFORM_DIR=$(PLATFORM_DIR) python3 tools/flow_libs.py),--lib $(lib)) --remove-port scan_out \
	  --findings $(ROUTE_EQ)/in/ref.found -o $(ROUTE_EQ)/in/ref.v $(FLOW_RTL) > $(ROUTE_LOGS)/reference.log 2>&1 \
	  || { tail -20 $(ROUTE_LOGS)/reference.log; exit 1; }
	python3 tools/eqcheck_job.py --netlist $(ROUTE_VIEWS)/$(DESIGN_TOP).v --synth $(FLOW_BUILD)/synth --out $(ROUTE_EQ) --threads $(ROUTE_THREADS)
	cd $$(realpath $(ROUTE_EQ)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(ROUTE_EQ)/run.log

# hand-off views kept in views/, which sign-off compares with a fresh build
VIEWS_KEPT := $(DESIGN_TOP).lef $(foreach corner,$(ROUTE_CORNERS),$(DESIGN_TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(DESIGN_TOP)_$(mode).sdc)
.PHONY: views_commit view_sums liberty_check
views_commit:
	@mkdir -p views
	cp $(addprefix $(ROUTE_VIEWS)/,$(VIEWS_KEPT)) views/

view_sums:
	python3 scripts/view_sums.py $(ROUTE_BUILD)/final.gds $(ROUTE_VIEWS)/$(DESIGN_TOP).v \
	  $(foreach corner,$(ROUTE_CORNERS),$(ROUTE_VIEWS)/$(DESIGN_TOP)_$(corner).spef)

# timing models against flat timing of the routed netlist, one session a corner
MODEL_CHECK := $(ROUTE_BUILD)/model_check
MODEL_SLEW ?= 20
MODEL_LOAD ?= 5
$(MODEL_CHECK)/%.tsv: $(ROUTE_VIEWS)/$(DESIGN_TOP)_%.lib $(ROUTE_VIEWS)/$(DESIGN_TOP).v $(ROUTE_VIEWS)/views.sdc \
  scripts/port_timing.tcl
	@mkdir -p $(@D)
	FLOW_DIR=flow FLOW_OUT=$(ROUTE_BUILD) MODEL_CORNER=$* MODEL_NETLIST=$(ROUTE_VIEWS)/$(DESIGN_TOP).v \
	  MODEL_SPEF=$(ROUTE_VIEWS)/$(DESIGN_TOP)_$*.spef MODEL_SDC=$(ROUTE_VIEWS)/views.sdc MODEL_SLEW=$(MODEL_SLEW) \
	  MODEL_LOAD=$(MODEL_LOAD) MODEL_TSV=$@ $(ROUTE_PNR) scripts/port_timing.tcl > $(MODEL_CHECK)/$*.log 2>&1 \
	  || { tail -20 $(MODEL_CHECK)/$*.log; exit 1; }

# every corner is compared before the verdict, and a model with one arc moved by 10 ps must fail
liberty_check: $(foreach corner,$(ROUTE_CORNERS),$(MODEL_CHECK)/$(corner).tsv)
	python3 scripts/shift_liberty_arc.py --liberty $(ROUTE_VIEWS)/$(DESIGN_TOP)_slow.lib --pin 'smp_data[0]' \
	  --timing-type hold_rising --shift 10 --out $(MODEL_CHECK)/shifted_slow.lib
	python3 scripts/expect_failure.py --message "smp_data[0] hold to clk, rise: model" -- \
	  python3 scripts/check_liberty_model.py --liberty $(MODEL_CHECK)/shifted_slow.lib --flat $(MODEL_CHECK)/slow.tsv
	status=0; for corner in $(ROUTE_CORNERS); do \
	  python3 scripts/check_liberty_model.py --liberty $(ROUTE_VIEWS)/$(DESIGN_TOP)_$$corner.lib \
	    --flat $(MODEL_CHECK)/$$corner.tsv || status=1; \
	done; exit $$status

# metal-only change of a routed layout: PATCH applied to PATCH_BASE/final.odb, which is never rebuilt here, and
# the result with its GDS, extraction and views in a folder of its own
PATCH ?= eco/revision_01.patch
PATCH_BASE ?= $(ROUTE_BUILD)
PATCH_BUILD ?= build/route_patch/$(basename $(notdir $(PATCH)))
PATCH_LOGS := $(PATCH_BUILD)/logs
PATCH_VIEWS := $(PATCH_BUILD)/views
PATCH_STAMPS := $(PATCH_BUILD)/stamps
PATCH_ENV := FLOW_DIR=flow FLOW_OUT=$(PATCH_BUILD) FLOW_HOOKS=tools/hooks THREADS=$(ROUTE_THREADS) SDC_FILE=constraints/func.sdc
PATCH_CASES := $(sort $(wildcard tests/cases/metal_change/*.patch))

.PHONY: metal_change metal_change_cases metal_change_sim metal_change_frozen

metal_change: $(PATCH_BUILD)/final.gds \
  $(foreach corner,$(ROUTE_CORNERS),$(PATCH_VIEWS)/$(DESIGN_TOP)_$(corner).lib $(PATCH_VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
  $(foreach kind,v lef,$(PATCH_VIEWS)/$(DESIGN_TOP).$(kind)) $(foreach mode,func shift,$(PATCH_VIEWS)/$(DESIGN_TOP)_$(mode).sdc)
	@cat $(PATCH_BUILD)/metal_change.rpt

$(eval $(call content_stamp,$(PATCH_STAMPS)/change.sha,$(PATCH_BASE)/final.odb $(PATCH) flow/metal_change.tcl flow/notch.tcl tools/hooks/metal_change.tcl))
$(PATCH_BUILD)/final.def: $(PATCH_STAMPS)/change.sha
	@mkdir -p $(PATCH_LOGS)
	rm -f $@ $(PATCH_BUILD)/final.odb
	$(PATCH_ENV) PATCH_BASE_ODB=$(PATCH_BASE)/final.odb PATCH_FILE=$(PATCH) $(ROUTE_PNR) flow/metal_change.tcl \
	  > $(PATCH_LOGS)/metal_change.log 2>&1 || { tail -20 $(PATCH_LOGS)/metal_change.log; rm -f $@; exit 1; }
$(PATCH_BUILD)/final.odb: $(PATCH_BUILD)/final.def ;

$(eval $(call content_stamp,$(PATCH_STAMPS)/spef.sha,$(PATCH_BUILD)/final.def flow/extract.tcl))
$(PATCH_BUILD)/final.spef: $(PATCH_STAMPS)/spef.sha
	$(PATCH_ENV) EXTRACT_DEF=$(PATCH_BUILD)/final.def EXTRACT_SPEF=$@ $(ROUTE_EXTRACT) flow/extract.tcl \
	  > $(PATCH_LOGS)/extract.log 2>&1 || { tail -20 $(PATCH_LOGS)/extract.log; exit 1; }

$(eval $(call content_stamp,$(PATCH_STAMPS)/gds.sha,$(PATCH_BUILD)/final.def scripts/merge_gds.py))
$(PATCH_BUILD)/final.gds: $(PATCH_STAMPS)/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PATCH_BUILD)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(ROUTE_LEFS),--lef $(lef)) $(foreach gds,$(ROUTE_CELL_GDS),--gds $(gds)) \
	  --black-box '^fakeram' --top $(DESIGN_TOP) --out $@ > $(PATCH_LOGS)/gds.log 2>&1 || { tail -20 $(PATCH_LOGS)/gds.log; exit 1; }
	@tail -1 $(PATCH_LOGS)/gds.log

$(PATCH_VIEWS)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PATCH_VIEWS)/views_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call content_stamp,$(PATCH_STAMPS)/views.sha,$(PATCH_BUILD)/final.def $(PATCH_BUILD)/final.spef constraints/func.sdc flow/views.tcl))
$(PATCH_VIEWS)/$(DESIGN_TOP)_%.lib: $(PATCH_STAMPS)/views.sha $(PATCH_VIEWS)/views.sdc
	$(PATCH_ENV) VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(PATCH_VIEWS)/views.sdc $(ROUTE_PNR) flow/views.tcl \
	  > $(PATCH_LOGS)/views_$*.log 2>&1 || { tail -20 $(PATCH_LOGS)/views_$*.log; exit 1; }

$(PATCH_VIEWS)/$(DESIGN_TOP).v $(PATCH_VIEWS)/$(DESIGN_TOP).lef $(PATCH_VIEWS)/$(DESIGN_TOP)_func.sdc: $(PATCH_VIEWS)/$(DESIGN_TOP)_typical.lib ;
$(PATCH_VIEWS)/$(DESIGN_TOP)_%.spef: $(PATCH_VIEWS)/$(DESIGN_TOP)_%.lib ;

$(PATCH_VIEWS)/$(DESIGN_TOP)_shift.sdc: $(PATCH_VIEWS)/$(DESIGN_TOP)_typical.lib $(PATCH_VIEWS)/views_shift.sdc flow/views.tcl
	$(PATCH_ENV) VIEW_CORNER=typical VIEW_MODE=shift VIEW_SDC=$(PATCH_VIEWS)/views_shift.sdc $(ROUTE_PNR) flow/views.tcl \
	  > $(PATCH_LOGS)/views_shift.log 2>&1 || { tail -20 $(PATCH_LOGS)/views_shift.log; exit 1; }

# every bad patch must be refused with its message before anything is changed
metal_change_cases:
	@mkdir -p build/route_patch/cases
	status=0; for case in $(PATCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  message=$$(sed -n 's/^# refused: //p' $$case); \
	  test -n "$$message" || { echo "FAIL $$case has no '# refused:' line"; status=1; continue; }; \
	  python3 scripts/expect_failure.py --message "$$message" -- env FLOW_DIR=flow FLOW_OUT=build/route_patch/cases/$$name \
	    FLOW_HOOKS=tools/hooks SDC_FILE=constraints/func.sdc PATCH_BASE_ODB=$(PATCH_BASE)/final.odb PATCH_FILE=$$case \
	    $(ROUTE_PNR) flow/metal_change.tcl || status=1; \
	done; exit $$status

# the ID register read from the patched and the base netlist, with the kit's cell models, of which the kit has
# only the RVT flavour: its copies under the LVT and SLVT names serve the netlist
PATCH_SIM := $(PATCH_BUILD)/sim
PATCH_ID ?= 52440101
BASE_ID ?= 52440100
ID_SIMULATOR := poppy sim --top id_read_tb --seed 1 --threads $(ROUTE_THREADS) --build-threads $(ROUTE_THREADS) -nospecify

KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
$(PATCH_SIM)/cells.v: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no RVT cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS) || exit 1; done > $@

# The base netlist is only read here, so that no stage of the base layout is started from this target.
ID_SIM_MODELS = $(PATCH_SIM)/cells.v $(sort $(wildcard sim/*.v))
metal_change_sim: $(PATCH_SIM)/cells.v $(PATCH_VIEWS)/$(DESIGN_TOP).v tests/id_read_tb.sv
	test -f $(PATCH_BASE)/views/$(DESIGN_TOP).v
	printf '%s\n' $(ID_SIM_MODELS) $(PATCH_VIEWS)/$(DESIGN_TOP).v tests/id_read_tb.sv > $(PATCH_SIM)/patched.f
	printf '%s\n' $(ID_SIM_MODELS) $(PATCH_BASE)/views/$(DESIGN_TOP).v tests/id_read_tb.sv > $(PATCH_SIM)/base.f
	$(ID_SIMULATOR) -f $(PATCH_SIM)/patched.f +id=$(PATCH_ID) > $(PATCH_SIM)/patched.log 2>&1 || { tail -5 $(PATCH_SIM)/patched.log; exit 1; }
	@tail -1 $(PATCH_SIM)/patched.log
	python3 scripts/expect_failure.py --message "ID read 0x$(BASE_ID), expected 0x$(PATCH_ID)" -- \
	  $(ID_SIMULATOR) -f $(PATCH_SIM)/base.f +id=$(PATCH_ID)
	$(ID_SIMULATOR) -f $(PATCH_SIM)/base.f +id=$(BASE_ID) > $(PATCH_SIM)/base.log 2>&1 || { tail -5 $(PATCH_SIM)/base.log; exit 1; }
	@tail -1 $(PATCH_SIM)/base.log

# the base layers, pins and outline of the patched layout against its base
metal_change_frozen: $(PATCH_BUILD)/final.gds
	signoff run signoff/retry_decoder_patch.toml -D route=$(PATCH_BUILD) --only frozen -j 4 \
	  --out build/signoff/$(notdir $(PATCH_BUILD))_frozen
