# npv_gateway: top-level targets
SIGNOFF_CONFIG := signoff/npv_gateway.toml
DOCS := $(filter-out doc/index.rst,$(wildcard doc/*.rst)) model/README.rst $(wildcard runs/*.rst)

.PHONY: ci bench flow-ci early docs model place four-state restart restart-netlist scan-shift idle-power utilization signoff clean

# What CI runs: lock, design rules, bench and mutants; the flow through global
# placement with its checks; early sign-off on the placed database; documents
ci: bench flow-ci early four-state restart docs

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

# The same restart run on the synthesized and the final netlist
restart-netlist:
	scripts/restart_four_state.sh --netlist build/flow/1_synth.v
	scripts/restart_four_state.sh --netlist build/flow/final.v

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

# Outline and utilization at the floorplan and at the end, and the same check
# seen to fail on a widened die
utilization:
	openroad -no_init -exit -threads 1 scripts/utilization.tcl
	CASE=tests/cases/utilization_wide_die.tcl openroad -no_init -exit -threads 1 scripts/utilization.tcl | grep -q 'FAIL starting_utilization'

# Every check runs even when one before it fails
signoff:
	$(MAKE) -C flow all
	failed=0; \
	for target in four-state restart restart-netlist scan-shift idle-power utilization; do $(MAKE) $$target || failed=1; done; \
	for target in clock-report clock-report-fails reset-report reset-report-fails handshake-skew; do $(MAKE) -C flow $$target || failed=1; done; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full || failed=1; \
	test $$failed = 0

clean:
	rm -rf build/flow build/signoff build/docs build/model
