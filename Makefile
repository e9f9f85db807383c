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
.PHONY: synth floorplan place cts grt route eco final signoff ci-checks ci-flow ci clean tools

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place.png
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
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

$(FLOW_DIR)/final.odb: flow/final.tcl flow/load.tcl $(FLOW_DIR)/eco.odb
	$(TIMED) final $(OPENROAD) -log $(FLOW_DIR)/logs/final.log flow/final.tcl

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
# Every result from the RTL to the GDS, the sign-off command over all of it, then the project's own checks.
# SIGNOFF_ARGS may add --record.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	bash scripts/reset_sim.sh || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	bash scripts/scan_sim.sh $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/scan_chains.txt || status=1; \
	$(OPENROAD) scripts/check_targets.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR) $(LIB_DIR) build/signoff_ci build/signoff_early build/reset_sim build/scan_sim
