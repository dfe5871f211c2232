PYTHON ?= python3
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROOF := $(PYTHON) $(ROOT)/model/bank_map_proof.py
SELFTEST := $(PYTHON) $(ROOT)/model/selftest.py

.PHONY: proof proof-wrong selftest selftest-broken cases

proof: proof-wrong
	$(PROOF)

# each deliberately wrong map must fail the property that it breaks
proof-wrong:
	$(PROOF) --map wrong | grep '^(b) FAIL' > /dev/null
	$(PROOF) --map lanes | grep '^(a) FAIL' > /dev/null
	$(PROOF) --offsets wrong | grep '^(c) FAIL within' > /dev/null
	$(PROOF) --flags wrong | grep '^(d) FAIL' > /dev/null
	@echo "every wrong map fails its property"

selftest: selftest-broken
	$(SELFTEST)

selftest-broken:
	! $(SELFTEST) --trials 20 --break degree-rule > /dev/null
	! $(SELFTEST) --trials 20 --break forney > /dev/null
	@echo "every broken decoder fails the self-test"

cases:
	cd $(ROOT) && $(PYTHON) model/gen_cases.py
