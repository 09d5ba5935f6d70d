# ============================================================================
# source.mk: patched copy of the model and sign-off bench
# ============================================================================

.PHONY: bench-source

BENCH_SOURCE  ?= build/bench
BENCH_PATCHES := eco/model.patch eco/tb.patch
BENCH_FROZEN   = $(sort $(wildcard model/* tb/*))

bench-source: $(BENCH_SOURCE)/patched.txt

$(BENCH_SOURCE).stamp: FORCE
	@$(STAMP) $@ $(BENCH_PATCHES) $(BENCH_FROZEN) eco/source.mk

# The model and bench stay as release 1.1 froze them, and the two patches of
# release 1.2 give the copy that the block is signed off against. A hunk that
# applies only at an offset or with fuzz fails as well.
$(BENCH_SOURCE)/patched.txt: $(BENCH_SOURCE).stamp
	@rm -rf $(BENCH_SOURCE)
	@mkdir -p $(BENCH_SOURCE)
	@cp -r model tb $(BENCH_SOURCE)/
	@for patch in $(BENCH_PATCHES); do \
	    output=$$(patch -d $(BENCH_SOURCE) -p1 --batch --forward --fuzz=0 --reject-file=- \
	        --no-backup-if-mismatch < $$patch 2>&1); status=$$?; \
	    echo "$$output" | sed "s|^|$$patch: |"; \
	    if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|fail|reversed|garbage|malformed|ignor' <<< "$$output" \
	            || ! grep -q '^patching file ' <<< "$$output"; then \
	        echo "bench-source: $$patch does not apply cleanly to the frozen files"; \
	        rm -rf $(BENCH_SOURCE); \
	        exit 1; \
	    fi; \
	done
	@cat $(BENCH_PATCHES) | sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' > $@.new
	@mv $@.new $@
