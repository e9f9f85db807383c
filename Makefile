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
LIBERTY_FAMILIES := AO INVBUF OA SEQ SIMPLE
LIBERTY_FLAVOURS := LVT SLVT
LIBERTY_CORNERS := SS TT FF

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route ci-flow ci clean tools

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place.png
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb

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
	yosys -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl

$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl flow/load.tcl $(SDC_FILE) $(FLOW_DIR)/synth.v
	$(OPENROAD) -log $(FLOW_DIR)/logs/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: flow/pdn.tcl flow/load.tcl $(FLOW_DIR)/floorplan.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/pdn.log flow/pdn.tcl

$(FLOW_DIR)/scan.odb: flow/scan.tcl flow/load.tcl $(FLOW_DIR)/pdn.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/scan.log flow/scan.tcl

$(FLOW_DIR)/place.odb: flow/place.tcl flow/scan.tcl flow/load.tcl $(SDC_FILE) $(FLOW_DIR)/scan.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/place.log flow/place.tcl

$(FLOW_DIR)/cts.odb: flow/cts.tcl flow/load.tcl $(SDC_FILE) $(LIB_DIR)/.unpacked $(FLOW_DIR)/place.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/cts.log flow/cts.tcl

$(FLOW_DIR)/grt.odb: flow/grt.tcl flow/load.tcl $(SDC_FILE) $(LIB_DIR)/.unpacked $(FLOW_DIR)/cts.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/grt.log flow/grt.tcl

$(FLOW_DIR)/route.odb: flow/route.tcl flow/load.tcl $(FLOW_DIR)/grt.odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/route.log flow/route.tcl

$(FLOW_DIR)/reports/place.png: flow/picture.tcl $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -log $(FLOW_DIR)/logs/picture.log flow/picture.tcl

# CI
ci-flow: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb --out build/signoff_early

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_ci
	bash scripts/reset_sim.sh
	$(MAKE) ci-flow
	$(OPENROAD) scripts/check_floorplan.tcl
	bash scripts/scan_sim.sh $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/scan_chains.txt

clean:
	rm -rf $(FLOW_DIR) $(LIB_DIR) build/signoff_ci build/signoff_early build/reset_sim build/scan_sim
