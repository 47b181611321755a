# ============================================================================
# eco.mk
# Revision 2 sources, patched from the release's
# ============================================================================

ECO_SOURCE  := $(BUILD)/tsf_top_eco1/source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch
ECO_TREES   := rtl tb model tests/cases

eco_inputs = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

$(STAMPS)/eco-source: FORCE
	$(call stamp,eco/eco.mk $(ECO_PATCHES) $(eco_inputs))

# Every hunk must apply with its whole context. A reject, or a hunk that
# would need fuzz, stops the build and leaves no marker file behind.
$(ECO_SOURCE)/patched: $(STAMPS)/eco-source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	rm -rf $(ECO_SOURCE)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- -i $(CURDIR)/$$patch; \
	done

# case files against a fresh run of the patched generator
	mkdir -p $(ECO_SOURCE)/regenerated/tests/cases
	cp -r $(ECO_SOURCE)/model $(ECO_SOURCE)/regenerated/
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SOURCE)/regenerated/model/gen_cases.py \
	  > $(ECO_SOURCE)/regenerated/gen_cases.log
	cd $(ECO_SOURCE) && diff <(cd tests/cases && sha256sum *.hex) <(cd regenerated/tests/cases && sha256sum *.hex) \
	  || { echo "eco-source: the patched case files differ from what the patched generator writes"; exit 1; }
	rm -rf $(ECO_SOURCE)/regenerated
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched
