# ============================================================================
# source.mk
# Low-power build sources, patched from revision 2's
# ============================================================================

LP_SOURCE  := $(BUILD)/tsf_lp/source
LP_PATCHES := power/rtl.patch

$(STAMPS)/lp-source: $(ECO_SOURCE)/patched FORCE
	$(call stamp,power/source.mk $(LP_PATCHES) $(ECO_SOURCE)/patched $(STAMPS)/eco-source)

# Revision 2's copy with the power patch on top. As for revision 2, every
# hunk must apply with its whole context, or the build stops.
$(LP_SOURCE)/patched: $(STAMPS)/lp-source
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)/tests
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(LP_SOURCE)/
	cp -r $(ECO_SOURCE)/tests/cases $(LP_SOURCE)/tests/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- -i $(CURDIR)/$$patch; \
	done
	cd $(LP_SOURCE) && diff -r tb $(abspath $(ECO_SOURCE))/tb && diff -r tests/cases $(abspath $(ECO_SOURCE))/tests/cases \
	  || { echo "lp-source: the power patch must leave the testbench and the case files as in revision 2"; exit 1; }
	touch $@

.PHONY: lp-source
lp-source: $(LP_SOURCE)/patched
