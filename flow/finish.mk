# Routing, GDS, fill and the layout picture

# Routing starts from the clock tree. The router runs on 8 threads whatever
# NUM_CORES says, so that its run times and results compare from run to run.
ROUTE_FROM ?= cts
ROUTE_THREADS := 8
export ROUTE_FROM

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_DRC := $(KIT_KLAYOUT)/tech/drc/run_drc.py

.PHONY: route gds image
route: $(BUILD)/route.odb
gds: $(BUILD)/6_final.gds
image: $(BUILD)/layout.png

$(BUILD)/route.sig: $(BUILD)/$(ROUTE_FROM).sig FORCE
	$(call signature,$< flow/setup.tcl flow/route.tcl,$(ROUTE_FROM) $(ROUTE_THREADS))

# Route, then the names that sign-off reads
$(BUILD)/route.odb: $(BUILD)/route.sig | $(BUILD)/$(ROUTE_FROM).odb
	NUM_CORES=$(ROUTE_THREADS) /usr/bin/time -f "$(@F): %e s, %M kB" \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 \
	  | tee $(BUILD)/route.log
	cp $@ $(BUILD)/6_final.odb

# Layouts merged into the stream: the kit's cells, pads and SRAMs, and the
# platform's bond pad
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_GDS)/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_GDS)/RM_IHPSG13_2P_256x16_c2_bm_bist.gds

# The keep-out gets fill on TopMetal1 and TopMetal2 only. Left so, the 800 um
# density windows over it stay under 25% on Activ and Metal1 to Metal5, and
# the kit's density rules fail there. FILL_KEEPOUT = 1 fills it on every layer.
FILL_KEEPOUT ?= 0
DIE_WIDTH = $$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(BUILD)/6_final.def)
DIE_HEIGHT = $$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(BUILD)/6_final.def)

$(BUILD)/gds.sig: $(BUILD)/route.sig FORCE
	$(call signature,$< flow/gds.py flow/fill.py $(LEFS) $(STREAM_GDS),$(FILL_KEEPOUT))

# Stream, seal ring in the design's own top cell, then fill
$(BUILD)/6_final.gds: $(BUILD)/gds.sig | $(BUILD)/route.odb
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
