# Routing, GDS, fill and the layout picture

# Routing starts from the clock tree. The router runs on 8 threads whatever
# NUM_CORES says, so that its run times and results compare from run to run.
ROUTE_FROM ?= cts
ROUTE_THREADS := 8
export ROUTE_FROM

.PHONY: route
route: $(BUILD)/route.odb

$(BUILD)/route.sig: $(BUILD)/$(ROUTE_FROM).sig FORCE
	$(call signature,$< flow/setup.tcl flow/route.tcl,$(ROUTE_FROM) $(ROUTE_THREADS))

# Route, then the names that sign-off reads
$(BUILD)/route.odb: $(BUILD)/route.sig | $(BUILD)/$(ROUTE_FROM).odb
	NUM_CORES=$(ROUTE_THREADS) /usr/bin/time -f "$(@F): %e s, %M kB" \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 \
	  | tee $(BUILD)/route.log
	cp $@ $(BUILD)/6_final.odb
