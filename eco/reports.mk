# slack of the release 1.1 paths on the views' SPEF, one corner a session
eco1-new-paths:
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FINAL_DB=$(ECO1_FLOW)/final.odb VIEWS_DIR=$(ECO1_FLOW)/views \
	    $(OPENROAD_RUN) $(ECO1_SCRIPTS)/new_paths.tcl > $(ECO1_FLOW)/reports/eco1_new_paths_$$corner.rpt || exit 1; \
	  grep -A6 "^new_paths\|^worst" $(ECO1_FLOW)/reports/eco1_new_paths_$$corner.rpt; done

# routed layout picture of release 1.1 for the README, from the ECO's streamed GDS
eco1-picture:
	test -s $(ECO1_FLOW)/views/rsm.gds
	env PICTURE_GDS=$(ECO1_FLOW)/views/rsm.gds PICTURE_FILE=$(ECO1_FLOW)/views/routed.png klayout -zz -r $(FLOW_SCRIPTS)/picture_gds.py
	mkdir -p doc/img && cp $(ECO1_FLOW)/views/routed.png doc/img/eco1_routed.png
