BRIDGE_TX_BUILD := $(BUILD)/bridge_tx

# name:design:shortest refusal in edges:planted bug:outcome, where the outcome is pass or a word of
# the error that the run must stop on. designs: 0 one word in flight, 1 replay, 2 replay with
# probe words (bridge_if today), 3 replay gated by the last TXE_N seen.
# gated_replay_any_refusal fails and is kept: against a chip that may refuse single edges, no
# design keeps order while it drives two words less than three edges apart
BRIDGE_TX_RUNS := \
  one_in_flight_any_refusal:0:1:0:pass \
  gated_replay_any_refusal:3:1:0:pass \
  gated_replay_refusal_3:3:3:0:pass \
  probe_replay_refusal_5:2:5:0:pass \
  limit_gated_replay_refusal_2:3:2:0:lost \
  limit_probe_replay_refusal_4:2:4:0:lost \
  limit_replay_refusal_8:1:8:0:lost \
  bug_store_one_short:3:3:1:store \
  bug_rewind_one_short:3:3:2:lost \
  bug_in_flight_not_cancelled:3:3:3:lost \
  bug_gate_one_edge_late:3:3:4:lost \
  bug_one_in_flight_ignores_pins:0:1:5:lost \
  bug_slot_never_freed:3:3:6:reaches

.PHONY: bridge-tx-model
bridge-tx-model:
	@mkdir -p $(BRIDGE_TX_BUILD)/model
	@passed=0; failed=0; \
	for tool in rumur cc timeout; do \
	  command -v $$tool >/dev/null || { echo "FAIL bridge-tx-model: $$tool not found"; exit 1; }; \
	done; \
	for run in $(BRIDGE_TX_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  name=$$1 design=$$2 refusal=$$3 bug=$$4 expect=$$5 work=$(BRIDGE_TX_BUILD)/model/$$1; \
	  sed -e "s/^  DESIGN : 3;/  DESIGN : $$design;/" -e "s/^  MIN_REFUSAL : 3;/  MIN_REFUSAL : $$refusal;/" \
	      -e "s/^  BUG : 0;/  BUG : $$bug;/" protocol/bridge_tx.m > $$work.m; \
	  if ! grep -q "^  DESIGN : $$design;" $$work.m || ! grep -q "^  MIN_REFUSAL : $$refusal;" $$work.m \
	     || ! grep -q "^  BUG : $$bug;" $$work.m; then \
	    echo "FAIL $$name: could not set the run's constants"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! rumur --quiet --threads 1 --deadlock-detection stuck --counterexample-trace diff $$work.m --output $$work.c \
	     || ! cc -std=gnu11 -O2 -mcx16 $$work.c -o $$work -lpthread; then \
	    echo "FAIL $$name: verifier did not build"; failed=$$((failed + 1)); continue; \
	  fi; \
	  timeout 300 $$work > $$work.log 2>&1; rc=$$?; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$work.log | tail -n 1); \
	  error=$$(grep -m1 -A2 'error trace for' $$work.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  [ -n "$$error" ] || error=$$(grep -m1 -E 'violated|not hit' $$work.log | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ] || [ -z "$$states" ]; then \
	    echo "FAIL $$name: no result within 300 s (exit $$rc)"; failed=$$((failed + 1)); \
	  elif [ $$expect = pass ] && [ $$rc -eq 0 ] && grep -q 'No error found' $$work.log; then \
	    echo "pass $$name: $$states states, order kept, no deadlock, every word delivered, every cover reached"; \
	    passed=$$((passed + 1)); \
	  elif [ $$expect != pass ] && [ $$rc -ne 0 ] && echo "$$error" | grep -q -w -- "$$expect"; then \
	    echo "pass $$name: stopped after $$states states on \"$$error\""; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: expected $$expect, got \"$${error:-no error}\" after $$states states (exit $$rc)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

BRIDGE_TX_VERILATOR ?= verilator
BRIDGE_TX_SOURCES := rtl/lib/fifo_sync.sv rtl/link/bridge_if.sv tb/unit/link_chip_model.sv tb/unit/bridge_tx_tb.sv
BRIDGE_TX_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-ZERODLY --timescale 1ns/1ps --top-module bridge_tx_tb

$(BRIDGE_TX_BUILD)/one/Vbridge_tx_tb: $(BRIDGE_TX_SOURCES)
	@mkdir -p $(BRIDGE_TX_BUILD)
	$(BRIDGE_TX_VERILATOR) $(BRIDGE_TX_VFLAGS) -GTX_ONE_IN_FLIGHT=1 -Mdir $(BRIDGE_TX_BUILD)/one $^ \
	    > $(BRIDGE_TX_BUILD)/one.build.log 2>&1 || { grep -E '%Error' $(BRIDGE_TX_BUILD)/one.build.log | head -20; exit 1; }

$(BRIDGE_TX_BUILD)/stream/Vbridge_tx_tb: $(BRIDGE_TX_SOURCES)
	@mkdir -p $(BRIDGE_TX_BUILD)
	$(BRIDGE_TX_VERILATOR) $(BRIDGE_TX_VFLAGS) -GTX_ONE_IN_FLIGHT=0 -Mdir $(BRIDGE_TX_BUILD)/stream $^ \
	    > $(BRIDGE_TX_BUILD)/stream.build.log 2>&1 || { grep -E '%Error' $(BRIDGE_TX_BUILD)/stream.build.log | head -20; exit 1; }

# one word in flight against single-edge and longer refusals, which must keep order at a third of the rate
.PHONY: bridge-tx-test bridge-tx-stream bridge-tx-stream-5 bridge-tx-stream-4-negative
bridge-tx-test: $(BRIDGE_TX_BUILD)/one/Vbridge_tx_tb
	timeout 600 $< +verilator+seed+1 $(BRIDGE_TX_ARGS)

# streaming as bridge_if has it today, against the same chip
bridge-tx-stream: $(BRIDGE_TX_BUILD)/stream/Vbridge_tx_tb
	timeout 600 $< +verilator+seed+1 $(BRIDGE_TX_ARGS)

# streaming against a chip that holds TXE_N high for five edges or more, with many source gaps
BRIDGE_TX_LONG_ONLY := +chip_tx_blip=0 +chip_tx_long=30 +chip_tx_long_max=40 +gap_percent=30

bridge-tx-stream-5: $(BRIDGE_TX_BUILD)/stream/Vbridge_tx_tb
	timeout 600 $< +verilator+seed+1 $(BRIDGE_TX_LONG_ONLY) +chip_tx_long_min=5

# refusals of exactly four edges break streaming order, and the bench must say so
bridge-tx-stream-4-negative: $(BRIDGE_TX_BUILD)/stream/Vbridge_tx_tb
	@if timeout 600 $< +verilator+seed+1 $(BRIDGE_TX_LONG_ONLY) +chip_tx_long_min=4 +chip_tx_long_max=4 \
	    > $(BRIDGE_TX_BUILD)/stream_4.log 2>&1; then \
	    echo "bridge-tx-stream-4-negative: four-edge refusals passed the bench"; exit 1; \
	elif grep -q "transmit order lost" $(BRIDGE_TX_BUILD)/stream_4.log; then \
	    grep -m2 "^ERROR" $(BRIDGE_TX_BUILD)/stream_4.log; \
	    echo "bridge-tx-stream-4-negative: order loss caught"; \
	else \
	    tail -n 3 $(BRIDGE_TX_BUILD)/stream_4.log; \
	    echo "bridge-tx-stream-4-negative: bench failed without an order loss"; exit 1; \
	fi

# the CI set runs the three in one make, because the two streaming checks share one binary and
# would race to build it side by side
.PHONY: bridge-tx-checks
bridge-tx-checks:
	@$(MAKE) --no-print-directory bridge-tx-test
	@$(MAKE) --no-print-directory bridge-tx-stream-5
	@$(MAKE) --no-print-directory bridge-tx-stream-4-negative
