ECO2_SRC := build/eco2/src
ECO2_FLOW := $(CURDIR)/build/eco2/flow
ECO2_CONFIG := signoff/rsm_eco2.toml
ECO2_SDC := eco/rsm_eco1.sdc
ECO2_SCRIPTS := eco/scripts
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco/eco2/rtl.patch eco/eco2/tb.patch eco/eco2/sdc.patch
ECO2_RUNS := '+test=bs_table +seed=3' '+test=bs_sweep +seed=5'
# 1.0's databases, which the ECO starts from and never writes
START_BUILD := $(CURDIR)/build/flow
START_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
START_MD5 := f208b6bf0e5d40161fe734bc20658674
# The ECO's stages read the patched constraints through a root of their own, in which
# constraints/ is the patched copy and every other folder is the checkout's.
ECO2_ROOT := $(CURDIR)/build/eco2/root
ECO2_RUN = $(subst RSM_ROOT=$(CURDIR) ,ECO=eco2 RSM_ROOT=$(ECO2_ROOT) ,$(OPENROAD_RUN))
ECO2_INPUTS = $(OPEN_INPUTS) $(ECO2_SRC)/constraints/rsm.sdc $(ECO2_SDC)
# the ECO's stages and views run in a make of their own, with its build folder
ECO2_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_FLOW) FINAL_TARGET=eco2-final

.PHONY: eco2-src eco2-bench eco2-unit eco2-flow eco2-synth eco2-patch eco2-place eco2-route eco2-routed \
  eco2-extract eco2-repair eco2-route2 eco2-check2 eco2-fix eco2-route3 eco2-final eco2-start-check eco2-views-sdc eco2-check-outline \
  eco2-xcheck eco2-signoff

# patched copy of the sources: release 1.1's patches, then this release's
eco2-src:
	@rm -rf $(ECO2_SRC) $(ECO2_ROOT) && mkdir -p $(ECO2_SRC) $(ECO2_ROOT)
	@cp -r rtl tb constraints $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	@python3 eco/design.py design.json $(ECO2_SRC) $(ECO2_RUNS) > $(dir $(ECO2_SRC))design.json
	@for folder in eco flow scripts tests; do ln -s $(CURDIR)/$$folder $(ECO2_ROOT)/$$folder; done
	@ln -s $(CURDIR)/$(ECO2_SRC)/constraints $(ECO2_ROOT)/constraints
	@echo "eco2-src: patched copy in $(ECO2_SRC)"

eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff-eco2-bench

# table lookup of the patched geometry unit, and the patched ring node with 1.0's register
# file, whose ports the ring unit test wires
ECO2_UNIT := build/eco2/unit/ring
eco2-unit: eco2-src
	bash eco/tests/lookup/run.sh $(CURDIR)/$(ECO2_SRC)/rtl $(CURDIR)/build/eco2/unit/lookup
	@rm -rf $(ECO2_UNIT) && mkdir -p $(ECO2_UNIT)/tests/unit && cp -r rtl $(ECO2_UNIT)/ && \
	  cp -r tests/models $(ECO2_UNIT)/tests/ && cp -r tests/unit/ring $(ECO2_UNIT)/tests/unit/ && \
	  patch -p1 -s -d $(ECO2_UNIT) < eco/eco2/rtl.patch && patch -p1 -s -d $(ECO2_UNIT) < eco/eco2/unit.patch
	bash $(ECO2_UNIT)/tests/unit/ring/run.sh

# 1.0's stages, then the ECO's
eco2-flow:
	$(MAKE) --no-print-directory final
	$(ECO2_MAKE) eco2-final

# patched RTL with 1.0's synthesis settings
eco2-synth: eco2-src
	$(call flow_stage,eco2_synth,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) flow/config.mk,\
	  rm -rf $(SYNTH_DIR) && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_DIR) \
	    NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO2_SRC)/rtl/*.sv)))" synth)

# the changed cones, copied into 1.0's final database
# Random patterns reach few of the changed endpoints, so a share of the patterns holds the
# registers behind each change. The table lookup serves a read only in a BS_TABLE read's
# pending cycle with the geometry unit idle (group 1), bs_wr_en changes only on a BS_TABLE
# write in its perform cycle with bit 14 set (group 2), and the fetch flag changes only at
# byte 2 of an own frame other than a fetch while a result is held (group 3).
ECO2_ADDRESS = $(foreach bit,0 1 2 5 6 7,'$(1):u_regfile/access_addr\\\[$(bit)\\\]\$$_DFF_P_/Q=0') \
  $(foreach bit,3 4,'$(1):u_regfile/access_addr\\\[$(bit)\\\]\$$_DFF_P_/Q=1')
ECO2_HOLD := '1:u_regfile/pending\$$_DFF_PN0_/Q=1' '1:u_regfile/access_write\$$_DFF_P_/Q=0' \
  '1:u_geometry/busy\$$_DFFE_PN0P_/Q=0' $(call ECO2_ADDRESS,1) \
  '2:u_regfile/perform\$$_DFF_PN0_/Q=1' '2:u_regfile/access_write\$$_DFF_P_/Q=1' $(call ECO2_ADDRESS,2) \
  '3:u_ring_node/position\\\[0\\\]\$$_DFFE_PN1P_/Q=0' '3:u_ring_node/position\\\[1\\\]\$$_DFFE_PN1P_/Q=1' \
  '3:u_ring_node/position\\\[2\\\]\$$_DFFE_PN1P_/Q=0' '3:u_ring_node/mine\$$_DFFE_PN0P_/Q=1' \
  '3:u_ring_node/idle_seen\$$_DFF_PN0_/Q=0' '3:u_ring_node/read_valid\$$_DFFE_PN0P_/Q=1' \
  '3:u_ring_node/u_core_sync\.q\$$_DFF_PN0_/Q=1'
eco2-patch: eco2-synth
	$(call flow_stage,eco2_patch,$(FLOW_BUILD)/eco2_synth.stamp $(START_BUILD)/final.stamp \
	  $(ECO2_SCRIPTS)/netlist_db.tcl $(ECO2_SCRIPTS)/patch.py eco/eco2.mk,\
	  test -f $(START_BUILD)/final.odb && \
	  cp $(START_BUILD)/reports/clock_ndr_nets.txt $(FLOW_BUILD)/reports/ && \
	  env PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	    NETLIST=$(SYNTH_NETLIST) NETLIST_DB=$(FLOW_BUILD)/eco2_synth.odb \
	    openroad -exit -no_init $(ECO2_SCRIPTS)/netlist_db.tcl && \
	  openroad -python -exit $(ECO2_SCRIPTS)/patch.py --start $(START_BUILD)/final.odb \
	    --new $(FLOW_BUILD)/eco2_synth.odb --liberty $(START_LIBERTY) --inserted 'scan_out*' --prefix eco2 \
	    --hold $(ECO2_HOLD) --copy-held --out $(FLOW_BUILD)/eco2_patch.odb --report $(FLOW_BUILD)/reports/eco2_patch.rpt)

# new cells placed with the start cells locked, and the nets whose pins changed
# The keep-out is the box of the table core where release 1.1's second release run knotted,
# around the geometry unit's clock trunk (runs/eco1-knot.rst).
ECO2_KEEPOUT := 195 555 265 625
eco2-place: eco2-patch
	$(call flow_stage,eco2_place,$(FLOW_BUILD)/eco2_patch.stamp $(ECO2_SCRIPTS)/place.tcl \
	  $(ECO2_SCRIPTS)/changed_nets.py $(ECO2_INPUTS),\
	  env ECO_PREFIX=eco2 ECO_KEEPOUT="$(ECO2_KEEPOUT)" $(ECO2_RUN) $(ECO2_SCRIPTS)/place.tcl && \
	  openroad -python -exit $(ECO2_SCRIPTS)/changed_nets.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco2_place.odb --out $(FLOW_BUILD)/eco2_nets.txt)

# the changed nets routed again, the other wires kept
# 1.0's trunks that keep their wires are held as special wires at their true width while the
# router works (hold_trunks.tcl), since the router reads a kept trunk at the default width,
# marks it and moved one onto a VDD via stack in the release run of 82bad0a. Obstructions
# around the held trunks keep new wires the rule's spacing from them (ECO_HOLD_SPACING=1),
# except where one is cut beside another net's pin; the route stage counts the pairs that come
# closer (ECO_START names 1.0's database for that), and eco2-trunk-spacing judges the result.
# The routes run on a fixed thread count of their own.
ECO2_TRUNKS := ECO_HOLD_TRUNKS=1 ECO_HOLD_SPACING=1 ECO_START=$(START_BUILD)/final.odb
ECO2_ROUTE_THREADS := 14
eco2-route: eco2-place
	$(call flow_stage,eco2_route,$(FLOW_BUILD)/eco2_place.stamp $(ECO2_SCRIPTS)/route.tcl $(ECO2_SCRIPTS)/hold_trunks.tcl \
	  $(ECO2_INPUTS),\
	  env ECO_INPUT=eco2_place ECO_NETS=eco2_nets.txt ECO_OUTPUT=eco2_route ECO_MARKERS_OK=1 $(ECO2_TRUNKS) \
	    $(ECO2_RUN:$(FLOW_THREADS)=$(ECO2_ROUTE_THREADS)) $(ECO2_SCRIPTS)/route.tcl)

# the partial route, if it ended with no marker and no antenna net
eco2-routed: eco2-route
	$(call flow_stage,eco2_routed,$(FLOW_BUILD)/eco2_route.stamp $(FLOW_BUILD)/eco2_route.result \
	  $(ECO2_SCRIPTS)/choose_route.py,\
	  env ECO=eco2 python3 $(ECO2_SCRIPTS)/choose_route.py $(FLOW_BUILD) eco2_route)

# parasitics of the routed database, in a session of their own
eco2-extract: eco2-routed
	$(call flow_stage,eco2_extract,$(FLOW_BUILD)/eco2_routed.stamp $(ECO2_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO2_INPUTS),\
	  env ECO_INPUT=eco2_routed $(ECO2_RUN) $(ECO2_SCRIPTS)/extract.tcl)

# timing repair on those parasitics, with the routed cells locked
# The second route lays again the nets that the repair changed, and every net with the
# double-width rule whose wire is not 1.0's, because a router that read back the first
# route's own trunks stopped with DRT-0206 (runs/eco1-route.rst).
eco2-repair: eco2-extract
	$(call flow_stage,eco2_repair,$(FLOW_BUILD)/eco2_extract.stamp $(ECO2_SCRIPTS)/repair.tcl \
	  $(ECO2_SCRIPTS)/changed_nets.py $(ECO2_SCRIPTS)/rerouted_nets.py $(ECO2_SCRIPTS)/new_cells.py $(ECO2_INPUTS),\
	  openroad -python -exit $(ECO2_SCRIPTS)/new_cells.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco2_routed.odb --out $(FLOW_BUILD)/eco2_cells.txt && \
	  $(ECO2_RUN) $(ECO2_SCRIPTS)/repair.tcl && \
	  openroad -python -exit $(ECO2_SCRIPTS)/changed_nets.py --start $(FLOW_BUILD)/eco2_routed.odb \
	    --eco $(FLOW_BUILD)/eco2_repair.odb --out $(FLOW_BUILD)/eco2_repaired.txt && \
	  openroad -python -exit $(ECO2_SCRIPTS)/rerouted_nets.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco2_repair.odb --out $(FLOW_BUILD)/eco2_trunks.txt --rule && \
	  sort -u $(FLOW_BUILD)/eco2_repaired.txt $(FLOW_BUILD)/eco2_trunks.txt > $(FLOW_BUILD)/eco2_nets2.txt && \
	  echo "eco2_repair: $$(wc -l < $(FLOW_BUILD)/eco2_nets2.txt) nets for the second route")

# those nets routed again, or the routed database kept if the repair changed nothing
eco2-route2: eco2-repair
	$(call flow_stage,eco2_route2,$(FLOW_BUILD)/eco2_repair.stamp $(ECO2_SCRIPTS)/route.tcl $(ECO2_SCRIPTS)/hold_trunks.tcl \
	  $(ECO2_INPUTS),\
	  nets=eco2_nets2.txt; \
	  if [ ! -s $(FLOW_BUILD)/eco2_repaired.txt ]; then nets=eco2_repaired.txt; fi; \
	  env ECO_INPUT=eco2_repair ECO_NETS=$$nets ECO_OUTPUT=eco2_route2 $(ECO2_TRUNKS) \
	    $(ECO2_RUN:$(FLOW_THREADS)=$(ECO2_ROUTE_THREADS)) $(ECO2_SCRIPTS)/route.tcl)

# parasitics of the second route, in a session of their own
eco2-check2: eco2-route2
	$(call flow_stage,eco2_check2,$(FLOW_BUILD)/eco2_route2.stamp $(ECO2_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO2_INPUTS),\
	  env ECO_INPUT=eco2_route2 $(ECO2_RUN) $(ECO2_SCRIPTS)/extract.tcl)

# setup fix on those parasitics: a buffer after each driver with a slew above 0.45 ns on the
# paths within 0.15 ns (eco/scripts/fix.tcl), and the nets whose pins it changed
# The third route, like the second, lays again every net with the double-width rule whose
# wire is not 1.0's: held as special wires from an earlier ECO route, such trunks stopped the
# router's writer with DRT-0300 (runs/eco2-fetch.rst).
eco2-fix: eco2-check2
	$(call flow_stage,eco2_fix,$(FLOW_BUILD)/eco2_check2.stamp $(ECO2_SCRIPTS)/fix.tcl \
	  $(ECO2_SCRIPTS)/changed_nets.py $(ECO2_SCRIPTS)/rerouted_nets.py $(ECO2_INPUTS),\
	  env ECO_INPUT=eco2_route2 ECO_OUTPUT=eco2_fix $(ECO2_RUN) $(ECO2_SCRIPTS)/fix.tcl && \
	  openroad -python -exit $(ECO2_SCRIPTS)/changed_nets.py --start $(FLOW_BUILD)/eco2_route2.odb \
	    --eco $(FLOW_BUILD)/eco2_fix.odb --out $(FLOW_BUILD)/eco2_fixed.txt && \
	  openroad -python -exit $(ECO2_SCRIPTS)/rerouted_nets.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco2_fix.odb --out $(FLOW_BUILD)/eco2_trunks3.txt --rule && \
	  sort -u $(FLOW_BUILD)/eco2_fixed.txt $(FLOW_BUILD)/eco2_trunks3.txt > $(FLOW_BUILD)/eco2_nets3.txt && \
	  echo "eco2_fix: $$(wc -l < $(FLOW_BUILD)/eco2_fixed.txt) changed nets and $$(wc -l < $(FLOW_BUILD)/eco2_trunks3.txt) trunks: $$(wc -l < $(FLOW_BUILD)/eco2_nets3.txt) nets for the third route")

# those nets routed again, or the second route's wires kept if the fix changed nothing
eco2-route3: eco2-fix
	$(call flow_stage,eco2_route3,$(FLOW_BUILD)/eco2_fix.stamp $(ECO2_SCRIPTS)/route.tcl $(ECO2_SCRIPTS)/hold_trunks.tcl \
	  $(ECO2_INPUTS),\
	  nets=eco2_nets3.txt; \
	  if [ ! -s $(FLOW_BUILD)/eco2_fixed.txt ]; then nets=eco2_fixed.txt; fi; \
	  env ECO_INPUT=eco2_fix ECO_NETS=$$nets ECO_OUTPUT=eco2_route3 $(ECO2_TRUNKS) \
	    $(ECO2_RUN:$(FLOW_THREADS)=$(ECO2_ROUTE_THREADS)) $(ECO2_SCRIPTS)/route.tcl)

# parasitics again, and the final database if timing holds on them
# ECO2_GATE=report keeps the route as the final database when the slack gate fails, so that
# sign-off, the views and the own checks judge the best routed database (its log keeps the
# gate's FAIL); by default the stage stops there. The mode is one of the stage's inputs.
ECO2_GATE := stop
eco2-final: eco2-route3
	@mkdir -p $(FLOW_BUILD) && echo "$(ECO2_GATE)" > $(FLOW_BUILD)/eco2_gate.txt
	$(call flow_stage,final,$(FLOW_BUILD)/eco2_route3.stamp $(FLOW_BUILD)/eco2_gate.txt $(ECO2_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO2_SCRIPTS)/slack_gate.py $(ECO2_INPUTS),\
	  env ECO_INPUT=eco2_route3 $(ECO2_RUN) $(ECO2_SCRIPTS)/extract.tcl && \
	  { python3 $(ECO2_SCRIPTS)/slack_gate.py $(FLOW_BUILD)/final.log || [ "$(ECO2_GATE)" = report ]; } && \
	  cp $(FLOW_BUILD)/eco2_route3.odb $(FLOW_BUILD)/final.odb)

# 1.0's final database as released
eco2-start-check:
	@md5=$$(md5sum $(START_BUILD)/final.odb | cut -c1-32); \
	if [ "$$md5" = "$(START_MD5)" ]; then echo "release-1.0: PASS final.odb $$md5 as released"; \
	else echo "release-1.0: FAIL final.odb $$md5, released $(START_MD5)"; exit 1; fi

# views as 1.0's, and the SDC of each mode from the patched constraints with the read-back
# exceptions
eco2-views-sdc: views-spef-slow views-spef-fast
	$(views_input)
	$(call flow_stage,views/sdc,$(VIEWS_DIR)/spef_slow.stamp $(VIEWS_DIR)/spef_fast.stamp \
	  $(ECO2_SCRIPTS)/sdc_out.tcl $(FLOW_SCRIPTS)/views.tcl $(ECO2_SRC)/constraints/rsm.sdc $(ECO2_SDC),\
	  for mode in $(VIEWS_MODES); do \
	    env VIEW_MODE=$$mode $(subst RSM_ROOT=$(CURDIR) ,RSM_ROOT=$(ECO2_ROOT) ,$(VIEWS_RUN)) \
	      $(ECO2_SCRIPTS)/sdc_out.tcl || exit 1; done)

eco2-check-outline:
	env FLOORPLAN_DB=$(START_BUILD)/floorplan.odb PLACED_DB=$(ECO2_FLOW)/final.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# four-state runs on the patched RTL and the ECO's netlist
eco2-xcheck: eco2-src
	@failed=""; \
	sh tests/gate/xcheck.sh rtl build/eco2/gate/xcheck_rtl $(ECO2_SRC)/rtl/rsm.sv $(ECO2_SRC)/rtl/rsm_regfile.sv \
	  $(ECO2_SRC)/rtl/rsm_geometry.sv $(ECO2_SRC)/rtl/rsm_ring_node.sv || failed="$$failed rtl"; \
	sh tests/gate/xcheck.sh netlist $(ECO2_FLOW)/views/rsm.v build/eco2/gate/xcheck_netlist || failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then echo "xcheck: PASS rtl and netlist"; else echo "xcheck: FAIL$$failed"; exit 1; fi

# release 1.2 from the checkout; it takes hours and is not part of CI
eco2-signoff:
	bash eco/signoff.sh eco2
