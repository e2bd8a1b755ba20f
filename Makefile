# Salinas-MBR build and check targets, run from the repository root
SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: all ci bench function early check-floorplan check-spares xcheck skip-wait-states reset-crossings model own-checks signoff signoff-a0 signoff-a1 signoff-b0 doc clean

all: place

include flow/flow.mk
include eco/a1.mk
include b0/b0.mk
include b0/lockstep.mk

# FUNCTION
bench:
	signoff run signoff/mbr.toml --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/bench

function:
	signoff run signoff/mbr.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/function

xcheck:
	bash checks/xcheck.sh

# A SKIP write with wait states after the register reset, which the locked testbench does not judge
skip-wait-states:
	bash checks/skip_wait_states.sh

# RESET CROSSINGS
# Every path from a register that an asynchronous reset clears into one that it does not clear, on each
# stepping's synthesized netlist, needs a reason in checks/reset_crossings.toml, or in A1's and B0's additions.
RESET_CROSSING_LIBS = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)

reset-crossings: $(SYNTH_NETLIST)
	mkdir -p $(REPORTS_DIR)
	python3 checks/reset_crossings.py $(SYNTH_NETLIST) checks/reset_crossings.toml $(RESET_CROSSING_LIBS) \
	  --paths $(REPORTS_DIR)/reset_crossings.txt

# PROTOCOL MODELS (outside CI)
model:
	sh murphi/run.sh

# PLACED DESIGN
early: build/mbr/place.odb
	signoff run signoff/mbr.toml --early build/mbr/place.odb -j $(NUM_THREADS) --out build/signoff/early

check-floorplan: build/mbr/place.odb
	python3 checks/check_floorplan.py build/mbr/place.odb

check-spares: build/mbr/place.odb
	python3 checks/spares.py build/mbr/place.odb

# CONTINUOUS INTEGRATION
ci: function xcheck skip-wait-states a1-skip-wait-states reset-crossings a1-reset-crossings place early check-floorplan check-spares \
  b0-reset-crossings b0-function b0-xcheck b0-skip-wait-states b0-lockstep b0-place b0-early b0-check-floorplan b0-check-spares

# FULL SIGN-OFF (outside CI)
# The routed block to GDS and its hand-off views, the A1 ECO on it with the layer comparison, B0 from its own
# synthesis, the project's own checks, then the whole sign-off run of each revision, whose figures go to
# runs/signoff.csv. Every check runs, and the target fails if any of them failed.
OWN_CHECKS = \
	"python3 checks/clock_tree.py build/mbr/final.odb" \
	"python3 checks/top_metal2.py build/mbr/final.gds" \
	"python3 checks/spares.py build/mbr/final.odb" \
	"python3 checks/scan_shift.py build/mbr/final.v --report build/mbr/reports/scan_chains.txt" \
	"python3 checks/check_floorplan.py build/mbr/place.odb" \
	"bash checks/xcheck.sh" \
	"bash checks/skip_wait_states.sh" \
	"$(MAKE) --no-print-directory reset-crossings"

run_checks = failed=0; for check in $(1); do echo "=== $$check"; $$check || { echo "FAILED: $$check"; failed=1; }; done

own-checks: final
	@$(call run_checks,$(OWN_CHECKS)); exit $$failed

# Each revision is judged apart, so that make -j3 -k signoff builds B0 beside A0 and runs A0's sign-off while the
# A1 ECO routes. A0's stages take NUM_THREADS (8) and B0's B0_THREADS (6). The A1 ECO follows A0's final stage on
# NUM_THREADS, and each sign-off run takes SIGNOFF_JOBS.
SIGNOFF_JOBS ?= 6

signoff: signoff-a0 signoff-a1 signoff-b0

signoff-a0: final views
	@$(call run_checks,$(OWN_CHECKS)); \
	signoff run signoff/mbr.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	exit $$failed

signoff-a1: a1-final a1-views a1-compare a1-synth
	@$(call run_checks,$(A1_OWN_CHECKS)); \
	signoff run signoff/mbr_a1.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	exit $$failed

doc:
	mkdir -p build/doc
	for f in doc/*.rst; do python3 -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done

clean:
	rm -rf build/mbr build/signoff build/scan_sim build/mbr_a1 build/a1_rtl build/a1_count build/mbr_b0 build/b0_rtl build/lockstep
