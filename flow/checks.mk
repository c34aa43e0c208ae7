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
