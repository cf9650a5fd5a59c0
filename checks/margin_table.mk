# SETUP MARGIN TABLE
# margin-table writes doc/setup_margins.rst from the timing reports of the
# stages under RUN_DIR and the sign-off's report.json (SIGNOFF_REPORT, or
# none to leave that row empty). RUN_COMMIT and RUN_DATE name the run, since
# the reports do not hold them; they default to HEAD and today.
# margin-table-bad reads a clock tree report cut short from tests/cases and
# passes only if the table is refused for it.
RUN_DIR ?= $(BUILD)
RUN_NAME ?=
SIGNOFF_REPORT ?= build/signoff/report.json
RUN_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)
RUN_DATE ?= $(shell date +%Y-%m-%d)
MARGIN_CASE := tests/cases/margins_cut.rpt
MARGIN_REPORTS ?=
MARGIN_OUT ?= doc/setup_margins.rst
MARGIN_TABLE = python3 checks/margin_table.py --run-dir $(RUN_DIR) --flow flow --sdc $(SDC) $(addprefix --report ,$(MARGIN_REPORTS))

.PHONY: margin-table margin-table-bad
margin-table:
	@$(MARGIN_TABLE) --signoff $(SIGNOFF_REPORT) --commit "$(RUN_COMMIT)" --date "$(RUN_DATE)" --run "$(RUN_NAME)" \
	    -o $(MARGIN_OUT)

margin-table-bad:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/setup_margins_bad.rst
	@if $(MARGIN_TABLE) --report cts=$(MARGIN_CASE) --signoff none --commit case --date case \
	    -o $(CHECKS_DIR)/setup_margins_bad.rst > $(CHECKS_DIR)/margin_table_bad.log 2>&1; then \
	    echo "margin-table-bad: the cut report was accepted"; exit 1; fi
	@grep '^FAIL cts: .*$(MARGIN_CASE)' $(CHECKS_DIR)/margin_table_bad.log || { echo "case not caught: $(MARGIN_CASE)"; exit 1; }
	@grep -q '^margin-table: FAIL' $(CHECKS_DIR)/margin_table_bad.log
	@[ ! -e $(CHECKS_DIR)/setup_margins_bad.rst ] || { echo "margin-table-bad: a table was written"; exit 1; }
	@echo "margin-table-bad: the cut report was refused"
