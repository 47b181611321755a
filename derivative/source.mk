# ============================================================================
# source.mk
# 512-entry derivative sources, patched from revision 2's
# ============================================================================

D512_SOURCE  := $(BUILD)/tsf_512/source
D512_PATCHES := $(wildcard derivative/rtl.patch derivative/model.patch derivative/tb.patch)
D512_CASES   := tests/cases/derivative

d512_inputs = $(shell find $(D512_CASES) -type f 2>/dev/null | LC_ALL=C sort)

$(STAMPS)/d512-source: $(ECO_SOURCE)/patched FORCE
	$(call stamp,derivative/source.mk $(D512_PATCHES) $(ECO_SOURCE)/patched $(STAMPS)/eco-source $(d512_inputs))

# Revision 2's copy, without the low-power build's gates, with the
# derivative's patches on top. Every hunk must apply with its whole context.
$(D512_SOURCE)/patched: $(STAMPS)/d512-source
	rm -rf $(D512_SOURCE)
	mkdir -p $(D512_SOURCE)/tests/cases
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(D512_SOURCE)/
	cp $(ECO_SOURCE)/tests/cases/*.hex $(ECO_SOURCE)/tests/cases/README.rst $(D512_SOURCE)/tests/cases/
	if [ -d $(D512_CASES) ]; then cp -r $(D512_CASES) $(D512_SOURCE)/tests/cases/; fi
	for patch in $(D512_PATCHES); do \
	  patch -d $(D512_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- -i $(CURDIR)/$$patch; \
	done

# model tests, and the case files against a fresh run of the patched generator
	PYTHONDONTWRITEBYTECODE=1 python3 $(D512_SOURCE)/model/test_model.py
	mkdir -p $(D512_SOURCE)/regenerated/tests/cases/derivative
	cp -r $(D512_SOURCE)/model $(D512_SOURCE)/regenerated/
	PYTHONDONTWRITEBYTECODE=1 python3 $(D512_SOURCE)/regenerated/model/gen_cases.py \
	  > $(D512_SOURCE)/regenerated/gen_cases.log
	diff <(cd $(D512_CASES) && sha256sum *.hex) <(cd $(D512_SOURCE)/regenerated/tests/cases/derivative && sha256sum *.hex) \
	  || { echo "d512-source: the derivative's case files differ from what its generator writes"; exit 1; }
	rm -rf $(D512_SOURCE)/regenerated
	touch $@

.PHONY: d512-source
d512-source: $(D512_SOURCE)/patched
