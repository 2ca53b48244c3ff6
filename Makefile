# Sorrel-SRSC: RTL to GDS, hand-off views and sign-off
#
#   make cases      regenerate tests/cases from the reference model
#   make ci         what CI runs (bench with mutants, flow through global placement, early sign-off, floorplan check)
#   make signoff    the whole flow to GDS, the views, the sign-off command and the project's own checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/srsc.toml
SIGNOFF_CORES ?= 8

.PHONY: cases model-test bench mutants fourstate ci signoff

cases: model-test
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

fourstate:
	scripts/fourstate.sh

ci:
	scripts/ci.sh

-include flow/flow.mk

# Vt mix of a database (default: the placed one)
VT_ODB ?= build/flow/results/asap7/srsc/base/3_place.odb
.PHONY: vt-mix
vt-mix:
	SRSC_ODB=$(VT_ODB) openroad -no_splash -exit scripts/vt_mix.tcl

# Clock insertion delay and skew at the slow, fast and typical corners. The
# SPEF folder holds one file a corner. Without it the database's own SPEF is
# read, or else the parasitics are estimated from placement.
CLOCK_ODB ?= build/flow/results/asap7/srsc/base/6_final.odb
CLOCK_SPEF_DIR ?=
.PHONY: clock-report
clock-report:
	scripts/clock_report.sh $(CLOCK_ODB) $(CLOCK_SPEF_DIR)

# Leakage by power group at SS, TT and FF, one session a corner (a report, not a check)
LEAK_ODB ?= build/flow/results/asap7/srsc/base/6_final.odb
.PHONY: leakage
leakage:
	scripts/leakage.sh $(LEAK_ODB)

# Scan shift simulation through every chain, by default on the final netlist.
# SCAN_NETLIST may also name a database (.odb), whose netlist is written first.
SCAN_NETLIST ?= build/flow/results/asap7/srsc/base/6_final.v
SCAN_CHAINS ?= build/flow/results/asap7/srsc/base/scan_chains.txt
.PHONY: scan-shift scan-shift-selftest
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# The same simulation on a broken netlist and a swapped chain list, which must fail
scan-shift-selftest:
	scripts/scan_shift_selftest.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# Self-tests of the project's own checks: each gives its check bad inputs, which must fail.
# A database of the flow is read and never written; the bad copies go to build/.
.PHONY: floorplan-check-selftest flow-check-selftest clock-report-selftest vt-mix-selftest fourstate-selftest
floorplan-check-selftest:
	scripts/check_floorplan_selftest.sh $(FLOW_RESULTS)/$(FLOW_CHECK_ODB)

flow-check-selftest:
	scripts/flow_check_selftest.sh $(FLOW_RESULTS)/3_3_place_gp.odb

# The placed database has no clock tree yet, which is the bad input
clock-report-selftest:
	scripts/clock_report_selftest.sh $(FLOW_RESULTS)/3_3_place_gp.odb

vt-mix-selftest:
	scripts/vt_mix_selftest.sh $(VT_ODB)

fourstate-selftest:
	scripts/fourstate_selftest.sh

-include flow/views.mk
