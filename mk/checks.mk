# Project checks

CHECKS_DIR = scripts/checks
# Set to --require-top once the top has its databases, so that a missing
# top database fails instead of being skipped.
CHECKS_TOP ?=

# Revision judged: base, or eco_rev for the functional ECO (make
# checks-eco-rev). The ECO revision's slice is the base's, frozen, so its
# checks judge the top alone, from flow variant eco_rev and from signoff's
# run of signoff/baboon_adf_eco.toml, and write to folders of their own.
CHECKS_REVISION ?= base
ifeq ($(CHECKS_REVISION),base)
unexport CHECKS_TOP_VARIANTS CHECKS_BUILD
else ifeq ($(CHECKS_REVISION),eco_rev)
CHECKS_TOP = --require-top
export CHECKS_TOP_VARIANTS = eco_rev
export CHECKS_BUILD = build/checks/eco_rev
CHECKS_LAYOUT = eco-rev-layout
CHECKS_RTL = eco-source
XRESET_ARGS = --level top --rtl $(ECO_SOURCE)/rtl --build $(CHECKS_BUILD)/xreset
LEVEL_ARGS = --level baboon_adf
UTIL_ARGS = --only top
FLAT_ARGS = --only top --top-out build/signoff/baboon_adf_eco --build build/flat/eco_rev
IR_ARGS = --config signoff/baboon_adf_eco.toml --power-dir build/signoff/baboon_adf_eco/ir
else
$(error CHECKS_REVISION must be base or eco_rev, not $(CHECKS_REVISION))
endif

.PHONY: checks check-xreset check-scan check-vt check-clocks check-util check-flat check-ir checks-selftest \
	checks-selftest-signoff

checks: check-xreset check-vt check-util check-scan check-clocks check-flat check-ir checks-selftest-signoff

# The four-state reset check simulates RTL, the patched copy for the ECO revision
check-xreset: $(CHECKS_RTL)
	$(PYTHON) $(CHECKS_DIR)/check_xreset.py $(XRESET_ARGS)

check-scan: $(CHECKS_LAYOUT)
	$(PYTHON) $(CHECKS_DIR)/check_scan.py $(CHECKS_TOP) $(LEVEL_ARGS)

check-vt: $(CHECKS_LAYOUT)
	$(PYTHON) $(CHECKS_DIR)/check_vt.py $(CHECKS_TOP) $(LEVEL_ARGS)

check-clocks: $(CHECKS_LAYOUT)
	$(PYTHON) $(CHECKS_DIR)/check_clocks.py $(CHECKS_TOP) $(LEVEL_ARGS)

check-util: $(CHECKS_LAYOUT)
	$(PYTHON) $(CHECKS_DIR)/check_util.py $(CHECKS_TOP) $(UTIL_ARGS)

# slice and top from signoff's outputs in build/signoff
check-flat: $(CHECKS_LAYOUT)
	$(PYTHON) $(CHECKS_DIR)/check_flat.py $(CHECKS_TOP) $(FLAT_ARGS)

# the top's drop with each slice's current at its via landings, from
# signoff's outputs in build/signoff
check-ir: $(CHECKS_LAYOUT)
	$(PYTHON) $(CHECKS_DIR)/check_ir.py $(IR_ARGS)

# every check on its bad input in tests/cases/checks
checks-selftest:
	$(PYTHON) $(CHECKS_DIR)/selftest.py

# with the cases that read the top's whole signoff run
checks-selftest-signoff:
	$(PYTHON) $(CHECKS_DIR)/selftest.py --signoff
