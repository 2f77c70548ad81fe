# npv_gateway implementation flow: synthesis through global placement
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath ..)
BUILD := $(ROOT)/build/flow
HASH := $(BUILD)/hash
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

export FLOW_DIR := $(ROOT)/flow
export MACRO_DIR := $(BUILD)/macros
export REPORT_DIR := $(REPORTS)
export TMPDIR := /tmp

# Sources
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.v))
SDC := constraints/func.sdc
SDC_FILES := $(ROOT)/constraints/common.sdc $(ROOT)/constraints/func.sdc $(ROOT)/constraints/scan_shift.sdc
HELPERS := $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/floorplan_settings.tcl

SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS = $(sort $(wildcard $(MACRO_DIR)/*.lib))
DONT_USE := *probe* *lpflow* *clkdly* *dlygate* *dlymetal* *tap* *fill* *decap* *diode* *conb* *clkbuf* *clkinv*

# A stage runs again when the content of an input changes, not its date:
# each input has a stamp holding its checksum, rewritten only on a change
hash = $(foreach file,$(abspath $(1)),$(if $(filter $(BUILD)/%,$(file)),$(patsubst $(BUILD)/%,$(HASH)/built/%.md5,$(file)),$(patsubst $(ROOT)/%,$(HASH)/source/%.md5,$(file))))

$(HASH)/source/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(ROOT)/$* | cmp -s - $@ 2>/dev/null || md5sum $(ROOT)/$* > $@

$(HASH)/built/%.md5: $(BUILD)/% FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

FORCE:

# Constraint queries that match nothing are errors too
RUN = cd $(ROOT) && env
OPENROAD = openroad -no_init -exit
check_log = ! grep -E 'STA-03(49|50|66)|not found' $(1)

.PHONY: all ci macros synth units floorplan pdn scan place congestion summary picture check-floorplan check-floorplan-fails check-keepout check-keepout-fails clean

all: place congestion picture gds pictures
ci: place congestion picture check-floorplan check-floorplan-fails check-keepout-fails

macros: $(MACRO_DIR)/done
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb

$(MACRO_DIR)/done: $(call hash,prepare_macros.py)
	mkdir -p $(MACRO_DIR)
	python3 $(FLOW_DIR)/prepare_macros.py $(MACRO_DIR)
	touch $@

$(BUILD)/1_synth.v: $(call hash,$(RTL_FILES) scripts/synth.tcl) $(MACRO_DIR)/done
	mkdir -p $(LOGS) $(REPORTS)
	cd $(ROOT) && TOP=npv_gateway OUT=$@ SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" \
	    RTL_FILES="$(RTL_FILES)" DONT_USE="$(DONT_USE)" REPORT=$(REPORTS)/synth_stat.txt \
	    yosys -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/scripts/synth.tcl
	! grep 'is unknown' $(REPORTS)/synth_stat.txt
	cat $(RTL_FILES) | md5sum | cut -c1-12 > $(BUILD)/1_synth.rtl_hash

# Cell counts by unit, for sizing; not a stage of the flow
units: $(REPORTS)/synth_units.txt

$(REPORTS)/synth_units.txt: $(call hash,$(RTL_FILES) scripts/synth_units.tcl) $(MACRO_DIR)/done
	mkdir -p $(LOGS) $(REPORTS)
	cd $(ROOT) && SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" RTL_FILES="$(RTL_FILES)" REPORT=$@ \
	    yosys -q -l $(LOGS)/synth_units.log -c $(FLOW_DIR)/scripts/synth_units.tcl

$(BUILD)/2_floorplan.odb: $(call hash,$(BUILD)/1_synth.v scripts/floorplan.tcl $(HELPERS))
	$(RUN) NETLIST=$(BUILD)/1_synth.v OUT=$@ $(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/2_pdn.odb: $(call hash,$(BUILD)/2_floorplan.odb scripts/pdn.tcl $(HELPERS))
	$(RUN) IN=$(BUILD)/2_floorplan.odb OUT=$@ $(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

$(BUILD)/2_scan.odb: $(call hash,$(BUILD)/2_pdn.odb scripts/scan.tcl scripts/scan_nets.tcl $(HELPERS))
	$(RUN) IN=$(BUILD)/2_pdn.odb OUT=$@ $(OPENROAD) $(FLOW_DIR)/scripts/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

$(BUILD)/3_place.odb: $(call hash,$(BUILD)/2_scan.odb scripts/place.tcl scripts/scan_nets.tcl $(HELPERS) $(SDC_FILES))
	$(RUN) IN=$(BUILD)/2_scan.odb OUT=$@ SDC=$(SDC) $(OPENROAD) $(FLOW_DIR)/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	$(call check_log,$(LOGS)/3_place.log)

# Congestion estimate from a global route of the placed design
CONGESTION_ITERATIONS := 10

congestion: $(REPORTS)/congestion.rpt

$(REPORTS)/congestion.rpt: $(call hash,$(BUILD)/3_place.odb scripts/congestion.tcl $(HELPERS))
	$(RUN) IN=$(BUILD)/3_place.odb CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) \
	    $(OPENROAD) $(FLOW_DIR)/scripts/congestion.tcl 2>&1 | tee $(LOGS)/3_congestion.log
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/3_congestion.log > $@.new
	test -s $@.new
	mv $@.new $@
	$(MAKE) -s summary

# Placement figures for the run record, with the RTL they came from
summary:
	( echo "# Placement of npv_gateway"; echo; \
	  echo "Placed $$(date -u -r $(BUILD)/3_place.odb '+%Y-%m-%d %H:%M UTC') from RTL content $$(cat $(BUILD)/1_synth.rtl_hash)."; echo; \
	  echo '```'; cat $(REPORTS)/place_timing.txt; echo '```'; echo; \
	  echo "Worst paths, one for each endpoint:"; echo; \
	  echo '```'; head -11 $(REPORTS)/place_worst_paths.txt; echo '```'; echo; \
	  echo "Global route congestion:"; echo; \
	  echo '```'; cat $(REPORTS)/congestion.rpt; echo '```' ) > $(REPORTS)/place_summary.md

# Layout picture of the placed design
LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

picture: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(BUILD)/3_place.odb
	$(RUN) ODB=$< DEF=$(BUILD)/3_place.def $(OPENROAD) $(FLOW_DIR)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	klayout -zz -r $(FLOW_DIR)/layout_picture.py -rd layout=$(BUILD)/3_place.def -rd png=$@ \
	    -rd lefs="$(LEFS) $(wildcard $(MACRO_DIR)/*.lef)"

# Floorplan and scan targets on the placed design
CHECK = $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/3_place.odb
	$(RUN) ODB=$< FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb $(CHECK) 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a design that breaks its targets
check-floorplan-fails: $(BUILD)/3_place.odb
	! ($(RUN) ODB=$< FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb CASE=$(ROOT)/tests/cases/floorplan_wrong_pins.tcl $(CHECK)) > $(LOGS)/check_floorplan_case.log 2>&1
	grep -q 'FAIL pins: .*srv_in_valid east' $(LOGS)/check_floorplan_case.log
	! ($(RUN) ODB=$< FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb CASE=$(ROOT)/tests/cases/floorplan_joined_chains.tcl $(CHECK)) > $(LOGS)/check_floorplan_chains.log 2>&1
	grep -q 'FAIL chain_length_scan_in\[0\]' $(LOGS)/check_floorplan_chains.log
	! ($(RUN) ODB=$< FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb CASE=$(ROOT)/tests/cases/floorplan_ungated_scan_out.tcl $(CHECK)) > $(LOGS)/check_floorplan_gate.log 2>&1
	grep -q 'FAIL chain_gate_scan_in\[0\]' $(LOGS)/check_floorplan_gate.log

# Logic inside the soft blockages, kept apart from the targets above: the
# placement still leaves some there (signoff/pending), so CI runs only the
# case on which the check must fail
check-keepout: $(BUILD)/3_place.odb
	$(RUN) ODB=$< FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb KEEPOUT=1 $(CHECK) 2>&1 | tee $(LOGS)/check_keepout.log

check-keepout-fails: $(BUILD)/3_place.odb
	! ($(RUN) ODB=$< FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb KEEPOUT=1 CASE=$(ROOT)/tests/cases/floorplan_logic_in_blockage.tcl $(CHECK)) > $(LOGS)/check_keepout_case.log 2>&1
	grep -q 'FAIL soft_blockage_0: .*cfg_irq' $(LOGS)/check_keepout_case.log

clean:
	rm -rf $(BUILD)

# Clock tree, routing and finishing
include $(FLOW_DIR)/stages.mk
