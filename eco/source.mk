# ============================================================================
# source.mk: patched copy of the RTL, model and bench
# ============================================================================

.PHONY: eco-source

ECO_SOURCE  ?= build/eco/source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_FROZEN   = $(sort $(wildcard rtl/* model/* tb/*))

eco-source: $(ECO_SOURCE)/patched.txt

$(ECO_SOURCE).stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_FROZEN) eco/source.mk

# The copy is made anew from the frozen trees. A hunk that applies only at an
# offset or with fuzz fails as well, because the changed layout is proven
# against exactly this change of the frozen files.
$(ECO_SOURCE)/patched.txt: $(ECO_SOURCE).stamp
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    output=$$(patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --reject-file=- \
	        --no-backup-if-mismatch < $$patch 2>&1); status=$$?; \
	    echo "$$output" | sed "s|^|$$patch: |"; \
	    if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|fail|reversed|garbage|malformed|ignor' <<< "$$output" \
	            || ! grep -q '^patching file ' <<< "$$output"; then \
	        echo "eco-source: $$patch does not apply cleanly to the frozen files"; \
	        rm -rf $(ECO_SOURCE); \
	        exit 1; \
	    fi; \
	done
	@cat $(ECO_PATCHES) | sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' > $@.new
	@mv $@.new $@
