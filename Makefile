# Salinas-MBR build and check targets, run from the repository root
SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: all ci bench function early check-floorplan xcheck model signoff doc clean

all: place

include flow/flow.mk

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

# CONTINUOUS INTEGRATION
ci: function xcheck place early check-floorplan

# FULL SIGN-OFF (outside CI)
signoff: final
	python3 checks/clock_tree.py build/mbr/final.odb
	python3 checks/top_metal2.py build/mbr/final.gds
	signoff run signoff/mbr.toml -j $(NUM_THREADS)

doc:
	mkdir -p build/doc
	for f in doc/*.rst; do python3 -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done

clean:
	rm -rf build/mbr build/signoff
