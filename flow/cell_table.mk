# Cell table by unit

CELL_TABLE_CPUS ?= 13-14
CELL_TABLE_WORK ?= build/cell_table
CELL_TABLE_STAT ?= build/flow/reports/sky130hd/hawea_rsp/$(FLOW_VARIANT)/synth_stat.txt
CELL_TABLE_OUT ?= doc/cell_table.rst
CELL_TABLE := taskset -c $(CELL_TABLE_CPUS) scripts/cell_table.py

.PHONY: cell-table cell-table-selftest

# roll the synthesis report up by unit into the plan's table
cell-table:
	$(CELL_TABLE) $(CELL_TABLE_STAT) --out $(CELL_TABLE_OUT)

# see the table refused for a report whose totals disagree and for a line cut short
cell-table-selftest:
	@rm -rf $(CELL_TABLE_WORK)/selftest
	@mkdir -p $(CELL_TABLE_WORK)/selftest
	@awk '/^=== .*\$$.* ===$$/ && !done { block = 1 } \
	  block && $$NF == "cells" && !done { sub(/[0-9]+/, $$1 + 1); first = 1; print; next } \
	  first { sub(/[0-9]+/, $$1 + 1); first = 0; block = 0; done = 1 } { print }' \
	  $(CELL_TABLE_STAT) > $(CELL_TABLE_WORK)/selftest/totals.txt
	@awk '/^=== .*\$$.* ===$$/ && !done { block = 1 } \
	  block && $$NF == "cells" && !done { first = 1; print; next } \
	  first { print substr($$0, 1, 12); first = 0; block = 0; done = 1; next } { print }' \
	  $(CELL_TABLE_STAT) > $(CELL_TABLE_WORK)/selftest/cut.txt
	@for damage in totals cut; do \
	  if cmp -s $(CELL_TABLE_STAT) $(CELL_TABLE_WORK)/selftest/$$damage.txt; then \
	    echo "cell-table-selftest: FAIL the $$damage damage changed nothing in $(CELL_TABLE_STAT)"; exit 1; fi; \
	done
	@echo "cell-table-selftest: one module block counts a cell more than the totals, which must fail"
	@if $(CELL_TABLE) $(CELL_TABLE_WORK)/selftest/totals.txt > $(CELL_TABLE_WORK)/selftest/totals.log 2>&1; then \
	  cat $(CELL_TABLE_WORK)/selftest/totals.log; \
	  echo "cell-table-selftest: FAIL the table passed a report whose totals disagree"; exit 1; \
	fi
	@cat $(CELL_TABLE_WORK)/selftest/totals.log
	@grep -q "FAIL total cells: the blocks add up to" $(CELL_TABLE_WORK)/selftest/totals.log || \
	  { echo "cell-table-selftest: FAIL the table stopped without naming the total"; exit 1; }
	@echo "cell-table-selftest: one cell line is cut short, which must fail"
	@if $(CELL_TABLE) $(CELL_TABLE_WORK)/selftest/cut.txt > $(CELL_TABLE_WORK)/selftest/cut.log 2>&1; then \
	  cat $(CELL_TABLE_WORK)/selftest/cut.log; \
	  echo "cell-table-selftest: FAIL the table passed a report with a line cut short"; exit 1; \
	fi
	@cat $(CELL_TABLE_WORK)/selftest/cut.log
	@grep -q "FAIL .*: unparsed line:" $(CELL_TABLE_WORK)/selftest/cut.log || \
	  { echo "cell-table-selftest: FAIL the table stopped without naming the unparsed line"; exit 1; }
	@echo "cell-table-selftest: passed, both damaged reports were refused"
