# slack of the release 1.1 paths on the views' SPEF, one corner a session
eco1-new-paths:
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FINAL_DB=$(ECO1_FLOW)/final.odb VIEWS_DIR=$(ECO1_FLOW)/views \
	    $(OPENROAD_RUN) $(ECO1_SCRIPTS)/new_paths.tcl > $(ECO1_FLOW)/reports/eco1_new_paths_$$corner.rpt || exit 1; \
	  grep -A6 "^new_paths\|^worst" $(ECO1_FLOW)/reports/eco1_new_paths_$$corner.rpt; done
