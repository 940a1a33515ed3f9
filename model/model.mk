# Hazard protocol model checking

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_MEMORY_KB ?= 8000000
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# The message model states its deadlock check as a liveness property. The
# pipeline model restarts once drained and uses stuttering deadlock detection.
MODEL_FLAGS_ibc_protocol := --deadlock-detection off
MODEL_FLAGS_ibc_pipeline := --deadlock-detection stuttering

# Broken variants: model, switch turned off, message the checker must report.
# The older-write case needs a stalled write, so its pipeline variant runs
# with one write-buffer entry and three writes.
MODEL_VARIANTS := \
  ibc_protocol:DECODER_RULE:fetch_returned_a_write_of_a_later_claim \
  ibc_protocol:BANK_IN_ORDER:fetch_returned_data_older_than_a_claimed_write \
  ibc_protocol:CLAIM_MASK:pending_tile_without_a_write_to_clear_it \
  ibc_protocol:OLDER_WRITES_FIRST:pending_tile_without_a_write_to_clear_it \
  ibc_protocol:REGION_CLEARS_PENDING:pending_tile_without_a_write_to_clear_it \
  ibc_protocol:ERROR_WINDOW_WAITS:tile_data_for_a_window_that_does_not_expect_it \
  ibc_protocol:CLAIMS_WAIT_FOR_FETCH:liveness_property \
  ibc_pipeline:DECODER_RULE:fetch_returned_a_write_of_a_later_claim \
  ibc_pipeline:FORWARDING:fetch_returned_data_older_than_a_claimed_write \
  ibc_pipeline:CLAIM_MASK:pending_tile_without_a_write_to_clear_it \
  ibc_pipeline:CLEAR_WINS:pending_tile_without_a_write_to_clear_it \
  ibc_pipeline:CLEAR_ON_LEAVE:pending_tile_without_a_write_to_clear_it \
  ibc_pipeline:REGION_CLEARS_PENDING:pending_tile_without_a_write_to_clear_it \
  ibc_pipeline:OLDER_WRITES_FIRST:pending_tile_without_a_write_to_clear_it \
  ibc_pipeline:REGION_AFTER_CHECK:error_flag_out_of_request_order \
  ibc_pipeline:INVALID_WINDOW_READS:window_out_of_order \
  ibc_pipeline:COMMAND_MID_SPINE:tile_missed_its_slot_on_the_sample_bus \
  ibc_pipeline:CREDIT_ON_DRAIN:write_buffer_credit_lost_or_gained \
  ibc_pipeline:INVALID_WINDOW_CREDIT:output_credit_lost_or_gained \
  ibc_pipeline:CLAIM_AFTER_CHECK:deadlock

MODEL_SMALL_BUFFER := s/^  WB_DEPTH: 2;/  WB_DEPTH: 1;/; s/^  MAX_WRITES: 2;/  MAX_WRITES: 3;/; s/^  MAX_WRITES_TOTAL: 2;/  MAX_WRITES_TOTAL: 3;/

# A CLAIM waits for an older write only behind a full write buffer, which the
# pipeline model reaches only with the small buffer. That size runs with three
# requests, because four take longer than the time limit.
MODEL_STALL := $(MODEL_SMALL_BUFFER); s/^  MAX_REQUESTS: 4;/  MAX_REQUESTS: 3;/

.PHONY: model model-selftest

model: model/ibc_protocol.m model/ibc_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	@sed '$(MODEL_STALL)' model/ibc_pipeline.m > $(MODEL_BUILD)/ibc_pipeline_stall.m
	@if cmp -s $(MODEL_BUILD)/ibc_pipeline_stall.m model/ibc_pipeline.m; then \
	  echo "model: the small-buffer sizes were not found in model/ibc_pipeline.m"; exit 1; fi
	@status=0; \
	for name in ibc_protocol ibc_pipeline ibc_pipeline_stall; do \
	  echo "model: checking $$name"; \
	  case $$name in \
	    ibc_protocol) flags="$(MODEL_FLAGS_ibc_protocol)"; source=model/$$name.m ;; \
	    ibc_pipeline) flags="$(MODEL_FLAGS_ibc_pipeline)"; source=model/$$name.m ;; \
	    *) flags="$(MODEL_FLAGS_ibc_pipeline)"; source=$(MODEL_BUILD)/$$name.m ;; \
	  esac; \
	  $(RUMUR) --quiet $$flags --threads $(MODEL_THREADS) \
	    --output $(MODEL_BUILD)/$$name.c $$source || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name ) \
	    > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name passed, $$states, $$seconds s"; \
	  else \
	    echo "model: $$name FAILED (exit $$code after $$seconds s), see $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each variant must fail, and for the expected reason.
model-selftest: model/ibc_protocol.m model/ibc_pipeline.m
	@mkdir -p $(MODEL_BUILD)/selftest
	@status=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; \
	  rest=$${variant#*:}; \
	  switch=$${rest%%:*}; \
	  message=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(MODEL_BUILD)/selftest/$${name}_$$switch; \
	  case $$name in \
	    ibc_protocol) flags="$(MODEL_FLAGS_ibc_protocol)" ;; \
	    *) flags="$(MODEL_FLAGS_ibc_pipeline)" ;; \
	  esac; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" model/$$name.m > $$base.m; \
	  if [ $$name = ibc_pipeline ] && [ $$switch = OLDER_WRITES_FIRST ]; then \
	    sed -i '$(MODEL_SMALL_BUFFER)' $$base.m; \
	  fi; \
	  if cmp -s $$base.m model/$$name.m; then \
	    echo "model-selftest: $$name $$switch FAILED, switch not found"; \
	    status=1; \
	    continue; \
	  fi; \
	  $(RUMUR) --quiet $$flags --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $$base ) > $$base.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "$$message" $$base.log; then \
	    echo "model-selftest: $$name without $$switch fails as expected ($$message)"; \
	  else \
	    echo "model-selftest: $$name without $$switch FAILED, exit $$code, expected '$$message'"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
