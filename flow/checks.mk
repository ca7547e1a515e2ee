# The project's own checks on the final database and netlist

# Results go to build/final. FINAL_DB and FINAL_NETLIST can name an earlier
# stage's database and its netlist, to try the checks before routing ends.
FINAL ?= build/final
FINAL_DB ?= $(BUILD)/6_final.odb
FINAL_NETLIST ?= $(BUILD)/6_final.v
FINAL_GDS ?= $(BUILD)/6_final.gds
KIT_DRC_JOBS ?= 6
CHAIN_FILE ?= $(BUILD)/scan_chains.txt
REJECTS = $(FINAL)/rejects

$(BUILD)/6_final.odb: $(BUILD)/eco.odb ;

# Final netlist
# Fill cells, pad fillers, corners and bond pads are left out. None has a
# function or a Liberty model, so the netlist simulations could not read them.
PHYSICAL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_Corner \
  sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 \
  sg13g2_Filler10000 bondpad_70x70
$(BUILD)/6_final.v: $(BUILD)/6_final.odb
	echo 'read_db $<; write_verilog -remove_cells {$(PHYSICAL_CELLS)} $@' | $(OPENROAD) > /dev/null

# Hold buffer share of the cell area
# The final database by default. HOLD_STAGE=cts gives the figure after the
# clock trees.
HOLD_STAGE ?= 6_final
HOLD_DB ?= $(BUILD)/$(HOLD_STAGE).odb
HOLD_FAULTS := share naming

.PHONY: hold-share hold-share-rejects
hold-share: $(HOLD_DB)
	@mkdir -p $(FINAL)
	ODB=$< scripts/hold_share 2>&1 | tee $(FINAL)/hold_share_$(HOLD_STAGE).log

# Once on a damaged copy for each fault, which the check must stop on for
# that fault
hold-share-rejects: $(BUILD)/detail_place.odb
	@mkdir -p $(REJECTS)
	@for fault in $(HOLD_FAULTS); do \
	  FAULT=$$fault ODB=$< DAMAGED=$(REJECTS)/hold_$$fault.odb \
	    $(OPENROAD) tests/cases/hold_share_damage.tcl > $(REJECTS)/hold_$$fault.log 2>&1 || exit 1; \
	  if ODB=$(REJECTS)/hold_$$fault.odb scripts/hold_share > $(REJECTS)/hold_$${fault}_check.log 2>&1; then \
	    echo "the damaged copy with the $$fault fault passed"; exit 1; \
	  fi; \
	  grep "^FAIL $$fault:" $(REJECTS)/hold_$${fault}_check.log || \
	    { echo "the $$fault fault failed for another reason"; exit 1; }; \
	done

# Checks
FINAL_CHECKS := final-chains final-scan-sim final-bypass-sim final-xcheck final-bist final-floorplan hold-share \
  power-loads final-kit-cell-drc
.PHONY: final-checks $(FINAL_CHECKS)
final-chains: $(FINAL_DB)
	@mkdir -p $(FINAL)
	ODB=$< CHAINS=$(CHAIN_FILE) $(OPENROAD) scripts/check_chains 2>&1 | tee $(FINAL)/chains.log
final-scan-sim: $(FINAL_NETLIST)
	scripts/scan_sim $< $(CHAIN_FILE) $(FINAL)/scan_sim
final-bypass-sim: $(FINAL_NETLIST)
	scripts/bypass_sim $< $(CHAIN_FILE) $(FINAL)/bypass_sim
final-xcheck: $(FINAL_NETLIST)
	BUILD=$(abspath $(FINAL))/xcheck scripts/xcheck $<
final-bist: $(FINAL_NETLIST)
	BUILD=$(abspath $(FINAL))/bist_netlist scripts/bist_netlist $<
final-floorplan: $(FINAL_DB)
	@mkdir -p $(FINAL)
	ODB=$< BASIS=$(BUILD)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FINAL)/floorplan.log
# The kit's decks around the kit's pads, bond pads and SRAMs drawn in full, which sign-off reads as black boxes
final-kit-cell-drc: $(FINAL_GDS)
	@mkdir -p $(FINAL)
	scripts/kit_cell_drc $< $(FINAL)/kit_cell_drc --jobs $(KIT_DRC_JOBS) 2>&1 | tee $(FINAL)/kit_cell_drc.log

# Each check once on a damaged copy of the final database or netlist
# The scan faults of tests/cases/scan_damage.tcl break seven of the nine
# chain rules, and the same netlist must fail the shift simulation.
CHAIN_RULES := scan_enable chain_paths every_flop balance lockups synchronizers chain_file
FINAL_REJECTS := final-chains-rejects final-scan-sim-rejects final-bypass-sim-rejects final-xcheck-rejects \
  final-bist-rejects hold-share-rejects final-kit-cell-drc-rejects
.PHONY: final-rejects $(FINAL_REJECTS)
$(REJECTS)/scan_damaged.v: $(FINAL_DB)
	@mkdir -p $(@D)
	ODB=$< DAMAGED=$(@D)/scan_damaged.odb NETLIST=$@ $(OPENROAD) tests/cases/scan_damage.tcl \
	  > $(@D)/scan_damage.log 2>&1
final-chains-rejects: $(REJECTS)/scan_damaged.v
	! ODB=$(REJECTS)/scan_damaged.odb CHAINS=$(CHAIN_FILE) $(OPENROAD) scripts/check_chains 2>&1 \
	  | tee $(REJECTS)/chains.log
	@for rule in $(CHAIN_RULES); do \
	  grep -q "^FAIL $$rule:" $(REJECTS)/chains.log || { echo "the damaged copy passed $$rule"; exit 1; }; \
	done
final-scan-sim-rejects: $(REJECTS)/scan_damaged.v
	! scripts/scan_sim $< $(CHAIN_FILE) $(REJECTS)/scan_sim 2>&1 | tee $(REJECTS)/scan_sim.log
	grep -q "^ERROR: flush of chain" $(REJECTS)/scan_sim.log
	grep -q "^SCAN SIM FAIL: [0-9]* errors" $(REJECTS)/scan_sim.log

# The copy with a moved XOR input and a tied multiplexer select must fail on
# both bits.
final-bypass-sim-rejects: $(FINAL_NETLIST)
	@mkdir -p $(REJECTS)
	tests/cases/bypass_damage.py $< $(REJECTS)/bypass_damaged.v
	! scripts/bypass_sim $(REJECTS)/bypass_damaged.v $(CHAIN_FILE) $(REJECTS)/bypass_sim 2>&1 \
	  | tee $(REJECTS)/bypass_sim.log
	grep -q '^ERROR: pattern [0-9]*, u_core/u_fifo_bank/g_port\[5\]\.u_ram/capture_a_q\[3\] unloads' $(REJECTS)/bypass_sim.log
	grep -q '^ERROR: pattern [0-9]*, u_core/u_buffer_ram/capture_b_q\[5\] unloads' $(REJECTS)/bypass_sim.log
	grep -q '^BYPASS SIM FAIL: [0-9]* errors' $(REJECTS)/bypass_sim.log

# The copy without test_mode_q's power-up clear must pass the run that starts it at 0 and fail the
# two that start it unknown or at 1.
final-xcheck-rejects: $(FINAL_NETLIST)
	@mkdir -p $(REJECTS)
	tests/cases/xcheck_unreset_flop.py $< $(REJECTS)/xcheck_unreset.v
	! BUILD=$(abspath $(REJECTS))/xcheck scripts/xcheck $(REJECTS)/xcheck_unreset.v 2>&1 | tee $(REJECTS)/xcheck.log
	grep -q "^XCHECK FAIL: [0-9]* samples with an unknown control output" $(REJECTS)/xcheck.log
	tests/cases/xcheck_clear_cut.py $< $(REJECTS)/xcheck_clear_cut.v
	! BUILD=$(abspath $(REJECTS))/xcheck_clear scripts/xcheck $(REJECTS)/xcheck_clear_cut.v 2>&1 \
	  | tee $(REJECTS)/xcheck_clear.log
	grep -q "^XCHECK PASS" $(REJECTS)/xcheck_clear/xcheck_test_mode_0.log
	@for start in x 1; do \
	  grep -q "^XCHECK FAIL: [0-9]* TAP registers unknown and [0-9]* mode registers not 0" \
	    $(REJECTS)/xcheck_clear/xcheck_test_mode_$$start.log || { echo "the run from $$start passed"; exit 1; }; \
	done

# The output-only tdo pad must fail the TAP walk, and a tdo strobe at 50 ns, where the latest board
# timing still shows the previous bit, the BIST run.
final-bist-rejects: $(FINAL_NETLIST)
	@mkdir -p $(REJECTS)
	tests/cases/bist_fail_cut.py $< $(REJECTS)/bist_fail_cut.v
	! BUILD=$(abspath $(REJECTS))/bist_netlist scripts/bist_netlist $(REJECTS)/bist_fail_cut.v 2>&1 \
	  | tee $(REJECTS)/bist.log
	grep -q "^BIST NETLIST FAIL (" $(REJECTS)/bist.log
	tests/cases/tdo_output_only.py $< $(REJECTS)/tdo_output_only.v
	! BUILD=$(abspath $(REJECTS))/tdo_walk scripts/bist_netlist $(REJECTS)/tdo_output_only.v 2>&1 \
	  | tee $(REJECTS)/tdo_walk.log
	grep -q "^TAP WALK FAIL: tdo wrong in [0-9]* cycles" $(REJECTS)/tdo_walk.log
	! TDO_STROBE_NS=50 BUILD=$(abspath $(REJECTS))/tdo_strobe scripts/bist_netlist $< 2>&1 \
	  | tee $(REJECTS)/tdo_strobe.log
	grep -q "^ERROR [0-9.]* ns: tdo strobed at 50.0 ns reads" $(REJECTS)/tdo_strobe.log
	grep -q "^BIST NETLIST FAIL" $(REJECTS)/tdo_strobe.log

# The copy with release 1.0's grid vias on a VDD bond pad and the VSS ring 3 um from the VDD ring must
# fail on TV2.a, TV2.b and TM2.bR, in the two windows of the damage.
final-kit-cell-drc-rejects: $(FINAL_GDS)
	@mkdir -p $(REJECTS)
	tests/cases/kit_cell_drc_damage.py $< $(REJECTS)/kit_cell_damaged.gds > $(REJECTS)/kit_cell_damage.txt
	! scripts/kit_cell_drc $(REJECTS)/kit_cell_damaged.gds $(REJECTS)/kit_cell_drc --jobs $(KIT_DRC_JOBS) \
	  $$(sed 's/^/--at /' $(REJECTS)/kit_cell_damage.txt) 2>&1 | tee $(REJECTS)/kit_cell_drc.log
	@for rule in 'TV2.a' 'TV2.b' 'TM2.bR (measured)'; do \
	  grep -qF "$$rule: " $(REJECTS)/kit_cell_drc.log || { echo "the damaged copy passed $$rule"; exit 1; }; \
	done
	grep -q '^KIT CELL DRC FAIL: [0-9]* markers' $(REJECTS)/kit_cell_drc.log

# Every check, then every rejection, with the time each took
final-checks final-rejects:
	@mkdir -p $(FINAL); : > $(FINAL)/$@.txt; passed=0; failed=0; \
	for step in $(if $(filter final-checks,$@),$(FINAL_CHECKS)) $(FINAL_REJECTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "$@: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(FINAL)/$@.txt; \
	done; \
	echo "$@: $$passed passed, $$failed failed" | tee -a $(FINAL)/$@.txt; \
	test $$failed -eq 0
