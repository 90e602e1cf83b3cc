# slack of the table read-back paths on the views' SPEF, one corner a session
eco2-new-paths:
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FINAL_DB=$(ECO2_FLOW)/final.odb VIEWS_DIR=$(ECO2_FLOW)/views \
	    $(ECO2_RUN) $(ECO2_SCRIPTS)/new_paths.tcl > $(ECO2_FLOW)/reports/eco2_new_paths_$$corner.rpt || exit 1; \
	  grep -A6 "^new_paths\|^worst" $(ECO2_FLOW)/reports/eco2_new_paths_$$corner.rpt; done

# routed layout picture of release 1.2 for the README, from the ECO's streamed GDS
eco2-picture:
	test -s $(ECO2_FLOW)/views/rsm.gds
	env PICTURE_GDS=$(ECO2_FLOW)/views/rsm.gds PICTURE_FILE=$(ECO2_FLOW)/views/routed.png klayout -zz -r $(FLOW_SCRIPTS)/picture_gds.py
	mkdir -p doc/img && cp $(ECO2_FLOW)/views/routed.png doc/img/eco2_routed.png

# recovery and removal from the reset ports in shift, on the views' SPEF, one corner a session
eco2-reset-paths:
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FINAL_DB=$(ECO2_FLOW)/final.odb VIEWS_DIR=$(ECO2_FLOW)/views \
	    $(ECO2_RUN) $(ECO2_SCRIPTS)/reset_paths.tcl > $(ECO2_FLOW)/reports/eco2_reset_paths_$$corner.rpt || exit 1; \
	  grep -A8 "^reset_paths" $(ECO2_FLOW)/reports/eco2_reset_paths_$$corner.rpt | grep -v "^-*$$"; done

# spacing between 1.0's trunks that the ECO kept and the wires that it laid
.PHONY: eco2-trunk-spacing
eco2-trunk-spacing:
	openroad -python -exit $(ECO2_SCRIPTS)/trunk_spacing.py --start $(START_BUILD)/final.odb --eco $(ECO2_FLOW)/final.odb
