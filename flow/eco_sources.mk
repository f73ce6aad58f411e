# PATCHED SOURCES OF THE ECO
# Copies of rtl/ and of the released bench under build/eco/, with the patches of eco/ applied. rtl/ and tb/
# stay as released, so releases 1.0 and 1.1 build from the same checkout.
ECO_SOURCE_DIR := build/eco
.PHONY: eco-sources

eco-sources: $(ECO_SOURCE_DIR)/rtl/.patched $(ECO_SOURCE_DIR)/tb/.patched

$(ECO_SOURCE_DIR)/rtl/.patched: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	cd $(ECO_SOURCE_DIR) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch)
	touch $@

$(ECO_SOURCE_DIR)/tb/.patched: tb/capricorn_lds_tb.sv eco/tb.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp tb/capricorn_lds_tb.sv $(@D)/
	cd $(ECO_SOURCE_DIR) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/tb.patch)
	touch $@

# The ECO's synthesis reads the patched copy, so the copy comes first.
ifeq ($(LEVEL),capricorn_lds_eco)
$(STAMPS)/synth.sum: $(ECO_SOURCE_DIR)/rtl/.patched
endif
