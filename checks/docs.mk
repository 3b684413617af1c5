# reStructuredText documents: every tracked .rst parses with docutils
# without a warning or an error. Included by the top Makefile from the
# project's root.

DOCS_DIR := build/checks/docs
DOCS_FAULT_SOURCE := doc/interface.rst

.PHONY: check-docs check-docs-fault

check-docs:
	python3 scripts/check_docs.py

# A copy of the interface document whose first table has one column more in
# its top border than in its header border: the check must fail on it.
check-docs-fault:
	mkdir -p $(DOCS_DIR)
	sed '0,/^=\+ =/s/^=\+ =.*/& ==========/' $(DOCS_FAULT_SOURCE) > $(DOCS_DIR)/fault_table.rst
	! cmp -s $(DOCS_FAULT_SOURCE) $(DOCS_DIR)/fault_table.rst
	python3 scripts/check_docs.py $(DOCS_DIR)/fault_table.rst > $(DOCS_DIR)/fault_table.log 2>&1; \
	  status=$$?; cat $(DOCS_DIR)/fault_table.log; [ $$status -ne 0 ]
	grep -q 'Malformed table' $(DOCS_DIR)/fault_table.log
	grep -q '^check_docs: FAIL, 1 of 1 files with errors or warnings$$' $(DOCS_DIR)/fault_table.log
