# Restricted cell list and its check (make -f flow/cell_list.mk TARGET)

PYTHON ?= python3
CELL_LIST_DIR ?= build/cell_list
CELL_LIST_CORNERS ?= tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95
CELL_LIST_CASES = tests/cases/cell_list

.PHONY: cell-list cell-list-test check-cell-list

# The script rebuilds the list only when it or the PDK's files are newer
cell-list:
	$(PYTHON) flow/cell_list.py --out $(CELL_LIST_DIR) --mark $(CELL_LIST_CORNERS)

# Check a netlist or database: make -f flow/cell_list.mk check-cell-list DESIGN=path
check-cell-list: cell-list
	$(PYTHON) flow/check_cell_list.py --allowed $(CELL_LIST_DIR)/allowed.txt $(DESIGN)

# The check must pass the clean case and fail the bad one on exactly its four off-list cells
cell-list-test: cell-list
	$(PYTHON) flow/check_cell_list.py --allowed $(CELL_LIST_DIR)/allowed.txt $(CELL_LIST_CASES)/good.v
	@if $(PYTHON) flow/check_cell_list.py --allowed $(CELL_LIST_DIR)/allowed.txt \
	    $(CELL_LIST_CASES)/bad.v > $(CELL_LIST_DIR)/bad.log; then \
	  cat $(CELL_LIST_DIR)/bad.log; echo "cell-list-test: bad.v passed the check"; exit 1; fi
	@cat $(CELL_LIST_DIR)/bad.log
	@test $$(grep -c '^off-list' $(CELL_LIST_DIR)/bad.log) -eq 4
	@echo "cell-list-test: bad.v failed as expected"
