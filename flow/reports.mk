# Timing by mode and the exceptions table of a sign-off run, for runs/

# RUN names the run in runs/runs.rst, such as R6, in both files.
SIGNOFF_OUT ?= build/signoff/nacalar_cic
RUN ?=
REPORT_OPTIONS = $(if $(RUN),--run $(RUN))

.PHONY: reports reports-rejects
reports:
	scripts/timing_report $(SIGNOFF_OUT) runs/timing_modes.rst $(REPORT_OPTIONS)
	scripts/exceptions_table $(SIGNOFF_OUT) runs/exceptions.rst $(REPORT_OPTIONS)

# The damaged case has the last line of tap's sta.tsv at the fast corner cut
# off and no audit.tsv for bist. Each script must stop on its own fault and
# write nothing.
REPORTS_CASE := tests/cases/signoff_damaged
reports-rejects:
	@mkdir -p $(BUILD)/reports_rejects
	@rm -f $(BUILD)/reports_rejects/*
	! scripts/timing_report $(REPORTS_CASE) $(BUILD)/reports_rejects/timing_modes.rst 2>&1 \
	  | tee $(BUILD)/reports_rejects/timing_report.log
	grep -q "^timing_report: FAIL .*/timing/tap/fast_1p32V_m40C/sta.tsv:[0-9]*: the line is cut off" \
	  $(BUILD)/reports_rejects/timing_report.log
	! scripts/exceptions_table $(REPORTS_CASE) $(BUILD)/reports_rejects/exceptions.rst 2>&1 \
	  | tee $(BUILD)/reports_rejects/exceptions_table.log
	grep -q "^exceptions_table: FAIL .*/timing/bist/slow_1p08V_125C/audit.tsv is missing" \
	  $(BUILD)/reports_rejects/exceptions_table.log
	test ! -e $(BUILD)/reports_rejects/timing_modes.rst
	test ! -e $(BUILD)/reports_rejects/exceptions.rst
