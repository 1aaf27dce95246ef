# Release 1.2 functional ECO on the routed top

ECO_DIR ?= $(CURDIR)/build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# Apply the ECO's patches to a copy of the frozen RTL and testbench
eco-sources: $(ECO_DIR)/sources.stamp

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	touch $@
