# ECO SOURCE
# The lane ECO is kept as patches on the frozen sources. eco-source copies the RTL, the testbench and the four-state
# simulation with the top's file list into $(BUILD)/eco/src and applies every patch of eco/ there in name order. A
# hunk that does not apply exactly, or a patch that was already applied, stops the target. The vectors are read from
# the checkout.
ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -R rtl tb design.json $(ECO_SOURCE)/
	cp -R tests/xprop $(ECO_SOURCE)/tests/
	ln -s $(CURDIR)/tests/cases/vectors $(ECO_SOURCE)/tests/cases/vectors
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SOURCE) < $$patch; \
	done
