# Release 1.1: functional ECO on release 1.0's routed database

# Release 1.0 is built by the stages above in $(BUILD), from the frozen
# rtl/, sdc/ and flow/. Release 1.1 starts from its final database, with its
# RTL and bench changes as patches in eco/ applied to copies in build/eco/src.
ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/.applied

$(ECO)/sources.sig: FORCE
	@mkdir -p $(ECO)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv eco/*.patch)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources of release 1.1
$(ECO_SOURCES)/.applied: $(ECO)/sources.sig
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# Synthesis of release 1.1's RTL, the netlist that sign-off's equivalence
# and RTL checks hold the ECO's final netlist to
.PHONY: eco-synth
eco-synth: $(ECO)/synth.done
$(ECO)/synth.done: $(ECO_SOURCES)/.applied FORCE
	$(MAKE) --no-print-directory BUILD=$(ECO)/synth RTL="$(ECO_RTL)" synth
	touch $@

# Release 1.0, the start
# Its final database is built by the stages above, and its netlists must
# equal those of the release notes (runs R8 and R9) before the ECO starts.
.PHONY: release-1.0
release-1.0: $(ECO)/release_1.0.ok
$(ECO)/release_1.0.ok: $(BUILD)/6_final.odb eco/release_1.0.sha256
	$(MAKE) --no-print-directory $(dir $(BUILD))views/nacalar_cic.v
	sha256sum -c eco/release_1.0.sha256 | tee $@.new
	mv $@.new $@

# The ECO
# One session makes the netlist edits, the spare cells and the new pad
# master, and places the new cells without moving any start cell. The
# changed nets are routed, then the rounds of release 1.0's ECO stage repair
# on sign-off's parasitics: setup and hold by mode and corner, design rules,
# antennas. Sessions that read constraints get eco/sdc in place of sdc/.
ECO_FLOW := $(ECO)/flow
ECO_THREADS := $(ROUTE_THREADS)
ECO_EDIT_SCRIPTS := eco/sources.tcl eco/edit.tcl eco/cone.py eco/spares.tcl eco/session.tcl flow/setup.tcl flow/eco_route.tcl
ECO_SCRIPTS := eco/session.tcl flow/setup.tcl flow/eco_parasitics.tcl flow/eco_correlate.tcl flow/eco.tcl \
  flow/eco_route.tcl $(sort $(wildcard sdc/*.sdc eco/sdc/*.sdc))

# Session to run an ECO script: log $(1) in flow folder $(2), through the
# session $(3) that maps the constraints
define eco_session
run() { script=$$1; shift; env BUILD=$(2) NUM_CORES=$(ECO_THREADS) SCRIPT=$$script "$$@" \
  /usr/bin/time -f "$$script $$*: %e s, %M kB" \
  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) $(3) 2>&1 | tee -a $(2)/$(1); }
endef
# of release 1.1
eco_run = $(call eco_session,$(1),$(ECO_FLOW),eco/session.tcl)

# Edits and their routing, which read no constraints
$(ECO)/edit.sig: $(ECO)/release_1.0.ok $(ECO)/synth.done FORCE
	@mkdir -p $(ECO)
	@{ sha256sum $(ECO_EDIT_SCRIPTS) $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt $(ECO)/synth/synth.v; \
	  echo '$(ECO_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_FLOW)/edit_routed.odb: $(ECO)/edit.sig
	@set -e; mkdir -p $(ECO_FLOW); rm -f $(ECO_FLOW)/eco_edit.log; $(call eco_run,eco_edit.log); \
	cp $(BUILD)/6_final.odb $(ECO_FLOW)/start.odb; \
	START=$(ECO_FLOW)/start.odb openroad -no_init -no_splash -exit eco/sources.tcl 2>&1 | tee -a $(ECO_FLOW)/eco_edit.log; \
	eco/cone.py $(ECO)/synth/synth.v nacalar_tap tdo_enable_q $(ECO_FLOW)/tdo_enable_cone.tcl; \
	run eco/edit.tcl CORNERS=slow CHAINS=$(BUILD)/scan_chains.txt CONE=$(ECO_FLOW)/tdo_enable_cone.tcl; \
	run flow/eco_route.tcl CORNERS=slow ECO_BASE=start; \
	run eco/spares.tcl
	cp $(ECO_FLOW)/eco_routed.odb $@

# Shell function slack NAME LABEL: sign-off's slack check on the database in
# flow folder $(1)/eco_input with configuration $(2), into $(1)/NAME
define eco_slack
slack() { out=$(abspath $(1))/$$1; status=0; \
	  /usr/bin/time -f "sign-off slack$$2: %e s" signoff run $(2) --only slack \
	    -D layout=$(abspath $(1))/eco_input --out $$out -j $(ECO_THREADS) > $$out.log 2>&1 || status=$$?; \
	  tail -3 $$out.log | tee -a $(1)/eco.log; \
	  if [ $$status -le 1 ] && grep -Eq "^SIGNOFF (PARTIAL|FAIL) nacalar_cic .*: [0-9]+ passed(; failed: slack)?; not run" $$out.log \
	    && [ -s $$out/report.json ] && [ -s $$out/parasitics/slow_1p08V_125C.spef ] \
	    && [ -s $$out/parasitics/fast_1p32V_m40C.spef ]; then return 0; fi; \
	  echo "ECO: sign-off did not time the routed database (exit $$status), see $$out.log" | tee -a $(1)/eco.log; \
	  return 1; };
endef

# Repair rounds on sign-off's parasitics in flow folder $(1), with the
# session $(2), the sign-off configuration $(3) and the route script $(4)
define eco_rounds
	@set -e; rm -f $(1)/eco.log; $(call eco_session,eco.log,$(1),$(2)); \
	$(call eco_slack,$(1),$(3)) \
	cp $(1)/edit_routed.odb $(1)/eco_base.odb; \
	rm -rf $(1)/eco_input; mkdir -p $(1)/eco_input; \
	cp $(1)/eco_base.odb $(1)/eco_input/6_final.odb; \
	slack eco_signoff ""; \
	export SIGNOFF_PARASITICS=$(abspath $(1))/eco_signoff/parasitics \
	  SIGNOFF_REPORT=$(abspath $(1))/eco_signoff/report.json; \
	failed=0; for corner in slow fast; do \
	  for mode in $(HOLD_MODES); do \
	    env BUILD=$(1) NUM_CORES=2 STAGE=eco_base MODE=$$mode CORNERS=$$corner SCRIPT=flow/eco_correlate.tcl \
	      openroad -no_init -no_splash -exit -threads 2 $(2) \
	      > $(1)/eco_correlate_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || failed=1; done; \
	done; \
	grep -h "^CORRELATION\|^Error" $(1)/eco_correlate_*.log | tee -a $(1)/eco.log; \
	test $$failed -eq 0; \
	cp $(1)/eco_base.odb $(1)/eco.odb; \
	for step in $(ECO_STEPS); do \
	  IFS=: read mode corner repair <<< "$$step"; \
	  run flow/eco.tcl MODE=$$mode CORNERS=$$corner REPAIR=$$repair; \
	done; \
	run $(4) CORNERS=slow; \
	cp $(1)/eco_routed.odb $(1)/eco_round1.odb; \
	rm -rf $(1)/eco_input; mkdir -p $(1)/eco_input; \
	cp $(1)/eco_round1.odb $(1)/eco_input/6_final.odb; \
	slack eco_signoff2 ", round 2"; \
	export SIGNOFF_PARASITICS=$(abspath $(1))/eco_signoff2/parasitics; \
	cp $(1)/eco_round1.odb $(1)/eco.odb; \
	run flow/eco.tcl MODE=func CORNERS=slow REPAIR=design; \
	for mode in func bist tap; do run flow/eco.tcl MODE=$$mode CORNERS=slow REPAIR=timing SETUP_MARGIN=0.1; done; \
	for mode in $(HOLD_MODES); do for corner in slow fast; do \
	  run flow/eco.tcl MODE=$$mode CORNERS=$$corner REPAIR=hold; \
	done; done; \
	run $(4) CORNERS=slow ECO_BASE=eco_round1
endef

# Repair rounds on sign-off's parasitics
$(ECO)/eco.sig: $(ECO)/edit.sig FORCE
	@{ sha256sum $< $(ECO_SCRIPTS); echo '$(ECO_THREADS) $(ECO_STEPS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_FLOW)/rounds.odb: $(ECO)/eco.sig | $(ECO_FLOW)/edit_routed.odb
	$(call eco_rounds,$(ECO_FLOW),eco/session.tcl,signoff/release_1.1.toml,flow/eco_route.tcl)
	cp $(ECO_FLOW)/eco_routed.odb $@

# The scan enable tree's buffers over their capacitance limit in shift, on
# the parasitics of round 2, and the route of their nets
$(ECO)/final.sig: $(ECO)/eco.sig FORCE
	@{ sha256sum $< eco/scan_enable_rules.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_FLOW)/6_final.odb: $(ECO)/final.sig | $(ECO_FLOW)/rounds.odb
	@set -e; rm -f $(ECO_FLOW)/eco_final.log; $(call eco_run,eco_final.log); \
	export SIGNOFF_PARASITICS=$(abspath $(ECO_FLOW))/eco_signoff2/parasitics; \
	cp $(ECO_FLOW)/rounds.odb $(ECO_FLOW)/eco.odb; \
	cp $(ECO_FLOW)/rounds.odb $(ECO_FLOW)/eco_rounds.odb; \
	run eco/scan_enable_rules.tcl CORNERS=slow; \
	run flow/eco_route.tcl CORNERS=slow ECO_BASE=eco_rounds
	cp $(ECO_FLOW)/eco_routed.odb $@

# Stream, seal ring and fill, as for release 1.0
# in flow folder $(1)
define eco_gds
	/usr/bin/time -f "stream: %e s, %M kB" klayout -zz -r flow/gds.py -rd def=$(1)/6_final.def \
	  -rd top=nacalar_cic -rd lefs="$(LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$(1)/6_1_stream.gds \
	  2>&1 | grep -v "^Warning: No mapping for" | tee $(1)/gds.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) /usr/bin/time -f "seal ring: %e s, %M kB" \
	  klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(1)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(1)/6_final.def) \
	  -rd input=$(1)/6_1_stream.gds -rd output=$(1)/6_2_sealed.gds 2>&1 \
	  | grep -v "Box.destroy\|not a git repository" | tee -a $(1)/gds.log
	/usr/bin/time -f "fill: %e s, %M kB" klayout -zz -r flow/fill.py -rd input=$(1)/6_2_sealed.gds \
	  -rd def=$(1)/6_final.def -rd keepout_fill=$(FILL_KEEPOUT) -rd output=$(1)/6_3_filled.gds 2>&1 \
	  | tee -a $(1)/gds.log
endef
$(ECO)/gds.sig: $(ECO_FLOW)/6_final.odb FORCE
	@{ sha256sum $(ECO_FLOW)/6_final.def flow/gds.py flow/fill.py $(LEFS) $(STREAM_GDS); \
	  echo '$(FILL_KEEPOUT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_FLOW)/6_final.gds: $(ECO)/gds.sig
	$(call eco_gds,$(ECO_FLOW))
	mv $(ECO_FLOW)/6_3_filled.gds $@

$(ECO_FLOW)/layout.png: $(ECO_FLOW)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd png=$@ -rd size=800 2>&1 | grep -v "^Warning"

$(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.odb
	echo 'read_db $<; write_verilog -remove_cells {$(PHYSICAL_CELLS)} $@' | $(OPENROAD) > /dev/null

# Views and the project's own checks of release 1.1
ECO_FINAL := $(ECO)/final
ECO_CHECKS := FINAL=$(ECO_FINAL) FINAL_DB=$(ECO_FLOW)/6_final.odb FINAL_NETLIST=$(ECO_FLOW)/6_final.v FINAL_GDS=$(ECO_FLOW)/6_final.gds \
  CHAIN_FILE=$(ECO_FLOW)/scan_chains.txt HOLD_DB=$(ECO_FLOW)/6_final.odb POWER_LOADS_OUT=$(ECO_FLOW)/power_loads
.PHONY: eco-views eco-checks eco-power-modes release-1.1
eco-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory BUILD=$(ECO_FLOW) VIEW_SDC=eco/sdc VIEW_SESSION=eco/session.tcl views
eco-checks: $(ECO_FLOW)/6_final.v
	$(MAKE) --no-print-directory $(ECO_CHECKS) final-checks
eco-power-modes:
	$(MAKE) --no-print-directory BUILD=$(ECO_FLOW) power-modes
release-1.1: $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/layout.png $(ECO_FLOW)/6_final.v eco-synth

# Release 1.1 from a clean checkout: release 1.0's database, the ECO, GDS
# and views, then the whole sign-off and the own checks side by side, with
# the time each took
.PHONY: signoff-1.1
signoff-1.1:
	@mkdir -p $(ECO_FINAL); : > $(ECO_FINAL)/durations.txt; started=$$(date +%s); \
	step() { start=$$(date +%s); "$$@"; result=$$?; \
	  echo "$$* : $$(( $$(date +%s) - start )) s, exit $$result" | tee -a $(ECO_FINAL)/durations.txt; \
	  return $$result; }; \
	step $(MAKE) --no-print-directory eco-synth > $(ECO)/synth_run.log 2>&1 & synthesis=$$!; \
	step $(MAKE) --no-print-directory release-1.0 || exit 1; \
	wait $$synthesis || exit 1; \
	step $(MAKE) --no-print-directory release-1.1 || exit 1; \
	step $(MAKE) --no-print-directory eco-views || exit 1; \
	step $(MAKE) --no-print-directory eco-checks > $(ECO_FINAL)/final_checks.log 2>&1 & checks=$$!; \
	status=0; step signoff run signoff/release_1.1.toml -j $(NUM_CORES) || status=1; \
	wait $$checks || status=1; \
	echo "make signoff : $$(( $$(date +%s) - started )) s, exit $$status" | tee -a $(ECO_FINAL)/durations.txt; \
	exit $$status
