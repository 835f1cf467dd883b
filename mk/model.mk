# =============================================================================
# model.mk : Murphi model checks of the bank protocol
# =============================================================================

MODEL_DIR     := build/docs/model
MODEL_THREADS := 8

# ---- runs ---------------------------------------------------------------------
# Each run is model:name:settings. A run named fail-* must report an error,
# because it restores a rule that the specification replaced.
MODEL_RUNS := \
  bank_messages:messages: \
  bank_messages:messages-revb:URGENT_PRIORITY=true,PATIENCE=3 \
  bank_pipeline:loop:ENGINES=2,WRITE_GAP=2,SERIALS=2 \
  bank_pipeline:engine:ENGINES=1,RIVALS=true,RESULT_STALLS=true \
  bank_pipeline:engine-repeater:ENGINES=1,RIVALS=true,RESULT_STALLS=true,REPEATER=true \
  bank_messages:fail-latency:EQUAL_LATENCY=false \
  bank_messages:fail-revb-patience:URGENT_PRIORITY=true \
  bank_pipeline:fail-dispatch:ENGINES=2,WRITE_GAP=2,SERIALS=2,FRESH_AT_DISPATCH=false \
  bank_pipeline:fail-ready:ENGINES=1,RIVALS=true,RESULT_STALLS=true,READY_NEEDS_ROOM=false

model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  source=$${run%%:*}; rest=$${run#*:}; name=$${rest%%:*}; settings=$${rest#*:}; \
	  cp murphi/$$source.m $(MODEL_DIR)/$$name.m; \
	  for pair in $${settings//,/ }; do \
	    key=$${pair%%=*}; value=$${pair#*=}; \
	    grep -q "^  $$key *:" $(MODEL_DIR)/$$name.m || { echo "model: $$key not in $$source"; exit 1; }; \
	    sed -i "s/^\(  $$key *: *\)[^;]*;/\1$$value;/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log; rc=$$?; \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$$name.log | tail -1); \
	  found=$$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  case $$name:$$rc in \
	    fail-*:1) echo "PASS $$name (error found as expected: $$found)";; \
	    fail-*:*) echo "FAIL $$name (no error found, rc $$rc)"; status=1;; \
	    *:0)      echo "PASS $$name ($$states)";; \
	    *:124)    echo "FAIL $$name (over five minutes)"; status=1;; \
	    *:*)      echo "FAIL $$name ($$found)"; status=1;; \
	  esac; \
	done; \
	exit $$status

.PHONY: model
