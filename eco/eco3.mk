# Release 1.3: release 1.2's functional ECO (the table read-back of release 1.1 and the held
# read result's fetch) and release 1.0.1's antenna diodes at the SRAMs, in one layout on
# release 1.0's final database. 1.0's RTL, constraints and scripts stay as they are, so
# `make signoff` still rebuilds release 1.0.
#
# Release 1.2's stages up to the placement of the new cells run here on this release's own
# patched copy and build folder (make variables given on the command line of the sub-make).
# From there every wire is laid again in one route (eco/eco3/route.tcl), as release 1.0.1
# lays them, instead of release 1.2's partial routes.
ECO3_FLOW := $(CURDIR)/build/eco3/flow
ECO3_SRC := build/eco3/src
ECO3_ROOT := $(CURDIR)/build/eco3/root
ECO3_CONFIG := signoff/rsm_eco3.toml
ECO3_SCRIPTS := eco/eco3
ECO3_PATCHES := eco/rtl.patch eco/tb.patch eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/sdc.patch eco/eco3/sdc.patch
ECO3_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO3_FLOW) FINAL_TARGET=eco3-final \
  ECO2_SRC=$(ECO3_SRC) ECO2_ROOT=$(ECO3_ROOT) ECO2_PATCHES="$(ECO3_PATCHES)"
ECO3_RUN = $(subst RSM_ROOT=$(CURDIR) ,ECO=eco3 RSM_ROOT=$(ECO3_ROOT) ,$(OPENROAD_RUN))
ECO3_INPUTS = $(OPEN_INPUTS) $(ECO3_SRC)/constraints/rsm.sdc $(ECO2_SDC)

.PHONY: eco3-src eco3-bench eco3-unit eco3-flow eco3-place eco3-grt eco3-route eco3-extract eco3-fix eco3-route2 eco3-extract2 eco3-fix2 eco3-route3 eco3-final eco3-start-check eco3-views-sdc \
  eco3-check-outline eco3-xcheck eco3-reset-paths eco3-new-paths eco3-antenna-gds eco3-picture eco3-signoff

eco3-src:
	$(ECO3_MAKE) eco2-src

# release 1.2's bench runs on this release's patched copy
eco3-bench: eco3-src
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff-eco3-bench

# table lookup of the patched geometry unit, and the patched ring node with 1.0's register
# file, whose ports the ring unit test wires (release 1.2's unit runs, eco/eco2.mk)
ECO3_UNIT := build/eco3/unit/ring
eco3-unit: eco3-src
	bash eco/tests/lookup/run.sh $(CURDIR)/$(ECO3_SRC)/rtl $(CURDIR)/build/eco3/unit/lookup
	@rm -rf $(ECO3_UNIT) && mkdir -p $(ECO3_UNIT)/tests/unit && cp -r rtl $(ECO3_UNIT)/ && \
	  cp -r tests/models $(ECO3_UNIT)/tests/ && cp -r tests/unit/ring $(ECO3_UNIT)/tests/unit/ && \
	  patch -p1 -s -d $(ECO3_UNIT) < eco/eco2/rtl.patch && patch -p1 -s -d $(ECO3_UNIT) < eco/eco2/unit.patch
	bash $(ECO3_UNIT)/tests/unit/ring/run.sh

# 1.0's stages, then this release's
eco3-flow:
	$(MAKE) --no-print-directory final
	$(ECO3_MAKE) eco3-final

# release 1.2's synthesis, patch and placement of the new cells (eco/eco2.mk), in this
# release's folder
eco3-place:
	$(ECO3_MAKE) eco2-place

# diodes, the port buffers' nets, a full global route and repair on it (eco/eco3/grt.tcl)
eco3-grt: eco3-place
	$(call flow_stage,eco3_grt,$(FLOW_BUILD)/eco2_place.stamp $(ECO3_SCRIPTS)/grt.tcl eco/ant/diodes.tcl \
	  $(ECO2_SCRIPTS)/settle.tcl $(ECO2_SCRIPTS)/new_cells.py $(ECO3_INPUTS),\
	  test -f $(START_BUILD)/final.odb && \
	  openroad -python -exit $(ECO2_SCRIPTS)/new_cells.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco2_place.odb --out $(FLOW_BUILD)/eco3_cells.txt && \
	  $(ECO3_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO3_SCRIPTS)/grt.tcl)

# every wire laid again, and the antenna rounds (eco/eco3/route.tcl)
eco3-route: eco3-grt
	$(call flow_stage,eco3_route,$(FLOW_BUILD)/eco3_grt.stamp $(ECO3_SCRIPTS)/route.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO3_INPUTS),\
	  $(ECO3_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO3_SCRIPTS)/route.tcl)

# parasitics of the first route, in a session of their own
eco3-extract: eco3-route
	$(call flow_stage,eco3_extract,$(FLOW_BUILD)/eco3_route.stamp $(ECO2_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO3_INPUTS),\
	  env ECO_INPUT=eco3_route $(ECO3_RUN) $(ECO2_SCRIPTS)/extract.tcl)

# setup and slew fix on those parasitics (eco/eco3/fix.tcl): a buffer after each driver with a
# slew above 0.45 ns on the paths within 0.3 ns, and one in front of each macro input over its
# slew limit
eco3-fix: eco3-extract
	$(call flow_stage,eco3_fix,$(FLOW_BUILD)/eco3_extract.stamp $(ECO3_SCRIPTS)/fix.tcl $(ECO3_INPUTS),\
	  env ECO3_FIX_INPUT=eco3_route ECO3_FIX_OUTPUT=eco3_fix ECO3_FIX_MARGIN=0.3 ECO3_FIX_SLEW=0.45 \
	    $(ECO3_RUN) $(ECO3_SCRIPTS)/fix.tcl)

# every wire laid again from a global route of its own (eco/eco3/route2.tcl)
eco3-route2: eco3-fix
	$(call flow_stage,eco3_route2,$(FLOW_BUILD)/eco3_fix.stamp $(ECO3_SCRIPTS)/route2.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO3_INPUTS),\
	  env ECO3_ROUTE_INPUT=eco3_fix ECO3_ROUTE_OUTPUT=eco3_route2 ECO3_ROUTE_GLOBAL=1 \
	    $(ECO3_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO3_SCRIPTS)/route2.tcl)

# parasitics of the second route, in a session of their own
eco3-extract2: eco3-route2
	$(call flow_stage,eco3_extract2,$(FLOW_BUILD)/eco3_route2.stamp $(ECO2_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO3_INPUTS),\
	  env ECO_INPUT=eco3_route2 $(ECO3_RUN) $(ECO2_SCRIPTS)/extract.tcl)

# electrical fix with margins on those parasitics (eco/eco3/fix2.tcl): every pin within 15% of
# its slew or capacitance limit
eco3-fix2: eco3-extract2
	$(call flow_stage,eco3_fix2,$(FLOW_BUILD)/eco3_extract2.stamp $(ECO3_SCRIPTS)/fix2.tcl $(ECO3_INPUTS),\
	  env ECO3_FIX_INPUT=eco3_route2 ECO3_FIX_OUTPUT=eco3_fix2 ECO3_FIX2_SLEW=0.15 ECO3_FIX2_CAP=0.15 \
	    $(ECO3_RUN) $(ECO3_SCRIPTS)/fix2.tcl)

# every wire laid again once more, with marker rounds (eco/eco3/route3.tcl)
eco3-route3: eco3-fix2
	$(call flow_stage,eco3_route3,$(FLOW_BUILD)/eco3_fix2.stamp $(ECO3_SCRIPTS)/route3.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO3_INPUTS),\
	  env ECO3_ROUTE_INPUT=eco3_fix2 ECO3_ROUTE_OUTPUT=eco3_route3 ECO3_ROUTE_GLOBAL=1 \
	    $(ECO3_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO3_SCRIPTS)/route3.tcl)

# parasitics of the last route in a session of their own, and the final database if timing
# holds on them (release 1.2's extraction and slack gate)
# ECO3_LAST names the route that becomes the final database: the third route by default, or
# eco3_route2 to judge the second route, the best routed database when the third does not
# end clean (runs/eco3-release.rst). It may come from the environment, so that the sub-makes
# of eco/signoff.sh see it, and the stage runs again when it changes.
ECO3_LAST ?= eco3_route3
ECO3_GATE := stop
eco3-final: $(if $(filter eco3_route2,$(ECO3_LAST)),eco3-route2,eco3-route3)
	@mkdir -p $(FLOW_BUILD) && echo "$(ECO3_GATE) $(ECO3_LAST)" > $(FLOW_BUILD)/eco3_gate.txt
	$(call flow_stage,final,$(FLOW_BUILD)/$(ECO3_LAST).stamp $(FLOW_BUILD)/eco3_gate.txt $(ECO2_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO2_SCRIPTS)/slack_gate.py $(ECO3_INPUTS),\
	  env ECO_INPUT=$(ECO3_LAST) $(ECO3_RUN) $(ECO2_SCRIPTS)/extract.tcl && \
	  { python3 $(ECO2_SCRIPTS)/slack_gate.py $(FLOW_BUILD)/final.log || [ "$(ECO3_GATE)" = report ]; } && \
	  cp $(FLOW_BUILD)/$(ECO3_LAST).odb $(FLOW_BUILD)/final.odb)

eco3-start-check: eco2-start-check

# views as 1.0's, and the SDC of each mode from this release's patched constraints
eco3-views-sdc: views-spef-slow views-spef-fast
	$(views_input)
	$(call flow_stage,views/sdc,$(VIEWS_DIR)/spef_slow.stamp $(VIEWS_DIR)/spef_fast.stamp \
	  $(ECO2_SCRIPTS)/sdc_out.tcl $(FLOW_SCRIPTS)/views.tcl $(ECO3_SRC)/constraints/rsm.sdc $(ECO2_SDC),\
	  for mode in $(VIEWS_MODES); do \
	    env VIEW_MODE=$$mode $(subst RSM_ROOT=$(CURDIR) ,RSM_ROOT=$(ECO3_ROOT) ,$(VIEWS_RUN)) \
	      $(ECO2_SCRIPTS)/sdc_out.tcl || exit 1; done)

eco3-check-outline:
	env FLOORPLAN_DB=$(START_BUILD)/floorplan.odb PLACED_DB=$(ECO3_FLOW)/final.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# four-state runs on the patched RTL and this release's netlist
eco3-xcheck:
	@failed=""; \
	sh tests/gate/xcheck.sh rtl build/eco3/gate/xcheck_rtl $(ECO3_SRC)/rtl/rsm.sv $(ECO3_SRC)/rtl/rsm_regfile.sv \
	  $(ECO3_SRC)/rtl/rsm_geometry.sv $(ECO3_SRC)/rtl/rsm_ring_node.sv || failed="$$failed rtl"; \
	sh tests/gate/xcheck.sh netlist $(ECO3_FLOW)/views/rsm.v build/eco3/gate/xcheck_netlist || failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then echo "xcheck: PASS rtl and netlist"; else echo "xcheck: FAIL$$failed"; exit 1; fi

# recovery and removal from the reset ports in shift, and the table read-back paths, on the
# views' SPEF, one corner a session (release 1.2's scripts)
eco3-reset-paths:
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FINAL_DB=$(ECO3_FLOW)/final.odb VIEWS_DIR=$(ECO3_FLOW)/views \
	    $(subst RSM_ROOT=$(CURDIR) ,ECO=eco3 RSM_ROOT=$(ECO3_ROOT) ,$(OPENROAD_RUN)) $(ECO2_SCRIPTS)/reset_paths.tcl \
	    > $(ECO3_FLOW)/reports/eco3_reset_paths_$$corner.rpt || exit 1; \
	  grep -A8 "^reset_paths" $(ECO3_FLOW)/reports/eco3_reset_paths_$$corner.rpt | grep -v "^-*$$"; done

eco3-new-paths:
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FINAL_DB=$(ECO3_FLOW)/final.odb VIEWS_DIR=$(ECO3_FLOW)/views \
	    $(subst RSM_ROOT=$(CURDIR) ,ECO=eco3 RSM_ROOT=$(ECO3_ROOT) ,$(OPENROAD_RUN)) $(ECO2_SCRIPTS)/new_paths.tcl \
	    > $(ECO3_FLOW)/reports/eco3_new_paths_$$corner.rpt || exit 1; \
	  grep -A6 "^new_paths\|^worst" $(ECO3_FLOW)/reports/eco3_new_paths_$$corner.rpt; done

# the kit's antenna deck made stricter (scripts/antenna_gds.sh) on this release's GDS
eco3-antenna-gds:
	bash scripts/antenna_gds.sh $(ECO3_FLOW)/views/rsm.gds build/antenna/rsm_eco3 $(ANTENNA_THREADS)

eco3-picture:
	test -s $(ECO3_FLOW)/views/rsm.gds
	env PICTURE_GDS=$(ECO3_FLOW)/views/rsm.gds PICTURE_FILE=$(ECO3_FLOW)/views/routed.png klayout -zz -r $(FLOW_SCRIPTS)/picture_gds.py
	mkdir -p doc/img && cp $(ECO3_FLOW)/views/routed.png doc/img/eco3_routed.png

# release 1.3 from the checkout; it takes hours and is not part of CI
eco3-signoff:
	bash eco/signoff.sh eco3
