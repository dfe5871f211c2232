PYTHON ?= python3
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROOF := $(PYTHON) $(ROOT)/model/bank_map_proof.py

.PHONY: proof proof-wrong

proof: proof-wrong
	$(PROOF)

# each deliberately wrong map must fail the property that it breaks
proof-wrong:
	$(PROOF) --map wrong | grep '^(b) FAIL' > /dev/null
	$(PROOF) --map lanes | grep '^(a) FAIL' > /dev/null
	$(PROOF) --offsets wrong | grep '^(c) FAIL within' > /dev/null
	$(PROOF) --flags wrong | grep '^(d) FAIL' > /dev/null
	@echo "every wrong map fails its property"
