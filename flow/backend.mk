PARTITION_BACKEND := flow/lib/backend.tcl flow/lib/ports.tcl flow/spmv_partition/clock.tcl $(PARTITION_SETUP) \
	constraints/spmv_partition.shift.sdc
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS := $(PARTITION_DIR)/views/spmv_partition.lef \
	$(PARTITION_DIR)/views/spmv_partition_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/spmv_partition_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/spmv_partition_$(corner).spef)

.PHONY: cts-partition global-route-partition route-partition finish-partition gds-partition views-partition backend-partition

# CLOCK TREE AND ROUTING
$(PARTITION_DIR)/cts.odb: $(PARTITION_DIR)/place.odb flow/cts.tcl $(PARTITION_BACKEND) $(PARTITION_SDC)
	$(call run_openroad,spmv_partition,flow/cts.tcl,cts)

$(PARTITION_DIR)/global_route.odb: $(PARTITION_DIR)/cts.odb flow/global_route.tcl $(PARTITION_BACKEND)
	$(call run_openroad,spmv_partition,flow/global_route.tcl,global_route)

$(PARTITION_DIR)/route.odb: $(PARTITION_DIR)/global_route.odb flow/route.tcl $(PARTITION_BACKEND)
	$(call run_openroad,spmv_partition,flow/route.tcl,route)

# ECO
# Threshold swaps on the routed database (flow/eco.tcl): setup and data slew
# in func, then in shift, which writes the database. Sign-off read two pins
# 1.7 ps over the slew limit on the first routed block at depth 8
# (runs/partition_route_8.rst).
run_partition_eco = ECO_MODE=$(1) ECO_WRITE=$(2) $(call run_openroad,spmv_partition,flow/eco.tcl,eco_$(1)); \
	grep '^ECO' $(PARTITION_DIR)/logs/eco_$(1).log

$(PARTITION_DIR)/route_eco.odb: $(PARTITION_DIR)/route.odb flow/eco.tcl $(PARTITION_BACKEND) \
		constraints/spmv_partition.func.sdc
	rm -f $(PARTITION_DIR)/eco_swaps.tcl $(PARTITION_DIR)/eco.spef $@
	$(call run_partition_eco,func,0)
	$(call run_partition_eco,shift,1)

$(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.spef &: $(PARTITION_DIR)/route_eco.odb flow/finish.tcl $(PARTITION_BACKEND)
	ROUTE_DB=$(PARTITION_DIR)/route_eco.odb $(call run_openroad,spmv_partition,flow/finish.tcl,finish)

# STREAM OUT
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.def flow/gds.py
	DESIGN=spmv_partition MACROS="$(PARTITION_MACROS)" OUT=$(PARTITION_DIR) \
	klayout -zz -r flow/gds.py > $(PARTITION_DIR)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(PARTITION_DIR)/logs/gds.log; exit 1; }; grep '^GDS' $(PARTITION_DIR)/logs/gds.log

# VIEWS
$(PARTITION_DIR)/views/spmv_partition.lef: $(PARTITION_DIR)/final.odb flow/views.tcl
	VIEW=lef $(call run_openroad,spmv_partition,flow/views.tcl,views_lef)

$(PARTITION_DIR)/views/spmv_partition_power.v: $(PARTITION_DIR)/final.odb flow/views.tcl
	VIEW=netlist $(call run_openroad,spmv_partition,flow/views.tcl,views_netlist)

$(PARTITION_DIR)/views/spmv_partition_%.lib: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.spef flow/views.tcl $(PARTITION_SDC)
	VIEW=$* $(call run_openroad,spmv_partition,flow/views.tcl,views_$*)

# The kit's extraction rules hold one model (DensityModel 0 in
# rcx_patterns.rules) with no corner of its own, so every corner's SPEF is
# the one extraction of flow/finish.tcl.
$(PARTITION_DIR)/views/spmv_partition_%.spef: $(PARTITION_DIR)/final.spef
	mkdir -p $(@D)
	cp $< $@

cts-partition: $(PARTITION_DIR)/cts.odb
global-route-partition: $(PARTITION_DIR)/global_route.odb
route-partition: $(PARTITION_DIR)/route.odb
finish-partition: $(PARTITION_DIR)/final.odb
gds-partition: $(PARTITION_DIR)/final.gds
views-partition: $(PARTITION_VIEWS)
backend-partition: gds-partition views-partition

# HAND-OFF
# The collected views are read back against the final database.
.PHONY: views-collect-partition views-check-partition
views-collect-partition: backend-partition
	bash scripts/views.sh spmv_partition

views-check-partition: views-collect-partition
	python3 scripts/views_check.py --design spmv_partition --views build/views/spmv_partition \
		--layout $(PARTITION_DIR) --threads $(FLOW_THREADS) --out $(PARTITION_DIR)/views_check
