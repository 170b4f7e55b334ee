# Functional ECO on the released layout
# A later change of function is made as an ECO on the routed database of the
# release: make ECO=eco2 eco applies the patches in eco/eco2/ to a copy of the
# sources, copies the changed registers' cones into the final database and
# routes only the nets whose pins changed. The ECO's sign-off configuration is
# signoff/gunnera_sas_ECO.toml. Without ECO, none of these rules is defined.
# ECO 2's patches in eco/eco2/ apply to release 2.0's sources, which rtl/
# holds at commit 43dbdae; release 3.0's rtl/ holds them folded in.

ECO ?=
ifneq ($(ECO),)
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_STAMPS := $(ECO_BUILD)/eco_stamps
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/* tests/cases/*.svh))

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# Patched copy of the design and testbench
# The patches apply in name order to a copy of rtl/, tb/, tests/cases/ and
# design.json. The copy's design.json then names the copied files, so that the
# sign-off configuration of the ECO reads the patched sources and not the
# released ones.
$(ECO_STAMPS)/src.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call flow_stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.stamp
	@echo "applying $(notdir $(ECO_PATCHES)) to a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/tests
	@cp -r rtl tb design.json $(ECO_SRC).new/
	@cp -r tests/cases $(ECO_SRC).new/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$$patch || exit 1; done
	@sed -i -e 's#"\(rtl\|tb\|tests\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC).new/design.json
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

# Synthesis of the patched RTL
# The release's synthesis script and settings run on the copy, in the ECO's own
# build folder. The rule is left to the flow's when make runs for that folder.
# The rules below are left out when make runs for the ECO's folder, where the
# flow's own rules serve.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" $@

$(ECO_BUILD)/lib/%.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(ECO_BUILD)/lef/%.lef: $(FLOW_BUILD)/lef/%.lef
	@mkdir -p $(@D)
	cp $< $@

ECO_RUN_LIBS := $(foreach sram,$(FLOW_SRAMS),$(ECO_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
ECO_RUN_LEFS := $(foreach sram,$(FLOW_SRAMS),$(ECO_BUILD)/lef/$(sram).lef)

# Registers whose next state or enable the patch changes
ECO_COMPARE := $(ECO_BUILD)/compare
ECO_COMPARE_IN := $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_BUILD)/synth/$(DESIGN).v \
  $(NETLIST_COMPARE_JOB) tools/eco_points.py flow/eco_pair.py
$(ECO_STAMPS)/compare.stamp: $(ECO_COMPARE_IN) FORCE
	$(call flow_stamp,$(ECO_COMPARE_IN),$(EQUIV_VERSION) $(TOOL_THREADS))

$(ECO_BUILD)/points.txt: $(ECO_STAMPS)/compare.stamp
	@rm -rf $(ECO_COMPARE) $@ && mkdir -p $(ECO_COMPARE)/in $(ECO_BUILD)/logs
	@python3 flow/eco_pair.py $(FLOW_SLOW_LIB) $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_COMPARE)/in
	@mv $(ECO_COMPARE)/in/state_changes.txt $(ECO_BUILD)/state_changes.txt
	@$(call EQUIV_JOB,$(NETLIST_COMPARE_JOB),$(ECO_COMPARE)/job.yaml,$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS))
	@echo "comparing the patched netlist with the released one"
	@($(call NETLIST_COMPARE_RUN,$(realpath $(ECO_BUILD))/compare)) > $(ECO_BUILD)/logs/compare.log 2>&1
	@$(NETLIST_COMPARE_POINTS) $(ECO_COMPARE)/report.json > $@.new \
	  || { tail -5 $(ECO_BUILD)/logs/compare.log; exit 1; }
	@mv $@.new $@
	@head -1 $@

# Gate outputs of the patched netlist that a released net computes alike
# Candidates come from a simulation of both netlists on random values, and
# the register comparison proves them through an output port for each.
ECO_MATCH := $(ECO_BUILD)/match
ECO_MATCH_IN := $(ECO_BUILD)/points.txt flow/eco_match.py flow/eco_pair.py $(NETLIST_COMPARE_JOB) tools/eco_points.py \
  $(FLOW_FINAL)/$(DESIGN).v
$(ECO_STAMPS)/match.stamp: $(ECO_MATCH_IN) FORCE
	$(call flow_stamp,$(ECO_MATCH_IN) $(ECO_COMPARE)/in/released.v $(ECO_COMPARE)/in/patched.v,$(EQUIV_VERSION) $(TOOL_THREADS))

$(ECO_BUILD)/equal_nets.txt: $(ECO_STAMPS)/match.stamp
	@rm -rf $(ECO_MATCH) $@ && mkdir -p $(ECO_MATCH)
	@python3 flow/eco_match.py prepare $(FLOW_SLOW_LIB) $(ECO_COMPARE)/in/released.v $(ECO_COMPARE)/in/patched.v \
	  $(FLOW_FINAL)/$(DESIGN).v $(ECO_MATCH)
	@$(call EQUIV_JOB,$(NETLIST_COMPARE_JOB),$(ECO_MATCH)/job.yaml,$(FLOW_SLOW_LIB) $(FLOW_SRAM_LIBS))
	@echo "proving the candidates equal"
	@($(call NETLIST_COMPARE_RUN,$(realpath $(ECO_BUILD))/match)) > $(ECO_BUILD)/logs/match.log 2>&1
	@$(NETLIST_COMPARE_POINTS) --ports eco_match_ $(ECO_MATCH)/report.json $(ECO_COMPARE)/report.json > $(ECO_MATCH)/differing.txt \
	  || { tail -5 $(ECO_BUILD)/logs/match.log; exit 1; }
	@python3 flow/eco_match.py finish $(ECO_MATCH) $(ECO_MATCH)/differing.txt $@

# Layout stages of the ECO, with their logs
# $(call eco_stage,script,log,variables)
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_HOOKS=$(PNR_HOOKS)
eco_stage = mkdir -p $(ECO_BUILD)/db $(ECO_BUILD)/reports $(ECO_BUILD)/logs && echo "running $(notdir $(1))" && \
  $(ECO_ENV) $(3) $(call PNR_RUN,$(1),$(2)) > /dev/null || { tail -30 $(2); exit 1; }

# Fan-in cones of the changed registers, from the patched netlist
ECO_CONE_IN := $(ECO_BUILD)/points.txt $(ECO_BUILD)/synth/$(DESIGN).v flow/settings.tcl \
  flow/eco_cone.tcl $(ECO_RUN_LIBS) $(ECO_RUN_LEFS)
$(ECO_STAMPS)/cone.stamp: $(ECO_CONE_IN) FORCE
	$(call flow_stamp,$(ECO_CONE_IN),$(PNR_VERSION) $(TOOL_THREADS))

$(ECO_BUILD)/cone.tcl: $(ECO_STAMPS)/cone.stamp
	@$(call eco_stage,flow/eco_cone.tcl,$(ECO_BUILD)/logs/cone.log,ECO_NETLIST=$(ECO_BUILD)/synth/$(DESIGN).v \
	  ECO_POINTS=$(ECO_BUILD)/points.txt ECO_STATE_CHANGES=$(ECO_BUILD)/state_changes.txt ECO_CONE=$@)
	@grep -E "^cone (cells|inputs)" $(ECO_BUILD)/logs/cone.log

# Size of the change, measured on the cones without changing the layout
$(ECO_BUILD)/reports/size.txt: $(ECO_BUILD)/cone.tcl $(ECO_BUILD)/equal_nets.txt $(FLOW_FINAL)/$(DESIGN).def flow/eco_function.tcl
	@$(call eco_stage,flow/eco_function.tcl,$(ECO_BUILD)/logs/eco_size.log,ECO_BASE=$(FLOW_FINAL) \
	  ECO_NAME=$(ECO) ECO_CONE=$(ECO_BUILD)/cone.tcl ECO_EQUAL_NETS=$(ECO_BUILD)/equal_nets.txt ECO_DRY_RUN=1)
	@grep "^ECO_FIGURE" $(ECO_BUILD)/logs/eco_size.log | cut -d' ' -f2- > $@
	@cat $@

.PHONY: eco-size
eco-size: $(ECO_BUILD)/reports/size.txt

# The cones copied into the released layout, placed and routed
# The released database is the flow's final one, which make rebuilds first.
ECO_BASE_FILES := $(addprefix $(FLOW_FINAL)/$(DESIGN),.odb .def $(foreach corner,$(FLOW_VIEW_CORNERS),_$(corner).spef))
ECO_FUNCTION_IN := $(ECO_BUILD)/cone.tcl $(ECO_BUILD)/equal_nets.txt flow/settings.tcl flow/eco_function.tcl flow/extract.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(ECO_STAMPS)/function.stamp: $(FLOW_FINAL)/$(DESIGN).def $(ECO_FUNCTION_IN) FORCE
	$(call flow_stamp,$(ECO_BASE_FILES) $(ECO_FUNCTION_IN),$(PNR_VERSION) $(TOOL_THREADS) $(FLOW_EXTRACT_VERSION))

$(ECO_BUILD)/db/7_change.odb: $(ECO_STAMPS)/function.stamp
	@$(call eco_stage,flow/eco_function.tcl,$(ECO_BUILD)/logs/7_eco_function.log,ECO_BASE=$(FLOW_FINAL) \
	  ECO_NAME=$(ECO) ECO_CONE=$(ECO_BUILD)/cone.tcl ECO_EQUAL_NETS=$(ECO_BUILD)/equal_nets.txt)
	@grep -E "^(cone cells|patched nets|cells removed|cells added|nets to route)" $(ECO_BUILD)/logs/7_eco_function.log

# Setup and hold repair on the routed change, with a margin
ECO_REPAIR_IN := $(ECO_BUILD)/db/7_change.odb flow/settings.tcl flow/eco_repair.tcl flow/extract.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(ECO_STAMPS)/repair.stamp: $(ECO_REPAIR_IN) FORCE
	$(call flow_stamp,$(ECO_REPAIR_IN),$(PNR_VERSION) $(TOOL_THREADS) $(FLOW_EXTRACT_VERSION))

$(ECO_BUILD)/db/7_route.odb: $(ECO_STAMPS)/repair.stamp
	@$(call eco_stage,flow/eco_repair.tcl,$(ECO_BUILD)/logs/7_eco_repair.log)
	@grep -E "^nets to route" $(ECO_BUILD)/logs/7_eco_repair.log

# Antennas, fill and the final layout
# The release's ECO stage would trim the clock trees, which the ECO keeps.
ECO_TIMING_IN := $(ECO_BUILD)/db/7_route.odb flow/settings.tcl flow/eco_final.tcl flow/eco_clock_fix.tcl flow/extract.tcl \
  constraints/$(DESIGN)_func.sdc $(PNR_HOOKS)
$(ECO_STAMPS)/eco.stamp: $(ECO_TIMING_IN) FORCE
	$(call flow_stamp,$(ECO_TIMING_IN),$(PNR_VERSION) $(TOOL_THREADS) $(FLOW_EXTRACT_VERSION))

$(ECO_BUILD)/final/$(DESIGN).def: $(ECO_STAMPS)/eco.stamp
	@$(call eco_stage,flow/eco_final.tcl,$(ECO_BUILD)/logs/8_eco.log,ECO_NAME=$(ECO))

# GDS of the ECO's layout
ECO_GDS_IN := $(ECO_BUILD)/final/$(DESIGN).def flow/gds.py $(ECO_RUN_LEFS)
$(ECO_STAMPS)/gds.stamp: $(ECO_GDS_IN) FORCE
	$(call flow_stamp,$(ECO_GDS_IN),$(shell klayout -v 2>/dev/null))

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_STAMPS)/gds.stamp
	@echo "writing $(ECO)/final/$(@F)"
	@klayout -zz -r flow/gds.py -rd design_def=$(ECO_BUILD)/final/$(DESIGN).def -rd out=$@ \
	  -rd tech=$(FLOW_PLATFORM)/sky130hd.lyt \
	  -rd lefs="$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ECO_RUN_LEFS)" \
	  -rd cells="$(FLOW_CELL_GDS)" > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -4 $(ECO_BUILD)/logs/gds.log

# Floorplan and scan check on the ECO's final DEF
ECO_CHECK_IN := $(ECO_BUILD)/final/$(DESIGN).def flow/settings.tcl scripts/check_floorplan.tcl \
  $(FLOW_REPORTS)/floorplan.txt
$(ECO_STAMPS)/check_final.stamp: $(ECO_CHECK_IN) FORCE
	$(call flow_stamp,$(ECO_CHECK_IN),$(shell openroad -version 2>/dev/null))

$(ECO_STAMPS)/check_final.pass: $(ECO_STAMPS)/check_final.stamp
	@rm -f $@
	@mkdir -p $(ECO_BUILD)/reports
	@cp $(FLOW_REPORTS)/floorplan.txt $(ECO_BUILD)/reports/floorplan.txt
	@echo "running check_floorplan.tcl on the ECO's final DEF"
	@$(ECO_ENV) FLOW_CHECK_DEF=$(ECO_BUILD)/final/$(DESIGN).def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(ECO_BUILD)/logs/check_final.log 2>&1 || { cat $(ECO_BUILD)/reports/check_floorplan.txt; tail -3 $(ECO_BUILD)/logs/check_final.log; exit 1; }
	@grep -E "utilization|FAIL" $(ECO_BUILD)/reports/check_floorplan.txt || true
	@touch $@

# Layout picture of the ECO, in place of the release's
# It is drawn here and not by the flow's rule, which would run the flow in the
# ECO's folder.
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/$(DESIGN).def flow/picture.tcl
	@echo "drawing doc/layout.png from the ECO's layout"
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	@QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(ECO_BUILD)/final/$(DESIGN).def \
	  FLOW_PICTURE_OUT=$(ECO_BUILD)/reports/layout_full.png $(ECO_ENV) \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/layout_picture.log; exit 1; }
	@convert $(ECO_BUILD)/reports/layout_full.png -colors 32 PNG8:doc/layout.png

# Removed cells into the frozen table of the ECO's sign-off configuration
.PHONY: eco-except
eco-except: $(ECO_BUILD)/final/$(DESIGN).def
	python3 flow/frozen_except.py $(ECO_SIGNOFF_CONFIG) $(FLOW_FINAL)/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def

.PHONY: eco eco-synth
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v
eco: $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_STAMPS)/check_final.pass

endif

# Hand-off views of the ECO's layout
# The views, their checks and the timing per domain pair are written from the
# ECO's final folder by the flow's own rules, into build/ECO/views. Only
# these targets may run make for the ECO's folder: the flow's other targets
# there would run the released flow into it.
.PHONY: eco-views eco-handoff
eco-views: eco
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) views

eco-handoff: eco
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) handoff

# Testbench of the ECO, on the patched copy
.PHONY: eco-bench eco-signoff
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(ECO)_bench

# Sign-off of the ECO and the project's scripts on its layout and patched RTL
# The ECO writes its own chain report, since added and removed registers
# change the chains' lengths.
ECO_SCAN_SHIFT_ENV = FLOW_BUILD=$(ECO_BUILD) SCAN_SHIFT_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt \
  SCAN_SHIFT_LIST=$(OWN_SIM_BUILD)/$(ECO)_scan_shift/files.f \
  SCAN_SHIFT_SIM="$(call SIM_LIST_RUN,$(OWN_SIM_BUILD)/$(ECO)_scan_shift/files.f,tb_scan_shift) $(SIM_NETLIST_OPTIONS)"
ECO_RESET_X_ENV = RESET_X_REPLACE="$(wildcard $(ECO_SRC)/rtl/*.sv)" RESET_X_LIST=$(OWN_SIM_BUILD)/$(ECO)_reset_x/files.f \
  RESET_X_SIM="$(call SIM_LIST_RUN,$(OWN_SIM_BUILD)/$(ECO)_reset_x/files.f,tb_reset_x)"
eco-signoff: eco
	@status=0; \
	echo "signing off $(ECO)"; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	echo "running clock_report.tcl on $(ECO)"; \
	$(ECO_ENV) tclsh scripts/clock_report.tcl || status=1; \
	echo "running domain_timing.tcl on $(ECO)"; \
	$(ECO_ENV) tclsh scripts/domain_timing.tcl || status=1; \
	echo "running scan_shift.tcl on $(ECO)"; \
	$(ECO_SCAN_SHIFT_ENV) tclsh scripts/scan_shift.tcl || status=1; \
	echo "running reset_x.tcl on $(ECO)"; \
	$(ECO_RESET_X_ENV) tclsh scripts/reset_x.tcl || status=1; \
	exit $$status

endif
