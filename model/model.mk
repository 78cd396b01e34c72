# Protocol models, checked with rumur outside CI

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(or $(BUILD),$(MODEL_SOURCE)/../build)/model
MODEL_NAMES := dct_messages dct_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Each finding is a rule of the model set back to 0, with the error that the
# checker must then report.
MODEL_FINDINGS := \
  dct_messages/FENCE_BEFORE_WRITEBACK/write-back_copied_data_of_another_page \
  dct_messages/WRITEBACK_DONE/write-back_copied_data_of_another_page \
  dct_messages/FAR_ORDER_PER_PAGE/demand_read_returned_stale_data \
  dct_messages/STALE_RETURN_REREAD/a_frame_is_in_at_most_one_way \
  dct_messages/ONE_VICTIM_AT_A_TIME/a_frame_is_in_at_most_one_way \
  dct_pipeline/TRACKER_CORRECTION/line_fetched_twice \
  dct_pipeline/FILL_DONE_BYPASS/line_neither_valid_nor_pending \
  dct_pipeline/INSTALL_BYPASS/tag_miss_seen_for_a_cached_page \
  dct_pipeline/INSTALL_AVOIDS_S3/a_tracker_entry_belongs_to_a_cached_page \
  dct_pipeline/ADMISSION_RULE/replay_queue_full_with_a_request_in_S3 \
  dct_pipeline/REPLAY_KEEPS_ENTRY/requests_to_one_line_decided_out_of_arrival_order

.PHONY: model model-findings

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the target.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states' $$log | tail -1); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -v 'states explored' $$log | tail -60; \
	    echo "$$name: FAILED (exit $$status after $$seconds s), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "$$name: passed in $$seconds s,$$states"; \
	done

# Each rule set back to 0 must give its counterexample. One thread keeps the
# search breadth first, so the shortest trace and its error come first.
model-findings:
	@mkdir -p $(MODEL_BUILD)/findings
	@for finding in $(MODEL_FINDINGS); do \
	  name=$${finding%%/*}; \
	  rest=$${finding#*/}; \
	  rule=$${rest%%/*}; \
	  expected=$$(echo "$${rest#*/}" | tr '_' ' '); \
	  variant=$(MODEL_BUILD)/findings/$$name.$$rule; \
	  grep -q "^  $$rule: 1;" $(MODEL_SOURCE)/$$name.m || { echo "$$name has no rule $$rule"; exit 1; }; \
	  sed "s/^  $$rule: 1;/  $$rule: 0;/" $(MODEL_SOURCE)/$$name.m > $$variant.m; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck --output $$variant.c $$variant.m || exit 1; \
	  $(MODEL_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expected" $$variant.log; then \
	    echo "$$name $$rule=0: counterexample \"$$expected\" as expected"; \
	  else \
	    echo "$$name $$rule=0: FAILED (exit $$status), expected \"$$expected\", see $$variant.log"; \
	    exit 1; \
	  fi; \
	done
