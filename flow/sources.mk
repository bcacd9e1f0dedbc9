# Patched sources
# The frozen sources stay as they are. Every patch in eco/ is applied in name order to a copy under build/, and
# both levels are built, simulated and signed off from that copy.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-sources

# Copy the frozen sources and apply the patches
# The copy is made beside the old one and only files whose content changed are replaced, and the RTL's stamp
# changes only with the RTL's content, so that a bench patch leaves the synthesis and the layout alone
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	@echo "== patched sources"
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do echo "apply $$patch"; patch -s -p1 -d $(ECO_SRC).new < $$patch; done
	cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(CURDIR)/$(ECO_SRC)/$$file" || install -D -m 644 "$$file" "$(CURDIR)/$(ECO_SRC)/$$file"; \
	done
	rm -rf $(ECO_SRC).new
	touch $@
$(ECO_SRC)/.rtl: $(ECO_SRC)/.applied
	@cd $(ECO_SRC) && sha256sum rtl/*.sv tb/fakeregfile_128x64.sv > .rtl.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "patched RTL changed"; fi

# Name the copied files as made by the patch step, so that a layout stage rebuilds only when their content changes
$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv: $(ECO_SRC)/.applied ;
$(ECO_SRC)/model/%: $(ECO_SRC)/.applied ;

eco-sources: $(ECO_SRC)/.rtl
