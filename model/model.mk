MODEL_DIR := build/model
MODEL_TIME_LIMIT := 2400
MODEL_THREADS := 4

# run name, model, constants changed from the file (or -), error the run must end with (or - for a clean pass)
MODEL_RUNS := \
  qpc_link qpc_link - - \
  qpc_link_credits_dropped qpc_link CREDITS_IN_SWEEP=false result.credits.conserved \
  qpc_pipe qpc_pipe - - \
  qpc_pipe_five_events qpc_pipe WINDOW_DEPTH=3,OUTPUT_DEPTH=3,EVENTS_PER_RUN=5 - \
  qpc_pipe_pmtu qpc_pipe WITH_PMTU=true,WINDOW_DEPTH=3,OUTPUT_DEPTH=3 - \
  qpc_pipe_window_six qpc_pipe WINDOW_DEPTH=6,OUTPUT_DEPTH=6,EVENTS_PER_RUN=5,QUEUE_PAIRS=1 - \
  qpc_pipe_six_events qpc_pipe WINDOW_DEPTH=6,OUTPUT_DEPTH=6,EVENTS_PER_RUN=6,QUEUE_PAIRS=1 - \
  qpc_pipe_no_rnr_bump qpc_pipe FIX_RNR_BUMP=false committed.status.differs \
  qpc_pipe_check_any_copy qpc_pipe FIX_CHECK_PREDECESSOR=false oldest.event.in.flight.is.squashed \
  qpc_pipe_issue_in_squash_cycle qpc_pipe HOLD_ISSUE_ON_SQUASH=false older.event.of.the.queue.pair.waits \
  qpc_pipe_squash_keeps_stages qpc_pipe EMPTY_SQUASHED_STAGES=false a.live.entry.is.in.one.stage \
  qpc_pipe_no_read_recount qpc_pipe WITH_PMTU=true,WINDOW_DEPTH=3,OUTPUT_DEPTH=3,FIX_READ_RECOUNT=false \
    committed.context.differs \
  qpc_pipe_allocated_limit_low qpc_pipe WINDOW_DEPTH=6,OUTPUT_DEPTH=6,EVENTS_PER_RUN=5,QUEUE_PAIRS=1,ALLOCATED_LIMIT=4 \
    allocated.entries.within.the.limit

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# a design run must pass within the limit, a variant run must fail with its own error
model: model-tool
	@mkdir -p $(MODEL_DIR)
	@set -- $(MODEL_RUNS); failed=0; \
	while [ $$# -ge 4 ]; do \
	  name=$$1; source=model/$$2.m; edits=$$3; expect=$$4; shift 4; \
	  cp $$source $(MODEL_DIR)/$$name.m; \
	  threads=$(MODEL_THREADS); \
	  if [ $$edits != - ]; then \
	    for edit in $$(echo $$edits | tr , ' '); do \
	      sed -i "s/^  $${edit%%=*} : .*;/  $${edit%%=*} : $${edit#*=};/" $(MODEL_DIR)/$$name.m; \
	    done; \
	  fi; \
	  if [ $$expect != - ]; then threads=1; fi; \
	  rumur --quiet --threads $$threads --pack-state off --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m \
	    && gcc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { failed=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL $$name: not finished in $(MODEL_TIME_LIMIT) s"; failed=1; \
	  elif [ $$expect = - ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	      echo "PASS $$name: $$states, $$seconds s"; \
	    else \
	      echo "FAIL $$name: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | sed -n 3p | tr -d '\t')"; failed=1; \
	    fi; \
	  elif [ $$status -ne 0 ] && grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | grep -q "$$expect"; then \
	    echo "PASS $$name: fails as expected after $$states, $$seconds s"; \
	  else \
	    echo "FAIL $$name: expected the error '$$expect'"; failed=1; \
	  fi; \
	done; \
	exit $$failed
