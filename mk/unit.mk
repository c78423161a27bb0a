# ============================================================================
# unit.mk   unit tests of single RTL modules
# ============================================================================

.PHONY: swap-count swap-count-fault

swap-count:
	bash scripts/unit_swap_count.sh build/unit/swap_count

# The unit test must fail with MISS lines on a swap counter whose bit 9
# stays 0, and on one that stops at 65535 instead of wrapping.
SWAP_FAULT_COPY ?= build/fault_swap_count

swap-count-fault:
	rm -rf $(SWAP_FAULT_COPY)
	for patch in swap_count_bit_stuck swap_count_saturates; do \
	  copy=$(SWAP_FAULT_COPY)/$$patch; \
	  mkdir -p $$copy && cp -r rtl scripts tests $$copy/ || exit 1; \
	  (cd $$copy && patch -p1 -s < tests/faults/$$patch.patch) || exit 1; \
	  if (cd $$copy && bash scripts/unit_swap_count.sh build/unit/swap_count > swap_count.out 2>&1); then \
	    echo "swap-count-fault: $$patch passed the test"; exit 1; fi; \
	  grep -q '^SWAP_COUNT UNIT MISS' $$copy/build/unit/swap_count/run.log || \
	    { echo "swap-count-fault: $$patch failed without a MISS line"; exit 1; }; \
	  grep '^SWAP_COUNT UNIT MISS' $$copy/build/unit/swap_count/run.log | head -3; \
	  echo "swap-count-fault: $$patch failed the test, as it must"; \
	done
