# Power of full load, scan shift and BIST, for the static drop limit

# The loads are measured on whatever routed database is there. Routing is
# not started from here, because it takes hours.
POWER_LOADS_OUT ?= $(BUILD)/power_loads
POWER_JOBS ?= 1

.PHONY: power-loads power-loads-rejects
power-loads:
	scripts/power_loads --out $(POWER_LOADS_OUT) --jobs $(POWER_JOBS) --cores $(NUM_CORES)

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
