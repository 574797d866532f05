PROTOCOL_BUILD := $(BUILD)/protocol

# every line of runs.list is name:scenario:planted bug:expected outcome
.PHONY: model
model:
	@fail=0; \
	while IFS=: read -r name scenario bug expect; do \
	  protocol/check.sh $(PROTOCOL_BUILD) "$$name" "$$scenario" "$$bug" "$$expect" || fail=1; \
	done < protocol/runs.list; \
	exit $$fail
