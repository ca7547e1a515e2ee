# Release 1.3: the SRAM bypass for scan test, an ECO on release 1.1's routed
# database

# Release 1.1 is built by eco/eco.mk in $(ECO). Release 1.3's RTL and bench
# changes are patches in eco13/, applied after release 1.1's to copies in
# build/eco13/src.
ECO13 := build/eco13
ECO13_SOURCES := $(ECO13)/src
ECO13_RTL = $(addprefix $(ECO13_SOURCES)/,$(RTL))

.PHONY: eco13-sources eco13-synth
eco13-sources: $(ECO13_SOURCES)/.applied

$(ECO13)/sources.sig: FORCE
	@mkdir -p $(ECO13)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv eco/*.patch eco13/*.patch)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO13_SOURCES)/.applied: $(ECO13)/sources.sig
	rm -rf $(ECO13_SOURCES)
	mkdir -p $(ECO13_SOURCES)
	cp -r rtl tb $(ECO13_SOURCES)/
	for patch in $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco13/*.patch)); do \
	  patch -d $(ECO13_SOURCES) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# Synthesis of release 1.3's RTL, which equivalence holds the ECO's netlist to
eco13-synth: $(ECO13)/synth.done
$(ECO13)/synth.done: $(ECO13_SOURCES)/.applied FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO13)/synth RTL="$(ECO13_RTL)" synth
	touch $@

# Release 1.1, the start
# Its final database and netlist must equal those of run R18 before the ECO
# starts.
.PHONY: release-1.1-start
release-1.1-start: $(ECO13)/release_1.1.ok
$(ECO13)/release_1.1.ok: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v eco13/release_1.1.sha256
	@mkdir -p $(ECO13)
	sha256sum -c eco13/release_1.1.sha256 | tee $@.new
	mv $@.new $@

# The ECO
# One session makes the bypass and the FIFO pointer resets and places their
# cells without moving any start cell, and the changed nets are routed. The
# two new reset synchronizers join release 1.1's chains, and the edit writes
# the chain file with them.
# The repair rounds of release 1.1 follow, on sign-off's parasitics, with
# release 1.3's constraints.
ECO13_FLOW := $(ECO13)/flow
ECO13_EDIT_SCRIPTS := eco13/edit.tcl eco13/route.tcl eco13/session.tcl flow/setup.tcl flow/eco_route.tcl
ECO13_SCRIPTS := eco13/session.tcl eco13/route.tcl flow/setup.tcl flow/eco_parasitics.tcl flow/eco_correlate.tcl \
  flow/eco.tcl flow/eco_route.tcl $(sort $(wildcard sdc/*.sdc eco/sdc/*.sdc eco13/sdc/*.sdc))

$(ECO13)/edit.sig: $(ECO13)/release_1.1.ok FORCE
	@{ sha256sum $(ECO13_EDIT_SCRIPTS) $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/scan_chains.txt; echo '$(ECO_THREADS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO13_FLOW)/edit_routed.odb: $(ECO13)/edit.sig
	@set -e; mkdir -p $(ECO13_FLOW); rm -f $(ECO13_FLOW)/eco_edit.log; \
	$(call eco_session,eco_edit.log,$(ECO13_FLOW),eco13/session.tcl); \
	cp $(ECO_FLOW)/6_final.odb $(ECO13_FLOW)/start.odb; \
	run eco13/edit.tcl CORNERS=slow CHAINS=$(ECO_FLOW)/scan_chains.txt; \
	run eco13/route.tcl CORNERS=slow ECO_BASE=start
	cp $(ECO13_FLOW)/eco_routed.odb $@

$(ECO13)/eco.sig: $(ECO13)/edit.sig FORCE
	@{ sha256sum $< $(ECO13_SCRIPTS); echo '$(ECO_THREADS) $(ECO_STEPS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO13_FLOW)/rounds.odb: $(ECO13)/eco.sig | $(ECO13_FLOW)/edit_routed.odb
	$(call eco_rounds,$(ECO13_FLOW),eco13/session.tcl,signoff/nacalar_cic.toml,eco13/route.tcl)
	cp $(ECO13_FLOW)/eco_routed.odb $@

# Last repair on the parasitics of the routed rounds
# Trial E4 ended the rounds with one SRAM data pin over its slew limit by
# 0.1 ps, on a net that took a compression input, so the design rules are
# repaired once more on sign-off's parasitics of the routed database.
$(ECO13)/final.sig: $(ECO13)/eco.sig FORCE
	@{ sha256sum $<; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO13_FLOW)/repaired.odb: $(ECO13)/final.sig | $(ECO13_FLOW)/rounds.odb
	$(call eco13_final,$(ECO13_FLOW))
	cp $(ECO13_FLOW)/eco_routed.odb $@

# Supply grid: release 1.0's grid vias come out of the core supply pads' bond
# pads, whose own cuts they overlapped (TV2.a, TV2.b), and the VSS ring's
# TopMetal2 sides stand 5 um from the VDD ring's (TM2.bR); eco13/supply.tcl.
# No cell, signal wire or pin changes.
$(ECO13)/supply.sig: $(ECO13)/final.sig FORCE
	@{ sha256sum $< eco13/supply.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO13_FLOW)/6_final.odb: $(ECO13)/supply.sig | $(ECO13_FLOW)/repaired.odb
	@set -e; rm -f $(ECO13_FLOW)/supply.log; $(call eco_session,supply.log,$(ECO13_FLOW),eco13/session.tcl); \
	run eco13/supply.tcl
	test -s $@

define eco13_final
	@set -e; rm -f $(1)/eco_final.log; $(call eco_session,eco_final.log,$(1),eco13/session.tcl); \
	$(call eco_slack,$(1),signoff/nacalar_cic.toml) \
	rm -rf $(1)/eco_input; mkdir -p $(1)/eco_input; \
	cp $(1)/rounds.odb $(1)/eco_input/6_final.odb; \
	slack eco_signoff3 ", last repair"; \
	export SIGNOFF_PARASITICS=$(abspath $(1))/eco_signoff3/parasitics; \
	cp $(1)/rounds.odb $(1)/eco.odb; \
	cp $(1)/rounds.odb $(1)/eco_rounds.odb; \
	run flow/eco.tcl MODE=func CORNERS=slow REPAIR=design; \
	run eco13/route.tcl CORNERS=slow ECO_BASE=eco_rounds
endef

# Stream, seal ring and fill
$(ECO13)/gds.sig: $(ECO13_FLOW)/6_final.odb FORCE
	@{ sha256sum $(ECO13_FLOW)/6_final.def flow/gds.py flow/fill.py $(LEFS) $(STREAM_GDS); \
	  echo '$(FILL_KEEPOUT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO13_FLOW)/6_final.gds: $(ECO13)/gds.sig
	$(call eco_gds,$(ECO13_FLOW))
	mv $(ECO13_FLOW)/6_3_filled.gds $@

$(ECO13_FLOW)/layout.png: $(ECO13_FLOW)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd png=$@ -rd size=800 2>&1 | grep -v "^Warning"

$(ECO13_FLOW)/6_final.v: $(ECO13_FLOW)/6_final.odb
	echo 'read_db $<; write_verilog -remove_cells {$(PHYSICAL_CELLS)} $@' | $(OPENROAD) > /dev/null

# The edit writes the chain file.
$(ECO13_FLOW)/scan_chains.txt: $(ECO13_FLOW)/edit_routed.odb
	test -s $@
	touch $@

# Views and the project's own checks of release 1.3
ECO13_FINAL := $(ECO13)/final
ECO13_CHECKS := FINAL=$(ECO13_FINAL) FINAL_DB=$(ECO13_FLOW)/6_final.odb FINAL_NETLIST=$(ECO13_FLOW)/6_final.v FINAL_GDS=$(ECO13_FLOW)/6_final.gds \
  CHAIN_FILE=$(ECO13_FLOW)/scan_chains.txt HOLD_DB=$(ECO13_FLOW)/6_final.odb POWER_LOADS_OUT=$(ECO13_FLOW)/power_loads
.PHONY: eco13-views eco13-checks eco13-power-modes release-1.3
eco13-views: $(ECO13_FLOW)/6_final.gds $(ECO13_FLOW)/scan_chains.txt
	$(MAKE) --no-print-directory BUILD=$(ECO13_FLOW) VIEW_SDC=eco13/sdc VIEW_SESSION=eco13/session.tcl views
eco13-checks: $(ECO13_FLOW)/6_final.v $(ECO13_FLOW)/scan_chains.txt
	$(MAKE) --no-print-directory $(ECO13_CHECKS) final-checks
eco13-power-modes:
	$(MAKE) --no-print-directory BUILD=$(ECO13_FLOW) power-modes
release-1.3: $(ECO13_FLOW)/6_final.gds $(ECO13_FLOW)/layout.png $(ECO13_FLOW)/6_final.v eco13-synth

# Release 1.3 from a clean checkout: release 1.0's database, release 1.1's
# ECO, release 1.3's ECO, GDS and views, then the whole sign-off and the own
# checks side by side, with the time each took
.PHONY: signoff
signoff:
	@mkdir -p $(ECO13_FINAL); : > $(ECO13_FINAL)/durations.txt; started=$$(date +%s); \
	step() { start=$$(date +%s); "$$@"; result=$$?; \
	  echo "$$* : $$(( $$(date +%s) - start )) s, exit $$result" | tee -a $(ECO13_FINAL)/durations.txt; \
	  return $$result; }; \
	{ step $(MAKE) --no-print-directory eco-synth && step $(MAKE) --no-print-directory eco13-synth; } \
	  > $(ECO13)/synth_run.log 2>&1 & synthesis=$$!; \
	step $(MAKE) --no-print-directory release-1.0 || exit 1; \
	wait $$synthesis || exit 1; \
	step $(MAKE) --no-print-directory release-1.1-start || exit 1; \
	step $(MAKE) --no-print-directory release-1.3 || exit 1; \
	step $(MAKE) --no-print-directory eco13-views || exit 1; \
	step $(MAKE) --no-print-directory eco13-checks > $(ECO13_FINAL)/final_checks.log 2>&1 & checks=$$!; \
	status=0; step signoff run signoff/nacalar_cic.toml -j $(NUM_CORES) --record || status=1; \
	wait $$checks || status=1; \
	echo "make signoff : $$(( $$(date +%s) - started )) s, exit $$status" | tee -a $(ECO13_FINAL)/durations.txt; \
	exit $$status
