# First functional ECO on the released layout

ECO1 := eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/$(ECO1)/*.patch))
ECO1_STAMPS := $(ECO1_BUILD)/stamps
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
