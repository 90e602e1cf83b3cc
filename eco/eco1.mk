ECO1_SRC := build/eco1/src
ECO1_FLOW := $(CURDIR)/build/eco1/flow
ECO1_CONFIG := signoff/rsm_eco1.toml
ECO1_SDC := eco/rsm_eco1.sdc
ECO1_SCRIPTS := eco/scripts
# 1.0's databases, which the ECO starts from and never writes
START_BUILD := $(CURDIR)/build/flow
START_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the ECO's stages and views run in a make of their own, with its build folder
ECO1_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) FINAL_TARGET=eco1-final

.PHONY: eco1-src eco1-bench eco1-unit eco1 eco1-synth eco1-patch eco1-place eco1-route eco1-reroute eco1-routed \
  eco1-extract eco1-repair eco1-route2 eco1-final \
  eco1-views-sdc eco1-signoff

# patched copy of the sources
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@patch -p1 -s -d $(ECO1_SRC) < eco/rtl.patch
	@patch -p1 -s -d $(ECO1_SRC) < eco/tb.patch
	@python3 eco/design.py design.json $(ECO1_SRC) > build/eco1/design.json
	@echo "eco1-src: patched copy in $(ECO1_SRC)"

eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff-eco1-bench

# table lookup of the patched geometry unit, on its own ports
eco1-unit: eco1-src
	bash eco/tests/lookup/run.sh

# 1.0's stages, then the ECO's
eco1:
	$(MAKE) --no-print-directory final
	$(ECO1_MAKE) eco1-final

# patched RTL with 1.0's synthesis settings
eco1-synth: eco1-src
	$(call flow_stage,eco1_synth,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)) flow/config.mk,\
	  rm -rf $(SYNTH_DIR) && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_DIR) \
	    NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO1_SRC)/rtl/*.sv)))" synth)

# the changed cones, copied into 1.0's final database
# The table lookup serves a read only in a BS_TABLE read's pending cycle with the geometry
# unit idle, which 1 in 2,048 random patterns give, and bs_wr_en changes only on a BS_TABLE
# write in its perform cycle with bit 14 set, which 1 in 2,048 give. A share of the patterns
# holds the registers of each, so that every endpoint that they reach reads as changed: the
# run of 503f3bb, with the read's share only, missed bs_wr_en, and sign-off's equiv found it.
ECO1_ADDRESS = $(foreach bit,0 1 2 5 6 7,'$(1):u_regfile/access_addr\\\[$(bit)\\\]\$$_DFF_P_/Q=0') \
  $(foreach bit,3 4,'$(1):u_regfile/access_addr\\\[$(bit)\\\]\$$_DFF_P_/Q=1')
ECO1_HOLD := '1:u_regfile/pending\$$_DFF_PN0_/Q=1' '1:u_regfile/access_write\$$_DFF_P_/Q=0' \
  '1:u_geometry/busy\$$_DFFE_PN0P_/Q=0' $(call ECO1_ADDRESS,1) \
  '2:u_regfile/perform\$$_DFF_PN0_/Q=1' '2:u_regfile/access_write\$$_DFF_P_/Q=1' $(call ECO1_ADDRESS,2)
eco1-patch: eco1-synth
	$(call flow_stage,eco1_patch,$(FLOW_BUILD)/eco1_synth.stamp $(START_BUILD)/final.stamp \
	  $(ECO1_SCRIPTS)/netlist_db.tcl $(ECO1_SCRIPTS)/patch.py eco/eco1.mk,\
	  test -f $(START_BUILD)/final.odb && \
	  cp $(START_BUILD)/reports/clock_ndr_nets.txt $(FLOW_BUILD)/reports/ && \
	  env PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	    NETLIST=$(SYNTH_NETLIST) NETLIST_DB=$(FLOW_BUILD)/eco1_synth.odb \
	    openroad -exit -no_init $(ECO1_SCRIPTS)/netlist_db.tcl && \
	  openroad -python -exit $(ECO1_SCRIPTS)/patch.py --start $(START_BUILD)/final.odb \
	    --new $(FLOW_BUILD)/eco1_synth.odb --liberty $(START_LIBERTY) --inserted 'scan_out*' \
	    --hold $(ECO1_HOLD) --copy-held --out $(FLOW_BUILD)/eco1_patch.odb --report $(FLOW_BUILD)/reports/eco1_patch.rpt)

# new cells placed with the start cells locked, and the nets whose pins changed
# The keep-out is the box of the table core where the second release run's route knotted,
# around the geometry unit's clock trunk (runs/eco1-knot.rst).
ECO1_KEEPOUT := 195 555 265 625
eco1-place: eco1-patch
	$(call flow_stage,eco1_place,$(FLOW_BUILD)/eco1_patch.stamp $(ECO1_SCRIPTS)/place.tcl \
	  $(ECO1_SCRIPTS)/changed_nets.py $(ECO1_SDC) $(OPEN_INPUTS),\
	  env ECO_PREFIX=eco1 ECO_KEEPOUT="$(ECO1_KEEPOUT)" $(OPENROAD_RUN) $(ECO1_SCRIPTS)/place.tcl && \
	  openroad -python -exit $(ECO1_SCRIPTS)/changed_nets.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco1_place.odb --out $(FLOW_BUILD)/eco1_nets.txt)

# the changed nets routed again, the other wires kept
eco1-route: eco1-place
	$(call flow_stage,eco1_route,$(FLOW_BUILD)/eco1_place.stamp $(ECO1_SCRIPTS)/route.tcl $(ECO1_SDC) $(OPEN_INPUTS),\
	  env ECO_INPUT=eco1_place ECO_NETS=eco1_nets.txt ECO_OUTPUT=eco1_route ECO_MARKERS_OK=1 \
	    $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO1_SCRIPTS)/route.tcl)

# The fallback lays every wire again on the same placement. It is not on the release's path,
# because the partial route ended clean (runs/eco1-route.rst).
eco1-reroute: eco1-place
	$(call flow_stage,eco1_reroute,$(FLOW_BUILD)/eco1_place.stamp $(ECO1_SCRIPTS)/route.tcl $(ECO1_SDC) $(OPEN_INPUTS),\
	  env ECO_INPUT=eco1_place ECO_NETS=all ECO_OUTPUT=eco1_reroute ECO_MARKERS_OK=1 \
	    $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO1_SCRIPTS)/route.tcl)

# the partial route, if it ended with no marker and no antenna net
eco1-routed: eco1-route
	$(call flow_stage,eco1_routed,$(FLOW_BUILD)/eco1_route.stamp $(FLOW_BUILD)/eco1_route.result \
	  $(ECO1_SCRIPTS)/choose_route.py,\
	  python3 $(ECO1_SCRIPTS)/choose_route.py $(FLOW_BUILD) eco1_route)

# parasitics of the routed database, in a session of their own
eco1-extract: eco1-routed
	$(call flow_stage,eco1_extract,$(FLOW_BUILD)/eco1_routed.stamp $(ECO1_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO1_SDC) $(OPEN_INPUTS),\
	  env ECO_INPUT=eco1_routed $(OPENROAD_RUN) $(ECO1_SCRIPTS)/extract.tcl)

# timing repair on those parasitics, with the routed cells locked
# The second route lays again the nets that the repair changed, and every net with the
# double-width rule whose wire is not 1.0's. A router that read back the first route's own
# wires stopped with DRT-0206 on 316 of those trunks, while it read back 1.0's trunks and the
# first route's other wires. A second route that laid all 3,999 nets of the first route and
# the repair again was at 179 markers in the knot box after 11 passes (runs/eco1-route.rst).
eco1-repair: eco1-extract
	$(call flow_stage,eco1_repair,$(FLOW_BUILD)/eco1_extract.stamp $(ECO1_SCRIPTS)/repair.tcl \
	  $(ECO1_SCRIPTS)/changed_nets.py $(ECO1_SCRIPTS)/rerouted_nets.py $(ECO1_SCRIPTS)/new_cells.py $(ECO1_SDC) $(OPEN_INPUTS),\
	  openroad -python -exit $(ECO1_SCRIPTS)/new_cells.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco1_routed.odb --out $(FLOW_BUILD)/eco1_cells.txt && \
	  $(OPENROAD_RUN) $(ECO1_SCRIPTS)/repair.tcl && \
	  openroad -python -exit $(ECO1_SCRIPTS)/changed_nets.py --start $(FLOW_BUILD)/eco1_routed.odb \
	    --eco $(FLOW_BUILD)/eco1_repair.odb --out $(FLOW_BUILD)/eco1_repaired.txt && \
	  openroad -python -exit $(ECO1_SCRIPTS)/rerouted_nets.py --start $(START_BUILD)/final.odb \
	    --eco $(FLOW_BUILD)/eco1_repair.odb --out $(FLOW_BUILD)/eco1_trunks.txt --rule && \
	  sort -u $(FLOW_BUILD)/eco1_repaired.txt $(FLOW_BUILD)/eco1_trunks.txt > $(FLOW_BUILD)/eco1_nets2.txt && \
	  echo "eco1_repair: $$(wc -l < $(FLOW_BUILD)/eco1_nets2.txt) nets for the second route")

# those nets routed again, or the routed database kept if the repair changed nothing
eco1-route2: eco1-repair
	$(call flow_stage,eco1_route2,$(FLOW_BUILD)/eco1_repair.stamp $(ECO1_SCRIPTS)/route.tcl $(ECO1_SDC) $(OPEN_INPUTS),\
	  nets=eco1_nets2.txt; \
	  if [ ! -s $(FLOW_BUILD)/eco1_repaired.txt ]; then nets=eco1_repaired.txt; fi; \
	  env ECO_INPUT=eco1_repair ECO_NETS=$$nets ECO_OUTPUT=eco1_route2 \
	    $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ECO1_SCRIPTS)/route.tcl)

# parasitics again, and the final database if timing holds on them
eco1-final: eco1-route2
	$(call flow_stage,final,$(FLOW_BUILD)/eco1_route2.stamp $(ECO1_SCRIPTS)/extract.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(ECO1_SCRIPTS)/slack_gate.py $(ECO1_SDC) $(OPEN_INPUTS),\
	  env ECO_INPUT=eco1_route2 $(OPENROAD_RUN) $(ECO1_SCRIPTS)/extract.tcl && \
	  python3 $(ECO1_SCRIPTS)/slack_gate.py $(FLOW_BUILD)/final.log && \
	  cp $(FLOW_BUILD)/eco1_route2.odb $(FLOW_BUILD)/final.odb)

# 1.0's final database as released
START_MD5 := f208b6bf0e5d40161fe734bc20658674
eco1-start-check:
	@md5=$$(md5sum $(START_BUILD)/final.odb | cut -c1-32); \
	if [ "$$md5" = "$(START_MD5)" ]; then echo "release-1.0: PASS final.odb $$md5 as released"; \
	else echo "release-1.0: FAIL final.odb $$md5, released $(START_MD5)"; exit 1; fi

# views as 1.0's, and the SDC of each mode with the ECO's exceptions
eco1-views-sdc: views-spef-slow views-spef-fast
	$(views_input)
	$(call flow_stage,views/sdc,$(VIEWS_DIR)/spef_slow.stamp $(VIEWS_DIR)/spef_fast.stamp \
	  $(ECO1_SCRIPTS)/sdc_out.tcl $(FLOW_SCRIPTS)/views.tcl constraints/rsm.sdc $(ECO1_SDC),\
	  for mode in $(VIEWS_MODES); do \
	    env VIEW_MODE=$$mode $(VIEWS_RUN) $(ECO1_SCRIPTS)/sdc_out.tcl || exit 1; done)

eco1-check-outline:
	env FLOORPLAN_DB=$(START_BUILD)/floorplan.odb PLACED_DB=$(ECO1_FLOW)/final.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# four-state runs on the patched RTL and the ECO's netlist
eco1-xcheck: eco1-src
	@failed=""; \
	sh tests/gate/xcheck.sh rtl build/eco1/gate/xcheck_rtl $(ECO1_SRC)/rtl/rsm.sv \
	  $(ECO1_SRC)/rtl/rsm_regfile.sv $(ECO1_SRC)/rtl/rsm_geometry.sv || failed="$$failed rtl"; \
	sh tests/gate/xcheck.sh netlist $(ECO1_FLOW)/views/rsm.v build/eco1/gate/xcheck_netlist || failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then echo "xcheck: PASS rtl and netlist"; else echo "xcheck: FAIL$$failed"; exit 1; fi

# release 1.1 from the checkout; it takes hours and is not part of CI
eco1-signoff:
	bash eco/signoff.sh
