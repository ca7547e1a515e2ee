# Build rules of the ATPG engine, included by the top Makefile
ATPG_BUILD ?= build/atpg
ATPG_SOURCES := $(wildcard atpg/src/*.cpp)
ATPG_OBJECTS := $(patsubst atpg/src/%.cpp,$(ATPG_BUILD)/obj/%.o,$(ATPG_SOURCES))
ATPG_ENGINE := $(ATPG_BUILD)/bin/nacalar_atpg
ATPG_CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -pthread

$(ATPG_ENGINE): $(ATPG_OBJECTS)
	@mkdir -p $(dir $@)
	$(CXX) $(ATPG_CXXFLAGS) -o $@ $^

$(ATPG_BUILD)/obj/%.o: atpg/src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(ATPG_CXXFLAGS) -MMD -MP -c -o $@ $<

-include $(ATPG_OBJECTS:.o=.d)

.PHONY: atpg-engine
atpg-engine: $(ATPG_ENGINE)

# Python with python-sat for the deterministic step
ATPG_VENV := $(ATPG_BUILD)/venv
ATPG_PYTHON := $(ATPG_VENV)/bin/python
$(ATPG_VENV)/installed: atpg/requirements.txt
	rm -rf $(ATPG_VENV)
	python3 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install -q -r $<
	touch $@

.PHONY: atpg-python
atpg-python: $(ATPG_VENV)/installed

# Patterns of the final netlist
# Seed and thread count are fixed, so that two runs give the same files.
ATPG_THREADS := 12
ATPG_SEED := 1
PATTERN_NETLIST ?= build/eco13/flow/6_final.v
PATTERN_DIR ?= build/patterns
ATPG_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

$(PATTERN_DIR)/patterns.txt $(PATTERN_DIR)/faults.txt $(PATTERN_DIR)/report.json &: $(ATPG_ENGINE) \
  $(ATPG_VENV)/installed atpg/sat_atpg.py atpg/nacalar_cic.protocol atpg/units.txt \
  views/nacalar_cic_scan_chains.txt $(PATTERN_NETLIST)
	@mkdir -p $(PATTERN_DIR)
	/usr/bin/time -f "patterns: %e s, %M kB" $(ATPG_ENGINE) $(addprefix --liberty ,$(ATPG_LIBERTY)) \
	  --netlist $(PATTERN_NETLIST) --top nacalar_cic --protocol atpg/nacalar_cic.protocol \
	  --chains views/nacalar_cic_scan_chains.txt --units atpg/units.txt --out $(PATTERN_DIR) \
	  --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --sat "$(ATPG_PYTHON) atpg/sat_atpg.py --threads $(ATPG_THREADS)" 2>&1 | tee $(PATTERN_DIR)/patterns.log; \
	  test $${PIPESTATUS[0]} -eq 0

.PHONY: patterns
patterns: $(PATTERN_DIR)/nacalar_cic.stil

# Committed copies of the STIL and the fault list
# Release 1.2's are in patterns/release_1.2 (PATTERN_COPY_DIR=patterns/release_1.2
# with PATTERN_NETLIST=build/eco/flow/6_final.v).
PATTERN_COPY_DIR ?= patterns
PATTERN_COPIES := $(PATTERN_COPY_DIR)/nacalar_cic.stil.gz $(PATTERN_COPY_DIR)/nacalar_cic_faults.txt.gz

.PHONY: patterns-check patterns-copy
patterns-check: $(PATTERN_DIR)/nacalar_cic.stil $(PATTERN_DIR)/faults.txt
	gzip -dc $(PATTERN_COPY_DIR)/nacalar_cic.stil.gz | cmp - $(PATTERN_DIR)/nacalar_cic.stil
	gzip -dc $(PATTERN_COPY_DIR)/nacalar_cic_faults.txt.gz | cmp - $(PATTERN_DIR)/faults.txt
	@echo "patterns-check: $(PATTERN_DIR) equals $(PATTERN_COPIES)"

patterns-copy: $(PATTERN_DIR)/nacalar_cic.stil $(PATTERN_DIR)/faults.txt
	@mkdir -p $(PATTERN_COPY_DIR)
	gzip -9n -c $(PATTERN_DIR)/nacalar_cic.stil > $(PATTERN_COPY_DIR)/nacalar_cic.stil.gz
	gzip -9n -c $(PATTERN_DIR)/faults.txt > $(PATTERN_COPY_DIR)/nacalar_cic_faults.txt.gz
