# ============================================================================
# meco_bench.mk
# Patched RTL and testbench of the key lock
# ============================================================================

MECO_SRC     := build/meco/src
MECO_SCRATCH := build/meco/scratch
MECO_JOBS    ?= 4

.PHONY: meco-sources meco-bench

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# Each patch is applied to a fresh copy of its tree and must apply exactly,
# so an offset or fuzzy hunk fails as well as a rejected one. A copy under
# MECO_SRC is rewritten only when its content changes.
meco-sources:
	@for tree in rtl:eco/key_lock_rtl.patch tb:eco/key_lock_tb.patch; do \
	    folder=$${tree%%:*}; \
	    patch_file=$${tree#*:}; \
	    rm -rf $(MECO_SCRATCH)/$$folder && mkdir -p $(MECO_SCRATCH) $(MECO_SRC)/$$folder || exit 1; \
	    cp -r $$folder $(MECO_SCRATCH)/$$folder || exit 1; \
	    output=$$(patch -p1 -d $(MECO_SCRATCH) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	                  --reject-file=- < $$patch_file 2>&1); \
	    status=$$?; \
	    echo "$$output"; \
	    if [ $$status -ne 0 ] || echo "$$output" | grep -qiE 'offset|fuzz|reversed|ignor|fail'; then \
	        echo "FAIL: $$patch_file does not apply cleanly to $$folder/"; exit 1; \
	    fi; \
	    for file in $(MECO_SCRATCH)/$$folder/*; do \
	        target=$(MECO_SRC)/$$folder/$${file##*/}; \
	        cmp -s $$file $$target || cp $$file $$target || exit 1; \
	    done; \
	    for file in $(MECO_SRC)/$$folder/*; do \
	        [ -e $(MECO_SCRATCH)/$$folder/$${file##*/} ] || rm -f $$file; \
	    done; \
	    rm -rf $(MECO_SCRATCH)/$$folder; \
	done

# ----------------------------------------------------------------------------
# Patched testbench on the patched RTL
# ----------------------------------------------------------------------------
# The level's corners name the updated kit's Liberty, which eco-kit writes.
meco-bench: meco-sources eco-kit
	signoff run signoff/awasa_xip_meco.toml --only lock,design,bench --out build/signoff/meco-bench -j $(MECO_JOBS)
