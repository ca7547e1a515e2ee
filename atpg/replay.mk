# Replay of the ATPG patterns on the final netlist through the pads

# The netlist, the pattern folder and the number of parallel fault runs can be
# set on the command line.
REPLAY_NETLIST ?= build/eco13/flow/6_final.v
PATTERN_DIR ?= build/patterns
PATTERN_CHAINS ?= views/nacalar_cic_scan_chains.txt
JOBS ?= 3
REPLAY_WORK ?= $(PATTERN_DIR)/replay
FAULT_SAMPLE ?= 240
FAULT_SEED ?= 1
# The new logic of release 1.3 takes at least 20 of the injected faults
FAULT_UNIT_FLOORS ?= SRAM_bypass=20
FLIP_SEED ?= 1
REPLAY_BUILD ?= $(REPLAY_WORK)/build
REPLAY_TB = $(REPLAY_BUILD)/obj/Vreplay_tb

$(PATTERN_DIR)/nacalar_cic.stil: $(PATTERN_DIR)/patterns.txt atpg/stil.py atpg/nacalar_cic.protocol $(PATTERN_CHAINS)
	atpg/stil.py --patterns $< --protocol atpg/nacalar_cic.protocol --chains $(PATTERN_CHAINS) --out $@

$(REPLAY_TB): $(REPLAY_NETLIST) atpg/replay/replay_tb.sv atpg/replay/replay.py
	atpg/replay/replay.py build --netlist $< --work $(REPLAY_BUILD)

.PHONY: patterns-replay patterns-replay-run patterns-replay-reject patterns-replay-faults
patterns-replay: patterns-replay-run patterns-replay-reject patterns-replay-faults

patterns-replay-run: $(PATTERN_DIR)/nacalar_cic.stil $(REPLAY_TB)
	@mkdir -p $(REPLAY_WORK)
	atpg/replay/replay.py run --stil $< --binary $(REPLAY_TB) --work $(REPLAY_WORK) 2>&1 | tee $(REPLAY_WORK)/replay.log

# A copy with one expected bit turned over must fail on exactly that bit.
patterns-replay-reject: $(PATTERN_DIR)/nacalar_cic.stil $(REPLAY_TB)
	@mkdir -p $(REPLAY_WORK)/reject
	atpg/replay/replay.py flip --stil $< --out $(REPLAY_WORK)/reject/flipped.stil --seed $(FLIP_SEED)
	! atpg/replay/replay.py run --stil $(REPLAY_WORK)/reject/flipped.stil --binary $(REPLAY_TB) \
	  --work $(REPLAY_WORK)/reject 2>&1 | tee $(REPLAY_WORK)/reject/replay.log
	grep -q "^replay: [0-9]* cycles, [0-9]* bits compared, 1 mismatches$$" $(REPLAY_WORK)/reject/replay.log
	grep -q "^REPLAY FAIL" $(REPLAY_WORK)/reject/replay.log

patterns-replay-faults: $(PATTERN_DIR)/nacalar_cic.stil $(PATTERN_DIR)/faults.txt $(REPLAY_NETLIST)
	@mkdir -p $(REPLAY_WORK)
	atpg/replay/inject.py --faults $(PATTERN_DIR)/faults.txt --stil $< --netlist $(REPLAY_NETLIST) \
	  --work $(REPLAY_WORK)/faults --table $(REPLAY_WORK)/fault_injection.txt \
	  --size $(FAULT_SAMPLE) --seed $(FAULT_SEED) --jobs $(JOBS) \
	  $(addprefix --unit-floor ,$(FAULT_UNIT_FLOORS)) 2>&1 | tee $(REPLAY_WORK)/faults.log

# Self-test without the engine
# known_patterns.py predicts its unloads from the netlist's buffer paths and
# classes its faults by construction, so the STIL writer, the replay, the
# flipped-bit rejection and the fault rules all run on files of known outcome.
SELFTEST := $(REPLAY_WORK)/selftest

.PHONY: patterns-replay-selftest
patterns-replay-selftest: $(REPLAY_NETLIST) $(PATTERN_CHAINS)
	@mkdir -p $(SELFTEST)/patterns
	atpg/replay/known_patterns.py --netlist $(REPLAY_NETLIST) --chains $(PATTERN_CHAINS) \
	  --protocol atpg/nacalar_cic.protocol --units atpg/units.txt \
	  --patterns $(SELFTEST)/patterns/patterns.txt --faults $(SELFTEST)/patterns/faults.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) patterns-replay PATTERN_DIR=$(SELFTEST)/patterns \
	  REPLAY_WORK=$(SELFTEST)/replay REPLAY_BUILD=$(REPLAY_BUILD) REPLAY_NETLIST=$(REPLAY_NETLIST) \
	  PATTERN_CHAINS=$(PATTERN_CHAINS) JOBS=$(JOBS) FAULT_UNIT_FLOORS=
