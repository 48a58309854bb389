# HAND-OFF VIEWS
# What chip integration takes from the final layout: GDS, the routed database, an abstract LEF, a Liberty model for
# each corner (each corner in an openroad session of its own, with the LEF's supply pins added by
# flow/liberty_supplies.py), the final netlist and SPEF, and the SDC of each mode, which names the reference pins of
# its port budgets instead of sourcing the sign-off tool's constraint library (flow/write_handoff_sdc.tcl).
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift
HANDOFF_DIR = $(FLOW_BUILD)/reports/handoff

# Liberty files of each corner, the kit's LEFs and the frozen die, as the flow configuration sets them. The kit
# has typical Liberty for every cell. The register file has only a typical view, which every corner takes.
HANDOFF_SETTINGS = $(HANDOFF_DIR)/flow.env
HANDOFF_ENV = set -a && . $(HANDOFF_SETTINGS) && set +a
HANDOFF_OPENROAD = openroad -no_splash -threads 4 -exit
HANDOFF_STA = sta -no_splash -threads 4 -exit

.PHONY: handoff-settings views views-check
HANDOFF_NAMES = SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_AREA
handoff-settings:
	@mkdir -p $(HANDOFF_DIR)/logs
	set -o pipefail && $(FLOW_ORFS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  $(addprefix print-,$(HANDOFF_NAMES)) | sed -n 's/^\([A-Z_]*\): \(.*[^ ].*\)$$/\1="\2"/p' > $(HANDOFF_SETTINGS)
	test $$(grep -c . $(HANDOFF_SETTINGS)) = $(words $(HANDOFF_NAMES))

views: $(FINAL_DONE) handoff-settings
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(HANDOFF_ENV) && VIEW_CORNER=$$corner VIEW_ODB=$(FINAL_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef VIEW_DIR=$(VIEW_DIR) VIEW_MODEL_SDC=$(HANDOFF_DIR)/gbu_func_model.sdc \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/views_$$corner.log flow/write_views.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(HANDOFF_ENV) && libraries=$${corner^^}_LIB_FILES && \
	    python3 flow/liberty_supplies.py $(VIEW_DIR)/gbu_$$corner.lib $(VIEW_DIR)/gbu.lef $$corner $${!libraries} || exit 1; \
	done
	cp $(FINAL_RESULTS)/6_final.odb $(VIEW_DIR)/gbu.odb
	cp $(FINAL_RESULTS)/6_final.gds $(VIEW_DIR)/gbu.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEW_DIR)/gbu.v
	cp $(FINAL_RESULTS)/6_final.spef $(VIEW_DIR)/gbu.spef
	for mode in $(VIEW_MODES); do \
	  $(HANDOFF_ENV) && SDC_MODE=$$mode SDC_CORNERS='$(VIEW_CORNERS)' SDC_ODB=$(FINAL_RESULTS)/6_final.odb \
	    SDC_SPEF=$(FINAL_RESULTS)/6_final.spef SDC_OUTPUT=$(VIEW_DIR)/gbu_$$mode.sdc \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/views_sdc_$$mode.log flow/write_handoff_sdc.tcl || exit 1; \
	done
	ls -l $(VIEW_DIR)

# Sign-off times one corner at a time, and at_mean_arrival then takes the register nearest that corner's mean.
# This compares each such register with the hand-off SDC's, mode by mode and corner by corner.
VIEWS_SDC_CORNERS = $(HANDOFF_DIR)/sdc_corners.txt
.PHONY: views-sdc-corners
views-sdc-corners: handoff-settings
	rm -f $(VIEWS_SDC_CORNERS)
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(HANDOFF_ENV) && SDC_MODE=$$mode SDC_CORNERS=$$corner SDC_ODB=$(FINAL_RESULTS)/6_final.odb \
	      SDC_SPEF=$(FINAL_RESULTS)/6_final.spef SDC_COMPARE=$(VIEW_DIR)/gbu_$$mode.sdc SDC_REPORT=$(VIEWS_SDC_CORNERS) \
	      $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/views_sdc_$${mode}_$$corner.log flow/write_handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cat $(VIEWS_SDC_CORNERS)

# READ-BACK
# Each view is read once by the tool that takes it, and what was seen goes to readback.log. The netlist sessions
# come first, since the netlist's ports are what the LEF, the Liberty models and the database are compared with.
# A session that stops before its verdict line counts as failed.
READBACK_DIR = $(HANDOFF_DIR)/readback
READBACK_LOG = $(VIEW_DIR)/readback.log
READBACK_PARTS = $(words $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS)) $(VIEW_CORNERS) lef database gds)

# The netlist sessions time each mode at each corner with the hand-off SDC, where the sign-off tool's constraint
# library cannot be reached (a mount namespace of their own with an empty folder over its directory, which needs
# root), and compare worst setup and hold with the sign-off report of the same layout. The hand-off SDC takes
# one reference register for all corners, sign-off the nearest at each corner. On release 1.0's layout their arrivals
# differ by up to 1.7 ps at the typical corner, so a figure may differ from sign-off's by READBACK_TOLERANCE ps.
SIGNOFF_LIBRARY = /opt/signoff/sdc.tcl
VIEWS_SIGNOFF_REPORT ?= build/signoff/full/report.json
READBACK_TOLERANCE = 2.0
READBACK_HIDDEN = unshare -m sh -c 'mount --bind "$$0" $(dir $(SIGNOFF_LIBRARY)) && exec "$$@"' $(READBACK_DIR)/empty

views-check: handoff-settings
	rm -rf $(READBACK_DIR) $(READBACK_LOG)
	mkdir -p $(READBACK_DIR)/empty $(VIEW_DIR)
	$(HANDOFF_ENV) && export READBACK_VIEWS=$(VIEW_DIR) READBACK_DIR=$(READBACK_DIR) READBACK_LOG=$(READBACK_LOG) && \
	status=0 && \
	session() { \
	  name=$$1; shift; \
	  "$$@" > $(READBACK_DIR)/$$name.log 2>&1 || { \
	    echo "FAIL $$name: the session ended with status $$?, see $(READBACK_DIR)/$$name.log" >> $(READBACK_LOG); status=1; }; \
	} && \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    session netlist_$${mode}_$$corner env READBACK_VIEW=netlist READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	      READBACK_SIGNOFF_LIBRARY=$(SIGNOFF_LIBRARY) READBACK_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) \
	      READBACK_TOLERANCE=$(READBACK_TOLERANCE) $(READBACK_HIDDEN) $(HANDOFF_STA) flow/view_readback.tcl; \
	  done; \
	done && \
	for corner in $(VIEW_CORNERS); do \
	  session liberty_$$corner env READBACK_VIEW=liberty READBACK_CORNER=$$corner $(HANDOFF_STA) flow/view_readback.tcl; \
	done && \
	session lef env READBACK_VIEW=lef $(HANDOFF_OPENROAD) flow/view_readback.tcl && \
	session database env READBACK_VIEW=database $(HANDOFF_OPENROAD) flow/view_readback.tcl && \
	session gds "$${PYTHON_EXE:?PYTHON_EXE is not set}" flow/view_readback_gds.py && \
	cat $(READBACK_LOG) && \
	passed=$$(grep -c '^PASS' $(READBACK_LOG) || true) && \
	if [ $$status != 0 ] || [ $$passed != $(READBACK_PARTS) ]; then \
	  echo "views-check: $$passed of $(READBACK_PARTS) views read back as expected"; exit 1; \
	fi
