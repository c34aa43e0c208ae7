# Armadale-SPMV build and test entry points. Results go to build/, which may be a link.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF := signoff

.PHONY: all ci signoff views bench mutants coverage depth-sweep depth-synthesis queue-model pictures clean

all: bench

# CI
ci:
	bash scripts/ci.sh

# FUNCTION
bench:
	$(SIGNOFF) run signoff/spmv_engine.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/spmv_engine.toml --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/spmv_engine.toml --only coverage --out build/signoff/coverage

# MODELS
queue-model:
	python3 model/queue_model.py

depth-sweep:
	bash scripts/depth_sweep.sh

depth-synthesis:
	bash scripts/depth_synthesis.sh

-include flow/flow.mk
-include flow/backend.mk
-include flow/engine.mk
-include flow/checks.mk
-include flow/targets.mk
-include flow/ir.mk

# WHOLE REBUILD AND HAND-OFF
signoff:
	bash scripts/signoff_all.sh

views: views-check-partition views-check-engine

# PICTURES FOR THE README AND RUN RECORDS
pictures:
	ODB=build/flow/spmv_engine/floorplan.odb PNG=runs/engine_floorplan.png RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture_engine.log 2>&1
	ODB=build/flow/spmv_partition/place.odb PNG=runs/partition_place.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture_partition.log 2>&1
	ODB=build/flow/spmv_partition/final.odb PNG=runs/partition_final.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture_partition_final.log 2>&1
	ODB=build/flow/spmv_engine/final.odb PNG=runs/engine_final.png RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture_engine_final.log 2>&1

clean:
	rm -rf build/*
