# Timing by mode, the exceptions table and the timing at the pins of a sign-off run, for runs/

# RUN names the run in runs/runs.rst, such as R11, in every file. REPORTS_OUT
# puts a trial elsewhere.
SIGNOFF_OUT ?= build/signoff/nacalar_cic
RUN ?=
REPORTS_OUT ?= runs
# Release 1.1 times scan_en in shift and capture, and its tables must show it
PIN_TIMING_OPTIONS ?= --scan-enable-timed

.PHONY: reports reports-rejects pin-timing-rejects
reports:
	@test -n "$(RUN)" || { echo "reports: name the run with RUN, as in make reports RUN=R11"; exit 1; }
	scripts/timing_report $(SIGNOFF_OUT) $(REPORTS_OUT)/timing_modes.rst --run $(RUN)
	scripts/exceptions_table $(SIGNOFF_OUT) $(REPORTS_OUT)/exceptions.rst --run $(RUN)
	scripts/pin_timing $(SIGNOFF_OUT) $(REPORTS_OUT)/pin_timing.rst --run $(RUN) $(PIN_TIMING_OPTIONS)

# The damaged case has the last line of tap's sta.tsv at the fast corner cut
# off and no audit.tsv for bist. Each script must stop on its own fault and
# write nothing.
REPORTS_CASE := tests/cases/signoff_damaged
reports-rejects: pin-timing-rejects
	@mkdir -p $(BUILD)/reports_rejects
	@rm -f $(BUILD)/reports_rejects/*
	! scripts/timing_report $(REPORTS_CASE) $(BUILD)/reports_rejects/timing_modes.rst --run damaged 2>&1 \
	  | tee $(BUILD)/reports_rejects/timing_report.log
	grep -q "^timing_report: FAIL .*/timing/tap/fast_1p32V_m40C/sta.tsv:[0-9]*: the line is cut off" \
	  $(BUILD)/reports_rejects/timing_report.log
	! scripts/exceptions_table $(REPORTS_CASE) $(BUILD)/reports_rejects/exceptions.rst --run damaged 2>&1 \
	  | tee $(BUILD)/reports_rejects/exceptions_table.log
	grep -q "^exceptions_table: FAIL .*/timing/bist/slow_1p08V_125C/audit.tsv is missing" \
	  $(BUILD)/reports_rejects/exceptions_table.log
	test ! -e $(BUILD)/reports_rejects/timing_modes.rst
	test ! -e $(BUILD)/reports_rejects/exceptions.rst

# R8's sta.tsv of func, shift and capture, cut down to 18 ports, with the
# output hold line of out_data[5] taken out of capture at the fast corner.
# The other out_data pins must not stand in for it.
PIN_TIMING_CASE := tests/cases/pin_timing_damaged
pin-timing-rejects:
	@mkdir -p $(BUILD)/pin_timing_rejects
	@rm -f $(BUILD)/pin_timing_rejects/*
	! scripts/pin_timing $(PIN_TIMING_CASE) $(BUILD)/pin_timing_rejects/pin_timing.rst --run damaged 2>&1 \
	  | tee $(BUILD)/pin_timing_rejects/pin_timing.log
	grep -q "^pin_timing: FAIL .*/timing/capture/fast_1p32V_m40C/sta.tsv: no output hold line for out_data\[5\]$$" \
	  $(BUILD)/pin_timing_rejects/pin_timing.log
	test ! -e $(BUILD)/pin_timing_rejects/pin_timing.rst
