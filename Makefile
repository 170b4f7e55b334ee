# Gunnera-SAS build

DESIGN := gunnera_sas
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/functional_eco.mk
-include model/model.mk

.PHONY: all unit bench mutants early ci signoff signoff-slack clock-report domain-timing scan-shift \
  reset-x clean views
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

# What CI runs on every landing
ci: mutants flow-ci early

# Full sign-off from a clean checkout
# The layout is rebuilt and signed off with the project's scripts. Every check
# runs even when an earlier one fails, and the target fails if any did. The
# clock and domain reports read the final layout and its SPEF. ECOs whose
# patches rtl/ already holds are not built (README, ECOs).
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv.
signoff: flow flow-final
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

scan-shift: flow-final
	$(SCAN_SHIFT_ENV) tclsh scripts/scan_shift.tcl

reset-x:
	$(RESET_X_ENV) tclsh scripts/reset_x.tcl

clean:
	rm -rf build/*
