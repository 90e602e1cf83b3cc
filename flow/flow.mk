FLOW_BUILD := $(CURDIR)/build/flow
FLOW_THREADS := 8
# the detailed router runs alone, so it takes more threads
ROUTE_THREADS := 14
# Global routing stays at 7 threads, because its result repeats exactly only at the same
# thread count.
GRT_THREADS := 7
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/results/ihp-sg13g2/rsm/base/1_2_yosys.v
FLOW_SCRIPTS := flow/scripts
OPENROAD_RUN := env RSM_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) THREADS=$(FLOW_THREADS) MODE=flow \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  SYNTH_NETLIST=$(SYNTH_NETLIST) openroad -exit -no_init -threads $(FLOW_THREADS)
OPEN_INPUTS := $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/wire_rc.tcl constraints/rsm.sdc

# A stage runs again only when the content of its inputs changes. Its stamp holds the
# sha256 of those inputs, and the stamp of the stage before is one of them.
# $(1) stage, $(2) inputs, $(3) command
define flow_stage
	@mkdir -p $(FLOW_BUILD)/reports
	@stamp=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_BUILD)/$(1).stamp ] && [ "$$(cat $(FLOW_BUILD)/$(1).stamp)" = "$$stamp" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).stamp; \
	  echo "$(1): running, log in $(FLOW_BUILD)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(3) ) > $(FLOW_BUILD)/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  if grep -E '\[WARNING STA-[0-9]+\].* not found' $(FLOW_BUILD)/$(1).log; then \
	    echo "$(1): FAILED, a constraint matches nothing"; exit 1; \
	  fi; \
	  echo "$$stamp" > $(FLOW_BUILD)/$(1).stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan pdn place_global scan place place-report picture check-floorplan flow-ci cts post_cts grt drt eco eco2 final

synth:
	$(call flow_stage,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk scripts/count_cells.tcl,\
	  rm -rf $(SYNTH_DIR) && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_DIR) \
	    NUM_CORES=$(FLOW_THREADS) synth && \
	  env PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SYNTH_NETLIST=$(SYNTH_NETLIST) \
	    openroad -exit -no_init scripts/count_cells.tcl | tee $(FLOW_BUILD)/cell_count.txt)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_BUILD)/synth.stamp $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/floorplan.tcl)

pdn: floorplan
	$(call flow_stage,pdn,$(FLOW_BUILD)/floorplan.stamp $(FLOW_SCRIPTS)/pdn.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/pdn.tcl)

place_global: pdn
	$(call flow_stage,place_global,$(FLOW_BUILD)/pdn.stamp $(FLOW_SCRIPTS)/place_global.tcl $(FLOW_SCRIPTS)/pins.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place_global.tcl)

scan: place_global
	$(call flow_stage,scan,$(FLOW_BUILD)/place_global.stamp $(FLOW_SCRIPTS)/scan.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/scan.tcl)

place: scan
	$(call flow_stage,place,$(FLOW_BUILD)/scan.stamp $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/port_buffers.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl)

place-report: place
	$(call flow_stage,place_report,$(FLOW_BUILD)/place.stamp $(FLOW_SCRIPTS)/report_timing.tcl $(OPEN_INPUTS),\
	  for mode in func mbist shift; do \
	    REPORT_MODE=$$mode $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report_timing.tcl || exit 1; done)
	@cat $(FLOW_BUILD)/reports/summary_*.txt

cts: place
	$(call flow_stage,cts,$(FLOW_BUILD)/place.stamp $(FLOW_SCRIPTS)/cts.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts.tcl)

post_cts: cts
	$(call flow_stage,post_cts,$(FLOW_BUILD)/cts.stamp $(FLOW_SCRIPTS)/post_cts.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/post_cts.tcl)

grt: post_cts
	$(call flow_stage,grt,$(FLOW_BUILD)/post_cts.stamp $(FLOW_SCRIPTS)/grt.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN:$(FLOW_THREADS)=$(GRT_THREADS)) $(FLOW_SCRIPTS)/grt.tcl)

drt: grt
	$(call flow_stage,drt,$(FLOW_BUILD)/grt.stamp $(FLOW_SCRIPTS)/drt.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/drt.tcl)

eco: drt
	$(call flow_stage,eco,$(FLOW_BUILD)/drt.stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  ECO_INPUT=route ECO_OUTPUT=eco_route ECO_STAGE=eco $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/eco.tcl)

# a second round on the first round's rerouted wires; it copies its input when they are clean
eco2: eco
	$(call flow_stage,eco2,$(FLOW_BUILD)/eco.stamp $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  ECO_INPUT=eco_route ECO_OUTPUT=eco2_route ECO_STAGE=eco2 $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/eco.tcl)

final: eco2
	$(call flow_stage,final,$(FLOW_BUILD)/eco2.stamp $(FLOW_SCRIPTS)/eco_antenna.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(OPEN_INPUTS),\
	  $(OPENROAD_RUN:$(FLOW_THREADS)=$(ROUTE_THREADS)) $(FLOW_SCRIPTS)/eco_antenna.tcl)

picture: place
	$(call flow_stage,picture,$(FLOW_BUILD)/place.stamp $(FLOW_SCRIPTS)/picture.tcl $(FLOW_SCRIPTS)/picture.py,\
	  env PICTURE_STAGE=place $(OPENROAD_RUN) $(FLOW_SCRIPTS)/picture.tcl && \
	  env FLOW_BUILD=$(FLOW_BUILD) PICTURE_STAGE=place klayout -zz -r $(FLOW_SCRIPTS)/picture.py && \
	  mkdir -p doc/img && cp $(FLOW_BUILD)/layout_place.png doc/img/placed.png)

check-floorplan: scan
	env FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(FLOW_BUILD)/scan.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

flow-ci: check-floorplan
