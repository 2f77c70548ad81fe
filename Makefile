# npv_gateway: top-level targets
SIGNOFF_CONFIG := signoff/npv_gateway.toml
.DELETE_ON_ERROR:
DOCS := $(filter-out doc/index.rst,$(wildcard doc/*.rst)) model/README.rst $(wildcard runs/*.rst)

.PHONY: ci bench flow-ci early docs model place four-state restart reset-ports reset-split restart-netlist scan-shift idle-power utilization clock-reach mutant-proofs signoff clean

# What CI runs: lock, design rules, bench and mutants; the flow through global
# placement with its checks; early sign-off on the placed database; documents
ci: bench flow-ci early four-state restart reset-ports reset-split mutant-proofs docs

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_bench

flow-ci:
	$(MAKE) -C flow ci

early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb -j 8 --out build/signoff/ci_early

# Every document renders without a warning
docs:
	mkdir -p build/docs
	for file in $(DOCS); do python3 -m docutils --halt=2 --report=2 $$file build/docs/$$(basename $$file .rst).html || exit 1; done

model:
	$(MAKE) -C model model

place:
	$(MAKE) -C flow place

# No control output unknown after any reset (Icarus, four-state), and the
# same check seen to fail on designs with an unreset control flop
four-state:
	scripts/four_state.sh
	CASE=tests/cases/four_state_unreset_walk.patch scripts/four_state.sh | grep -q 'srv_in_ready unknown'
	CASE=tests/cases/four_state_unreset_write_address.patch scripts/four_state.sh | grep -q 'cfg_awready unknown'

# Clock restart in four states on the RTL, 20 stop points of each uplink, and
# the same run seen to fail on an unreset link reset request
restart:
	scripts/restart_four_state.sh
	mkdir -p build/restart_four_state
	! scripts/restart_four_state.sh --case tests/cases/restart_unreset_link_request.patch > build/restart_four_state/case.log
	grep -q '^restart_four_state: up0_tx_link_reset unknown' build/restart_four_state/case.log

# Registers that an uplink reset port clears, all on uplink clocks and taken
# into clk_core only by synchronizers, and the same check seen to fail with
# the raw ports clearing the core halves again
reset-ports:
	python3 scripts/reset_ports.py
	mkdir -p build/reset_ports
	! python3 scripts/reset_ports.py --case tests/cases/reset_ports_raw_core_clear.patch > build/reset_ports/case.log
	grep -q '^reset_ports: FAIL, [0-9]* clk_core register bits cleared by an uplink reset port' build/reset_ports/case.log

# Each uplink reset alone at 48 points of the core period, an edge that meets a
# change of trigger split between state and request, and the same sweep seen
# to fail with the raw ports clearing the core halves again
reset-split:
	scripts/reset_split.sh
	mkdir -p build/reset_split
	! scripts/reset_split.sh --case tests/cases/reset_ports_raw_core_clear.patch > build/reset_split/case.log
	grep -q '^reset_split: FAIL, [0-9]* of 192 points, [1-9][0-9]* split edges' build/reset_split/case.log

# The same restart run on the synthesized and the final netlist
restart-netlist:
	scripts/restart_four_state.sh --netlist build/flow/1_synth.v
	scripts/restart_four_state.sh --netlist build/flow/final.v

# Surviving mutant 21 proved equivalent by induction, and the same proof seen
# to fail on a wrong reset value and on a reset released after one edge.
# Surviving mutant 109 caught by the uplink_tx unit bench, which passes on the RTL
MUTANT_PROOF_WORK ?= build/mutant_proof
MUTANT_UNIT_WORK ?= build/mutant_unit

mutant-proofs:
	scripts/mutant_proof.sh --work $(MUTANT_PROOF_WORK) tests/mutants/mutant_21_read_pair_unreset.patch
	! scripts/mutant_proof.sh --work $(MUTANT_PROOF_WORK) tests/cases/mutant_21_reset_to_pair1.patch > $(MUTANT_PROOF_WORK)/reset_to_pair1.log
	grep -q '^mutant_proof: FAIL, mutant_21_reset_to_pair1 differs from the original' $(MUTANT_PROOF_WORK)/reset_to_pair1.log
	! scripts/mutant_proof.sh --work $(MUTANT_PROOF_WORK) tests/cases/mutant_21_one_flop_release.patch > $(MUTANT_PROOF_WORK)/one_flop_release.log
	grep -q '^mutant_proof: FAIL, mutant_21_one_flop_release differs from the original' $(MUTANT_PROOF_WORK)/one_flop_release.log
	scripts/mutant_unit_test.sh --work $(MUTANT_UNIT_WORK)
	! scripts/mutant_unit_test.sh --work $(MUTANT_UNIT_WORK) tests/mutants/mutant_109_rrdy_in_frame.patch > $(MUTANT_UNIT_WORK)/rrdy_in_frame.log
	grep -q '^mutant_unit_test: FAIL, mutant_109_rrdy_in_frame fails the bench, .*first R_RDY inside frame' $(MUTANT_UNIT_WORK)/rrdy_in_frame.log

# Shift through every chain of the placed netlist, and the same run on a cut chain
scan-shift: flow-ci
	scripts/scan_shift.sh
	scripts/scan_shift.sh --case tests/cases/scan_cut_chain.sed

# Idle against full-load standard-cell power on the final database, and the
# same check seen to fail with the full-load window taken as idle
idle-power:
	scripts/idle_power.sh
	CASE=tests/cases/idle_power_load_as_idle.sh scripts/idle_power.sh | grep -q 'idle_power: FAIL, idle .* 100.0% of full load'
	CASE=tests/cases/idle_power_stale_enables.sh scripts/idle_power.sh | grep -q 'idle_power: FAIL, .*enable flops found in the database'

# Reach of each clock tree on the clock tree stage's placement, for the
# insertion budget of the specification (a measurement, not a check)
clock-reach:
	env FLOW_DIR=$(CURDIR)/flow MACRO_DIR=$(CURDIR)/build/flow/macros ODB=build/flow/4_cts_tree.odb \
	    openroad -no_init -exit -threads 2 scripts/clock_reach.tcl

# Outline and utilization at the floorplan and at the end, and the same check
# seen to fail on a widened die
utilization:
	openroad -no_init -exit -threads 1 scripts/utilization.tcl
	CASE=tests/cases/utilization_wide_die.tcl openroad -no_init -exit -threads 1 scripts/utilization.tcl | grep -q 'FAIL starting_utilization'

# Hand-off views of the final database, and their check, seen to fail on a
# swapped pin pair, a renamed pin and a shifted timing arc
FINAL ?= build/flow
HANDOFF ?= build/handoff
HANDOFF_CHECKS ?= build/handoff_check
CONSTRAINTS ?= constraints
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow MACRO_DIR=$(abspath $(FINAL)/macros)
handoff_view = env $(HANDOFF_ENV) ODB=$(FINAL)/final.odb OUT=$(HANDOFF) $(1) \
    openroad -no_init -exit flow/scripts/handoff.tcl > $(HANDOFF)/logs/$(2).log 2>&1
HANDOFF_CHECK = env $(HANDOFF_ENV) $(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF)

.PHONY: handoff handoff-views

handoff-views: $(addprefix $(HANDOFF)/npv_gateway,.gds .lef .v _pwr.v _func.sdc _scan_shift.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/npv_gateway_$(corner).spef $(HANDOFF)/npv_gateway_$(corner).lib)

handoff: handoff-views
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CHECK) --work $(HANDOFF_CHECKS)/views
	! $(HANDOFF_CHECK) --work $(HANDOFF_CHECKS)/swapped --case tests/cases/handoff_swapped_pins.sed npv_gateway.lef > $(HANDOFF_CHECKS)/swapped.log
	grep -q 'GDS label srv_in_valid .* is on no LEF pin' $(HANDOFF_CHECKS)/swapped.log
	! $(HANDOFF_CHECK) --work $(HANDOFF_CHECKS)/renamed --case tests/cases/handoff_renamed_pin.sed npv_gateway.lef > $(HANDOFF_CHECKS)/renamed.log
	grep -q 'port srv_out_ready has no LEF pin' $(HANDOFF_CHECKS)/renamed.log
	! $(HANDOFF_CHECK) --work $(HANDOFF_CHECKS)/shifted --case tests/cases/handoff_shifted_arc.sed npv_gateway_ss_100C_1v60.lib > $(HANDOFF_CHECKS)/shifted.log
	grep -q 'setup srv_in_valid to core rise edge, rise: model 7\.' $(HANDOFF_CHECKS)/shifted.log

$(HANDOFF)/npv_gateway.gds: $(FINAL)/final.gds
	mkdir -p $(HANDOFF)/logs
	cp $< $@

$(HANDOFF)/npv_gateway.lef $(HANDOFF)/npv_gateway.v $(HANDOFF)/npv_gateway_pwr.v &: $(FINAL)/final.odb flow/scripts/handoff.tcl
	mkdir -p $(HANDOFF)/logs
	$(call handoff_view,VIEW=abstract,abstract)

# One session a corner for parasitics and models, one a mode for constraints
$(HANDOFF)/npv_gateway_%.spef: $(FINAL)/final.odb flow/scripts/handoff.tcl
	mkdir -p $(HANDOFF)/logs
	$(call handoff_view,VIEW=parasitics CORNER=$*,parasitics_$*)

$(HANDOFF)/npv_gateway_%.sdc: $(CONSTRAINTS)/%.sdc $(CONSTRAINTS)/common.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/npv_gateway_$(corner).spef)
	$(call handoff_view,VIEW=constraints SDC=$(CONSTRAINTS)/$*.sdc,constraints_$*)

$(HANDOFF)/npv_gateway_%.lib: $(HANDOFF)/npv_gateway_%.spef $(HANDOFF)/npv_gateway_func.sdc
	$(call handoff_view,VIEW=model CORNER=$*,model_$*)

# Every check runs even when one before it fails
signoff:
	$(MAKE) -C flow all
	failed=0; \
	for target in four-state restart restart-netlist scan-shift idle-power utilization handoff; do $(MAKE) $$target || failed=1; done; \
	for target in check-keepout clock-report clock-report-fails reset-report reset-report-fails handshake-skew; do $(MAKE) -C flow $$target || failed=1; done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full || failed=1; \
	test $$failed = 0

clean:
	rm -rf build/flow build/signoff build/docs build/model build/handoff build/handoff_check
