# Release 1.0.1: release 1.0 with antenna diodes at the SRAM macros (eco/ant/route.tcl), on
# 1.0's final database, then 1.0's own ECO rounds and final stage on the result. 1.0's
# stages and scripts stay as they are, so `make signoff` still rebuilds release 1.0.
ANT_FLOW := $(CURDIR)/build/ant/flow
ANT_CONFIG := signoff/rsm_ant.toml
ANT_SCRIPTS := eco/ant
ANT_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ANT_FLOW) FINAL_TARGET=ant-final
ANT_START := $(CURDIR)/build/flow

.PHONY: ant-flow ant-route ant-eco ant-eco2 ant-final ant-start-check ant-views-sdc ant-check-outline \
  ant-xcheck ant-signoff antenna-gds ant-antenna-gds ant-picture

# 1.0's stages, then this release's
ant-flow:
	$(MAKE) --no-print-directory final
	$(ANT_MAKE) ant-final

# diodes beside every macro input and every cell input that a macro output drives, then every
# wire laid again (1.0's final database is read through a link and never written)
ant-route:
	$(call flow_stage,ant_route,$(ANT_START)/final.stamp $(ANT_SCRIPTS)/route.tcl $(ANT_SCRIPTS)/diodes.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  test -f $(ANT_START)/final.odb && ln -sf $(ANT_START)/final.odb $(FLOW_BUILD)/start.odb && \
	  cp $(ANT_START)/reports/clock_ndr_nets.txt $(FLOW_BUILD)/reports/ && \
	  $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(ANT_SCRIPTS)/route.tcl)

# 1.0's two ECO rounds (flow/scripts/eco.tcl): each extracts, and repairs and lays every wire
# again only on a miss; otherwise it copies its input
ant-eco: ant-route
	$(call flow_stage,eco,$(FLOW_BUILD)/ant_route.stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  ECO_INPUT=ant_route ECO_OUTPUT=eco_route ECO_STAGE=eco $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/eco.tcl)

ant-eco2: ant-eco
	$(call flow_stage,eco2,$(FLOW_BUILD)/eco.stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  ECO_INPUT=eco_route ECO_OUTPUT=eco2_route ECO_STAGE=eco2 $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/eco.tcl)

# 1.0's final stage: antenna count, final.odb and its extraction
ant-final: ant-eco2
	$(call flow_stage,final,$(FLOW_BUILD)/eco2.stamp $(FLOW_SCRIPTS)/eco_antenna.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/eco_antenna.tcl)

ant-start-check:
	@md5=$$(md5sum $(ANT_START)/final.odb | cut -c1-32); \
	if [ "$$md5" = "$(START_MD5)" ]; then echo "release-1.0: PASS final.odb $$md5 as released"; \
	else echo "release-1.0: FAIL final.odb $$md5, released $(START_MD5)"; exit 1; fi

ant-views-sdc: views-sdc

ant-check-outline:
	env FLOORPLAN_DB=$(ANT_START)/floorplan.odb PLACED_DB=$(ANT_FLOW)/final.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

ant-xcheck:
	@$(MAKE) --no-print-directory xcheck NETLIST=$(ANT_FLOW)/views/rsm.v GATE_BUILD=$(CURDIR)/build/ant/gate

# The kit's antenna deck made stricter at run time (scripts/antenna_gds.sh): a diode or a
# driver counts only from the metal that joins it, and metal and gates inside the macros count.
ANTENNA_THREADS ?= 4
antenna-gds:
	bash scripts/antenna_gds.sh build/flow/views/rsm.gds build/antenna/rsm $(ANTENNA_THREADS)

ant-antenna-gds:
	bash scripts/antenna_gds.sh $(ANT_FLOW)/views/rsm.gds build/antenna/rsm_ant $(ANTENNA_THREADS)

ant-picture:
	test -s $(ANT_FLOW)/views/rsm.gds
	env PICTURE_GDS=$(ANT_FLOW)/views/rsm.gds PICTURE_FILE=$(ANT_FLOW)/views/routed.png klayout -zz -r $(FLOW_SCRIPTS)/picture_gds.py
	mkdir -p doc/img && cp $(ANT_FLOW)/views/routed.png doc/img/ant_routed.png

# release 1.0.1 from the checkout; it takes hours and is not part of CI
ant-signoff:
	bash eco/signoff.sh ant
