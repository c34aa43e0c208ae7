CHECKS_DIR := build/ownchecks

.PHONY: scan-shift-partition reset-x flat-timing

# SCAN SHIFT
# The databases are not prerequisites. A missing one must fail the check
# rather than start the back end.
.PHONY: scan-shift-engine scan-activity-engine scan-structure-engine

PARTITION_SCAN_ODB ?= $(PARTITION_DIR)/final.odb
ENGINE_SCAN_ODB ?= $(ENGINE_DIR)/final.odb
ENGINE_STRUCTURE_NETLIST ?= $(ENGINE_DIR)/synth.v

scan-shift-partition:
	python3 scripts/scan_shift.py --level partition --odb $(PARTITION_SCAN_ODB) \
		--chains $(PARTITION_DIR)/chains.txt --out $(CHECKS_DIR)/scan_shift/partition

# SCAN INPUTS
# The top's func and capture SDCs hold the partitions' scan_in pins by case
# analysis, which rests on this.
.PHONY: scan-inputs-partition
scan-inputs-partition:
	python3 scripts/check_scan_inputs.py --netlist $(PARTITION_DIR)/final.v

# The same for partition 0's scan outputs, which start the top's own segment.
.PHONY: scan-inputs-engine
scan-inputs-engine:
	python3 scripts/check_scan_inputs.py --netlist $(ENGINE_DIR)/final.v --from-port u_part0.scan_out \
		--scan-enable scan_enable

scan-shift-engine:
	python3 scripts/scan_shift.py --level engine --odb $(ENGINE_SCAN_ODB) --chains $(ENGINE_DIR)/chains.txt \
		--partition-odb $(PARTITION_SCAN_ODB) --partition-chains $(PARTITION_DIR)/chains.txt \
		--out $(CHECKS_DIR)/scan_shift/engine

# The traced build for the shift activity takes about an hour, so it is a
# target of its own.
scan-activity-engine:
	python3 scripts/scan_shift.py --level engine --odb $(ENGINE_SCAN_ODB) --chains $(ENGINE_DIR)/chains.txt \
		--partition-odb $(PARTITION_SCAN_ODB) --partition-chains $(PARTITION_DIR)/chains.txt \
		--activity --out $(CHECKS_DIR)/scan_shift/engine

# The hops between the partitions' scan ports, also on the synthesised netlist
scan-structure-engine:
	python3 scripts/scan_shift.py --level engine --structure --netlist $(ENGINE_STRUCTURE_NETLIST) \
		--out $(CHECKS_DIR)/scan_shift/structure

# RESET
reset-x: $(PARTITION_DIR)/synth.v $(ENGINE_DIR)/synth.v
	python3 scripts/reset_x.py --out $(CHECKS_DIR)/reset_x

# FLAT TIMING
# The final netlists and parasitics are not prerequisites: a missing one
# fails the check rather than starting the back end.
flat-timing:
	bash scripts/flat_timing.sh

# DRC MARKERS ON NESTED MACROS
# At the top, sign-off's deck does not draw the register files inside the
# partitions as their LEF pins, as the partition's own run does, so the M4
# landing of each supply via on a register file's supply bar stands alone and
# breaks M4.W.3. This check reads the markers that sign-off wrote and fails
# on any that is not on such a bar.
NESTED_DRC_RUN = python3 scripts/check_nested_drc.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef
.PHONY: nested-drc-engine nested-drc-cases
nested-drc-engine:
	$(NESTED_DRC_RUN) --violations build/signoff/spmv_engine/drc/violations.txt --top-def $(ENGINE_DIR)/final.def \
		--block spmv_partition=$(PARTITION_DIR)/final.def=$(PARTITION_DIR)/views/spmv_partition.lef

NESTED_DRC_CASE = $(NESTED_DRC_RUN) --top-def tests/cases/nested_drc/top.def \
	--block test_block=tests/cases/nested_drc/block.def=tests/cases/nested_drc/block.lef
nested-drc-cases:
	$(NESTED_DRC_CASE) --violations tests/cases/nested_drc/good.txt
	for case in bad_height bad_outside bad_line missing; do \
		if $(NESTED_DRC_CASE) --violations tests/cases/nested_drc/$$case.txt > build/nested_drc_$$case.log 2>&1; then \
			echo "nested DRC case $$case: passed, and it must fail"; exit 1; \
		fi; \
		grep "^NESTED FAIL" build/nested_drc_$$case.log || { echo "nested DRC case $$case: no verdict"; exit 1; }; \
	done
	@echo "nested DRC cases: PASS"
