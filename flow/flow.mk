# Gunnera-SAS implementation flow

include tools/tools.mk

DESIGN ?= gunnera_sas
FLOW_BUILD ?= build/flow
FLOW_THREADS := $(TOOL_THREADS)
FLOW_RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_CORE_HEIGHT ?=
FLOW_DB := $(FLOW_BUILD)/db
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
  $(if $(FLOW_CORE_HEIGHT),FLOW_CORE_HEIGHT=$(FLOW_CORE_HEIGHT)) \
  $(if $(FLOW_USED_SPARES),FLOW_USED_SPARES=$(FLOW_USED_SPARES))

# Kit views
FLOW_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
FLOW_KIT := $(PDK_ROOT)/sky130A/libs.ref
FLOW_SLOW_LIB := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_SRAM_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
FLOW_SRAM_LEFS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lef/$(sram).lef)
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  $(FLOW_SRAM_LEFS)
FLOW_RUN_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
FLOW_RUN_LEFS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_BUILD)/lef/$(sram).lef)
FLOW_FINAL := $(FLOW_BUILD)/final
FLOW_SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

# Rewrite a stamp only when the checksums of its inputs change
# Each stage's outputs depend on its stamp and not on the inputs' dates, so a
# stage runs again only when the content of an input or a tool version changes.
# $(call flow_stamp,files,words) also takes the words, such as tool versions.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Run one layout stage script, with its log
# $(call flow_stage,script,log,variables)
flow_stage = mkdir -p $(FLOW_DB) $(FLOW_REPORTS) $(FLOW_LOGS) && echo "running $(notdir $(1))" && \
  $(FLOW_ENV) $(3) $(call PNR_RUN,$(1),$(2)) > /dev/null || { tail -30 $(2); exit 1; }

.PHONY: flow flow-ci flow-synth flow-floorplan flow-pdn flow-place flow-spares flow-detail \
  flow-reports flow-picture flow-check flow-equivalence flow-clean FORCE \
  flow-cts flow-route flow-eco flow-gds flow-final flow-final-check layout-picture
FORCE:

flow: flow-reports flow-check flow-picture flow-equivalence
flow-ci: flow-reports flow-check flow-equivalence
flow-synth: $(FLOW_BUILD)/synth/$(DESIGN).v
flow-floorplan: $(FLOW_DB)/2_floorplan.odb
flow-pdn: $(FLOW_DB)/3_pdn.odb
flow-place: $(FLOW_DB)/4_place.odb
flow-spares: $(FLOW_DB)/4_spares.odb
flow-detail: $(FLOW_DB)/5_detail.odb
flow-reports: $(FLOW_STAMPS)/reports.pass
flow-picture: $(FLOW_REPORTS)/5_detail.png
flow-check: $(FLOW_STAMPS)/check_floorplan.pass
flow-equivalence: $(FLOW_STAMPS)/equivalence.pass
flow-cts: $(FLOW_DB)/6_cts.odb
flow-route: $(FLOW_DB)/7_route.odb
flow-eco: $(FLOW_FINAL)/$(DESIGN).def
flow-gds: $(FLOW_FINAL)/$(DESIGN).gds
flow-final: flow-gds flow-final-check
flow-final-check: $(FLOW_STAMPS)/check_final.pass
layout-picture: doc/layout.png

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/lib $(FLOW_BUILD)/lef $(FLOW_DB) $(FLOW_REPORTS) \
	  $(FLOW_LOGS) $(FLOW_STAMPS) $(FLOW_BUILD)/eq $(FLOW_FINAL) $(FLOW_BUILD)/views

# SRAM views for the layout, without the 0.04 ns input slew limit
$(FLOW_BUILD)/lib/%.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstracts for the layout, with a gate area on every input pin
# The kit's LEFs give the SRAM inputs no antenna values, so their nets would
# escape antenna repair.
$(FLOW_BUILD)/lef/%.lef: $(FLOW_KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=$$2; input=0} /DIRECTION INPUT/{input=1} \
	  $$1=="END" && $$2==pin && input {print "      ANTENNAGATEAREA 0.06 ;"; input=0} {print}' $< > $@

# Synthesis
$(FLOW_STAMPS)/synth.stamp: $(FLOW_RTL) constraints/$(DESIGN)_func.sdc $(SYNTH_SCRIPT) FORCE
	$(call flow_stamp,$(FLOW_RTL) constraints/$(DESIGN)_func.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(TOOL_THREADS))

# The RTL is copied first, and synthesis and the equivalence reference both
# read the copy, so that an edit made while the flow runs reaches neither.
# The copy replaces the last one only when synthesis passes, so the netlist
# and the copy always match.
FLOW_RTL_COPY = $(addprefix $(FLOW_BUILD)/synth/rtl/,$(notdir $(FLOW_RTL)))
FLOW_RTL_NEW = $(addprefix $(FLOW_BUILD)/synth/rtl.new/,$(notdir $(FLOW_RTL)))
$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_STAMPS)/synth.stamp
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@rm -rf $(FLOW_BUILD)/synth/rtl.new && mkdir -p $(FLOW_BUILD)/synth/rtl.new
	@cp $(FLOW_RTL) $(FLOW_BUILD)/synth/rtl.new/
	@echo "running synthesis"
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_REPORTS=$(FLOW_REPORTS) \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_SOURCES="$(FLOW_RTL_NEW)" \
	SYNTH_LIBERTY="$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS)" SYNTH_LEF="$(FLOW_LEFS)" \
	SYNTH_SDC=constraints/$(DESIGN)_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@rm -rf $(FLOW_BUILD)/synth/rtl && mv $(FLOW_BUILD)/synth/rtl.new $(FLOW_BUILD)/synth/rtl
	@cat $(FLOW_REPORTS)/synth_summary.txt

# Floorplan, macros, pins, taps and scan replacement
FLOW_FLOORPLAN_IN := $(FLOW_BUILD)/synth/$(DESIGN).v flow/settings.tcl flow/floorplan.tcl flow/pin_plan.tsv \
  flow/macro_pins.tcl flow/scan_replace.tcl constraints/$(DESIGN)_func.sdc $(FLOW_RUN_LIBS) \
  $(FLOW_RUN_LEFS) $(PNR_HOOKS)
$(FLOW_STAMPS)/floorplan.stamp: $(FLOW_FLOORPLAN_IN) FORCE
	$(call flow_stamp,$(FLOW_FLOORPLAN_IN),$(PNR_VERSION) $(TOOL_THREADS) $(FLOW_CORE_HEIGHT))

$(FLOW_DB)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.stamp
	@$(call flow_stage,flow/floorplan.tcl,$(FLOW_LOGS)/2_floorplan.log)

# Power grid
FLOW_PDN_IN := $(FLOW_DB)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl
$(FLOW_STAMPS)/pdn.stamp: $(FLOW_PDN_IN) FORCE
	$(call flow_stamp,$(FLOW_PDN_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_DB)/3_pdn.odb: $(FLOW_STAMPS)/pdn.stamp
	@$(call flow_stage,flow/pdn.tcl,$(FLOW_LOGS)/3_pdn.log)

# Global placement and scan stitching
FLOW_PLACE_IN := $(FLOW_DB)/3_pdn.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl \
  constraints/$(DESIGN)_func.sdc
$(FLOW_STAMPS)/place.stamp: $(FLOW_PLACE_IN) FORCE
	$(call flow_stamp,$(FLOW_PLACE_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_DB)/4_place.odb: $(FLOW_STAMPS)/place.stamp
	@$(call flow_stage,flow/place.tcl,$(FLOW_LOGS)/4_place.log)

# Spare cells for metal-only changes
FLOW_SPARES_IN := $(FLOW_DB)/4_place.odb flow/settings.tcl flow/spares.tcl
$(FLOW_STAMPS)/spares.stamp: $(FLOW_SPARES_IN) FORCE
	$(call flow_stamp,$(FLOW_SPARES_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_DB)/4_spares.odb: $(FLOW_STAMPS)/spares.stamp
	@$(call flow_stage,flow/spares.tcl,$(FLOW_LOGS)/4_spares.log)

# Detailed placement
FLOW_DETAIL_IN := $(FLOW_DB)/4_spares.odb flow/settings.tcl flow/detail_place.tcl
$(FLOW_STAMPS)/detail.stamp: $(FLOW_DETAIL_IN) FORCE
	$(call flow_stamp,$(FLOW_DETAIL_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_DB)/5_detail.odb: $(FLOW_STAMPS)/detail.stamp
	@$(call flow_stage,flow/detail_place.tcl,$(FLOW_LOGS)/5_detail.log)

# Clock trees and timing repair at both corners
FLOW_CTS_IN := $(FLOW_DB)/5_detail.odb flow/settings.tcl flow/cts.tcl flow/clock_balance.tcl constraints/$(DESIGN)_func.sdc \
  $(PNR_HOOKS)
$(FLOW_STAMPS)/cts.stamp: $(FLOW_CTS_IN) FORCE
	$(call flow_stamp,$(FLOW_CTS_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_DB)/6_cts.odb: $(FLOW_STAMPS)/cts.stamp
	@$(call flow_stage,flow/cts.tcl,$(FLOW_LOGS)/6_cts.log)

# Global route, antenna repair, detailed route and fill
# OpenROAD extracts the routed wires for this stage and the ECO, so its version
# enters both stamps.
FLOW_EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
FLOW_ROUTE_IN := $(FLOW_DB)/6_cts.odb flow/settings.tcl flow/route.tcl flow/extract.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(FLOW_STAMPS)/route.stamp: $(FLOW_ROUTE_IN) FORCE
	$(call flow_stamp,$(FLOW_ROUTE_IN),$(PNR_VERSION) $(TOOL_THREADS) $(FLOW_EXTRACT_VERSION))

$(FLOW_DB)/7_route.odb: $(FLOW_STAMPS)/route.stamp
	@$(call flow_stage,flow/route.tcl,$(FLOW_LOGS)/7_route.log)

# Timing ECO on the routed design, which writes the final files
FLOW_ECO_IN := $(FLOW_DB)/7_route.odb flow/settings.tcl flow/eco.tcl flow/clock_balance.tcl flow/extract.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(FLOW_STAMPS)/eco.stamp: $(FLOW_ECO_IN) FORCE
	$(call flow_stamp,$(FLOW_ECO_IN),$(PNR_VERSION) $(TOOL_THREADS) $(FLOW_EXTRACT_VERSION))

$(FLOW_FINAL)/$(DESIGN).def: $(FLOW_STAMPS)/eco.stamp
	@$(call flow_stage,flow/eco.tcl,$(FLOW_LOGS)/8_eco.log)

# GDS, merged with the cells' and SRAMs' own layouts by KLayout
FLOW_GDS_IN := $(FLOW_FINAL)/$(DESIGN).def flow/gds.py $(FLOW_RUN_LEFS)
FLOW_CELL_GDS := $(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/gds/$(sram).gds)
$(FLOW_STAMPS)/gds.stamp: $(FLOW_GDS_IN) FORCE
	$(call flow_stamp,$(FLOW_GDS_IN),$(shell klayout -v 2>/dev/null))

$(FLOW_FINAL)/$(DESIGN).gds: $(FLOW_STAMPS)/gds.stamp
	@echo "writing $(@F)"
	@klayout -zz -r flow/gds.py -rd design_def=$(FLOW_FINAL)/$(DESIGN).def -rd out=$@ \
	  -rd tech=$(FLOW_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_RUN_LEFS)" \
	  -rd cells="$(FLOW_CELL_GDS)" > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@tail -4 $(FLOW_LOGS)/gds.log

# Floorplan and scan check on the final DEF
FLOW_CHECK_FINAL_IN := $(FLOW_FINAL)/$(DESIGN).def flow/settings.tcl flow/pin_plan.tsv scripts/check_floorplan.tcl \
  $(FLOW_REPORTS)/floorplan.txt $(FLOW_USED_SPARES)
$(FLOW_STAMPS)/check_final.stamp: $(FLOW_CHECK_FINAL_IN) FORCE
	$(call flow_stamp,$(FLOW_CHECK_FINAL_IN),$(shell openroad -version 2>/dev/null))

$(FLOW_STAMPS)/check_final.pass: $(FLOW_STAMPS)/check_final.stamp
	@rm -f $@
	@echo "running check_floorplan.tcl on the final DEF"
	@$(FLOW_ENV) FLOW_CHECK_DEF=$(FLOW_FINAL)/$(DESIGN).def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_final.log 2>&1 || { cat $(FLOW_REPORTS)/check_floorplan.txt; tail -3 $(FLOW_LOGS)/check_final.log; exit 1; }
	@grep -E "utilization|FAIL" $(FLOW_REPORTS)/check_floorplan.txt || true
	@touch $@

# Layout picture of the routed design, committed with the README
# It is drawn from the final DEF and reduced to 32 colours to keep the file
# small.
doc/layout.png: $(FLOW_FINAL)/$(DESIGN).def flow/picture.tcl
	@echo "drawing $@"
	@QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_FINAL)/$(DESIGN).def \
	  FLOW_PICTURE_OUT=$(FLOW_REPORTS)/layout_full.png $(FLOW_ENV) \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/layout_picture.log; exit 1; }
	@convert $(FLOW_REPORTS)/layout_full.png -colors 32 PNG8:$@

# Files that a stage writes beside its database
$(FLOW_DB)/5_detail.def: $(FLOW_DB)/5_detail.odb ;
$(FLOW_REPORTS)/floorplan.txt: $(FLOW_DB)/2_floorplan.odb ;

# Reports and checks at placement, in both modes
# The pass file is written only when every check of both modes passed.
FLOW_REPORTS_IN := $(FLOW_DB)/5_detail.odb flow/settings.tcl flow/report_place.tcl $(FLOW_SDC)
$(FLOW_STAMPS)/reports.stamp: $(FLOW_REPORTS_IN) FORCE
	$(call flow_stamp,$(FLOW_REPORTS_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_STAMPS)/reports.pass: $(FLOW_STAMPS)/reports.stamp
	@rm -f $@
	@$(call flow_stage,flow/report_place.tcl,$(FLOW_LOGS)/report_func.log,FLOW_REPORT_STAGE=5_detail FLOW_REPORT_MODE=func)
	@$(call flow_stage,flow/report_place.tcl,$(FLOW_LOGS)/report_shift.log,FLOW_REPORT_STAGE=5_detail FLOW_REPORT_MODE=shift)
	@cat $(FLOW_REPORTS)/5_detail_func.txt $(FLOW_REPORTS)/5_detail_shift.txt
	@touch $@

# Layout picture, drawn by OpenROAD from the DEF
FLOW_PICTURE_IN := $(FLOW_DB)/5_detail.def flow/settings.tcl flow/picture.tcl
$(FLOW_STAMPS)/picture.stamp: $(FLOW_PICTURE_IN) FORCE
	$(call flow_stamp,$(FLOW_PICTURE_IN),$(shell openroad -version 2>/dev/null))

$(FLOW_REPORTS)/5_detail.png: $(FLOW_STAMPS)/picture.stamp
	@echo "drawing $(@F)"
	@QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=5_detail $(FLOW_ENV) \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }

# Floorplan and scan check, by OpenROAD on the placed DEF
FLOW_CHECK_IN := $(FLOW_DB)/5_detail.def flow/settings.tcl flow/pin_plan.tsv scripts/check_floorplan.tcl \
  $(FLOW_REPORTS)/floorplan.txt $(FLOW_USED_SPARES)
$(FLOW_STAMPS)/check_floorplan.stamp: $(FLOW_CHECK_IN) FORCE
	$(call flow_stamp,$(FLOW_CHECK_IN),$(shell openroad -version 2>/dev/null))

$(FLOW_STAMPS)/check_floorplan.pass: $(FLOW_STAMPS)/check_floorplan.stamp
	@rm -f $@
	@echo "running check_floorplan.tcl"
	@$(FLOW_ENV) FLOW_CHECK_DEF=$(FLOW_DB)/5_detail.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan.log 2>&1 || { cat $(FLOW_REPORTS)/check_floorplan.txt; tail -3 $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	@cat $(FLOW_REPORTS)/check_floorplan.txt
	@touch $@

# Equivalence of the last netlist with the RTL
# The check runs in the real path of its folder, with its inputs one folder
# below, as the checker refuses links and inputs beside its job.
FLOW_EQ := $(FLOW_BUILD)/eq
FLOW_EQ_IN := $(FLOW_DB)/5_detail.odb $(FLOW_BUILD)/synth/$(DESIGN).v flow/settings.tcl \
  flow/eq_netlist.tcl $(EQUIV_JOB_TEMPLATE)
$(FLOW_STAMPS)/equivalence.stamp: $(FLOW_EQ_IN) FORCE
	$(call flow_stamp,$(FLOW_EQ_IN),$(SYNTH_VERSION) $(EQUIV_VERSION) $(PNR_VERSION))

$(FLOW_STAMPS)/equivalence.pass: $(FLOW_STAMPS)/equivalence.stamp
	@rm -rf $@ $(FLOW_EQ)
	@mkdir -p $(FLOW_EQ)/in $(FLOW_LOGS)
	@echo "writing the netlist and the reference"
	@$(call flow_stage,flow/eq_netlist.tcl,$(FLOW_LOGS)/eq_netlist.log,FLOW_EQ_STAGE=5_detail FLOW_EQ_NETLIST=$(FLOW_EQ)/in/netlist.v)
	$(call EQUIV_REF_RUN,$(FLOW_EQ)/in/reference.v,$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS),$(FLOW_RTL_COPY)) \
	  > $(FLOW_LOGS)/eq_reference.log 2>&1 || { tail -20 $(FLOW_LOGS)/eq_reference.log; exit 1; }
	cp -r $(FLOW_BUILD)/synth/hints $(FLOW_EQ)/in/hints
	$(call EQUIV_JOB,$(EQUIV_JOB_TEMPLATE),$(FLOW_EQ)/job.yaml,$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS))
	@echo "proving the netlist equal to the RTL"
	($(call EQUIV_RUN,$(realpath $(FLOW_BUILD))/eq,job.yaml)) > $(FLOW_LOGS)/equivalence.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/equivalence.log; exit 1; }
	@tail -3 $(FLOW_LOGS)/equivalence.log
	@touch $@

# Hand-off views for chip integration
# The views are written from the layout that the final folder holds, whichever
# run made it, so they never start the flow. Run flow-final first, or copy a
# routed layout there. The GDS stays where the flow writes it.
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_VIEW_SLOW := ss_100C_1v60
FLOW_VIEW_FAST := ff_n40C_1v95
FLOW_VIEW_CORNERS := $(FLOW_VIEW_SLOW) $(FLOW_VIEW_FAST)
FLOW_VIEW_MODES := func shift
FLOW_VIEW_FILES := $(FLOW_VIEWS)/$(DESIGN).lef $(FLOW_VIEWS)/$(DESIGN).v \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/$(DESIGN)_$(corner).lib \
  $(FLOW_VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(FLOW_VIEW_MODES),$(FLOW_VIEWS)/$(DESIGN)_$(mode).sdc)
FLOW_LAYOUT_FILES := $(addprefix $(FLOW_FINAL)/$(DESIGN),.odb .def .gds .v \
  $(foreach corner,$(FLOW_VIEW_CORNERS),_$(corner).spef))

.PHONY: views views-check handoff
views: $(FLOW_VIEW_FILES)

# Final layout, hashed as it stands
$(FLOW_STAMPS)/layout.stamp: FORCE
	@for file in $(FLOW_LAYOUT_FILES); do \
	  test -f $$file || { echo "no final layout: $$file is missing (make flow-final)"; exit 1; }; done
	$(call flow_stamp,$(FLOW_LAYOUT_FILES),)

# Timing model and SPEF, one session a corner
# With both corners loaded, the fast model takes the slow corner's delays. The
# slow corner's session also writes the abstract and the netlist.
FLOW_VIEWS_IN := $(FLOW_STAMPS)/layout.stamp flow/settings.tcl flow/views.tcl \
  constraints/$(DESIGN)_func.sdc $(FLOW_RUN_LIBS) $(FLOW_RUN_LEFS)
$(FLOW_STAMPS)/views.stamp: $(FLOW_VIEWS_IN) FORCE
	$(call flow_stamp,$(FLOW_VIEWS_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_VIEWS)/$(DESIGN)_%.lib: $(FLOW_STAMPS)/views.stamp
	@$(call flow_stage,flow/views.tcl,$(FLOW_LOGS)/views_$*.log,FLOW_VIEW_CORNER=$*)

$(FLOW_VIEWS)/$(DESIGN)_%.spef: $(FLOW_VIEWS)/$(DESIGN)_%.lib ;
$(FLOW_VIEWS)/$(DESIGN).lef $(FLOW_VIEWS)/$(DESIGN).v: $(FLOW_VIEWS)/$(DESIGN)_$(FLOW_VIEW_SLOW).lib ;

# Constraints of both modes, as read on the final layout at both corners
FLOW_VIEWS_SDC_IN := $(FLOW_STAMPS)/views.stamp $(FLOW_SDC)
$(FLOW_STAMPS)/views_sdc.stamp: $(FLOW_VIEWS_SDC_IN) FORCE
	$(call flow_stamp,$(FLOW_VIEWS_SDC_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(FLOW_VIEWS)/$(DESIGN)_%.sdc: $(FLOW_STAMPS)/views_sdc.stamp \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/$(DESIGN)_$(corner).spef)
	@$(call flow_stage,flow/views.tcl,$(FLOW_LOGS)/views_$*.log,FLOW_VIEW_MODE=$*)

# Checks of the views
# The pin check is first shown to fail on a LEF with one pin moved. Each
# Liberty file is compared with the layout's own timing of the same ports, and
# every view is read back in a session of its own.
VIEWS_CHECK := $(FLOW_REPORTS)/views
VIEWS_READ_STEPS := lef $(addprefix lib_,$(FLOW_VIEW_CORNERS)) $(addprefix sdc_,$(FLOW_VIEW_MODES))
views-check: views
	@mkdir -p $(VIEWS_CHECK) $(FLOW_LOGS)
	@echo "checking the pin check on tests/cases/lef_pins"
	@python3 scripts/lef_pins.py --macro lef_pins_case tests/cases/lef_pins/case.def \
	  tests/cases/lef_pins/case.lef > $(VIEWS_CHECK)/lef_pins_case.txt \
	  || { cat $(VIEWS_CHECK)/lef_pins_case.txt; exit 1; }
	@if python3 scripts/lef_pins.py --macro lef_pins_case tests/cases/lef_pins/case.def \
	  tests/cases/lef_pins/case_moved.lef > $(VIEWS_CHECK)/lef_pins_case_moved.txt; then \
	  echo "lef pins: FAIL the check passed a LEF with a moved pin"; exit 1; fi
	@echo "the moved pin fails, as it must: $$(tail -1 $(VIEWS_CHECK)/lef_pins_case_moved.txt)"
	@echo "comparing the LEF pins with the final DEF"
	@python3 scripts/lef_pins.py $(FLOW_FINAL)/$(DESIGN).def $(FLOW_VIEWS)/$(DESIGN).lef > $(VIEWS_CHECK)/lef_pins.txt \
	  || { cat $(VIEWS_CHECK)/lef_pins.txt; exit 1; }
	@tail -1 $(VIEWS_CHECK)/lef_pins.txt
	@for corner in $(FLOW_VIEW_CORNERS); do for step in layout model; do \
	  $(call flow_stage,scripts/liberty_ports.tcl,$(FLOW_LOGS)/liberty_ports_$${corner}_$$step.log,VIEWS_CHECK_DIR=$(VIEWS_CHECK) LIBERTY_PORTS_CORNER=$$corner LIBERTY_PORTS_STEP=$$step) \
	  || exit 1; done; tail -1 $(VIEWS_CHECK)/liberty_ports_$$corner.txt; done
	@rm -f $(VIEWS_CHECK)/views_read.txt
	@for step in $(VIEWS_READ_STEPS); do \
	  $(call flow_stage,scripts/views_read.tcl,$(FLOW_LOGS)/views_read_$$step.log,VIEWS_CHECK_DIR=$(VIEWS_CHECK) VIEWS_READ_STEP=$$step) \
	  || exit 1; done
	@cat $(VIEWS_CHECK)/views_read.txt

# Views, their checks and the timing per domain pair, from the final layout
# The table is timed with the views' own SPEF of each corner and written
# beside the views.
handoff: views-check
	@echo "running domain_timing.tcl with the views' SPEF"
	@$(FLOW_ENV) LAYOUT_SPEF_DIR=$(FLOW_VIEWS) DOMAIN_TIMING_TABLE=$(FLOW_VIEWS)/$(DESIGN)_domain_timing.txt \
	  tclsh scripts/domain_timing.tcl
