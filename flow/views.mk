VIEWS_DIR := $(FLOW_BUILD)/views
FINAL_DB ?= $(FLOW_BUILD)/final.odb
FINAL_STAMP ?= $(FLOW_BUILD)/final.stamp
FINAL_TARGET ?= final
VIEWS_RUN = env FINAL_DB=$(abspath $(FINAL_DB)) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_RUN)
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
VIEWS_LEFS := $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM)/lef/$(sram).lef)
VIEWS_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM)/gds/$(sram).gds)
VIEWS_MODES := func shift mbist

# The SRAM bit-cell kit has sub-cells without shapes (the platform's GDS_ALLOW_EMPTY).
# Every other cell of the stream must have a layout.
VIEWS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The stage inputs are hashed by cat, which carries on past a missing file.
define views_input
	@mkdir -p $(VIEWS_DIR)
	@test -f $(FINAL_STAMP) || { echo "views: $(FINAL_STAMP) is missing"; exit 1; }
endef

.PHONY: views gds views-lef views-netlist views-spef views-lib views-sdc views-read pin-map picture-routed

views: gds views-lef views-netlist views-lib views-sdc

# The DEF is written into the views folder and the KLayout technology is generated with
# its LEF paths relative to that folder, because KLayout resolves them from the DEF and
# drops the signal vias, with a warning only, when it finds no LEF there.
gds: $(FINAL_TARGET)
	$(views_input)
	$(call flow_stage,views/gds,$(FINAL_STAMP) $(FLOW_SCRIPTS)/gds.tcl $(FLOW_SCRIPTS)/gds_check.py flow/views.mk,\
	  $(VIEWS_RUN) $(FLOW_SCRIPTS)/gds.tcl && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(VIEWS_PLATFORM)/sg13g2.lyt \
	    --output $(VIEWS_DIR)/rsm.lyt --lef-files $(VIEWS_LEFS) --reference-dir $(VIEWS_DIR) \
	    --map-files $(VIEWS_PLATFORM)/sg13g2.map && \
	  export GDS_ALLOW_EMPTY='$(VIEWS_ALLOW_EMPTY)' && \
	  klayout -zz -rd design_name=rsm -rd in_def=$(VIEWS_DIR)/rsm.def -rd in_files="$(VIEWS_GDS)" \
	    -rd seal_file= -rd out_file=$(VIEWS_DIR)/rsm.gds -rd tech_file=$(VIEWS_DIR)/rsm.lyt \
	    -rd layer_map=$(VIEWS_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py && \
	  klayout -zz -rd gds=$(VIEWS_DIR)/rsm.gds -rd in_def=$(VIEWS_DIR)/rsm.def -rd design_name=rsm \
	    -rd masters=$(VIEWS_DIR)/rsm_masters.txt -rd tech_lef=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef \
	    -r $(FLOW_SCRIPTS)/gds_check.py)

views-lef: $(FINAL_TARGET)
	$(views_input)
	$(call flow_stage,views/abstract,$(FINAL_STAMP) $(FLOW_SCRIPTS)/abstract.tcl,\
	  $(VIEWS_RUN) $(FLOW_SCRIPTS)/abstract.tcl)

views-netlist: $(FINAL_TARGET)
	$(views_input)
	$(call flow_stage,views/netlist,$(FINAL_STAMP) $(FLOW_SCRIPTS)/netlist.tcl,\
	  $(VIEWS_RUN) $(FLOW_SCRIPTS)/netlist.tcl)

views-spef: views-spef-slow views-spef-fast

views-spef-%: $(FINAL_TARGET)
	$(views_input)
	$(call flow_stage,views/spef_$*,$(FINAL_STAMP) $(FLOW_SCRIPTS)/corner.tcl $(FLOW_SCRIPTS)/spef.tcl,\
	  env VIEW_CORNER=$* $(VIEWS_RUN) $(FLOW_SCRIPTS)/spef.tcl)

views-lib: views-lib-slow views-lib-fast

views-lib-%: views-spef-%
	$(views_input)
	$(call flow_stage,views/lib_$*,$(VIEWS_DIR)/spef_$*.stamp $(FLOW_SCRIPTS)/liberty.tcl constraints/rsm.sdc,\
	  env VIEW_CORNER=$* $(VIEWS_RUN) $(FLOW_SCRIPTS)/liberty.tcl)

views-sdc: views-spef-slow views-spef-fast
	$(views_input)
	$(call flow_stage,views/sdc,$(VIEWS_DIR)/spef_slow.stamp $(VIEWS_DIR)/spef_fast.stamp $(FLOW_SCRIPTS)/sdc_out.tcl $(FLOW_SCRIPTS)/views.tcl constraints/rsm.sdc,\
	  for mode in $(VIEWS_MODES); do \
	    env VIEW_MODE=$$mode $(VIEWS_RUN) $(FLOW_SCRIPTS)/sdc_out.tcl || exit 1; done)

# readers
# Each view is read once by the tool that chip integration uses, and the logs keep what it
# found. The target stops on a missing view, an error of a reader or a name that matches
# nothing. VIEWS_LOG_DIR lets it read a views folder that belongs to another build.
VIEWS_LOG_DIR ?= $(VIEWS_DIR)
VIEWS_READ_FILES := rsm.lef rsm.gds rsm_slow.lib rsm_fast.lib rsm.v rsm_slow.spef rsm_fast.spef rsm_func.sdc
VIEWS_READ_ENV := env PLATFORM_DIR=$(VIEWS_PLATFORM) SRAM_DIR=$(VIEWS_SRAM) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_READ_DIR=$(VIEWS_LOG_DIR)

define views_read
	@echo "$(1): log in $(VIEWS_LOG_DIR)/$(1).log"
	@( $(2) ) > $(VIEWS_LOG_DIR)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOG_DIR)/$(1).log; echo "$(1): FAILED"; exit 1; }
	@if grep -E '^Error|\[ERROR|\[WARNING (STA|ODB)-[0-9]+\].* not found' $(VIEWS_LOG_DIR)/$(1).log; then \
	  echo "$(1): FAILED"; exit 1; fi
	@grep -E '^[a-z]+: ' $(VIEWS_LOG_DIR)/$(1).log
endef

views-read:
	@mkdir -p $(VIEWS_LOG_DIR)
	@for view in $(VIEWS_READ_FILES); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views-read: $(VIEWS_DIR)/$$view is missing"; exit 1; }; done
	$(call views_read,read_lef,$(VIEWS_READ_ENV) openroad -exit -no_init -threads 2 $(FLOW_SCRIPTS)/read_lef.tcl)
	$(call views_read,read_gds,klayout -zz -rd gds=$(VIEWS_DIR)/rsm.gds -rd lyp=$(VIEWS_PLATFORM)/sg13g2.lyp \
	  -r $(FLOW_SCRIPTS)/read_gds.py)
	$(call views_read,read_lib_slow,$(VIEWS_READ_ENV) VIEW_CORNER=slow sta -no_init -exit $(FLOW_SCRIPTS)/read_lib.tcl)
	$(call views_read,read_lib_fast,$(VIEWS_READ_ENV) VIEW_CORNER=fast sta -no_init -exit $(FLOW_SCRIPTS)/read_lib.tcl)
	$(call views_read,read_spef_slow,$(VIEWS_READ_ENV) VIEW_CORNER=slow sta -no_init -exit -threads 2 $(FLOW_SCRIPTS)/read_spef.tcl)
	$(call views_read,read_spef_fast,$(VIEWS_READ_ENV) VIEW_CORNER=fast sta -no_init -exit -threads 2 $(FLOW_SCRIPTS)/read_spef.tcl)

# pin map of the integration notes, from the abstract
pin-map:
	test -s $(VIEWS_DIR)/rsm.lef
	python3 scripts/pin_map.py $(VIEWS_DIR)/rsm.lef > doc/units/pin_map.rst

# routed layout picture for the README, from the streamed GDS
picture-routed: gds
	env PICTURE_GDS=$(VIEWS_DIR)/rsm.gds PICTURE_FILE=$(VIEWS_DIR)/routed.png klayout -zz -r $(FLOW_SCRIPTS)/picture_gds.py
	mkdir -p doc/img && cp $(VIEWS_DIR)/routed.png doc/img/routed.png
