# The project's reStructuredText documents render without a warning

.PHONY: check-docs check-docs-bad

check-docs:
	$(PYTHON) scripts/check_docs.py

# A table with text in a column margin must fail the render item.
check-docs-bad:
	flow/common/expect_failure.sh render build/check_docs/malformed_table.log \
	    $(PYTHON) scripts/check_docs.py tests/cases/docs/malformed_table.rst
