# Salinas-MBR build and check targets, run from the repository root
SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: all ci bench function early check-floorplan check-spares xcheck model own-checks signoff signoff-a0 signoff-a1 doc clean

all: place

include flow/flow.mk
include eco/a1.mk

# FUNCTION
bench:
	signoff run signoff/mbr.toml --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/bench

function:
	signoff run signoff/mbr.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/function

xcheck:
	bash checks/xcheck.sh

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
ci: function xcheck place early check-floorplan check-spares

# FULL SIGN-OFF (outside CI)
# The routed block to GDS and its hand-off views, the A1 ECO on it with the layer comparison, the project's own
# checks, then the whole sign-off run of both revisions, whose figures go to runs/signoff.csv. Every check runs, and the target fails if any of them failed.
OWN_CHECKS = \
	"python3 checks/clock_tree.py build/mbr/final.odb" \
	"python3 checks/top_metal2.py build/mbr/final.gds" \
	"python3 checks/spares.py build/mbr/final.odb" \
	"python3 checks/scan_shift.py build/mbr/final.v --report build/mbr/reports/scan_chains.txt" \
	"python3 checks/check_floorplan.py build/mbr/place.odb" \
	"bash checks/xcheck.sh"

RUN_OWN_CHECKS = failed=0; for check in $(OWN_CHECKS); do echo "=== $$check"; $$check || { echo "FAILED: $$check"; failed=1; }; done

own-checks: final
	@$(RUN_OWN_CHECKS); exit $$failed

# A0 and A1 are judged apart, so that make -j2 -k signoff runs A0's sign-off while the A1 ECO routes.
SIGNOFF_JOBS ?= 6

signoff: signoff-a0 signoff-a1

signoff-a0: final views
	@$(RUN_OWN_CHECKS); \
	signoff run signoff/mbr.toml -j $(SIGNOFF_JOBS) --record || failed=1; \
	exit $$failed

signoff-a1: a1-final a1-views a1-compare a1-synth
	signoff run signoff/mbr_a1.toml -j $(SIGNOFF_JOBS) --record

doc:
	mkdir -p build/doc
	for f in doc/*.rst; do python3 -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done

clean:
	rm -rf build/mbr build/signoff build/scan_sim build/mbr_a1 build/a1_rtl build/a1_count
