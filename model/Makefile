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

BPP := ilex_bank_pipeline.m $(BUILD)

bank_pipeline_variants:
	$(CHECK) $(BPP) bpp_load_passes_store "load miss returns a stale word" OLD_NO_AGE_ORDER REQUESTS=4
	$(CHECK) $(BPP) bpp_no_squash         "second miss"              OLD_NO_SQUASH
	$(CHECK) $(BPP) bpp_merge_in_flight   "load hit returns a stale" OLD_NO_MERGE_WAIT
	$(CHECK) $(BPP) bpp_fill_pw_busy      "register overwritten"     OLD_NO_DRAIN_WITHHOLD
	$(CHECK) $(BPP) bpp_write_in_drain    "in the victim or below"   OLD_WRITE_DURING_DRAIN
	$(CHECK) $(BPP) bpp_lock_bit          "locked set's sector"      OLD_LOCK_BIT

clean:
	rm -rf $(BUILD)
