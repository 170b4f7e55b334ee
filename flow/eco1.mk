# First functional ECO on the released layout

ECO1 := eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/$(ECO1)/*.patch))
ECO1_STAMPS := $(ECO1_BUILD)/eco_stamps
ECO1_BASE := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/cases/*.svh))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/design.json

# Patched copy of the design and testbench
# The patches apply in name order to a copy of rtl/, tb/, tests/cases/ and
# design.json. The copy's design.json then names the copied files, so that the
# sign-off configuration of the ECO reads the patched sources and not the
# released ones.
$(ECO1_STAMPS)/src.stamp: $(ECO1_BASE) $(ECO1_PATCHES) FORCE
	$(call flow_stamp,$(ECO1_BASE) $(ECO1_PATCHES),)

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src.stamp
	@echo "applying $(notdir $(ECO1_PATCHES)) to a copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new/tests
	@cp -r rtl tb design.json $(ECO1_SRC).new/
	@cp -r tests/cases $(ECO1_SRC).new/tests/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC).new -i $(CURDIR)/$$patch || exit 1; done
	@sed -i -e 's#"\(rtl\|tb\|tests\)/#"$(ECO1_SRC)/\1/#' $(ECO1_SRC).new/design.json
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)

# Synthesis of the patched RTL
# The release's synthesis script and settings run on the copy, in the ECO's own
# build folder. The rule is left to the flow's when make runs for that folder.
# The rules below are left out when make runs for the ECO's folder, where the
# flow's own rules serve.
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ifneq ($(FLOW_BUILD),$(ECO1_BUILD))
$(ECO1_BUILD)/synth/$(DESIGN).v: $(ECO1_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) FLOW_RTL="$(ECO1_RTL)" $@

$(ECO1_BUILD)/lib/%.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(ECO1_BUILD)/lef/%.lef: $(FLOW_BUILD)/lef/%.lef
	@mkdir -p $(@D)
	cp $< $@

ECO1_RUN_LIBS := $(foreach sram,$(FLOW_SRAMS),$(ECO1_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
ECO1_RUN_LEFS := $(foreach sram,$(FLOW_SRAMS),$(ECO1_BUILD)/lef/$(sram).lef)

# Registers whose next state or enable the patch changes
ECO1_COMPARE := $(ECO1_BUILD)/compare
ECO1_COMPARE_IN := $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO1_BUILD)/synth/$(DESIGN).v \
  $(NETLIST_COMPARE_JOB) tools/eco_points.py
$(ECO1_STAMPS)/compare.stamp: $(ECO1_COMPARE_IN) FORCE
	$(call flow_stamp,$(ECO1_COMPARE_IN),$(EQUIV_VERSION) $(TOOL_THREADS))

$(ECO1_BUILD)/points.txt: $(ECO1_STAMPS)/compare.stamp
	@rm -rf $(ECO1_COMPARE) $@ && mkdir -p $(ECO1_COMPARE)/in $(ECO1_BUILD)/logs
	@cp $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO1_COMPARE)/in/released.v
	@cp $(ECO1_BUILD)/synth/$(DESIGN).v $(ECO1_COMPARE)/in/patched.v
	@$(call EQUIV_JOB,$(NETLIST_COMPARE_JOB),$(ECO1_COMPARE)/job.yaml,$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS))
	@echo "comparing the patched netlist with the released one"
	@($(call NETLIST_COMPARE_RUN,$(realpath $(ECO1_BUILD))/compare)) > $(ECO1_BUILD)/logs/compare.log 2>&1
	@$(NETLIST_COMPARE_POINTS) $(ECO1_COMPARE)/report.json > $@.new \
	  || { tail -5 $(ECO1_BUILD)/logs/compare.log; exit 1; }
	@mv $@.new $@
	@head -1 $@

# Layout stages of the ECO, with their logs
# $(call eco1_stage,script,log,variables)
ECO1_ENV = FLOW_BUILD=$(ECO1_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_HOOKS=$(PNR_HOOKS)
eco1_stage = mkdir -p $(ECO1_BUILD)/db $(ECO1_BUILD)/reports $(ECO1_BUILD)/logs && echo "running $(notdir $(1))" && \
  $(ECO1_ENV) $(3) $(call PNR_RUN,$(1),$(2)) > /dev/null || { tail -30 $(2); exit 1; }

# Fan-in cones of the changed registers, from the patched netlist
ECO1_CONE_IN := $(ECO1_BUILD)/points.txt $(ECO1_BUILD)/synth/$(DESIGN).v flow/settings.tcl \
  flow/eco_cone.tcl $(ECO1_RUN_LIBS) $(ECO1_RUN_LEFS)
$(ECO1_STAMPS)/cone.stamp: $(ECO1_CONE_IN) FORCE
	$(call flow_stamp,$(ECO1_CONE_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(ECO1_BUILD)/cone.tcl: $(ECO1_STAMPS)/cone.stamp
	@$(call eco1_stage,flow/eco_cone.tcl,$(ECO1_BUILD)/logs/cone.log,ECO_NETLIST=$(ECO1_BUILD)/synth/$(DESIGN).v \
	  ECO_POINTS=$(ECO1_BUILD)/points.txt ECO_CONE=$@)
	@grep -E "^cone (cells|inputs)" $(ECO1_BUILD)/logs/cone.log

# Size of the change, measured on the cones without changing the layout
$(ECO1_BUILD)/reports/size.txt: $(ECO1_BUILD)/cone.tcl $(FLOW_FINAL)/$(DESIGN).def flow/eco_function.tcl
	@$(call eco1_stage,flow/eco_function.tcl,$(ECO1_BUILD)/logs/eco_size.log,ECO_BASE=$(FLOW_FINAL) \
	  ECO_NAME=$(ECO1) ECO_CONE=$(ECO1_BUILD)/cone.tcl ECO_DRY_RUN=1)
	@grep "^ECO_FIGURE" $(ECO1_BUILD)/logs/eco_size.log | cut -d' ' -f2- > $@
	@cat $@

.PHONY: eco1-size
eco1-size: $(ECO1_BUILD)/reports/size.txt

# The cones copied into the released layout, placed and routed
# The released database is the flow's final one, which make rebuilds first.
ECO1_BASE_FILES := $(addprefix $(FLOW_FINAL)/$(DESIGN),.odb .def $(foreach corner,$(FLOW_VIEW_CORNERS),_$(corner).spef))
ECO1_FUNCTION_IN := $(ECO1_BUILD)/cone.tcl flow/settings.tcl flow/eco_function.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(ECO1_STAMPS)/function.stamp: $(FLOW_FINAL)/$(DESIGN).def $(ECO1_FUNCTION_IN) FORCE
	$(call flow_stamp,$(ECO1_BASE_FILES) $(ECO1_FUNCTION_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(ECO1_BUILD)/db/7_change.odb: $(ECO1_STAMPS)/function.stamp
	@$(call eco1_stage,flow/eco_function.tcl,$(ECO1_BUILD)/logs/7_eco_function.log,ECO_BASE=$(FLOW_FINAL) \
	  ECO_NAME=$(ECO1) ECO_CONE=$(ECO1_BUILD)/cone.tcl)
	@grep -E "^(cone cells|cells removed|cells added|nets to route)" $(ECO1_BUILD)/logs/7_eco_function.log

# Setup and hold repair on the routed change, with a margin
ECO1_REPAIR_IN := $(ECO1_BUILD)/db/7_change.odb flow/settings.tcl flow/eco_repair.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(ECO1_STAMPS)/repair.stamp: $(ECO1_REPAIR_IN) FORCE
	$(call flow_stamp,$(ECO1_REPAIR_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(ECO1_BUILD)/db/7_route.odb: $(ECO1_STAMPS)/repair.stamp
	@$(call eco1_stage,flow/eco_repair.tcl,$(ECO1_BUILD)/logs/7_eco_repair.log)
	@grep -E "^nets to route" $(ECO1_BUILD)/logs/7_eco_repair.log

# Timing repair, antennas and fill, by the release's own ECO stage
ECO1_ECO_IN := $(ECO1_BUILD)/db/7_route.odb flow/settings.tcl flow/eco.tcl constraints/$(DESIGN)_func.sdc \
  $(PNR_HOOKS)
$(ECO1_STAMPS)/eco.stamp: $(ECO1_ECO_IN) FORCE
	$(call flow_stamp,$(ECO1_ECO_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(ECO1_BUILD)/final/$(DESIGN).def: $(ECO1_STAMPS)/eco.stamp
	@$(call eco1_stage,flow/eco.tcl,$(ECO1_BUILD)/logs/8_eco.log)

# GDS of the ECO's layout
ECO1_GDS_IN := $(ECO1_BUILD)/final/$(DESIGN).def flow/gds.py $(ECO1_RUN_LEFS)
$(ECO1_STAMPS)/gds.stamp: $(ECO1_GDS_IN) FORCE
	$(call flow_stamp,$(ECO1_GDS_IN),$(shell klayout -v 2>/dev/null))

$(ECO1_BUILD)/final/$(DESIGN).gds: $(ECO1_STAMPS)/gds.stamp
	@echo "writing $(ECO1)/final/$(@F)"
	@klayout -zz -r flow/gds.py -rd design_def=$(ECO1_BUILD)/final/$(DESIGN).def -rd out=$@ \
	  -rd tech=$(FLOW_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ECO1_RUN_LEFS)" \
	  -rd cells="$(FLOW_CELL_GDS)" > $(ECO1_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }
	@tail -4 $(ECO1_BUILD)/logs/gds.log

# Floorplan and scan check on the ECO's final DEF
ECO1_CHECK_IN := $(ECO1_BUILD)/final/$(DESIGN).def flow/settings.tcl scripts/check_floorplan.tcl \
  $(FLOW_REPORTS)/floorplan.txt
$(ECO1_STAMPS)/check_final.stamp: $(ECO1_CHECK_IN) FORCE
	$(call flow_stamp,$(ECO1_CHECK_IN),$(shell openroad -version 2>/dev/null))

$(ECO1_STAMPS)/check_final.pass: $(ECO1_STAMPS)/check_final.stamp
	@rm -f $@
	@mkdir -p $(ECO1_BUILD)/reports
	@cp $(FLOW_REPORTS)/floorplan.txt $(ECO1_BUILD)/reports/floorplan.txt
	@echo "running check_floorplan.tcl on the ECO's final DEF"
	@$(ECO1_ENV) FLOW_CHECK_DEF=$(ECO1_BUILD)/final/$(DESIGN).def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(ECO1_BUILD)/logs/check_final.log 2>&1 || { cat $(ECO1_BUILD)/reports/check_floorplan.txt; tail -3 $(ECO1_BUILD)/logs/check_final.log; exit 1; }
	@grep -E "utilization|FAIL" $(ECO1_BUILD)/reports/check_floorplan.txt || true
	@touch $@

# Layout picture of the ECO, in place of the release's
# It is drawn here and not by the flow's rule, which would run the flow in the
# ECO's folder.
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/final/$(DESIGN).def flow/picture.tcl
	@echo "drawing doc/layout.png from the ECO's layout"
	@mkdir -p $(ECO1_BUILD)/reports $(ECO1_BUILD)/logs
	@QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(ECO1_BUILD)/final/$(DESIGN).def \
	  FLOW_PICTURE_OUT=$(ECO1_BUILD)/reports/layout_full.png $(ECO1_ENV) \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO1_BUILD)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/logs/layout_picture.log; exit 1; }
	@convert $(ECO1_BUILD)/reports/layout_full.png -colors 32 PNG8:doc/layout.png

# Removed cells into the frozen table of the ECO's sign-off configuration
.PHONY: eco1-except
eco1-except: $(ECO1_BUILD)/final/$(DESIGN).def
	python3 flow/frozen_except.py $(ECO1_SIGNOFF_CONFIG) $(FLOW_FINAL)/$(DESIGN).def $(ECO1_BUILD)/final/$(DESIGN).def

.PHONY: eco1 eco1-synth
eco1-synth: $(ECO1_BUILD)/synth/$(DESIGN).v
eco1: $(ECO1_BUILD)/final/$(DESIGN).gds $(ECO1_STAMPS)/check_final.pass

endif

# Hand-off views of the ECO's layout
# The views, their checks and the timing per domain pair are written from the
# ECO's final folder by the flow's own rules, into build/eco1/views. Only
# these targets may run make for the ECO's folder: the flow's other targets
# there would run the released flow into it.
.PHONY: eco1-views eco1-handoff
eco1-views: eco1
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) views

eco1-handoff: eco1
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) handoff
