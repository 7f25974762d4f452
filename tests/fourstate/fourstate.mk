# ----------------------------------------------------------------------------
# fourstate.mk    Four-state reset run of the top
# ----------------------------------------------------------------------------

ifndef FOURSTATE_MK
FOURSTATE_MK := 1

include tools/fourstate.mk

.PHONY: fourstate

FOURSTATE_BUILD  ?= build/fourstate
FOURSTATE_RTL    ?= $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_top.json"))["files"])')
FOURSTATE_FILES   = $(FOURSTATE_RTL) $(sort $(wildcard tb/models/*.v)) tests/fourstate/fourstate_tb.sv
FOURSTATE_ORDERS := main_first ring_first
FOURSTATE_SEEDS  ?= $(shell seq 1 12)
FOURSTATE_ARGS   ?=

# Each order runs once for every seed of the bridge's power-up state.
fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	@passed=0; failed=0; \
	for order in $(FOURSTATE_ORDERS); do \
		for seed in $(FOURSTATE_SEEDS); do \
			log=$(FOURSTATE_BUILD)/$${order}_$${seed}.log; \
			if $(call simulate,fourstate_tb,$(FOURSTATE_FILES),+order=$$order +seed=$$seed $(FOURSTATE_ARGS),$$log) \
				&& grep -q '^fourstate: PASS$$' $$log; then \
				passed=$$((passed + 1)); \
				echo "$$order seed $$seed: pass, $$(grep -o '[0-9]* main samples.*' $$log)"; \
			else \
				failed=$$((failed + 1)); \
				echo "$$order seed $$seed: FAIL"; grep '^fourstate: ' $$log | tail -8; \
			fi; \
		done; \
	done; \
	echo "fourstate: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
