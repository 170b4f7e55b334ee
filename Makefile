# Gunnera-SAS build

DESIGN := gunnera_sas
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ECO1_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/eco1.mk
-include model/model.mk

.PHONY: all unit bench eco1-bench mutants early ci signoff signoff-slack clock-report domain-timing scan-shift \
  reset-x clean views eco1-clock-report eco1-domain-timing eco1-scan-shift eco1-reset-x
# views, views-check and handoff write and check the hand-off views for chip
# integration (rules in flow/flow.mk)

all: flow

# Unit testbenches of the small modules
unit:
	UNIT_BUILD_DIR=build/unit FOUR_STATE_SIM="$(SIM_RUN) --seed 1" tests/unit/run.sh

# Top-level testbench under sign-off, on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench, coverage and mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed design
early: $(FLOW_DB)/5_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DB)/5_detail.def --out $(SIGNOFF_OUT)/early

# Testbench of the first functional ECO, on the patched copy
eco1-bench: eco1-src
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_bench

# What CI runs on every landing
ci: mutants eco1-bench flow-ci early

# Full sign-off from a clean checkout
# The released layout is rebuilt, the first functional ECO is made on it, and
# each is signed off by its own configuration with the project's scripts on its
# own layout. Every check runs even when an earlier one fails, and the target
# fails if any did. The clock and domain reports read the final layout and its
# SPEF. SIGNOFF_FLAGS=--record writes the figures of both into
# runs/signoff.csv.
signoff: flow flow-final eco1
	@status=0; \
	echo "signing off the released layout"; \
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	echo "running clock_report.tcl"; \
	$(FLOW_ENV) tclsh scripts/clock_report.tcl || status=1; \
	echo "running domain_timing.tcl"; \
	$(FLOW_ENV) tclsh scripts/domain_timing.tcl || status=1; \
	echo "running scan_shift.tcl"; \
	$(SCAN_SHIFT_ENV) tclsh scripts/scan_shift.tcl || status=1; \
	echo "running reset_x.tcl"; \
	$(RESET_X_ENV) tclsh scripts/reset_x.tcl || status=1; \
	echo "signing off the first functional ECO"; \
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	echo "running clock_report.tcl on the ECO"; \
	$(ECO1_ENV) tclsh scripts/clock_report.tcl || status=1; \
	echo "running domain_timing.tcl on the ECO"; \
	$(ECO1_ENV) tclsh scripts/domain_timing.tcl || status=1; \
	echo "running scan_shift.tcl on the ECO"; \
	$(ECO1_SCAN_SHIFT_ENV) tclsh scripts/scan_shift.tcl || status=1; \
	echo "running reset_x.tcl on the ECO"; \
	$(ECO1_RESET_X_ENV) tclsh scripts/reset_x.tcl || status=1; \
	exit $$status

# Slack and limits of the current layout, between layouts
signoff-slack: flow-final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/slack

# Clock and domain reports of the current layout
clock-report: flow-final
	$(FLOW_ENV) tclsh scripts/clock_report.tcl

domain-timing: flow-final
	$(FLOW_ENV) tclsh scripts/domain_timing.tcl

# Own simulations: scan shift on the final netlist, reset from X on the RTL
OWN_SIM_BUILD := build/ownsim
SCAN_SHIFT_LIST := $(OWN_SIM_BUILD)/scan_shift/files.f
SCAN_SHIFT_ENV = FLOW_BUILD=$(FLOW_BUILD) SCAN_SHIFT_LIST=$(SCAN_SHIFT_LIST) \
  SCAN_SHIFT_SIM="$(call SIM_LIST_RUN,$(SCAN_SHIFT_LIST),tb_scan_shift) $(SIM_NETLIST_OPTIONS)"
RESET_X_LIST := $(OWN_SIM_BUILD)/reset_x/files.f
RESET_X_ENV = RESET_X_LIST=$(RESET_X_LIST) RESET_X_SIM="$(call SIM_LIST_RUN,$(RESET_X_LIST),tb_reset_x)"

# The same on the ECO's netlist and patched RTL
# The ECO keeps the released scan chains, so their report comes from the
# release.
ECO1_SCAN_SHIFT_ENV = FLOW_BUILD=$(ECO1_BUILD) SCAN_SHIFT_CHAINS=$(FLOW_REPORTS)/scan_chains.txt \
  SCAN_SHIFT_LIST=$(OWN_SIM_BUILD)/eco1_scan_shift/files.f \
  SCAN_SHIFT_SIM="$(call SIM_LIST_RUN,$(OWN_SIM_BUILD)/eco1_scan_shift/files.f,tb_scan_shift) $(SIM_NETLIST_OPTIONS)"
ECO1_RESET_X_ENV = RESET_X_REPLACE="$(wildcard $(ECO1_SRC)/rtl/*.sv)" RESET_X_LIST=$(OWN_SIM_BUILD)/eco1_reset_x/files.f \
  RESET_X_SIM="$(call SIM_LIST_RUN,$(OWN_SIM_BUILD)/eco1_reset_x/files.f,tb_reset_x)"

scan-shift: flow-final
	$(SCAN_SHIFT_ENV) tclsh scripts/scan_shift.tcl

reset-x:
	$(RESET_X_ENV) tclsh scripts/reset_x.tcl

# The project's scripts on the ECO's layout and patched RTL
eco1-clock-report: eco1
	$(ECO1_ENV) tclsh scripts/clock_report.tcl

eco1-domain-timing: eco1
	$(ECO1_ENV) tclsh scripts/domain_timing.tcl

eco1-scan-shift: eco1
	$(ECO1_SCAN_SHIFT_ENV) tclsh scripts/scan_shift.tcl

eco1-reset-x: eco1-src
	$(ECO1_RESET_X_ENV) tclsh scripts/reset_x.tcl

clean:
	rm -rf build/*
