# Tools of the Gunnera-SAS flow

ifndef TOOLS_MK
TOOLS_MK := 1

# Threads
# Every tool gives the same result at a fixed thread count, so the count is
# pinned here and not taken from the machine.
TOOL_THREADS := 8

# Versions, which enter the stage stamps
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Synthesis
# tools/synth.tcl reads its inputs from the SYNTH_* variables of the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# Place and route
# $(call PNR_RUN,script,log) runs one stage script in batch.
PNR_RUN = laypnr -threads $(TOOL_THREADS) -no_splash -exit -log $(2) $(1)
# The layout scripts source this file for options of the tool's own.
PNR_HOOKS := tools/pnr_hooks.tcl

# Equivalence
# The reference is the RTL as word-level cells, without the scan outputs,
# which the RTL ties low and the stitched netlist drives. $(call EQUIV_REF_RUN,
# out,liberty files,sources) writes it with its list of black boxes.
EQUIV_JOB_TEMPLATE := tools/eqcheck_job.yaml.in
EQUIV_REF_RUN = gatesyn ref --top $(DESIGN) --threads $(TOOL_THREADS) \
  $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out --findings $(1).found -o $(1) $(3)
# $(call EQUIV_JOB,template,job,liberty files) fills in the job file.
EQUIV_JOB = sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@THREADS@|$(TOOL_THREADS)|g" \
  -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(3),'$(lib)')))]|g" $(1) > $(2)
# $(call EQUIV_RUN,folder,job) proves the job in its folder, which must be a
# real path with the inputs one folder below.
EQUIV_RUN = cd $(1) && eqcheck --config $(2)

# Register-by-register comparison of the released and a patched netlist
# $(call NETLIST_COMPARE_RUN,folder) compares in/released.v with in/patched.v
# in that folder, which must be a real path, and writes report.json there. The
# checker ends with exit 2 when points differ, so the run never fails the
# rule: NETLIST_COMPARE_POINTS reads the report, lists the changed registers
# and fails on anything else.
NETLIST_COMPARE_JOB := tools/eco_compare_job.yaml.in
NETLIST_COMPARE_RUN = cd $(1) && { eqcheck --config job.yaml; echo "comparison exit $$?"; }
NETLIST_COMPARE_POINTS = python3 tools/eco_points.py

# Simulation
SIM_RUN = poppy sim
SIM_THREADS := $(TOOL_THREADS)
# $(call SIM_LIST_RUN,file list,top) runs a testbench in four states from an
# unknown start, with the sources and defines of its file list.
SIM_LIST_RUN = $(SIM_RUN) --threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1 -f $(1) --top $(2)
# Netlists run with the cells' functional models, without their timing paths
# and checks.
SIM_NETLIST_OPTIONS = -nospecify

empty :=
space := $(empty) $(empty)
comma := ,

endif
