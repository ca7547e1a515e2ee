# Routing, GDS, fill and the layout picture

# Routing starts from the clock tree. The router runs on 12 threads whatever
# NUM_CORES says, so that its run times and results compare from run to run.
ROUTE_FROM ?= cts
ROUTE_THREADS := 12
export ROUTE_FROM

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_DRC := $(KIT_KLAYOUT)/tech/drc/run_drc.py

.PHONY: route eco gds image
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
gds: $(BUILD)/6_final.gds
image: $(BUILD)/layout.png

$(BUILD)/route.sig: $(BUILD)/$(ROUTE_FROM).sig FORCE
	$(call signature,$< flow/setup.tcl flow/route.tcl $(sort $(wildcard sdc/*.sdc)),$(ROUTE_FROM) $(ROUTE_THREADS) $(SDC))

# Route, then the names that sign-off reads
$(BUILD)/route.odb: $(BUILD)/route.sig | $(BUILD)/$(ROUTE_FROM).odb
	NUM_CORES=$(ROUTE_THREADS) CORNERS=slow /usr/bin/time -f "$(@F): %e s, %M kB" \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 \
	  | tee $(BUILD)/route.log

# Repair on sign-off's parasitics, one mode at one corner a session, as in
# the clock tree stage: setup at the slow corner, then hold at both. Sign-off
# times the routed database first (slack only), and each mode and corner that
# the ECO repairs must read the same worst setup and hold within 50 ps before
# any repair starts. The new cells are routed in a last session. A second
# round on the routed result repairs what routing and the antenna diodes
# broke, by local fixes only (driver sizes, buffers beside clock pins and
# SRAM outputs), then setup with 0.1 ns in hand and hold again. A slack run
# that fails is what the ECO is for, so its exit 1 goes on, but only with a
# verdict that names no other failed check, its report and the SPEF of the
# slow and fast corners; anything else stops the stage.
ECO_STEPS := func:slow:setup bist:slow:setup tap:slow:setup \
  $(foreach mode,$(HOLD_MODES),$(mode):slow:hold $(mode):fast:hold)
$(BUILD)/eco.sig: $(BUILD)/route.sig FORCE
	$(call signature,$< flow/setup.tcl flow/eco_start.tcl flow/eco_parasitics.tcl flow/eco_correlate.tcl \
	  flow/eco.tcl flow/eco_route.tcl $(sort $(wildcard sdc/*.sdc)),$(ROUTE_THREADS) $(ECO_STEPS))
$(BUILD)/eco.odb: $(BUILD)/eco.sig | $(BUILD)/route.odb
	@set -e; rm -f $(BUILD)/eco.log; \
	run() { script=$$1; shift; env NUM_CORES=$(ROUTE_THREADS) "$$@" /usr/bin/time -f "$$script $$*: %e s, %M kB" \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) $$script 2>&1 | tee -a $(BUILD)/eco.log; }; \
	slack() { out=$(abspath $(BUILD))/$$1; status=0; \
	  /usr/bin/time -f "sign-off slack$$2: %e s" signoff run signoff/release_1.0.toml --only slack \
	    -D layout=$(abspath $(BUILD))/eco_input --out $$out -j $(ROUTE_THREADS) > $$out.log 2>&1 || status=$$?; \
	  tail -3 $$out.log | tee -a $(BUILD)/eco.log; \
	  if [ $$status -le 1 ] && grep -Eq "^SIGNOFF (PARTIAL|FAIL) nacalar_cic .*: [0-9]+ passed(; failed: slack)?; not run" $$out.log \
	    && [ -s $$out/report.json ] && [ -s $$out/parasitics/slow_1p08V_125C.spef ] \
	    && [ -s $$out/parasitics/fast_1p32V_m40C.spef ]; then return 0; fi; \
	  echo "ECO: sign-off did not time the routed database (exit $$status), see $$out.log" | tee -a $(BUILD)/eco.log; \
	  return 1; }; \
	run flow/eco_start.tcl CORNERS=slow; \
	rm -rf $(BUILD)/eco_input; mkdir -p $(BUILD)/eco_input; \
	cp $(BUILD)/eco_base.odb $(BUILD)/eco_input/6_final.odb; \
	slack eco_signoff ""; \
	export SIGNOFF_PARASITICS=$(abspath $(BUILD))/eco_signoff/parasitics \
	  SIGNOFF_REPORT=$(abspath $(BUILD))/eco_signoff/report.json; \
	test -f $$SIGNOFF_REPORT; \
	failed=0; for corner in slow fast; do \
	  for mode in $(HOLD_MODES); do \
	    env NUM_CORES=2 STAGE=eco_base MODE=$$mode CORNERS=$$corner openroad -no_init -no_splash -exit -threads 2 \
	      flow/eco_correlate.tcl > $(BUILD)/eco_correlate_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || failed=1; done; \
	done; \
	grep -h "^CORRELATION\|^Error" $(BUILD)/eco_correlate_*.log | tee -a $(BUILD)/eco.log; \
	test $$failed -eq 0; \
	cp $(BUILD)/eco_base.odb $(BUILD)/eco.odb; \
	for step in $(ECO_STEPS); do \
	  IFS=: read mode corner repair <<< "$$step"; \
	  run flow/eco.tcl MODE=$$mode CORNERS=$$corner REPAIR=$$repair; \
	done; \
	run flow/eco_route.tcl CORNERS=slow; \
	cp $(BUILD)/eco_routed.odb $(BUILD)/eco_round1.odb; \
	rm -rf $(BUILD)/eco_input; mkdir -p $(BUILD)/eco_input; \
	cp $(BUILD)/eco_round1.odb $(BUILD)/eco_input/6_final.odb; \
	slack eco_signoff2 ", round 2"; \
	export SIGNOFF_PARASITICS=$(abspath $(BUILD))/eco_signoff2/parasitics; \
	cp $(BUILD)/eco_round1.odb $(BUILD)/eco.odb; \
	run flow/eco.tcl MODE=func CORNERS=slow REPAIR=design; \
	for mode in func bist tap; do run flow/eco.tcl MODE=$$mode CORNERS=slow REPAIR=timing SETUP_MARGIN=0.1; done; \
	for mode in $(HOLD_MODES); do for corner in slow fast; do \
	  run flow/eco.tcl MODE=$$mode CORNERS=$$corner REPAIR=hold; \
	done; done; \
	run flow/eco_route.tcl CORNERS=slow ECO_BASE=eco_round1
	cp $(BUILD)/eco_routed.odb $(BUILD)/6_final.odb

# Layouts merged into the stream: the kit's cells, pads and SRAMs, and the
# platform's bond pad
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_GDS)/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_GDS)/RM_IHPSG13_2P_256x16_c2_bm_bist.gds

# The keep-out holds no cells and no wiring below TopMetal1, but it gets
# floating fill on every layer. Left empty, the 800 um density windows over it
# stay under 25% on Activ and Metal1 to Metal5 and the kit's density rules
# fail. FILL_KEEPOUT = 0 leaves it with fill on TopMetal1 and TopMetal2 only.
FILL_KEEPOUT ?= 1
DIE_WIDTH = $$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(BUILD)/6_final.def)
DIE_HEIGHT = $$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(BUILD)/6_final.def)

$(BUILD)/gds.sig: $(BUILD)/eco.sig FORCE
	$(call signature,$< flow/gds.py flow/fill.py $(LEFS) $(STREAM_GDS),$(FILL_KEEPOUT))

# Stream, seal ring in the design's own top cell, then fill
$(BUILD)/6_final.gds: $(BUILD)/gds.sig | $(BUILD)/eco.odb
	/usr/bin/time -f "stream: %e s, %M kB" klayout -zz -r flow/gds.py -rd def=$(BUILD)/6_final.def \
	  -rd top=nacalar_cic -rd lefs="$(LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$(BUILD)/6_1_stream.gds \
	  2>&1 | grep -v "^Warning: No mapping for" | tee $(BUILD)/gds.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) /usr/bin/time -f "seal ring: %e s, %M kB" \
	  klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_WIDTH) -rd height=$(DIE_HEIGHT) \
	  -rd input=$(BUILD)/6_1_stream.gds -rd output=$(BUILD)/6_2_sealed.gds 2>&1 \
	  | grep -v "Box.destroy\|not a git repository" | tee -a $(BUILD)/gds.log
	/usr/bin/time -f "fill: %e s, %M kB" klayout -zz -r flow/fill.py -rd input=$(BUILD)/6_2_sealed.gds \
	  -rd def=$(BUILD)/6_final.def -rd keepout_fill=$(FILL_KEEPOUT) -rd output=$(BUILD)/6_3_filled.gds 2>&1 \
	  | tee -a $(BUILD)/gds.log
	mv $(BUILD)/6_3_filled.gds $@

# The kit's density rules on the filled GDS
.PHONY: density
density: $(BUILD)/6_final.gds
	rm -rf $(BUILD)/density
	/usr/bin/time -f "density: %e s, %M kB" python3 $(KIT_DRC) --path=$< --topcell=nacalar_cic \
	  --density_only --density_thr=$(ROUTE_THREADS) --run_dir=$(BUILD)/density 2>&1 | tee $(BUILD)/density.log

# Picture of the final layout, fill hidden, small enough for the README
$(BUILD)/layout.png: $(BUILD)/6_final.gds
	klayout -zz -r flow/layout_image.py -rd gds=$< -rd png=$@ -rd size=800 2>&1 | grep -v "^Warning"

# Release 1.0: everything from the sources to a filled GDS and the hand-off
# views, then the whole sign-off and the project's own checks side by side,
# with the time each took. make signoff builds release 1.1 (eco/eco.mk).
.PHONY: signoff-1.0
signoff-1.0:
	@mkdir -p build/final; : > build/final/durations.txt; started=$$(date +%s); \
	step() { start=$$(date +%s); "$$@"; result=$$?; \
	  echo "$$* : $$(( $$(date +%s) - start )) s, exit $$result" | tee -a build/final/durations.txt; \
	  return $$result; }; \
	step $(MAKE) --no-print-directory gds image $(BUILD)/6_final.v || exit 1; \
	step $(MAKE) --no-print-directory views || exit 1; \
	step $(MAKE) --no-print-directory final-checks > build/final/final_checks.log 2>&1 & checks=$$!; \
	status=0; step signoff run signoff/release_1.0.toml -j $(NUM_CORES) || status=1; \
	wait $$checks || status=1; \
	echo "make signoff : $$(( $$(date +%s) - started )) s, exit $$status" | tee -a build/final/durations.txt; \
	exit $$status
