# Power of full load, scan shift and BIST, for the static drop limit, and
# power and static drop of every mode's own load

# The loads are measured on whatever routed database is there. Routing is
# not started from here, because it takes hours.
POWER_LOADS_OUT ?= $(BUILD)/power_loads
POWER_JOBS ?= 1

.PHONY: power-loads power-loads-rejects power-modes
power-loads:
	scripts/power_loads --out $(POWER_LOADS_OUT) --jobs $(POWER_JOBS) --cores $(NUM_CORES)

# One sign-off folder per load inside POWER_MODES_OUT
POWER_MODES_OUT ?= $(BUILD)/power_modes
power-modes:
	scripts/power_loads --loads full,shift,capture,bist,tap --ir -D layout=$(BUILD) --out $(POWER_MODES_OUT) \
	  --jobs $(POWER_JOBS) --cores $(NUM_CORES)

# The two good reports of the case must read, one of them with a stale
# pending row. The script must stop on the load without a figure and on a
# load that does not exist.
POWER_CASE := tests/cases/power_loads_no_figure
power-loads-rejects:
	@mkdir -p $(BUILD)
	scripts/power_loads --read --loads full,bist --out $(POWER_CASE) 2>&1 | tee $(BUILD)/power_loads_rejects.log
	grep -q "^POWER LOADS PASS: the heaviest of full, bist is full" $(BUILD)/power_loads_rejects.log
	! scripts/power_loads --read --out $(POWER_CASE) 2>&1 | tee -a $(BUILD)/power_loads_rejects.log
	grep -q "^power_loads: FAIL shift: no power_mw" $(BUILD)/power_loads_rejects.log
	grep -q "^POWER LOADS FAIL: shift without a power figure" $(BUILD)/power_loads_rejects.log
	! scripts/power_loads --read --loads full,idle --out $(POWER_CASE) 2>&1 \
	  | tee -a $(BUILD)/power_loads_rejects.log
	grep -q "unknown load idle" $(BUILD)/power_loads_rejects.log
