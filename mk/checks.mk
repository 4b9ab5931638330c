# Project checks

CHECKS_DIR = scripts/checks
# Set to --require-top once the top has its databases, so that a missing
# top database fails instead of being skipped.
CHECKS_TOP ?=

.PHONY: checks check-xreset check-scan check-vt check-clocks check-util check-flat check-ir checks-selftest \
	checks-selftest-signoff

checks: check-xreset check-vt check-util check-scan check-clocks check-flat check-ir checks-selftest-signoff

check-xreset:
	$(PYTHON) $(CHECKS_DIR)/check_xreset.py

check-scan:
	$(PYTHON) $(CHECKS_DIR)/check_scan.py $(CHECKS_TOP)

check-vt:
	$(PYTHON) $(CHECKS_DIR)/check_vt.py $(CHECKS_TOP)

check-clocks:
	$(PYTHON) $(CHECKS_DIR)/check_clocks.py $(CHECKS_TOP)

check-util:
	$(PYTHON) $(CHECKS_DIR)/check_util.py $(CHECKS_TOP)

# slice and top from signoff's outputs in build/signoff
check-flat:
	$(PYTHON) $(CHECKS_DIR)/check_flat.py $(CHECKS_TOP)

# the top's drop with each slice's current at its via landings, from
# signoff's outputs in build/signoff
check-ir:
	$(PYTHON) $(CHECKS_DIR)/check_ir.py

# every check on its bad input in tests/cases/checks
checks-selftest:
	$(PYTHON) $(CHECKS_DIR)/selftest.py

# with the cases that read the top's whole signoff run
checks-selftest-signoff:
	$(PYTHON) $(CHECKS_DIR)/selftest.py --signoff
