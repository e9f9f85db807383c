FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
SDC_FILE := constraints/fowler_dnr.sdc
SIGNOFF_CONFIG := signoff/fowler_dnr.toml
LIB_DIR := build/lib

# The RTL list and top come from design.json, or from rtl/ with the package first until that file exists.
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
DESIGN_DEPENDENCY := $(DESIGN_JSON)
else
RTL_FILES := rtl/dnr_pkg.sv $(filter-out rtl/dnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DESIGN_TOP := fowler_dnr
DESIGN_DEPENDENCY :=
endif

export FLOW_HOME FLOW_DIR LIB_DIR SDC_FILE DESIGN_TOP
export RTL_FILES := $(RTL_FILES)

OPENROAD := openroad -no_init -exit
TIMED := bash scripts/timed.sh
LIBERTY_FAMILIES := AO INVBUF OA SEQ SIMPLE
LIBERTY_FLAVOURS := LVT SLVT
LIBERTY_CORNERS := SS TT FF

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route eco eco-branches final signoff ci-checks ci-flow ci clean tools

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place.png
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco2/eco.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final.png

# LIBERTY
# Unpacked copies of the kit's cell Liberty, read by Yosys and OpenROAD alike
$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR)
	for family in $(LIBERTY_FAMILIES); do \
	  for flavour in $(LIBERTY_FLAVOURS); do \
	    for corner in $(LIBERTY_CORNERS); do \
	      for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_$${family}_$${flavour}_$${corner}_nldm_*.lib*; do \
	        name=$$(basename $$lib .gz); \
	        case $$lib in *.gz) gunzip -c $$lib > $(LIB_DIR)/$$name ;; *) cp $$lib $(LIB_DIR)/$$name ;; esac || exit 1; \
	      done; \
	    done; \
	  done; \
	done
	touch $@

# STAGES
$(FLOW_DIR)/synth.v: flow/synth.tcl $(RTL_FILES) $(DESIGN_DEPENDENCY) $(LIB_DIR)/.unpacked
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(TIMED) synth yosys -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl

$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl flow/load.tcl $(SDC_FILE) $(FLOW_DIR)/synth.v
	$(TIMED) floorplan $(OPENROAD) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: flow/pdn.tcl flow/load.tcl $(FLOW_DIR)/floorplan.odb
	$(TIMED) pdn $(OPENROAD) -log $(FLOW_DIR)/logs/pdn.log flow/pdn.tcl

$(FLOW_DIR)/scan.odb: flow/scan.tcl flow/load.tcl $(FLOW_DIR)/pdn.odb
	$(TIMED) scan $(OPENROAD) -log $(FLOW_DIR)/logs/scan.log flow/scan.tcl

$(FLOW_DIR)/place.odb: flow/place.tcl flow/scan.tcl flow/load.tcl $(SDC_FILE) $(FLOW_DIR)/scan.odb
	$(TIMED) place $(OPENROAD) -log $(FLOW_DIR)/logs/place.log flow/place.tcl

$(FLOW_DIR)/cts.odb: flow/cts.tcl flow/clock_latency.tcl flow/clone_gates.tcl flow/load.tcl $(SDC_FILE) $(LIB_DIR)/.unpacked $(FLOW_DIR)/place.odb
	$(TIMED) cts $(OPENROAD) -log $(FLOW_DIR)/logs/cts.log flow/cts.tcl

$(FLOW_DIR)/grt.odb: flow/grt.tcl flow/load.tcl $(SDC_FILE) $(LIB_DIR)/.unpacked $(FLOW_DIR)/cts.odb
	$(TIMED) grt $(OPENROAD) -log $(FLOW_DIR)/logs/grt.log flow/grt.tcl

$(FLOW_DIR)/route.odb: flow/route.tcl flow/load.tcl $(FLOW_DIR)/grt.odb
	$(TIMED) route $(OPENROAD) -log $(FLOW_DIR)/logs/route.log flow/route.tcl

$(FLOW_DIR)/eco.odb: flow/eco.tcl flow/load.tcl $(SDC_FILE) $(LIB_DIR)/.unpacked $(FLOW_DIR)/route.odb
	$(TIMED) eco $(OPENROAD) -log $(FLOW_DIR)/logs/eco.log flow/eco.tcl

# SECOND HOLD PASS
# The first pass (above) routes the whole block again, and the new wires move the hold of endpoints that it left alone.
# This pass starts from its database, buffers every endpoint still under 7 ps at FF or SS (the goal of 6 ps and 1 ps
# for the in-flow extraction) and routes only the nets of its edits (ECO_ROUTE=incremental). With no endpoint in its
# window it takes the pass-through branch: no cell new or moved, no route, the database as it came. If it stops or
# runs over an hour, the first pass's database stands, the summary and the log say so in capitals, and the sign-off
# judges the first pass's layout.
$(FLOW_DIR)/eco2/eco.odb: flow/eco.tcl flow/eco_extract.tcl flow/load.tcl $(SDC_FILE) $(LIB_DIR)/.unpacked \
		$(FLOW_DIR)/eco.odb
	rm -rf $(FLOW_DIR)/eco2
	mkdir -p $(FLOW_DIR)/eco2/reports
	status=0; \
	ECO_START=$(FLOW_DIR)/eco.odb ECO_OUT=$@ ECO_ROUTE=incremental ECO_HOLD_WINDOW_PS=7 \
	  $(TIMED) eco2 timeout 3600 $(OPENROAD) -log $(FLOW_DIR)/logs/eco2.log flow/eco.tcl || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  cp $(FLOW_DIR)/eco.odb $@; \
	  echo "SECOND PASS FAILED (exit $$status, logs/eco2.log): the first pass's database stands" \
	    > $(FLOW_DIR)/eco2/reports/eco_summary.txt; \
	  echo "eco2: SECOND PASS FAILED (exit $$status): the first pass's database stands"; \
	fi

$(FLOW_DIR)/final.odb: flow/final.tcl flow/load.tcl $(FLOW_DIR)/eco2/eco.odb
	$(TIMED) final $(OPENROAD) -log $(FLOW_DIR)/logs/final.log flow/final.tcl

# The ECO stage's pass-through and retry branches, each run once on a copy of the routed database, and the second
# pass's fallback rule run by make on another copy (not part of a build)
eco-branches: $(FLOW_DIR)/route.odb
	$(TIMED) eco-branches bash scripts/eco_branches.sh $(FLOW_DIR)/route.odb build/eco_branches

# GDS
# The cells' layouts are merged as instances, with the platform's layer map in its KLayout technology. The fakeram
# macros have no layout in the kit and stay empty cells, which sign-off treats as black boxes.
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	! grep -q '^\[ERROR\]' $(FLOW_DIR)/logs/gds.log

$(FLOW_DIR)/reports/place.png: flow/picture.tcl $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -log $(FLOW_DIR)/logs/picture.log flow/picture.tcl

$(FLOW_DIR)/reports/final.png: flow/picture.tcl $(FLOW_DIR)/final.odb
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -gui -log $(FLOW_DIR)/logs/picture_final.log \
	  flow/picture.tcl

# CI
# The RTL checks and the layout through placement don't depend on each other, so they run side by side, each target's
# output kept together. Every step prints its time.
ci-checks:
	$(TIMED) rtl-checks signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(TIMED) reset-sim bash scripts/reset_sim.sh

ci-flow: place
	$(TIMED) early-signoff signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb --out build/signoff_early
	$(TIMED) floorplan-check $(OPENROAD) scripts/check_floorplan.tcl
	$(TIMED) scan-sim bash scripts/scan_sim.sh $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/scan_chains.txt

ci:
	$(TIMED) ci $(MAKE) -j2 --output-sync=target ci-checks ci-flow

# SIGN-OFF
# Every result from the RTL to the GDS, the sign-off command over all of it, the hand-off views, then the project's
# own checks.
# SIGNOFF_ARGS may add --record.
signoff: final
	status=0; \
	$(TIMED) signoff signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(TIMED) views $(MAKE) views || status=1; \
	$(TIMED) reset-sim bash scripts/reset_sim.sh || status=1; \
	$(TIMED) floorplan-check $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(TIMED) scan-sim bash scripts/scan_sim.sh $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/scan_chains.txt || status=1; \
	$(TIMED) targets $(OPENROAD) scripts/check_targets.tcl || status=1; \
	$(TIMED) broadcast $(OPENROAD) scripts/report_broadcast.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR) $(LIB_DIR) build/signoff_ci build/signoff_early build/reset_sim build/scan_sim

# VIEWS
# The hand-off views come from the final database and are made again on every call. No stage file is a prerequisite,
# because make would remake a stage that looks out of date instead of only reading it. They are built in views.new,
# which becomes views once every view has been read back. VIEWS_SPEF_DIR holds the sign-off's extraction.
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_SPEF_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW := VIEWS_DIR=$(VIEWS_DIR).new VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" \
	VIEW_MODES="$(VIEW_MODES)" $(OPENROAD)

.PHONY: views
views:
	test -f $(FLOW_DIR)/final.odb -a -f $(FLOW_DIR)/final.gds
	rm -rf $(VIEWS_DIR) $(VIEWS_DIR).new
	mkdir -p $(VIEWS_DIR).new $(FLOW_DIR)/logs
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR).new/$(DESIGN_TOP).gds
	VIEW_STEP=layout $(VIEW) -log $(FLOW_DIR)/logs/views_layout.log flow/views.tcl
	VIEW_STEP=parasitics $(VIEW) -log $(FLOW_DIR)/logs/views_parasitics.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW_STEP=sdc VIEW_CORNER=$$corner $(VIEW) -log $(FLOW_DIR)/logs/views_sdc_$$corner.log flow/views.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEW_STEP=liberty VIEW_CORNER=$$corner $(VIEW) -log $(FLOW_DIR)/logs/views_liberty_$$corner.log flow/views.tcl \
	    || exit 1; \
	done
	VIEW_STEP=check_abstracts $(VIEW) -log $(FLOW_DIR)/logs/views_check_abstracts.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW_STEP=check_sdc VIEW_CORNER=$$corner $(VIEW) -log $(FLOW_DIR)/logs/views_check_sdc_$$corner.log flow/views.tcl \
	    || exit 1; \
	done
	mv $(VIEWS_DIR).new $(VIEWS_DIR)
