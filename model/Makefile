# ==========================================================================
# Makefile : Murphi models of the L2 protocol and bank pipeline
# ==========================================================================

BUILD ?= $(abspath ../build/model)
CHECK := ./check.sh

.PHONY: all l2_protocol bank_pipeline l2_protocol_variants bank_pipeline_variants clean
all: l2_protocol bank_pipeline l2_protocol_variants bank_pipeline_variants

# ---------------------------------------------------------------- plan as fixed
l2_protocol:
	$(CHECK) ilex_l2_protocol.m $(BUILD) l2_protocol pass

bank_pipeline:
	$(CHECK) ilex_bank_pipeline.m $(BUILD) bank_pipeline pass

# ---------------------------------------------------------------- old rules
# Every variant puts back one rule that the plan replaced and must fail.
L2P := ilex_l2_protocol.m $(BUILD)
STALE_LOAD := load miss returns a stale word

l2_protocol_variants:
	$(CHECK) $(L2P) l2p_empty_entry   "liveness property" OLD_KEEP_EMPTY_ENTRY
	$(CHECK) $(L2P) l2p_two_resets    "$(STALE_LOAD)"    OLD_NO_IDLE_WAIT
	$(CHECK) $(L2P) l2p_no_epoch      "$(STALE_LOAD)"    OLD_NO_IDLE_WAIT OLD_NO_EPOCH
	$(CHECK) $(L2P) l2p_read_overtake "$(STALE_LOAD)"    OLD_NO_WB_HOLD CHECK_LIVE_REQUEST
	$(CHECK) $(L2P) l2p_victim_word   "$(STALE_LOAD)"    OLD_MISS_DURING_DRAIN OLD_HOLD_TAKEN_ONLY CHECK_LIVE_REQUEST
	$(CHECK) $(L2P) l2p_drain_order   "newest value"     OLD_DRAIN_ANY_ORDER

clean:
	rm -rf $(BUILD)
