# Hand-worked ATPG cases, and the rejection of a damaged answer
ATPG_ENGINE ?= build/atpg/bin/nacalar_atpg
ATPG_CASES_SAT ?= python3 atpg/sat_atpg.py
ATPG_CASES_FLAGS ?=
ATPG_CASES_RUN = python3 tests/atpg_cases.py --engine $(ATPG_ENGINE) --sat "$(ATPG_CASES_SAT)" $(ATPG_CASES_FLAGS)

# Both steps run, so that a failing case still shows whether the damaged copy is rejected
.PHONY: atpg-cases
atpg-cases: $(ATPG_ENGINE)
	@status=0; \
	$(ATPG_CASES_RUN) || status=1; \
	$(ATPG_CASES_RUN) --damage basic --expect-fail || status=1; \
	exit $$status
